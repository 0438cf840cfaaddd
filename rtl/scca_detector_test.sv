// ============================================================================
// scca_detector_test.sv          Detector dominance test of one matrix slot
// ============================================================================

module scca_detector_test (
  input  logic               clk,
  input  logic               rst,
  input  logic               load,
  input  logic [17:0]        trace_norm,
  input  logic [15:0]        tau,
  input  logic [26:0]        trace,
  input  logic               trace_ok,
  input  logic               radio,
  input  logic [7:0]         word,
  input  logic               last,
  input  logic               q_valid,
  input  logic [2:0]         piece_valid,
  input  logic signed [35:0] sum_value,
  output logic               done,
  output logic               dominant,
  output logic               out_radio,
  output logic [7:0]         out_word,
  output logic               out_last,
  output logic [26:0]        out_trace
);

  // K = TAU * tr_n takes 34 steps, so that every bit of K has left the
  // carry-save high part by the time q arrives. K * q takes 36 steps.
  localparam logic [5:0] SCALE_STEPS   = 6'd34;
  localparam logic [5:0] PRODUCT_STEPS = 6'd36;

  // Chunks of the final sign, 18 of 4 bits below the top two bits, joined
  // in a tree of 32 leaves
  localparam int CHUNK  = 4;
  localparam int CHUNKS = 18;
  localparam int LEAVES = 32;

  function automatic logic [115:0] compress58(input logic [57:0] a, input logic [57:0] b, input logic [57:0] c);
    logic [57:0] s;
    logic [57:0] y;
    s = a ^ b ^ c;
    y = ((a & b) | (a & c) | (b & c)) << 1;
    return {y, s};
  endfunction

  function automatic logic [147:0] compress74(input logic [73:0] a, input logic [73:0] b, input logic [73:0] c);
    logic [73:0] s;
    logic [73:0] y;
    s = a ^ b ^ c;
    y = ((a & b) | (a & c) | (b & c)) << 1;
    return {y, s};
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // One flag per state, so that each drives its datapath enables directly
  logic       idle;
  logic       scaling;
  logic       waiting;
  logic       stepping;
  logic       signing;
  logic       deciding;
  logic       p_clear;
  logic [5:0] step;
  logic       last_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle     <= 1'b1;
      scaling  <= 1'b0;
      waiting  <= 1'b0;
      stepping <= 1'b0;
      signing  <= 1'b0;
      deciding <= 1'b0;
      p_clear  <= 1'b0;
      done     <= 1'b0;
    end else begin
      done     <= deciding;
      signing  <= stepping && last_step && !scaling;
      deciding <= signing;
      if (idle && load) begin
        idle     <= 1'b0;
        scaling  <= 1'b1;
        stepping <= 1'b1;
        p_clear  <= 1'b1;
      end
      if (stepping && last_step) begin
        scaling  <= 1'b0;
        p_clear  <= 1'b0;
        waiting  <= scaling;
        stepping <= 1'b0;
      end
      if (waiting && q_valid) begin
        waiting  <= 1'b0;
        stepping <= 1'b1;
      end
      if (deciding) begin
        idle <= 1'b1;
      end
    end
  end

  // The count runs free, and last_step counts only while stepping
  always_ff @(posedge clk) begin
    if (load) begin
      step      <= SCALE_STEPS - 6'd1;
      last_step <= 1'b0;
    end else if (q_valid) begin
      step      <= PRODUCT_STEPS - 6'd1;
      last_step <= 1'b0;
    end else begin
      step      <= step - 6'd1;
      last_step <= step == 6'd1;
    end
  end

  // The pair schedule loads a unit only after its previous result, and q
  // comes only after K
  always_ff @(posedge clk) begin
    if (!rst && load) begin
      assert (idle);
    end
    if (!rst && q_valid) begin
      assert (waiting);
    end
  end

  // --------------------------------------------------------------------------
  // Shift-and-add multiplier
  // --------------------------------------------------------------------------

  // The high part of the product is kept as sum and carry words, so a step
  // has no carry chain. Its bit 0 is exact, because the carry word enters
  // one place up, and it moves into low.
  logic [33:0] multiplicand;
  logic [35:0] high_sum;
  logic [35:0] high_carry;
  logic [35:0] low;
  logic [35:0] addend;
  logic [35:0] step_sum;
  logic [35:0] step_carry;

  assign addend     = (stepping && low[0]) ? 36'(multiplicand) : 36'd0;
  assign step_sum   = high_sum ^ high_carry ^ addend;
  assign step_carry = (high_sum & high_carry) | (high_sum & addend) | (high_carry & addend);

  // The high part runs free outside the steps, where only the cycle after
  // the last step reads it, and is cleared while the unit is idle. It is
  // zero again after the 34 steps of K, because K has fewer bits.
  always_ff @(posedge clk) begin
    if (idle) begin
      high_sum   <= '0;
      high_carry <= '0;
    end else begin
      high_sum   <= {1'b0, step_sum[35:1]};
      high_carry <= step_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      multiplicand <= 34'(trace_norm);
      low          <= 36'(tau);
    end else if (q_valid) begin
      low          <= sum_value;
    end else if (stepping) begin
      low          <= {step_sum[0], low[35:1]};
    end
    // All 34 bits of K are in low[35:2] after the last step
    if (scaling && last_step) begin
      multiplicand <= {step_sum[0], low[35:3]};
    end
  end

  // --------------------------------------------------------------------------
  // p and q
  // --------------------------------------------------------------------------

  // p = P0 + P1 * 2^15 + P2 * 2^30, kept as sum and carry words modulo 2^58.
  // A compression keeps their sum, so they run free with a zero piece
  // between the pieces. They are cleared while K is formed (p_clear, a copy
  // of scaling that drives only this clear).
  logic [57:0] p_sum;
  logic [57:0] p_carry;
  logic [57:0] piece;
  logic        q_zero;

  assign piece = (piece_valid[0] ? 58'($signed(sum_value))         : 58'd0)
               | (piece_valid[1] ? 58'($signed(sum_value)) << 15 : 58'd0)
               | (piece_valid[2] ? 58'($signed(sum_value)) << 30 : 58'd0);

  always_ff @(posedge clk) begin
    if (p_clear) begin
      p_sum   <= '0;
      p_carry <= '0;
    end else begin
      {p_carry, p_sum} <= compress58(p_sum, p_carry, piece);
    end
    if (q_valid) begin
      q_zero <= sum_value == '0;
    end
  end

  // --------------------------------------------------------------------------
  // Final compare
  // --------------------------------------------------------------------------

  // d = p * 2^16 - K * q, with K * q = {high_sum, low} + high_carry * 2^36,
  // exact in 74 bits. The two subtracted words enter inverted, and their
  // two +1 fill bit 0 of the carry words, which is always 0.
  logic [73:0] d_sum;
  logic [73:0] d_carry;

  always_comb begin
    logic [73:0] s0;
    logic [73:0] c0;
    logic [73:0] c1;
    {c0, s0}     = compress74({p_sum, 16'd0}, {p_carry, 16'd0}, ~{2'd0, high_sum, low});
    {c1, d_sum}  = compress74(s0, c0 | 74'd1, ~{2'd0, high_carry, 36'd0});
    d_carry      = c1 | 74'd1;
  end

  // Sign of d_sum + d_carry in two cycles: each chunk's carry out for a
  // carry in of 0 and of 1, then the chunk carries joined in a tree
  logic [CHUNKS-1:0] chunk_carry0;
  logic [CHUNKS-1:0] chunk_carry1;
  logic              sign0;
  logic              sign1;
  logic              under;

  always_ff @(posedge clk) begin
    logic [1:0] top;
    if (signing) begin
      for (int k = 0; k < CHUNKS; k++) begin
        logic [CHUNK:0] total;
        total = {1'b0, d_sum[CHUNK * k +: CHUNK]} + {1'b0, d_carry[CHUNK * k +: CHUNK]};
        chunk_carry0[k] <= total[CHUNK];
        chunk_carry1[k] <= total[CHUNK] || &(d_sum[CHUNK * k +: CHUNK] ^ d_carry[CHUNK * k +: CHUNK]);
      end
      top   = d_sum[73:72] + d_carry[73:72];
      sign0 <= top[1];
      sign1 <= top[1] ^ top[0];
    end
  end

  // A pair of carries out for a carry in of 0 and of 1; the upper chunks
  // are padded with pairs that pass the carry
  always_comb begin
    logic [LEAVES-1:0] carry0;
    logic [LEAVES-1:0] carry1;
    carry0 = '0;
    carry1 = '1;
    carry0[CHUNKS-1:0] = chunk_carry0;
    carry1[CHUNKS-1:0] = chunk_carry1;
    for (int width = LEAVES / 2; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        logic low0;
        logic low1;
        low0      = carry0[2 * k];
        low1      = carry1[2 * k];
        carry0[k] = low0 ? carry1[2 * k + 1] : carry0[2 * k + 1];
        carry1[k] = low1 ? carry1[2 * k + 1] : carry0[2 * k + 1];
      end
    end
    under = carry0[0] ? sign1 : sign0;
  end

  // --------------------------------------------------------------------------
  // Result fields
  // --------------------------------------------------------------------------

  logic trace_ok_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_radio  <= 1'b0;
      out_word   <= '0;
      out_last   <= 1'b0;
      out_trace  <= '0;
      trace_ok_q <= 1'b0;
      dominant   <= 1'b0;
    end else begin
      if (load) begin
        out_radio  <= radio;
        out_word   <= word;
        out_last   <= last;
        out_trace  <= trace;
        trace_ok_q <= trace_ok;
      end
      if (deciding) begin
        dominant <= trace_ok_q && !q_zero && !under;
      end
    end
  end

endmodule
