// ============================================================================
// scca_mac_lane.sv          Outer-product multiply-accumulate lane
// ============================================================================

module scca_mac_lane #(
  parameter int LANES = 18,
  parameter int LANE  = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [127:0]                  bc_data,
  input  logic [1:0]                    bc_phase,
  input  logic                          bc_valid,
  input  logic                          bc_close,
  output logic                          res_valid,
  output logic [36/LANES-1:0][23:0]     res_re,
  output logic [36/LANES-1:0][23:0]     res_im
);

  localparam int C = 36 / LANES;

  // Cycles from a closing slot's phase 0 on bc_* to res_valid
  localparam int LANE_LATENCY = C + 3;

  // Every entry of the lane lies on the diagonal.
  localparam bit DIAGONAL = (LANE * C + C - 1) < 8;

  // --------------------------------------------------------------------------
  // Entry numbering
  // --------------------------------------------------------------------------

  // Entry e as 8 * i + j: the diagonal first, then the upper triangle by rows
  function automatic int entry_place(input int e);
    int k;
    int place;
    place = 9 * e;
    if (e >= 8) begin
      k = e - 8;
      for (int i = 0; i < 7; i++) begin
        if (k >= 0 && k < 7 - i) begin
          place = 8 * i + i + 1 + k;
        end
        k = k - (7 - i);
      end
    end
    return place;
  endfunction

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gclk;
  logic gate_en;
  logic opnd_act;
  logic prod_act;
  logic [C-1:0] sum_add;
  logic [C-1:0] sum_close;

  // Reset keeps the clock running, so that every register sees it.
  assign gate_en = rst | bc_valid | bc_close | opnd_act | prod_act | (|sum_add) | (|sum_close) | res_valid;

  scca_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  logic       opnd_close;
  logic [1:0] opnd_phase;
  logic       prod_close;
  logic [1:0] prod_phase;

  always_ff @(posedge gclk) begin
    if (rst) begin
      opnd_act <= 1'b0;
      opnd_close <= 1'b0;
      opnd_phase <= 2'd0;
      prod_act <= 1'b0;
      prod_close <= 1'b0;
      prod_phase <= 2'd0;
    end else begin
      opnd_act <= bc_valid | bc_close;
      opnd_close <= bc_close;
      opnd_phase <= bc_phase;
      prod_act <= opnd_act;
      prod_close <= opnd_close;
      prod_phase <= opnd_phase;
    end
  end

  // One-hot accumulator controls, registered ahead of the loop
  always_ff @(posedge gclk) begin
    if (rst) begin
      sum_add <= '0;
      sum_close <= '0;
    end else begin
      for (int p = 0; p < C; p++) begin
        sum_add[p] <= prod_act & ~prod_close & (prod_phase == 2'(p));
        sum_close[p] <= prod_act & prod_close & (prod_phase == 2'(p));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand select
  // --------------------------------------------------------------------------

  function automatic logic [15:0] pick(input logic [C-1:0][15:0] cand, input logic [1:0] phase);
    logic [15:0] chosen;
    chosen = cand[0];
    for (int p = 1; p < C; p++) begin
      if (phase == 2'(p)) begin
        chosen = cand[p];
      end
    end
    return chosen;
  endfunction

  logic [C-1:0][15:0] cand_i;
  logic [15:0]        pick_i;

  for (genvar p = 0; p < C; p++) begin : g_cand_i
    assign cand_i[p] = bc_data[16*(entry_place(LANE*C + p) / 8) +: 16];
  end

  assign pick_i = pick(cand_i, bc_phase);

  // --------------------------------------------------------------------------
  // Operands, products and complex sum
  // --------------------------------------------------------------------------

  // A close-only slot carries no tone: its operands are zero, so that it
  // adds nothing and the accumulate loop needs no extra select.
  logic signed [7:0]  opnd_ii;
  logic signed [7:0]  opnd_qi;
  logic signed [15:0] prod_ii_ij;
  logic signed [15:0] prod_qi_qj;
  logic [16:0]        sum_re;
  logic [16:0]        sum_im;

  always_ff @(posedge gclk) begin
    opnd_ii <= bc_valid ? pick_i[7:0] : 8'd0;
    opnd_qi <= bc_valid ? pick_i[15:8] : 8'd0;
  end

  always_ff @(posedge gclk) begin
    sum_re <= {prod_ii_ij[15], prod_ii_ij} + {prod_qi_qj[15], prod_qi_qj};
  end

  // Diagonal lanes need one operand and two squares.
  if (DIAGONAL) begin : g_diag
    always_ff @(posedge gclk) begin
      prod_ii_ij <= opnd_ii * opnd_ii;
      prod_qi_qj <= opnd_qi * opnd_qi;
    end

    assign sum_im = '0;
  end else begin : g_full
    logic [C-1:0][15:0] cand_j;
    logic [15:0]        pick_j;
    logic signed [7:0]  opnd_ij;
    logic signed [7:0]  opnd_qj;
    logic signed [15:0] prod_qi_ij;
    logic signed [15:0] prod_ii_qj;

    for (genvar p = 0; p < C; p++) begin : g_cand_j
      assign cand_j[p] = bc_data[16*(entry_place(LANE*C + p) % 8) +: 16];
    end

    assign pick_j = pick(cand_j, bc_phase);

    always_ff @(posedge gclk) begin
      opnd_ij <= bc_valid ? pick_j[7:0] : 8'd0;
      opnd_qj <= bc_valid ? pick_j[15:8] : 8'd0;
    end

    always_ff @(posedge gclk) begin
      prod_ii_ij <= opnd_ii * opnd_ij;
      prod_qi_qj <= opnd_qi * opnd_qj;
      prod_qi_ij <= opnd_qi * opnd_ij;
      prod_ii_qj <= opnd_ii * opnd_qj;
    end

    always_ff @(posedge gclk) begin
      sum_im <= {prod_qi_ij[15], prod_qi_ij} - {prod_ii_qj[15], prod_ii_qj};
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators and result register
  // --------------------------------------------------------------------------

  // The loop is one 22-bit add and one select: the per-phase controls come
  // straight from registers.
  logic [21:0] step_re;
  logic [21:0] step_im;

  assign step_re = {{5{sum_re[16]}}, sum_re};
  assign step_im = {{5{sum_im[16]}}, sum_im};

  for (genvar p = 0; p < C; p++) begin : g_acc
    logic [21:0] acc_re;
    logic [21:0] total_re;
    logic [21:0] group_re;

    assign total_re = acc_re + step_re;

    always_ff @(posedge gclk) begin
      if (rst || sum_close[p]) begin
        acc_re <= '0;
      end else if (sum_add[p]) begin
        acc_re <= total_re;
      end
    end

    always_ff @(posedge gclk) begin
      if (sum_close[p]) begin
        group_re <= total_re;
      end
    end

    assign res_re[p] = {{2{group_re[21]}}, group_re};

    if ((LANE * C + p) < 8) begin : g_real
      assign res_im[p] = '0;
    end else begin : g_complex
      logic [21:0] acc_im;
      logic [21:0] total_im;
      logic [21:0] group_im;

      assign total_im = acc_im + step_im;

      always_ff @(posedge gclk) begin
        if (rst || sum_close[p]) begin
          acc_im <= '0;
        end else if (sum_add[p]) begin
          acc_im <= total_im;
        end
      end

      always_ff @(posedge gclk) begin
        if (sum_close[p]) begin
          group_im <= total_im;
        end
      end

      assign res_im[p] = {{2{group_im[21]}}, group_im};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= sum_close[C-1];
    end
  end

endmodule
