// ============================================================================
// scca_top.sv          Spatial CCA and OBSS detector block
// ============================================================================

module scca_top #(
  parameter int LANES = 18
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  // Tone stream
  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic [127:0] tone_data,
  input  logic         tone_radio,
  input  logic [11:0]  tone_index,
  input  logic         tone_last,

  // U-SIG
  input  logic         usig_valid,
  output logic         usig_ready,
  input  logic         usig_radio,
  input  logic [3:0]   usig_chan,
  input  logic [2:0]   usig_bw,
  input  logic [5:0]   usig_bss_color,
  input  logic [4:0]   usig_punct,
  input  logic [3:0]   usig_sr,

  // Flag stream
  output logic         flag_valid,
  input  logic         flag_ready,
  output logic [63:0]  flag_data,
  output logic [23:0]  flag_obss,
  output logic [23:0]  flag_reuse,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Test
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int C      = 36 / LANES;
  localparam int BANKS  = 12;
  localparam int COPIES = 2;
  localparam int SRAMS  = COPIES * BANKS;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic axi_rst;
  logic core_reset_n;
  logic axi_reset_n;

  scca_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  scca_sync u_axi_reset_sync (
    .clk (axi_aclk),
    .d   (axi_aresetn),
    .q   (axi_reset_n)
  );

  assign rst = ~core_reset_n;
  assign axi_rst = ~axi_reset_n;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic        cfg_configured;
  logic        cfg_load;
  logic [1:0]  cfg_en;
  logic [1:0]  cfg_wlen;
  logic [5:0]  cfg_own_color;
  logic [63:0] cfg_srg_bitmap;
  logic [31:0] cfg_energy_thr;
  logic [31:0] cfg_obss_pd_thr;
  logic [15:0] cfg_tau;
  logic [31:0] cfg_tr_min;
  logic [3:0]  cfg_ndom;

  logic        stat_tone;
  logic        stat_drop;
  logic        stat_usig;
  logic        stat_usig_obss;
  logic [1:0]  stat_window;
  logic        stat_swap_hold;
  logic        stat_record;

  scca_axi_regs u_axi_regs (
    .axi_aclk        (axi_aclk),
    .axi_rst         (axi_rst),
    .clk             (clk),
    .rst             (rst),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .stat_tone       (stat_tone),
    .stat_drop       (stat_drop),
    .stat_usig       (stat_usig),
    .stat_usig_obss  (stat_usig_obss),
    .stat_window     (stat_window),
    .stat_swap_hold  (stat_swap_hold),
    .stat_record     (stat_record),
    .cfg_configured  (cfg_configured),
    .cfg_load        (cfg_load),
    .cfg_en          (cfg_en),
    .cfg_wlen        (cfg_wlen),
    .cfg_own_color   (cfg_own_color),
    .cfg_srg_bitmap  (cfg_srg_bitmap),
    .cfg_energy_thr  (cfg_energy_thr),
    .cfg_obss_pd_thr (cfg_obss_pd_thr),
    .cfg_tau         (cfg_tau),
    .cfg_tr_min      (cfg_tr_min),
    .cfg_ndom        (cfg_ndom)
  );

  // ==========================================================================
  // Tone input
  // ==========================================================================

  logic [127:0] bc_data;
  logic [1:0]   bc_phase;
  logic         bc_valid;
  logic         bc_close;
  logic         close_valid;
  logic         close_radio;
  logic [7:0]   close_word;
  logic         close_last;
  logic         close_discard;
  logic         close_busy;
  logic         tone_hold;

  scca_tone_in #(
    .LANES (LANES)
  ) u_tone_in (
    .clk            (clk),
    .rst            (rst),
    .tone_valid     (tone_valid),
    .tone_ready     (tone_ready),
    .tone_data      (tone_data),
    .tone_radio     (tone_radio),
    .tone_index     (tone_index),
    .tone_last      (tone_last),
    .cfg_configured (cfg_configured),
    .cfg_en         (cfg_en),
    .close_busy     (close_busy),
    .tone_hold      (tone_hold),
    .bc_data        (bc_data),
    .bc_phase       (bc_phase),
    .bc_valid       (bc_valid),
    .bc_close       (bc_close),
    .close_valid    (close_valid),
    .close_radio    (close_radio),
    .close_word     (close_word),
    .close_last     (close_last),
    .close_discard  (close_discard),
    .stat_tone      (stat_tone),
    .stat_drop      (stat_drop)
  );

  // ==========================================================================
  // MAC lanes
  // ==========================================================================

  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][C-1:0][23:0]     lane_re;
  logic [LANES-1:0][C-1:0][23:0]     lane_im;
  logic                              grp_valid;
  logic [35:0][23:0]                 grp_re;
  logic [35:0][23:0]                 grp_im;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    scca_mac_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .bc_data   (bc_data),
      .bc_phase  (bc_phase),
      .bc_valid  (bc_valid),
      .bc_close  (bc_close),
      .res_valid (lane_valid[l]),
      .res_re    (lane_re[l]),
      .res_im    (lane_im[l])
    );
  end

  // Entry e = l*C + p, so the lane results are already in entry order
  assign grp_valid = lane_valid[0];
  assign grp_re = lane_re;
  assign grp_im = lane_im;

  // Every lane pulses at the same time, so lane 0 stands for all
  logic unused_lane_valid;

  assign unused_lane_valid = ^lane_valid[LANES-1:1];

  // ==========================================================================
  // Bank controller and SRAMs
  // ==========================================================================

  logic [SRAMS-1:0]        sram_ce;
  logic [SRAMS-1:0]        sram_we;
  logic [SRAMS-1:0][7:0]   sram_addr;
  logic [SRAMS-1:0][127:0] sram_wdata;
  logic [SRAMS-1:0][127:0] sram_rdata;

  logic         det_valid;
  logic         det_ready;
  logic         det_empty;
  logic [1:0]   det_beat;
  logic [383:0] det_data;
  logic         det_radio;
  logic [7:0]   det_word;
  logic         det_last;
  logic [15:0]  det_tau;
  logic [31:0]  det_tr_min;

  logic [1:0]   rec_free;
  logic [1:0]   win_start;
  logic [1:0]   win_abandon;
  logic         job_start;
  logic         job_radio;
  logic [31:0]  job_energy_thr;
  logic [31:0]  job_obss_pd_thr;
  logic [3:0]   job_ndom;

  scca_bank_ctrl u_bank_ctrl (
    .clk             (clk),
    .rst             (rst),
    .close_valid     (close_valid),
    .close_radio     (close_radio),
    .close_word      (close_word),
    .close_last      (close_last),
    .close_discard   (close_discard),
    .close_busy      (close_busy),
    .tone_hold       (tone_hold),
    .grp_valid       (grp_valid),
    .grp_re          (grp_re),
    .grp_im          (grp_im),
    .cfg_configured  (cfg_configured),
    .cfg_load        (cfg_load),
    .cfg_en          (cfg_en),
    .cfg_wlen        (cfg_wlen),
    .cfg_energy_thr  (cfg_energy_thr),
    .cfg_obss_pd_thr (cfg_obss_pd_thr),
    .cfg_tau         (cfg_tau),
    .cfg_tr_min      (cfg_tr_min),
    .cfg_ndom        (cfg_ndom),
    .sram_ce         (sram_ce),
    .sram_we         (sram_we),
    .sram_addr       (sram_addr),
    .sram_wdata      (sram_wdata),
    .sram_rdata      (sram_rdata),
    .det_valid       (det_valid),
    .det_ready       (det_ready),
    .det_empty       (det_empty),
    .det_beat        (det_beat),
    .det_data        (det_data),
    .det_radio       (det_radio),
    .det_word        (det_word),
    .det_last        (det_last),
    .det_tau         (det_tau),
    .det_tr_min      (det_tr_min),
    .rec_free        (rec_free),
    .win_start       (win_start),
    .win_abandon     (win_abandon),
    .job_start       (job_start),
    .job_radio       (job_radio),
    .job_energy_thr  (job_energy_thr),
    .job_obss_pd_thr (job_obss_pd_thr),
    .job_ndom        (job_ndom),
    .stat_swap_hold  (stat_swap_hold)
  );

  // Copy 0 is A (south row), copy 1 is B (north row)
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    for (genvar k = 0; k < BANKS; k++) begin : g_bank
      scca_sram u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (sram_ce[c * BANKS + k]),
        .we      (sram_we[c * BANKS + k]),
        .addr    (sram_addr[c * BANKS + k]),
        .wdata   (sram_wdata[c * BANKS + k]),
        .rdata   (sram_rdata[c * BANKS + k])
      );
    end
  end

  // ==========================================================================
  // Detector
  // ==========================================================================

  logic        res_valid;
  logic        res_radio;
  logic [7:0]  res_word;
  logic [26:0] res_trace;
  logic        res_dominant;
  logic        res_last;

  scca_detector u_detector (
    .clk          (clk),
    .rst          (rst),
    .det_valid    (det_valid),
    .det_empty    (det_empty),
    .det_beat     (det_beat),
    .det_data     (det_data),
    .det_radio    (det_radio),
    .det_word     (det_word),
    .det_last     (det_last),
    .det_tau      (det_tau),
    .det_tr_min   (det_tr_min),
    .scan_en      (scan_en),
    .det_ready    (det_ready),
    .res_valid    (res_valid),
    .res_radio    (res_radio),
    .res_word     (res_word),
    .res_trace    (res_trace),
    .res_dominant (res_dominant),
    .res_last     (res_last)
  );

  // ==========================================================================
  // Color and decision
  // ==========================================================================

  logic        cu_valid;
  logic [23:0] cu_mask;
  logic [1:0]  cu_class;
  logic        cu_sr_ok;
  logic        cu_radio;

  scca_color u_color (
    .clk            (clk),
    .rst            (rst),
    .usig_valid     (usig_valid),
    .usig_ready     (usig_ready),
    .usig_radio     (usig_radio),
    .usig_chan      (usig_chan),
    .usig_bw        (usig_bw),
    .usig_bss_color (usig_bss_color),
    .usig_punct     (usig_punct),
    .usig_sr        (usig_sr),
    .cfg_configured (cfg_configured),
    .cfg_own_color  (cfg_own_color),
    .cfg_srg_bitmap (cfg_srg_bitmap),
    .cu_valid       (cu_valid),
    .cu_mask        (cu_mask),
    .cu_class       (cu_class),
    .cu_sr_ok       (cu_sr_ok),
    .cu_radio       (cu_radio),
    .stat_usig      (stat_usig),
    .stat_usig_obss (stat_usig_obss)
  );

  scca_decision u_decision (
    .clk             (clk),
    .rst             (rst),
    .cu_valid        (cu_valid),
    .cu_mask         (cu_mask),
    .cu_class        (cu_class),
    .cu_sr_ok        (cu_sr_ok),
    .cu_radio        (cu_radio),
    .win_start       (win_start),
    .win_abandon     (win_abandon),
    .job_start       (job_start),
    .job_radio       (job_radio),
    .job_energy_thr  (job_energy_thr),
    .job_obss_pd_thr (job_obss_pd_thr),
    .job_ndom        (job_ndom),
    .res_valid       (res_valid),
    .res_radio       (res_radio),
    .res_word        (res_word),
    .res_trace       (res_trace),
    .res_dominant    (res_dominant),
    .res_last        (res_last),
    .flag_ready      (flag_ready),
    .flag_valid      (flag_valid),
    .flag_data       (flag_data),
    .flag_obss       (flag_obss),
    .flag_reuse      (flag_reuse),
    .rec_free        (rec_free),
    .stat_window     (stat_window),
    .stat_record     (stat_record)
  );

  // ==========================================================================
  // Test
  // ==========================================================================

  // Scan chains are stitched after the floorplan
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
