// ============================================================================
// xcheck_tb.sv          Unknown control outputs after reset
// ============================================================================

module xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CORE_RESET_CLK = 16;
  localparam int CORE_RESET_AXI = 8;
  localparam int AXI_RESET_AXI  = 16;
  localparam int AXI_RESET_CLK  = 16;
  localparam int RESET_EDGE     = 3;
  localparam int CONFIG_CYCLES  = 2000;
  localparam int SHOWN_MISSES   = 20;

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_OWN_COLOR = 12'h008;
  localparam logic [11:0] REG_SRG_LO    = 12'h00C;
  localparam logic [11:0] REG_SRG_HI    = 12'h010;
  localparam logic [11:0] REG_COMMIT    = 12'h030;
  localparam logic [11:0] REG_SNAPSHOT  = 12'h034;
  localparam logic [11:0] REG_STATUS    = 12'h038;
  localparam logic [11:0] REG_STAT      = 12'h040;
  localparam logic [11:0] REG_UNMAPPED  = 12'h0FC;

  localparam logic [5:0]  OWN_COLOR     = 6'd5;
  localparam logic [5:0]  SRG_COLOR     = 6'd8;

  int    seed;
  int    min_cycles;
  string again;
  real   period_ns;
  int    clk_period_ps;
  int    clk_high_ps;
  int    clk_low_ps;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         axi_aclk;
  logic         axi_aresetn;

  logic         tone_valid;
  logic         tone_ready;
  logic [127:0] tone_data;
  logic         tone_radio;
  logic [11:0]  tone_index;
  logic         tone_last;

  logic         usig_valid;
  logic         usig_ready;
  logic         usig_radio;
  logic [3:0]   usig_chan;
  logic [2:0]   usig_bw;
  logic [5:0]   usig_bss_color;
  logic [4:0]   usig_punct;
  logic [3:0]   usig_sr;

  logic         flag_valid;
  logic         flag_ready;
  logic [63:0]  flag_data;
  logic [23:0]  flag_obss;
  logic [23:0]  flag_reuse;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  scca_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_aclk       (axi_aclk),
    .axi_aresetn    (axi_aresetn),
    .tone_valid     (tone_valid),
    .tone_ready     (tone_ready),
    .tone_data      (tone_data),
    .tone_radio     (tone_radio),
    .tone_index     (tone_index),
    .tone_last      (tone_last),
    .usig_valid     (usig_valid),
    .usig_ready     (usig_ready),
    .usig_radio     (usig_radio),
    .usig_chan      (usig_chan),
    .usig_bw        (usig_bw),
    .usig_bss_color (usig_bss_color),
    .usig_punct     (usig_punct),
    .usig_sr        (usig_sr),
    .flag_valid     (flag_valid),
    .flag_ready     (flag_ready),
    .flag_data      (flag_data),
    .flag_obss      (flag_obss),
    .flag_reuse     (flag_reuse),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A bench-owned generator, so a seed gives the same traffic in any simulator
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int axi_phase_ps;

  // axi_aclk runs at twice the clk period, as in the design description.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "xcheck_tb: no +period_ns");
    end
    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
  end

  initial begin
    clk = 1'b0;
    wait (clk_period_ps > 0);
    forever begin
      #(clk_low_ps) clk = 1'b1;
      #(clk_high_ps) clk = 1'b0;
    end
  end

  // The clocks are asynchronous, so each seed starts axi_aclk at another phase.
  initial begin
    axi_aclk = 1'b0;
    #1;
    #(axi_phase_ps);
    forever begin
      #(clk_period_ps) axi_aclk = 1'b1;
      #(clk_period_ps) axi_aclk = 1'b0;
    end
  end

  int clk_edges;
  int axi_edges;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge axi_aclk) begin
    axi_edges <= axi_edges + 1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Each domain is checked from the third rising edge after its reset pin
  // falls, when its handshake outputs must be low, and after the release for
  // the rest of the run.
  bit core_in_reset;
  bit axi_in_reset;
  bit core_checked;
  bit axi_checked;
  int core_reset_edges;
  int axi_reset_edges;
  int core_cycles;
  int axi_cycles;
  int misses;

  task automatic miss(string text);
    misses++;
    if (misses <= SHOWN_MISSES) begin
      $error("%0t ps: %s", $time, text);
    end
  endtask

  task automatic expect_known(string name, logic [63:0] value, int width);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      miss($sformatf("%s is unknown (%b)", name, value[31:0]));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      core_reset_edges <= 0;
    end
  end

  always @(posedge axi_aclk) begin
    if (axi_aresetn === 1'b0) begin
      axi_reset_edges <= axi_reset_edges + 1;
    end else begin
      axi_reset_edges <= 0;
    end
  end

  always @(negedge clk) begin
    if (core_in_reset && core_reset_edges >= RESET_EDGE) begin
      if ({tone_ready, usig_ready, flag_valid} !== 3'b000) begin
        miss($sformatf("core in reset: tone_ready %b usig_ready %b flag_valid %b",
                       tone_ready, usig_ready, flag_valid));
      end
    end
    if (core_checked) begin
      core_cycles++;
      expect_known("tone_ready", 64'(tone_ready), 1);
      expect_known("usig_ready", 64'(usig_ready), 1);
      expect_known("flag_valid", 64'(flag_valid), 1);
      expect_known("flag_obss", 64'(flag_obss), 24);
      expect_known("flag_reuse", 64'(flag_reuse), 24);
      if (flag_valid === 1'b1) begin
        expect_known("flag_data", flag_data, 64);
      end
    end
  end

  always @(negedge axi_aclk) begin
    if (axi_in_reset && axi_reset_edges >= RESET_EDGE) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
        miss($sformatf("AXI in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
    if (axi_checked) begin
      axi_cycles++;
      expect_known("s_axi_awready", 64'(s_axi_awready), 1);
      expect_known("s_axi_wready", 64'(s_axi_wready), 1);
      expect_known("s_axi_bvalid", 64'(s_axi_bvalid), 1);
      expect_known("s_axi_arready", 64'(s_axi_arready), 1);
      expect_known("s_axi_rvalid", 64'(s_axi_rvalid), 1);
      if (s_axi_bvalid === 1'b1) begin
        expect_known("s_axi_bresp", 64'(s_axi_bresp), 2);
      end
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rresp", 64'(s_axi_rresp), 2);
        expect_known("s_axi_rdata", 64'(s_axi_rdata), 32);
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets are held for exactly their minimum lengths. The domains are
  // checked from their first release on, through any later reset.
  task automatic core_reset();
    int clk_start;
    int axi_start;
    if (rst_n !== 1'b0) begin
      @(negedge clk);
      rst_n = 1'b0;
    end
    core_in_reset = 1'b1;
    clk_start = clk_edges;
    axi_start = axi_edges;
    wait (clk_edges - clk_start >= CORE_RESET_CLK && axi_edges - axi_start >= CORE_RESET_AXI);
    @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_checked = 1'b1;
  endtask

  task automatic axi_reset();
    int clk_start;
    int axi_start;
    if (axi_aresetn !== 1'b0) begin
      @(negedge axi_aclk);
      axi_aresetn = 1'b0;
    end
    axi_in_reset = 1'b1;
    clk_start = clk_edges;
    axi_start = axi_edges;
    wait (axi_edges - axi_start >= AXI_RESET_AXI && clk_edges - clk_start >= AXI_RESET_CLK);
    @(negedge axi_aclk);
    axi_aresetn = 1'b1;
    axi_in_reset = 1'b0;
    axi_checked = 1'b1;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int tones;
  int usigs;
  int window_records;
  int usig_records;
  int axi_writes;
  int axi_reads;

  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    @(posedge axi_aclk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    do begin
      @(posedge axi_aclk);
    end while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_awaddr <= '0;
    s_axi_wdata <= '0;
    s_axi_wstrb <= '0;
    forever begin
      s_axi_bready <= random_below(3) != 0;
      @(posedge axi_aclk);
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        break;
      end
    end
    response = s_axi_bresp;
    s_axi_bready <= 1'b0;
    axi_writes++;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge axi_aclk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    do begin
      @(posedge axi_aclk);
    end while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    s_axi_araddr <= '0;
    forever begin
      s_axi_rready <= random_below(3) != 0;
      @(posedge axi_aclk);
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        break;
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    s_axi_rready <= 1'b0;
    axi_reads++;
  endtask

  task automatic register_traffic();
    logic [31:0] data;
    logic [1:0]  response;

    axi_read(REG_ID, data, response);
    if (data !== 32'h5CCA_0001 || response !== 2'b00) begin
      miss($sformatf("ID reads %h with response %b", data, response));
    end
    axi_write(REG_OWN_COLOR, 32'(OWN_COLOR), response);
    axi_write(REG_SRG_LO, 32'd1 << SRG_COLOR, response);
    axi_write(REG_SRG_HI, 32'h8000_0001, response);
    axi_write(REG_CTRL, 32'h0000_0003, response);
    axi_write(REG_COMMIT, 32'd1, response);
    for (int poll = 0; poll < 64; poll++) begin
      axi_read(REG_STATUS, data, response);
      if (data[0] === 1'b0) begin
        break;
      end
    end
    axi_write(REG_UNMAPPED, 32'hFFFF_FFFF, response);
    if (response !== 2'b10) begin
      miss($sformatf("write outside the map answers %b", response));
    end
    axi_read(REG_UNMAPPED, data, response);
    if (response !== 2'b10) begin
      miss($sformatf("read outside the map answers %b", response));
    end
  endtask

  task automatic statistics_traffic();
    logic [31:0] data;
    logic [1:0]  response;

    axi_write(REG_SNAPSHOT, 32'd1, response);
    for (int poll = 0; poll < 64; poll++) begin
      axi_read(REG_STATUS, data, response);
      if (data[1] === 1'b0) begin
        break;
      end
    end
    for (int index = 0; index < 8; index++) begin
      axi_read(REG_STAT + 12'(4 * index), data, response);
    end
  endtask

  task automatic send_tone(logic radio, logic [11:0] index, logic last);
    repeat (random_below(3)) begin
      @(posedge clk);
    end
    tone_valid <= 1'b1;
    tone_radio <= radio;
    tone_index <= index;
    tone_last <= last;
    tone_data <= {random32(), random32(), random32(), random32()};
    do begin
      @(posedge clk);
    end while (tone_ready !== 1'b1);
    tone_valid <= 1'b0;
    tone_radio <= 1'b0;
    tone_index <= '0;
    tone_last <= 1'b0;
    tone_data <= '0;
    tones++;
  endtask

  // Short symbols: radio 0 tones 0 to 255 and radio 1 tones 0 to 63, each
  // with tone_last on its last tone, so every symbol ends a window (W = 1).
  task automatic tone_traffic(int symbols);
    for (int symbol = 0; symbol < symbols; symbol++) begin
      logic radio;
      int   count;
      radio = symbol[0];
      count = radio ? 64 : 256;
      for (int index = 0; index < count; index++) begin
        send_tone(radio, 12'(index), index == count - 1);
      end
    end
  endtask

  task automatic send_usig();
    logic [5:0] color;
    case (random_below(3))
      0: color = OWN_COLOR;
      1: color = SRG_COLOR;
      default: color = 6'(random32());
    endcase
    repeat (random_below(40)) begin
      @(posedge clk);
    end
    usig_valid <= 1'b1;
    usig_radio <= random32() & 1;
    usig_chan <= 4'(random32());
    usig_bw <= 3'(random32());
    usig_bss_color <= color;
    usig_punct <= 5'(random32());
    usig_sr <= 4'(random32());
    do begin
      @(posedge clk);
    end while (usig_ready !== 1'b1);
    usig_valid <= 1'b0;
    usig_radio <= 1'b0;
    usig_chan <= '0;
    usig_bw <= '0;
    usig_bss_color <= '0;
    usig_punct <= '0;
    usig_sr <= '0;
    usigs++;
  endtask

  always @(posedge clk) begin
    if (flag_valid === 1'b1 && flag_ready === 1'b1) begin
      if (flag_data[63:62] === 2'b01) begin
        window_records <= window_records + 1;
      end else begin
        usig_records <= usig_records + 1;
      end
    end
    if (core_checked) begin
      flag_ready <= random_below(4) != 0;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic idle_inputs();
    tone_valid = 1'b0;
    tone_data = '0;
    tone_radio = 1'b0;
    tone_index = '0;
    tone_last = 1'b0;
    usig_valid = 1'b0;
    usig_radio = 1'b0;
    usig_chan = '0;
    usig_bw = '0;
    usig_bss_color = '0;
    usig_punct = '0;
    usig_sr = '0;
    flag_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic finish_run();
    $display("xcheck_tb: seed %0d, second reset %s, axi_aclk phase %0d ps", seed, again, axi_phase_ps);
    $display("xcheck_tb: %0d clk and %0d axi_aclk cycles checked", core_cycles, axi_cycles);
    $display("xcheck_tb: %0d tones, %0d U-SIGs, %0d window and %0d U-SIG records, %0d AXI writes, %0d AXI reads",
             tones, usigs, window_records, usig_records, axi_writes, axi_reads);
    if (tones == 0 || usigs == 0 || window_records == 0 || usig_records == 0 || axi_writes == 0
        || axi_reads == 0) begin
      miss("some traffic never took place");
    end
    if (misses > 0) begin
      $error("%0d misses", misses);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endtask

  task automatic wait_configured();
    fork
      begin
        wait (tone_ready === 1'b1 && usig_ready === 1'b1);
      end
      begin
        repeat (CONFIG_CYCLES) begin
          @(posedge clk);
        end
        miss($sformatf("no configuration applied %0d cycles after reset", CONFIG_CYCLES));
        finish_run();
      end
    join_any
    disable fork;
    $display("xcheck_tb: configuration applied at %0d ps", $time);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", min_cycles)) begin
      min_cycles = 12000;
    end
    if (!$value$plusargs("again=%s", again)) begin
      again = "none";
    end
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    void'(random32());
    wait (clk_period_ps > 0);
    axi_phase_ps = random_below(2 * clk_period_ps);
    $display("test xcheck seed %0d clk %0.3f ns axi_aclk %0.3f ns", seed, clk_period_ps / 1000.0,
             2 * clk_period_ps / 1000.0);

    // Reset from an unknown state
    idle_inputs();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    fork
      core_reset();
      axi_reset();
    join
    wait_configured();

    fork
      begin
        register_traffic();
        statistics_traffic();
      end
      tone_traffic(4);
      begin
        repeat (24) begin
          send_usig();
        end
      end
    join

    // Reset of one domain while the other runs
    if (again == "core") begin
      core_reset();
      wait_configured();
    end else if (again == "axi") begin
      axi_reset();
    end else if (again != "none") begin
      miss($sformatf("unknown second reset %s", again));
      finish_run();
    end
    fork
      register_traffic();
      tone_traffic(2);
      begin
        repeat (8) begin
          send_usig();
        end
      end
    join

    while (core_cycles < min_cycles) begin
      @(posedge clk);
    end
    statistics_traffic();
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    #(64'(clk_period_ps) * 64'(min_cycles + 20000));
    miss("watchdog: the run did not finish");
    finish_run();
  end

endmodule
