// ============================================================================
// scca_detector.sv          Power-iteration dominance detector
// ============================================================================

module scca_detector (
  input  logic         clk,
  input  logic         rst,
  input  logic         det_valid,
  input  logic         det_empty,
  input  logic [1:0]   det_beat,
  input  logic [383:0] det_data,
  input  logic         det_radio,
  input  logic [7:0]   det_word,
  input  logic         det_last,
  input  logic [15:0]  det_tau,
  input  logic [31:0]  det_tr_min,
  input  logic         scan_en,
  output logic         det_ready,
  output logic         res_valid,
  output logic         res_radio,
  output logic [7:0]   res_word,
  output logic [26:0]  res_trace,
  output logic         res_dominant,
  output logic         res_last
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Pair schedule, in cycles from the pair start
  //   0..6    sign chain, slot 0          7..13   sign chain, slot 1
  //   14..77  four rounds of 16: slot 0 rows 0-7, then slot 1 rows 0-7
  //   78..81  slot 0: q, then p pieces 0-2  82..85  slot 1: the same
  // The test units load at 44. A unit needs 35 cycles for K before its q
  // arrives (83 or 87) and is free from 40 of the next pair, so any load
  // phase from 40 to 48 works.
  localparam logic [6:0] PH_CHAIN_B   = 7'd7;
  localparam logic [6:0] PH_ROUNDS    = 7'd14;
  localparam logic [6:0] PH_TEST_A    = 7'd78;
  localparam logic [6:0] PH_TEST_B    = 7'd82;
  localparam logic [6:0] PH_LAST      = 7'd85;
  localparam logic [6:0] PH_TEST_LOAD = 7'd44;
  localparam logic [6:0] PH_FREE_A    = 7'd70;
  localparam logic [6:0] PH_FREE_B    = 7'd78;

  localparam logic [1:0] MODE_CHAIN  = 2'd0;
  localparam logic [1:0] MODE_ROW    = 2'd1;
  localparam logic [1:0] MODE_PIECE  = 2'd2;
  localparam logic [1:0] MODE_SQUARE = 2'd3;

  // Bit offset of 16-bit field f (0..63) of a normalized matrix in a slot:
  // 8 diagonal values, then real and imaginary parts of the upper entries.
  // Beat b sits in slot stage 3-b.
  function automatic int field_pos(input int f);
    return 256 * (3 - f / 16) + 16 * (f % 16);
  endfunction

  // Upper entry number of (i, j), i < j, in row order
  function automatic int upper_index(input int i, input int j);
    int n;
    n = 0;
    for (int r = 0; r < i; r++) begin
      n = n + 7 - r;
    end
    return n + j - i - 1;
  endfunction

  function automatic logic [5:0] leading_one36(input logic [35:0] v);
    logic [5:0] position;
    position = '0;
    for (int k = 0; k < 36; k++) begin
      if (v[k]) begin
        position = 6'(k);
      end
    end
    return position;
  endfunction

  function automatic logic [4:0] leading_one24(input logic [23:0] v);
    logic [4:0] position;
    position = '0;
    for (int k = 0; k < 24; k++) begin
      if (v[k]) begin
        position = 5'(k);
      end
    end
    return position;
  endfunction

  // v * 2^14 >> position, low 16 bits
  function automatic logic [15:0] window36(input logic [35:0] v, input logic [5:0] position);
    logic [79:0] wide;
    wide = {{30{v[35]}}, v, 14'd0};
    return wide[7'(position) +: 16];
  endfunction

  function automatic logic [15:0] window24(input logic [23:0] v, input logic [4:0] position);
    logic [53:0] wide;
    wide = {{16{v[23]}}, v, 14'd0};
    return wide[6'(position) +: 16];
  endfunction

  function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [27:0] s;
    logic [27:0] y;
    s = a ^ b ^ c;
    y = ((a & b) | (a & c) | (b & c)) << 1;
    return {y, s};
  endfunction

  function automatic logic [35:0] magnitude36(input logic [35:0] v);
    return v[35] ? 36'(-v) : v;
  endfunction

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic       main_en;
  logic [1:0] slot_en;
  logic [1:0] y_en;
  logic [1:0] x_en;
  logic       gclk_main;
  logic [1:0] gclk_slot;
  logic [1:0] gclk_y;
  logic [1:0] gclk_x;

  scca_clock_gate u_gate_main (
    .clk     (clk),
    .en      (main_en),
    .test_en (scan_en),
    .gclk    (gclk_main)
  );

  for (genvar s = 0; s < 2; s++) begin : g_gate
    scca_clock_gate u_gate_slot (
      .clk     (clk),
      .en      (slot_en[s]),
      .test_en (scan_en),
      .gclk    (gclk_slot[s])
    );

    scca_clock_gate u_gate_y (
      .clk     (clk),
      .en      (y_en[s]),
      .test_en (scan_en),
      .gclk    (gclk_y[s])
    );

    scca_clock_gate u_gate_x (
      .clk     (clk),
      .en      (x_en[s]),
      .test_en (scan_en),
      .gclk    (gclk_x[s])
    );
  end

  // ==========================================================================
  // Pair control
  // ==========================================================================

  logic       running;
  logic [6:0] phase;
  logic       pair_b;
  logic [1:0] full;
  logic [1:0] loading;
  logic [1:0] slot_last;

  logic       start;
  logic       running_next;
  logic [6:0] phase_next;
  logic       pair_b_next;

  assign start = (!running || phase == PH_LAST) && full[0] && (full[1] || slot_last[0]);

  always_comb begin
    running_next = running;
    phase_next   = phase;
    pair_b_next  = pair_b;
    if (start) begin
      running_next = 1'b1;
      phase_next   = '0;
      pair_b_next  = full[1];
    end else if (running && phase == PH_LAST) begin
      running_next = 1'b0;
    end else if (running) begin
      phase_next = phase + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      phase   <= '0;
      pair_b  <= 1'b0;
    end else begin
      running <= running_next;
      phase   <= phase_next;
      pair_b  <= pair_b_next;
    end
  end

  // ==========================================================================
  // Issue decode
  // ==========================================================================

  logic       issue_valid;
  logic [1:0] issue_mode;
  logic       issue_slot;
  logic [2:0] issue_row;
  logic [1:0] issue_round;

  logic       issue_valid_next;
  logic [1:0] issue_mode_next;
  logic       issue_slot_next;
  logic [2:0] issue_row_next;
  logic [1:0] issue_round_next;

  logic [5:0] round_phase;
  logic [1:0] test_phase_a;
  logic [1:0] test_phase_b;
  logic [2:0] chain_phase_b;

  // Decoded a cycle ahead, so the operand selects leave registers
  assign round_phase   = 6'(phase_next - PH_ROUNDS);
  assign test_phase_a  = 2'(phase_next - PH_TEST_A);
  assign test_phase_b  = 2'(phase_next - PH_TEST_B);
  assign chain_phase_b = 3'(phase_next - PH_CHAIN_B);

  always_comb begin
    issue_valid_next = 1'b0;
    issue_mode_next  = MODE_ROW;
    issue_slot_next  = 1'b0;
    issue_row_next   = '0;
    issue_round_next = '0;
    if (running_next) begin
      if (phase_next < PH_CHAIN_B) begin
        issue_valid_next = 1'b1;
        issue_mode_next  = MODE_CHAIN;
        issue_row_next   = phase_next[2:0];
      end else if (phase_next < PH_ROUNDS) begin
        issue_valid_next = pair_b_next;
        issue_mode_next  = MODE_CHAIN;
        issue_slot_next  = 1'b1;
        issue_row_next   = chain_phase_b;
      end else if (phase_next < PH_TEST_A) begin
        issue_valid_next = !round_phase[3] || pair_b_next;
        issue_slot_next  = round_phase[3];
        issue_row_next   = round_phase[2:0];
        issue_round_next = round_phase[5:4];
      end else if (phase_next < PH_TEST_B) begin
        issue_valid_next = 1'b1;
        issue_mode_next  = (test_phase_a == 2'd0) ? MODE_SQUARE : MODE_PIECE;
        issue_row_next   = {1'b0, test_phase_a - 2'd1};
      end else begin
        issue_valid_next = pair_b_next;
        issue_mode_next  = (test_phase_b == 2'd0) ? MODE_SQUARE : MODE_PIECE;
        issue_slot_next  = 1'b1;
        issue_row_next   = {1'b0, test_phase_b - 2'd1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    issue_mode  <= issue_mode_next;
    issue_slot  <= issue_slot_next;
    issue_row   <= issue_row_next;
    issue_round <= issue_round_next;
  end

  // ==========================================================================
  // Word loading
  // ==========================================================================

  // The bank controller holds a beat until it is taken, so beat 0 of a word
  // is read once before it is taken, for the shift of the word. An empty
  // word is taken at once and shifts four zero beats into its slot.
  logic        take;
  logic        peek;
  logic        fire;
  logic        word_done;
  logic        target;
  logic        in_slot;
  logic [1:0]  zero_count;
  logic        slot_ok;
  logic        ready_next;
  logic [1:0]  full_next;
  logic [1:0]  loading_next;
  logic        target_next;

  // A slot takes a new word once its pair has issued its last row
  assign take      = det_valid && det_ready;
  assign slot_ok   = !full[target] && !loading[target]
                  && (target ? (!running || phase >= PH_FREE_B || !pair_b)
                             : (!running || phase >= PH_FREE_A));
  assign peek      = !det_ready && det_valid && det_beat == 2'd0 && zero_count == 2'd0 && slot_ok;
  assign fire      = take || zero_count != 2'd0;
  assign word_done = (take && !det_empty && det_beat == 2'd3) || zero_count == 2'd1;

  always_comb begin
    full_next    = full;
    loading_next = loading;
    target_next  = target;

    if (word_done) begin
      full_next[take ? target : in_slot]    = 1'b1;
      loading_next[take ? target : in_slot] = 1'b0;
    end
    if (start) begin
      full_next = '0;
    end
    if (take && det_beat == 2'd0) begin
      loading_next[target] = 1'b1;
    end
    if (take && (det_beat == 2'd3 || det_empty)) begin
      target_next = !target && !det_last;
    end

    if (take) begin
      ready_next = !(det_empty || det_beat == 2'd3);
    end else if (!det_ready) begin
      ready_next = peek;
    end else begin
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target     <= 1'b0;
      in_slot    <= 1'b0;
      zero_count <= '0;
      full       <= '0;
      loading    <= '0;
      det_ready  <= 1'b0;
    end else begin
      target    <= target_next;
      full      <= full_next;
      loading   <= loading_next;
      det_ready <= ready_next;
      if (take) begin
        in_slot <= target;
      end
      if (take && det_empty) begin
        zero_count <= 2'd3;
      end else if (zero_count != 2'd0) begin
        zero_count <= zero_count - 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and beat normalization
  // --------------------------------------------------------------------------

  logic [4:0]         load_shift;
  logic [23:0]        diag_or;
  logic [255:0]       beat_norm;
  logic [1:0][1023:0] matrix;
  logic               fire_slot;

  always_comb begin
    diag_or = '0;
    for (int e = 0; e < 8; e++) begin
      diag_or = diag_or | det_data[24 * e +: 24];
    end
  end

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      beat_norm[16 * f +: 16] = (take && !det_empty) ? window24(det_data[24 * f +: 24], load_shift) : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (peek) begin
      load_shift <= (diag_or == '0) ? 5'd14 : leading_one24(diag_or);
    end
  end

  // --------------------------------------------------------------------------
  // Raw and normalized traces
  // --------------------------------------------------------------------------

  // Both traces are pipelined behind the take of beat 0, so that no stage
  // has a long carry chain. The data bus comes late from the bank slices,
  // so the raw diagonal is compressed over the peek and the take, which see
  // the same beat. The slot is written in the cycle after beat 3 at the
  // earliest, so before its pair can start, and in_slot holds until the
  // next word's beat 0 is taken.
  //   peek         entries 0-5 to three words
  //   take         entries 6-7 added, raw trace as sum and carry words
  //   stage 0      low half of the raw trace, normalized diagonal as sum
  //                and carry words
  //   stage 1      raw trace, low half of the normalized trace
  //   stage 2      TR_MIN compare by chunks
  //   trace_write  slot trace, TR_MIN flag and normalized trace written
  logic [26:0] peek_sum;
  logic [26:0] peek_carry;
  logic [26:0] peek_rest;
  logic [26:0] raw_sum;
  logic [26:0] raw_carry;
  logic [14:0] trace_low;
  logic        load_empty;
  logic [31:0] load_tr_min;
  logic [26:0] load_trace;
  logic [2:0]  trace_stage;
  logic [1:0]  trace_write;
  logic [17:0] norm_sum;
  logic [17:0] norm_carry;
  logic [9:0]  norm_low;
  logic [2:0]  trace_above;
  logic [2:0]  trace_equal;
  logic        tr_min_high;
  logic        trace_ok;

  always_ff @(posedge clk) begin
    logic [7:0][27:0] d;
    logic [27:0]      s0;
    logic [27:0]      c0;
    logic [27:0]      s1;
    logic [27:0]      c1;
    logic [27:0]      s2;
    logic [27:0]      c2;
    for (int e = 0; e < 8; e++) begin
      d[e] = 28'(det_data[24 * e +: 24]);
    end
    if (peek) begin
      {c0, s0}   = compress(d[0], d[1], d[2]);
      {c1, s1}   = compress(d[3], d[4], d[5]);
      {c2, s2}   = compress(s0, c0, s1);
      peek_sum   <= s2[26:0];
      peek_carry <= c2[26:0];
      peek_rest  <= c1[26:0];
    end
    if (take && det_beat == 2'd0) begin
      {c0, s0}  = compress(28'(peek_sum), 28'(peek_carry), 28'(peek_rest));
      {c1, s1}  = compress(s0, c0, d[6]);
      {c2, s2}  = compress(s1, c1, d[7]);
      raw_sum   <= s2[26:0];
      raw_carry <= c2[26:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trace_stage <= '0;
      trace_write <= '0;
    end else begin
      trace_stage <= {trace_stage[1:0], take && det_beat == 2'd0};
      trace_write <= {trace_stage[2] && in_slot, trace_stage[2] && !in_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (take && det_beat == 2'd0) begin
      load_tr_min <= det_tr_min;
      load_empty  <= det_empty;
    end
    if (trace_stage[0]) begin
      trace_low <= 15'(raw_sum[13:0]) + 15'(raw_carry[13:0]);
    end
    if (trace_stage[1]) begin
      load_trace <= load_empty ? 27'd0
                  : {13'(raw_sum[26:14] + raw_carry[26:14] + 13'(trace_low[14])), trace_low[13:0]};
    end
    if (trace_stage[2]) begin
      for (int k = 0; k < 3; k++) begin
        trace_above[k] <= load_trace[9 * k +: 9] > load_tr_min[9 * k +: 9];
        trace_equal[k] <= load_trace[9 * k +: 9] == load_tr_min[9 * k +: 9];
      end
      tr_min_high <= load_tr_min[31:27] != '0;
    end
  end

  assign trace_ok = !tr_min_high
                 && (trace_above[2] || (trace_equal[2]
                 && (trace_above[1] || (trace_equal[1]
                 && (trace_above[0] || trace_equal[0])))));

  // Beat 0 sits in the first slot stage in the cycle after it was shifted in
  always_ff @(posedge clk) begin
    if (trace_stage[0]) begin
      logic [7:0][27:0] d;
      logic [27:0]      s0;
      logic [27:0]      c0;
      logic [27:0]      s1;
      logic [27:0]      c1;
      logic [27:0]      s2;
      logic [27:0]      c2;
      logic [27:0]      s3;
      logic [27:0]      c3;
      logic [27:0]      s4;
      logic [27:0]      c4;
      logic [27:0]      s5;
      logic [27:0]      c5;
      for (int e = 0; e < 8; e++) begin
        d[e] = 28'(matrix[in_slot][16 * e +: 16]);
      end
      {c0, s0}   = compress(d[0], d[1], d[2]);
      {c1, s1}   = compress(d[3], d[4], d[5]);
      {c2, s2}   = compress(s0, c0, s1);
      {c3, s3}   = compress(c1, d[6], d[7]);
      {c4, s4}   = compress(s2, c2, s3);
      {c5, s5}   = compress(s4, c4, c3);
      norm_sum   <= s5[17:0];
      norm_carry <= c5[17:0];
    end
    if (trace_stage[1]) begin
      norm_low <= 10'(norm_sum[8:0]) + 10'(norm_carry[8:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Slot parameters
  // --------------------------------------------------------------------------

  logic [1:0]        slot_radio;
  logic [1:0][7:0]   slot_word;
  logic [1:0][15:0]  slot_tau;
  logic [1:0][26:0]  slot_trace;
  logic [1:0]        slot_trace_ok;
  logic [1:0][17:0]  slot_trace_norm;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_last <= '0;
    end else if (take && (det_beat == 2'd3 || det_empty)) begin
      slot_last[target] <= det_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take && det_beat == 2'd0) begin
      slot_radio[target] <= det_radio;
      slot_word[target]  <= det_word;
      slot_tau[target]   <= det_tau;
    end
    for (int s = 0; s < 2; s++) begin
      if (trace_write[s]) begin
        slot_trace[s]      <= load_trace;
        slot_trace_ok[s]   <= trace_ok;
        slot_trace_norm[s] <= {9'(norm_sum[17:9] + norm_carry[17:9] + 9'(norm_low[9])), norm_low[8:0]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Matrix slots
  // --------------------------------------------------------------------------

  assign fire_slot  = take ? target : in_slot;
  assign slot_en[0] = fire && !fire_slot;
  assign slot_en[1] = fire && fire_slot;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [3:0][255:0] beats;

    always_ff @(posedge gclk_slot[s]) begin
      beats <= {beats[2:0], beat_norm};
    end

    assign matrix[s] = beats;
  end

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  logic       o_valid;
  logic [1:0] o_mode;
  logic       o_slot;
  logic [2:0] o_row;
  logic [1:0] o_round;

  logic [1:0][7:1]       sign_flip;
  logic [1:0][7:0]       start_negative;
  logic [1:0][7:0][35:0] y_re;
  logic [1:0][7:0][35:0] y_im;
  logic [1:0][7:0][15:0] x_re;
  logic [1:0][7:0][15:0] x_im;

  logic [7:0][1:0][15:0] o_ar;
  logic [7:0][1:0][15:0] o_ai;
  logic [7:0][7:0]  o_re_neg;
  logic [7:0][7:0]  o_im_neg;
  logic [7:0][7:0]  o_xr_one;
  logic [7:0][7:0]  o_xr_two;
  logic [7:0][7:0]  o_xr_neg;
  logic [7:0][7:0]  o_xi_one;
  logic [7:0][7:0]  o_xi_two;
  logic [7:0][7:0]  o_xi_neg;

  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    o_mode  <= issue_mode;
    o_slot  <= issue_slot;
    o_row   <= issue_row;
    o_round <= issue_round;
  end

  for (genvar j = 0; j < 8; j++) begin : g_lane
    logic [1:0][7:0][15:0] entry_re;
    logic [1:0][7:0][15:0] entry_im;
    logic [15:0]           y_piece_re;
    logic [15:0]           y_piece_im;
    logic [15:0]           a_re;
    logic [15:0]           a_im;
    logic                  conjugate;
    logic [15:0]           xv_re;
    logic [15:0]           xv_im;
    logic [35:0]           yv_re;
    logic [35:0]           yv_im;

    // Column j of the Hermitian matrix in each slot
    for (genvar s = 0; s < 2; s++) begin : g_entry
      for (genvar i = 0; i < 8; i++) begin : g_row
        if (i == j) begin : g_diag
          assign entry_re[s][i] = matrix[s][field_pos(i) +: 16];
          assign entry_im[s][i] = '0;
        end else if (i < j) begin : g_upper
          assign entry_re[s][i] = matrix[s][field_pos(8 + 2 * upper_index(i, j)) +: 16];
          assign entry_im[s][i] = matrix[s][field_pos(9 + 2 * upper_index(i, j)) +: 16];
        end else begin : g_lower
          assign entry_re[s][i] = matrix[s][field_pos(8 + 2 * upper_index(j, i)) +: 16];
          assign entry_im[s][i] = matrix[s][field_pos(9 + 2 * upper_index(j, i)) +: 16];
        end
      end
    end

    // Row j of y sits at stage 7-j of its shift register
    assign yv_re = y_re[issue_slot][7 - j];
    assign yv_im = y_im[issue_slot][7 - j];

    // y in pieces that fit a signed 16-bit operand
    always_comb begin
      case (issue_row[1:0])
        2'd0: begin
          y_piece_re = {1'b0, yv_re[14:0]};
          y_piece_im = {1'b0, yv_im[14:0]};
        end
        2'd1: begin
          y_piece_re = {1'b0, yv_re[29:15]};
          y_piece_im = {1'b0, yv_im[29:15]};
        end
        default: begin
          y_piece_re = {{10{yv_re[35]}}, yv_re[35:30]};
          y_piece_im = {{10{yv_im[35]}}, yv_im[35:30]};
        end
      endcase
    end

    always_comb begin
      if (issue_mode == MODE_ROW && issue_round == 2'd0) begin
        xv_re = start_negative[issue_slot][j] ? 16'hC000 : 16'h4000;
        xv_im = '0;
      end else begin
        xv_re = x_re[issue_slot][j];
        xv_im = x_im[issue_slot][j];
      end
    end

    // p and q take conj(a) * x, whose real part is a_re x_re + a_im x_im
    always_comb begin
      case (issue_mode)
        MODE_PIECE: begin
          a_re      = y_piece_re;
          a_im      = y_piece_im;
          conjugate = 1'b1;
        end
        MODE_SQUARE: begin
          a_re      = xv_re;
          a_im      = xv_im;
          conjugate = 1'b1;
        end
        default: begin
          a_re      = entry_re[issue_slot][issue_row];
          a_im      = entry_im[issue_slot][issue_row];
          conjugate = 32'(issue_row) > j;
        end
      endcase
    end

    // Radix-4 digits of x from bits 2k+1, 2k, 2k-1
    logic [16:0] xr_bits;
    logic [16:0] xi_bits;

    assign xr_bits = {xv_re, 1'b0};
    assign xi_bits = {xv_im, 1'b0};

    always_ff @(posedge gclk_main) begin
      o_ar[j] <= {2{a_re}};
      o_ai[j] <= {2{a_im}};
      for (int k = 0; k < 8; k++) begin
        o_xr_one[j][k] <= xr_bits[2 * k + 1] ^ xr_bits[2 * k];
        o_xr_two[j][k] <= (xr_bits[2 * k + 2] && !xr_bits[2 * k + 1] && !xr_bits[2 * k])
                       || (!xr_bits[2 * k + 2] && xr_bits[2 * k + 1] && xr_bits[2 * k]);
        o_xr_neg[j][k] <= xr_bits[2 * k + 2];
        o_xi_one[j][k] <= xi_bits[2 * k + 1] ^ xi_bits[2 * k];
        o_xi_two[j][k] <= (xi_bits[2 * k + 2] && !xi_bits[2 * k + 1] && !xi_bits[2 * k])
                       || (!xi_bits[2 * k + 2] && xi_bits[2 * k + 1] && xi_bits[2 * k]);
        o_xi_neg[j][k] <= xi_bits[2 * k + 2];
        // a_im * x_im enters re negated, unless a is conjugated
        o_re_neg[j][k] <= xi_bits[2 * k + 2] ^ !conjugate;
        o_im_neg[j][k] <= xr_bits[2 * k + 2] ^ conjugate;
      end
    end
  end

  // ==========================================================================
  // Products and sums
  // ==========================================================================

  logic       p_valid;
  logic [1:0] p_mode;
  logic       p_slot;
  logic [2:0] p_row;
  logic [1:0] p_round;
  logic       t1_valid;
  logic [1:0] t1_mode;
  logic       t1_slot;
  logic [2:0] t1_row;
  logic [1:0] t1_round;
  logic       t2_valid;
  logic [1:0] t2_mode;
  logic       t2_slot;
  logic [2:0] t2_row;
  logic [1:0] t2_round;
  logic       t3_valid;
  logic [1:0] t3_mode;
  logic       t3_slot;
  logic [2:0] t3_row;
  logic [1:0] t3_round;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid  <= 1'b0;
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
    end else begin
      p_valid  <= o_valid;
      t1_valid <= p_valid;
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_mode   <= o_mode;
    p_slot   <= o_slot;
    p_row    <= o_row;
    p_round  <= o_round;
    t1_mode  <= p_mode;
    t1_slot  <= p_slot;
    t1_row   <= p_row;
    t1_round <= p_round;
    t2_mode  <= t1_mode;
    t2_slot  <= t1_slot;
    t2_row   <= t1_row;
    t2_round <= t1_round;
    t3_mode  <= t2_mode;
    t3_slot  <= t2_slot;
    t3_row   <= t2_row;
    t3_round <= t2_round;
  end

  // Carry words have a zero bit 0, which is not stored
  logic [7:0][3:0][27:0] lane_sum;
  logic [7:0][3:0][27:1] lane_carry;

  for (genvar j = 0; j < 8; j++) begin : g_mul
    scca_detector_cmul u_cmul (
      .clk    (gclk_main),
      .a_re   (o_ar[j]),
      .a_im   (o_ai[j]),
      .xr_one (o_xr_one[j]),
      .xr_two (o_xr_two[j]),
      .xr_neg (o_xr_neg[j]),
      .xi_one (o_xi_one[j]),
      .xi_two (o_xi_two[j]),
      .xi_neg (o_xi_neg[j]),
      .re_neg (o_re_neg[j]),
      .im_neg (o_im_neg[j]),
      .sum    (lane_sum[j]),
      .carry  (lane_carry[j])
    );
  end

  // Each value over four lanes, eight rows to two
  logic [1:0][3:0][27:0] group_sum;
  logic [1:0][3:0][27:1] group_carry;

  always_ff @(posedge gclk_main) begin
    for (int g = 0; g < 2; g++) begin
      for (int v = 0; v < 4; v++) begin
        logic [27:0] r0;
        logic [27:0] r1;
        logic [27:0] r2;
        logic [27:0] r3;
        logic [27:0] r4;
        logic [27:0] r5;
        logic [27:0] r6;
        logic [27:0] r7;
        logic [27:0] r8;
        logic [27:0] r9;
        {r1, r0}   = compress(lane_sum[4 * g][v], {lane_carry[4 * g][v], 1'b0}, lane_sum[4 * g + 1][v]);
        {r3, r2}   = compress({lane_carry[4 * g + 1][v], 1'b0}, lane_sum[4 * g + 2][v], {lane_carry[4 * g + 2][v], 1'b0});
        {r5, r4}   = compress(r0, r1, r2);
        {r7, r6}   = compress(r3, lane_sum[4 * g + 3][v], {lane_carry[4 * g + 3][v], 1'b0});
        {r9, r8}   = compress(r4, r5, r6);
        group_sum[g][v]   <= r8 ^ r9 ^ r7;
        group_carry[g][v] <= (r8[26:0] & r9[26:0]) | (r8[26:0] & r7[26:0]) | (r9[26:0] & r7[26:0]);
      end
    end
  end

  // Each value over all lanes, exact as a 28-bit signed number
  logic [3:0][27:0] value;

  always_ff @(posedge gclk_main) begin
    for (int v = 0; v < 4; v++) begin
      value[v] <= group_sum[0][v] + {group_carry[0][v], 1'b0} + group_sum[1][v] + {group_carry[1][v], 1'b0};
    end
  end

  logic signed [35:0] t3_re;
  logic signed [35:0] t3_im;

  always_ff @(posedge gclk_main) begin
    t3_re <= 36'($signed(value[0])) + (36'($signed(value[1])) <<< 8);
    t3_im <= 36'($signed(value[2])) + (36'($signed(value[3])) <<< 8);
  end

  // ==========================================================================
  // y rows, scale of x
  // ==========================================================================

  logic t3_row_valid;

  assign t3_row_valid = t3_valid && t3_mode == MODE_ROW;
  assign y_en[0]      = t3_row_valid && !t3_slot;
  assign y_en[1]      = t3_row_valid && t3_slot;

  for (genvar s = 0; s < 2; s++) begin : g_y
    logic [7:0][35:0] rows_re;
    logic [7:0][35:0] rows_im;

    always_ff @(posedge gclk_y[s]) begin
      rows_re <= {rows_re[6:0], t3_re};
      rows_im <= {rows_im[6:0], t3_im};
    end

    assign y_re[s] = rows_re;
    assign y_im[s] = rows_im;
  end

  // The leading one of the largest magnitude is that of the OR of all
  // magnitudes
  logic [35:0] mag_or;
  logic        or_last;
  logic        or_slot;
  logic [1:0]  or_round;

  always_ff @(posedge gclk_main) begin
    if (t3_row_valid) begin
      mag_or <= ((t3_row == 3'd0) ? 36'd0 : mag_or) | magnitude36(t3_re) | magnitude36(t3_im);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      or_last <= 1'b0;
    end else begin
      or_last <= t3_row_valid && t3_row == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    or_slot  <= t3_slot;
    or_round <= t3_round;
  end

  logic [5:0] scale_position;
  logic       scale_zero;
  logic       scale_go;
  logic       scale_slot;
  logic       scale_second;
  logic       second_slot;

  always_ff @(posedge gclk_main) begin
    if (or_last) begin
      scale_position <= leading_one36(mag_or);
      scale_zero     <= mag_or == '0;
    end
  end

  // x is taken after rounds 1 to 3; after round 4, x_3 stays for the test
  always_ff @(posedge clk) begin
    if (rst) begin
      scale_go     <= 1'b0;
      scale_second <= 1'b0;
    end else begin
      scale_go     <= or_last && or_round != 2'd3;
      scale_second <= scale_go;
    end
  end

  always_ff @(posedge clk) begin
    if (or_last) begin
      scale_slot <= or_slot;
    end
    if (scale_go) begin
      second_slot <= scale_slot;
    end
  end

  assign x_en[0] = (scale_go && !scale_slot) || (scale_second && !second_slot);
  assign x_en[1] = (scale_go && scale_slot) || (scale_second && second_slot);

  // Rows 0-3 first into stages 4-7, then rows 4-7 while 0-3 move down
  logic [3:0][15:0] xs_re;
  logic [3:0][15:0] xs_im;
  logic             xs_slot;

  assign xs_slot = scale_second ? second_slot : scale_slot;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [35:0] src_re;
      logic [35:0] src_im;
      src_re = scale_second ? y_re[xs_slot][3 - k] : y_re[xs_slot][7 - k];
      src_im = scale_second ? y_im[xs_slot][3 - k] : y_im[xs_slot][7 - k];
      xs_re[k] = scale_zero ? 16'd0 : window36(src_re, scale_position);
      xs_im[k] = scale_zero ? 16'd0 : window36(src_im, scale_position);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_x
    logic [7:0][15:0] vec_re;
    logic [7:0][15:0] vec_im;

    always_ff @(posedge gclk_x[s]) begin
      vec_re <= {xs_re, vec_re[7:4]};
      vec_im <= {xs_im, vec_im[7:4]};
    end

    assign x_re[s] = vec_re;
    assign x_im[s] = vec_im;
  end

  // ==========================================================================
  // Start vector signs
  // ==========================================================================

  // Partial sums of column k over the rows already decided; row n adds
  // sgn_n * Re R'[n][k] to every column k > n.
  logic [7:1][18:0] chain_sum;
  logic [7:0]       chain_negative;
  logic             chain_done;
  logic             chain_slot;

  // sgn_0 is +1
  assign chain_negative[0] = 1'b0;

  for (genvar k = 1; k < 8; k++) begin : g_chain_sign
    assign chain_negative[k] = chain_sum[k][18];
  end

  always_ff @(posedge gclk_main) begin
    if (o_valid && o_mode == MODE_CHAIN) begin
      for (int k = 1; k < 8; k++) begin
        if (k > 32'(o_row)) begin
          logic        row_sign;
          logic [18:0] term;
          row_sign = chain_negative[o_row];
          term     = 19'($signed(o_ar[k][0]));
          chain_sum[k] <= ((o_row == 3'd0) ? 19'd0 : chain_sum[k]) + (row_sign ? 19'(-term) : term);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_done <= 1'b0;
    end else begin
      chain_done <= o_valid && o_mode == MODE_CHAIN && o_row == 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    chain_slot <= o_slot;
    if (chain_done) begin
      sign_flip[chain_slot] <= chain_negative[7:1];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_start
    assign start_negative[s] = {sign_flip[s], 1'b0};
  end

  // ==========================================================================
  // Dominance test
  // ==========================================================================

  logic       test_load;
  logic       test_load_b;
  logic [1:0] test_done;
  logic [1:0] test_dominant;
  logic [1:0] test_radio;
  logic [1:0] test_last;
  logic [1:0][7:0]  test_word;
  logic [1:0][26:0] test_trace;
  logic [1:0]      test_q;
  logic [1:0][2:0] test_piece;

  // Strobes of q and the p pieces for each slot, decoded from stage t2
  always_ff @(posedge clk) begin
    if (rst) begin
      test_q     <= '0;
      test_piece <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        test_q[s]     <= t2_valid && t2_mode == MODE_SQUARE && 32'(t2_slot) == s;
        test_piece[s] <= (t2_valid && t2_mode == MODE_PIECE && 32'(t2_slot) == s) ? 3'b001 << t2_row[1:0] : 3'b000;
      end
    end
  end

  // Decoded a cycle ahead, as the issue is
  always_ff @(posedge clk) begin
    if (rst) begin
      test_load   <= 1'b0;
      test_load_b <= 1'b0;
    end else begin
      test_load   <= running_next && phase_next == PH_TEST_LOAD;
      test_load_b <= running_next && phase_next == PH_TEST_LOAD && pair_b_next;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_test
    scca_detector_test u_test (
      .clk         (clk),
      .rst         (rst),
      .load        ((s == 0) ? test_load : test_load_b),
      .trace_norm  (slot_trace_norm[s]),
      .tau         (slot_tau[s]),
      .trace       (slot_trace[s]),
      .trace_ok    (slot_trace_ok[s]),
      .radio       (slot_radio[s]),
      .word        (slot_word[s]),
      .last        (slot_last[s]),
      .q_valid     (test_q[s]),
      .piece_valid (test_piece[s]),
      .sum_value   (t3_re),
      .done        (test_done[s]),
      .dominant    (test_dominant[s]),
      .out_radio   (test_radio[s]),
      .out_word    (test_word[s]),
      .out_last    (test_last[s]),
      .out_trace   (test_trace[s])
    );
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // Slot 0 always finishes four cycles ahead of slot 1 of the same pair
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid    <= 1'b0;
      res_radio    <= 1'b0;
      res_word     <= '0;
      res_trace    <= '0;
      res_dominant <= 1'b0;
      res_last     <= 1'b0;
    end else begin
      res_valid <= |test_done;
      if (test_done[0]) begin
        res_radio    <= test_radio[0];
        res_word     <= test_word[0];
        res_trace    <= test_trace[0];
        res_dominant <= test_dominant[0];
        res_last     <= test_last[0];
      end else if (test_done[1]) begin
        res_radio    <= test_radio[1];
        res_word     <= test_word[1];
        res_trace    <= test_trace[1];
        res_dominant <= test_dominant[1];
        res_last     <= test_last[1];
      end
    end
  end

  // ==========================================================================
  // Datapath clock
  // ==========================================================================

  assign main_en = running || o_valid || p_valid || t1_valid || t2_valid || t3_valid || or_last;

endmodule
