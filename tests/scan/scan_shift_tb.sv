// ============================================================================
// scan_shift_tb.sv          Shift flush through every scan chain
// ============================================================================

module scan_shift_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CHAINS    = 16;
  localparam int HALF_PS   = 2500;
  localparam int FLUSH_PAD = 64;

  int flops;
  int limit;
  int seed;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Shift mode: both clocks at 200 MHz, scan_en and both resets held high and
  // every functional input idle.
  logic               clk;
  logic               axi_aclk;
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  wire                tone_ready;
  wire                usig_ready;
  wire                flag_valid;
  wire  [63:0]        flag_data;
  wire  [23:0]        flag_obss;
  wire  [23:0]        flag_reuse;
  wire                s_axi_awready;
  wire                s_axi_wready;
  wire                s_axi_bvalid;
  wire  [1:0]         s_axi_bresp;
  wire                s_axi_arready;
  wire                s_axi_rvalid;
  wire  [31:0]        s_axi_rdata;
  wire  [1:0]         s_axi_rresp;

  scca_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axi_aclk       (axi_aclk),
    .axi_aresetn    (1'b1),
    .tone_valid     (1'b0),
    .tone_ready     (tone_ready),
    .tone_data      (128'd0),
    .tone_radio     (1'b0),
    .tone_index     (12'd0),
    .tone_last      (1'b0),
    .usig_valid     (1'b0),
    .usig_ready     (usig_ready),
    .usig_radio     (1'b0),
    .usig_chan      (4'd0),
    .usig_bw        (3'd0),
    .usig_bss_color (6'd0),
    .usig_punct     (5'd0),
    .usig_sr        (4'd0),
    .flag_valid     (flag_valid),
    .flag_ready     (1'b0),
    .flag_data      (flag_data),
    .flag_obss      (flag_obss),
    .flag_reuse     (flag_reuse),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (12'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int shifts;

  always @(posedge clk) begin
    shifts <= shifts + 1;
  end

  initial begin
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(HALF_PS);
      clk = ~clk;
      axi_aclk = ~axi_aclk;
    end
  end

  // ==========================================================================
  // Chain state
  // ==========================================================================

  // applied[n] is the word driven before rising edge n + 1 of the step and
  // pattern phases. Behind a chain of length L and parity p, scan_out after
  // edge n equals applied[n - L] ^ p.
  logic [CHAINS-1:0] applied [];
  int                fill_length [CHAINS];
  int                length [CHAINS];
  logic              parity [CHAINS];
  bit                broken [CHAINS];
  int                mismatches [CHAINS];
  logic [31:0]       random_state;

  function automatic logic [CHAINS-1:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[CHAINS-1:0];
  endfunction

  function automatic bit all_filled();
    for (int c = 0; c < CHAINS; c++) begin
      if (fill_length[c] < 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit all_measured();
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0 && !broken[c]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int edges;
    int longest;
    int total;
    int failed;

    if (!$value$plusargs("flops=%d", flops)) begin
      $error("no +flops=N: the number of scan flops must be given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    limit = flops + FLUSH_PAD;
    random_state = 32'h2545_F491 ^ 32'(seed);
    applied = new[3 * limit + 2 * FLUSH_PAD];
    for (int c = 0; c < CHAINS; c++) begin
      fill_length[c] = -1;
      length[c] = -1;
    end

    scan_en = 1'b1;
    scan_in = '0;

    // Fill: constant 0 from time 0 until each output turns known
    forever begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (fill_length[c] < 0 && !$isunknown(scan_out[c])) begin
          fill_length[c] = shifts;
          parity[c] = scan_out[c];
        end
      end
      if (all_filled() || shifts >= limit) begin
        break;
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (fill_length[c] < 0) begin
        broken[c] = 1'b1;
        $error("chain %0d: scan_out still unknown after %0d shifts of 0", c, limit);
      end
    end

    // Step to 1, then a random pattern once every chain has shown its length
    edges = 0;
    longest = 0;
    forever begin
      if (all_measured()) begin
        applied[edges] = random_word();
      end else begin
        applied[edges] = '1;
      end
      scan_in = applied[edges];
      @(posedge clk);
      edges++;
      @(negedge clk);

      for (int c = 0; c < CHAINS; c++) begin
        if (broken[c]) begin
          continue;
        end
        if (length[c] < 0) begin
          if (scan_out[c] === ~parity[c]) begin
            length[c] = edges;
            longest = (edges > longest) ? edges : longest;
          end else if (scan_out[c] !== parity[c]) begin
            broken[c] = 1'b1;
            $error("chain %0d: scan_out %b after %0d shifts, neither the fill value nor the step",
                   c, scan_out[c], edges);
          end else if (edges >= limit) begin
            broken[c] = 1'b1;
            $error("chain %0d: a step at scan_in did not reach scan_out in %0d shifts", c, limit);
          end
        end else if (scan_out[c] !== (applied[edges - length[c]][c] ^ parity[c])) begin
          mismatches[c]++;
          if (mismatches[c] <= 4) begin
            $error("chain %0d: scan_out %b after shift %0d, %b expected", c, scan_out[c], edges,
                   applied[edges - length[c]][c] ^ parity[c]);
          end
        end
      end

      // The pattern runs until its first bits have left the longest chain
      if (all_measured() && edges >= 2 * longest + FLUSH_PAD) begin
        break;
      end
      if (edges >= applied.size() - 1) begin
        $error("shift ran past %0d edges", edges);
        break;
      end
    end

    // Report
    total = 0;
    failed = 0;
    $display("  chain  length  inversions  result");
    for (int c = 0; c < CHAINS; c++) begin
      string result;
      if (!broken[c] && length[c] != fill_length[c]) begin
        broken[c] = 1'b1;
        $error("chain %0d: %0d shifts to fill but %0d to pass a step", c, fill_length[c], length[c]);
      end
      if (!broken[c] && length[c] < 1) begin
        broken[c] = 1'b1;
        $error("chain %0d: scan_out follows scan_in with no flop between", c);
      end
      result = broken[c] ? "broken" : (mismatches[c] > 0 ? $sformatf("%0d mismatches", mismatches[c]) : "ok");
      if (broken[c] || mismatches[c] > 0) begin
        failed++;
      end else begin
        total += length[c];
      end
      $display("  %5d  %6s  %10s  %s", c, broken[c] ? "-" : $sformatf("%0d", length[c]),
               broken[c] ? "-" : (parity[c] ? "odd" : "even"), result);
    end
    $display("scan_shift_tb: %0d of %0d scan flops on %0d good chains, %0d shifts after the fill",
             total, flops, CHAINS - failed, edges);
    if (failed == 0 && total != flops) begin
      $error("the chains hold %0d flops, the netlist %0d", total, flops);
      failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
