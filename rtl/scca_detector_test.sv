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
  input  logic               sum_valid,
  input  logic [1:0]         sum_part,
  input  logic signed [35:0] sum_value,
  output logic               done,
  output logic               dominant,
  output logic               out_radio,
  output logic [7:0]         out_word,
  output logic               out_last,
  output logic [26:0]        out_trace
);

  localparam logic [2:0] ST_IDLE    = 3'd0;
  localparam logic [2:0] ST_SCALE   = 3'd1;
  localparam logic [2:0] ST_WAIT    = 3'd2;
  localparam logic [2:0] ST_PRODUCT = 3'd3;
  localparam logic [2:0] ST_COMPARE = 3'd4;

  logic [2:0]         state;
  logic [5:0]         step;
  logic [33:0]        multiplicand;
  logic [35:0]        high;
  logic [35:0]        low;
  logic signed [55:0] p_sum;
  logic               q_zero;
  logic               trace_ok_q;

  // ------------------------------------------------------------------------
  // Shift-and-add step
  // ------------------------------------------------------------------------

  // {high, low} holds the partial product above the unused multiplier bits
  logic [36:0] step_sum;

  assign step_sum = {1'b0, high} + (low[0] ? 37'(multiplicand) : 37'd0);

  // ------------------------------------------------------------------------
  // Final compare
  // ------------------------------------------------------------------------

  logic under;

  assign under = $signed({p_sum[55], p_sum, 16'd0}) < $signed({1'b0, high, low});

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (load) begin
            state <= ST_SCALE;
          end
        end
        ST_SCALE: begin
          if (step == 6'd0) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (sum_valid && sum_part == 2'd3) begin
            state <= ST_PRODUCT;
          end
        end
        ST_PRODUCT: begin
          if (step == 6'd0) begin
            state <= ST_COMPARE;
          end
        end
        default: begin
          state <= ST_IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  // K = TAU * tr_n in 16 steps, then K * q in 36 steps
  always_ff @(posedge clk) begin
    if (state == ST_IDLE && load) begin
      multiplicand <= 34'(trace_norm);
      high         <= '0;
      low          <= 36'(tau);
      step         <= 6'd15;
    end else if (state == ST_SCALE || state == ST_PRODUCT) begin
      high <= step_sum[36:1];
      low  <= {step_sum[0], low[35:1]};
      step <= step - 6'd1;
      if (state == ST_SCALE && step == 6'd0) begin
        multiplicand <= {step_sum[18:0], low[35:21]};
      end
    end else if (state == ST_WAIT && sum_valid && sum_part == 2'd3) begin
      high <= '0;
      low  <= sum_value;
      step <= 6'd35;
    end
  end

  // p = P0 + P1 * 2^15 + P2 * 2^30
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      case (sum_part)
        2'd0: p_sum <= 56'(sum_value);
        2'd1: p_sum <= p_sum + (56'(sum_value) <<< 15);
        2'd2: p_sum <= p_sum + (56'(sum_value) <<< 30);
        default: q_zero <= (sum_value == '0);
      endcase
    end
  end

  // The pair schedule loads a unit only after its previous result
  always_ff @(posedge clk) begin
    if (!rst && load) begin
      assert (state == ST_IDLE);
    end
    if (!rst && sum_valid && sum_part == 2'd3) begin
      assert (state == ST_WAIT);
    end
  end

  // Result fields
  always_ff @(posedge clk) begin
    if (rst) begin
      out_radio  <= 1'b0;
      out_word   <= '0;
      out_last   <= 1'b0;
      out_trace  <= '0;
      trace_ok_q <= 1'b0;
      dominant   <= 1'b0;
    end else begin
      if (state == ST_IDLE && load) begin
        out_radio  <= radio;
        out_word   <= word;
        out_last   <= last;
        out_trace  <= trace;
        trace_ok_q <= trace_ok;
      end
      if (state == ST_COMPARE) begin
        dominant <= trace_ok_q && !q_zero && !under;
      end
    end
  end

endmodule
