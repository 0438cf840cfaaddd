// ============================================================================
// scca_axi_regs.sv          AXI4-Lite register file and statistics
// ============================================================================

module scca_axi_regs (
  input  logic        axi_aclk,
  input  logic        axi_rst,
  input  logic        clk,
  input  logic        rst,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Statistics events
  input  logic        stat_tone,
  input  logic        stat_drop,
  input  logic        stat_usig,
  input  logic        stat_usig_obss,
  input  logic [1:0]  stat_window,
  input  logic        stat_swap_hold,
  input  logic        stat_record,

  // Applied configuration
  output logic        cfg_configured,
  output logic        cfg_load,
  output logic [1:0]  cfg_en,
  output logic [1:0]  cfg_wlen,
  output logic [5:0]  cfg_own_color,
  output logic [63:0] cfg_srg_bitmap,
  output logic [31:0] cfg_energy_thr,
  output logic [31:0] cfg_obss_pd_thr,
  output logic [15:0] cfg_tau,
  output logic [31:0] cfg_tr_min,
  output logic [3:0]  cfg_ndom
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  typedef struct packed {
    logic [3:0]  ndom;
    logic [31:0] tr_min;
    logic [15:0] tau;
    logic [31:0] obss_pd_thr;
    logic [31:0] energy_thr;
    logic [63:0] srg_bitmap;
    logic [5:0]  own_color;
    logic [1:0]  wlen;
    logic [1:0]  en;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    ndom:        4'd4,
    tr_min:      32'h0000_0100,
    tau:         16'h8000,
    obss_pd_thr: 32'h0004_0000,
    energy_thr:  32'h0001_0000,
    srg_bitmap:  64'd0,
    own_color:   6'd0,
    wlen:        2'd0,
    en:          2'b11
  };

  localparam int STATS = 8;

  // Word offsets (byte offset / 4)
  localparam logic [9:0] REG_ID            = 10'h000;
  localparam logic [9:0] REG_CTRL          = 10'h001;
  localparam logic [9:0] REG_OWN_COLOR     = 10'h002;
  localparam logic [9:0] REG_SRG_BITMAP_LO = 10'h003;
  localparam logic [9:0] REG_SRG_BITMAP_HI = 10'h004;
  localparam logic [9:0] REG_ENERGY_THR    = 10'h005;
  localparam logic [9:0] REG_OBSS_PD_THR   = 10'h006;
  localparam logic [9:0] REG_TAU           = 10'h007;
  localparam logic [9:0] REG_TR_MIN        = 10'h008;
  localparam logic [9:0] REG_NDOM          = 10'h009;
  localparam logic [9:0] REG_COMMIT        = 10'h00C;
  localparam logic [9:0] REG_SNAPSHOT      = 10'h00D;
  localparam logic [9:0] REG_STATUS        = 10'h00E;
  localparam logic [9:0] REG_STAT_FIRST    = 10'h010;

  localparam logic [31:0] BLOCK_ID = 32'h5CCA_0001;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic mapped(input logic [9:0] word);
    mapped = (word <= REG_NDOM)
           | (word == REG_COMMIT)
           | (word == REG_SNAPSHOT)
           | (word == REG_STATUS)
           | ((word >= REG_STAT_FIRST) & (word < REG_STAT_FIRST + 10'(STATS)));
  endfunction

  // ==========================================================================
  // AXI domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------

  // The core sees the reset through axi_reset_status. The toggles and the
  // held set clear only in the eighth cycle of the reset, after the core has
  // begun to ignore them, and no transfer starts until eight cycles after the
  // reset, after the core has seen the status fall. A shift register, not a
  // counter, so that it starts known in a four-state simulation.
  logic       axi_reset_status;
  logic [6:0] reset_history;
  logic       axi_clear;
  logic       axi_ready;

  always_ff @(posedge axi_aclk) begin
    axi_reset_status <= axi_rst;
    reset_history <= {reset_history[5:0], axi_rst};
  end

  assign axi_clear = axi_rst & reset_history[6];
  assign axi_ready = ~axi_rst & ~|reset_history;

  // --------------------------------------------------------------------------
  // Core status
  // --------------------------------------------------------------------------

  logic core_reset_status;
  logic core_in_reset;
  logic core_configured;

  scca_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (axi_aclk),
    .d   ({cfg_configured, core_reset_status}),
    .q   ({core_configured, core_in_reset})
  );

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        write_ready;
  logic        write_accept;
  logic        address_take;
  logic        data_take;
  logic        address_held;
  logic        data_held;
  logic [9:0]  held_word;
  logic [31:0] held_data;
  logic [3:0]  held_strb;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [31:0] write_mask;

  // An address or data transfer that comes alone is held until its partner
  // arrives, and the write is taken in that cycle.
  assign address_take = s_axi_awready & s_axi_awvalid;
  assign data_take = s_axi_wready & s_axi_wvalid;
  assign write_accept = (address_take | address_held) & (data_take | data_held);

  assign write_word = address_held ? held_word : s_axi_awaddr[11:2];
  assign write_data = data_held ? held_data : s_axi_wdata;
  assign write_strb = data_held ? held_strb : s_axi_wstrb;
  assign write_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

  // The strobes alone select byte lanes
  logic unused_address;

  assign unused_address = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  always_ff @(posedge axi_aclk) begin
    if (axi_rst) begin
      write_ready <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      write_ready <= ~write_accept & (~s_axi_bvalid | s_axi_bready);
      address_held <= (address_take | address_held) & ~write_accept;
      data_held <= (data_take | data_held) & ~write_accept;
      if (write_accept) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= mapped(write_word) ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (address_take) begin
      held_word <= s_axi_awaddr[11:2];
    end
    if (data_take) begin
      held_data <= s_axi_wdata;
      held_strb <= s_axi_wstrb;
    end
  end

  assign s_axi_awready = write_ready & ~address_held;
  assign s_axi_wready = write_ready & ~data_held;

  // --------------------------------------------------------------------------
  // Staged set
  // --------------------------------------------------------------------------

  config_t staged;

  logic [31:0] ctrl_view;
  logic [31:0] ctrl_next;
  logic [31:0] own_color_view;
  logic [31:0] own_color_next;
  logic [31:0] tau_view;
  logic [31:0] tau_next;
  logic [31:0] ndom_view;
  logic [31:0] ndom_next;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [31:0] mask);
    merge = (old & ~mask) | (data & mask);
  endfunction

  assign ctrl_view = {26'd0, staged.wlen, 2'd0, staged.en};
  assign own_color_view = {26'd0, staged.own_color};
  assign tau_view = {16'd0, staged.tau};
  assign ndom_view = {28'd0, staged.ndom};

  // Bits outside the fields read 0 and are dropped here
  assign ctrl_next = merge(ctrl_view, write_data, write_mask);
  assign own_color_next = merge(own_color_view, write_data, write_mask);
  assign tau_next = merge(tau_view, write_data, write_mask);
  assign ndom_next = merge(ndom_view, write_data, write_mask);

  logic unused_fields;

  assign unused_fields = ^{ctrl_next[31:6], ctrl_next[3:2], own_color_next[31:6],
                           tau_next[31:16], ndom_next[31:4]};

  always_ff @(posedge axi_aclk) begin
    if (axi_rst) begin
      staged <= CONFIG_RESET;
    end else if (write_accept) begin
      case (write_word)
        REG_CTRL: begin
          staged.en <= ctrl_next[1:0];
          staged.wlen <= ctrl_next[5:4];
        end
        REG_OWN_COLOR: begin
          staged.own_color <= own_color_next[5:0];
        end
        REG_SRG_BITMAP_LO: begin
          staged.srg_bitmap[31:0] <= merge(staged.srg_bitmap[31:0], write_data, write_mask);
        end
        REG_SRG_BITMAP_HI: begin
          staged.srg_bitmap[63:32] <= merge(staged.srg_bitmap[63:32], write_data, write_mask);
        end
        REG_ENERGY_THR: begin
          staged.energy_thr <= merge(staged.energy_thr, write_data, write_mask);
        end
        REG_OBSS_PD_THR: begin
          staged.obss_pd_thr <= merge(staged.obss_pd_thr, write_data, write_mask);
        end
        REG_TAU: begin
          staged.tau <= tau_next[15:0];
        end
        REG_TR_MIN: begin
          staged.tr_min <= merge(staged.tr_min, write_data, write_mask);
        end
        REG_NDOM: begin
          staged.ndom <= ndom_next[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------

  logic commit_write;
  logic commit_deferred;
  logic config_busy;
  logic config_idle;
  logic send_staged;
  logic send_held;
  logic resend_armed;

  assign commit_write = write_accept & (write_word == REG_COMMIT) & write_strb[0] & write_data[0];
  assign config_idle = axi_ready & ~core_in_reset & ~config_busy;
  assign send_staged = (commit_write | commit_deferred) & config_idle;

  // The configured status and the acknowledgement cross apart, so the
  // automatic send waits until its condition has held for two cycles. That
  // avoids a repeated send after every transfer.
  assign send_held = config_idle & ~core_configured & resend_armed & ~send_staged;

  always_ff @(posedge axi_aclk) begin
    if (axi_rst) begin
      commit_deferred <= 1'b0;
      resend_armed <= 1'b0;
    end else begin
      commit_deferred <= (commit_write | commit_deferred) & ~config_idle;
      resend_armed <= config_idle & ~core_configured;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  logic snapshot_request;
  logic snapshot_wanted;
  logic snapshot_busy;
  logic snapshot_start;

  assign snapshot_request = write_accept & (write_word == REG_SNAPSHOT) & write_strb[0]
                        & write_data[0] & ~snapshot_wanted & ~snapshot_busy;
  assign snapshot_start = (snapshot_request | snapshot_wanted) & axi_ready & ~snapshot_busy;

  always_ff @(posedge axi_aclk) begin
    if (axi_rst) begin
      snapshot_wanted <= 1'b0;
    end else begin
      snapshot_wanted <= (snapshot_request | snapshot_wanted) & ~snapshot_start;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic                   read_ready;
  logic                   read_accept;
  logic [9:0]             read_word;
  logic [31:0]            read_value;
  logic [STATS-1:0][31:0] stat_view;
  logic [4:0]             status_view;

  assign read_accept = read_ready & s_axi_arvalid;
  assign read_word = s_axi_araddr[11:2];

  assign status_view = {commit_deferred, core_configured, core_in_reset,
                        snapshot_wanted | snapshot_busy, config_busy & ~core_in_reset};

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      REG_ID:            read_value = BLOCK_ID;
      REG_CTRL:          read_value = ctrl_view;
      REG_OWN_COLOR:     read_value = own_color_view;
      REG_SRG_BITMAP_LO: read_value = staged.srg_bitmap[31:0];
      REG_SRG_BITMAP_HI: read_value = staged.srg_bitmap[63:32];
      REG_ENERGY_THR:    read_value = staged.energy_thr;
      REG_OBSS_PD_THR:   read_value = staged.obss_pd_thr;
      REG_TAU:           read_value = tau_view;
      REG_TR_MIN:        read_value = staged.tr_min;
      REG_NDOM:          read_value = ndom_view;
      REG_STATUS:        read_value = {27'd0, status_view};
      default: begin
        if ((read_word >= REG_STAT_FIRST) & (read_word < REG_STAT_FIRST + 10'(STATS))) begin
          read_value = stat_view[read_word[2:0]];
        end
      end
    endcase
  end

  always_ff @(posedge axi_aclk) begin
    if (axi_rst) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      read_ready <= ~read_accept & (~s_axi_rvalid | s_axi_rready);
      if (read_accept) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_value;
        s_axi_rresp <= mapped(read_word) ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_arready = read_ready;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic                   axi_in_reset;
  config_t                applied;
  logic [STATS-1:0][31:0] stat_count;
  logic                   config_done;
  logic                   config_return;
  logic                   snapshot_done;
  logic                   snapshot_load;
  logic                   snapshot_valid;
  logic                   snapshot_forward;
  logic                   unused_handshake;

  assign unused_handshake = ^{config_done, config_return, snapshot_done, snapshot_load,
                              snapshot_valid, snapshot_forward};

  scca_sync u_axi_status_sync (
    .clk (clk),
    .d   (axi_reset_status),
    .q   (axi_in_reset)
  );

  scca_cdc_handshake #(
    .FWD_WIDTH (190),
    .RET_WIDTH (0),
    .FWD_RESET (CONFIG_RESET)
  ) u_config_handshake (
    .req_clk      (axi_aclk),
    .req_rst      (axi_rst),
    .req_clear    (axi_clear),
    .req_start    (send_staged | send_held),
    .req_load     (send_staged),
    .req_data     (staged),
    .req_busy     (config_busy),
    .req_done     (config_done),
    .req_ret      (config_return),
    .rsp_clk      (clk),
    .rsp_rst      (rst),
    .rsp_peer_rst (axi_in_reset),
    .rsp_data     (1'b0),
    .rsp_load     (cfg_load),
    .rsp_valid    (cfg_configured),
    .rsp_fwd      (applied)
  );

  scca_cdc_handshake #(
    .FWD_WIDTH (0),
    .RET_WIDTH (STATS * 32)
  ) u_snapshot_handshake (
    .req_clk      (axi_aclk),
    .req_rst      (axi_rst),
    .req_clear    (axi_clear),
    .req_start    (snapshot_start),
    .req_load     (1'b0),
    .req_data     (1'b0),
    .req_busy     (snapshot_busy),
    .req_done     (snapshot_done),
    .req_ret      (stat_view),
    .rsp_clk      (clk),
    .rsp_rst      (rst),
    .rsp_peer_rst (axi_in_reset),
    .rsp_data     (stat_count),
    .rsp_load     (snapshot_load),
    .rsp_valid    (snapshot_valid),
    .rsp_fwd      (snapshot_forward)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Reset status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    core_reset_status <= rst;
  end

  // --------------------------------------------------------------------------
  // Applied set
  // --------------------------------------------------------------------------

  assign cfg_en = applied.en;
  assign cfg_wlen = applied.wlen;
  assign cfg_own_color = applied.own_color;
  assign cfg_srg_bitmap = applied.srg_bitmap;
  assign cfg_energy_thr = applied.energy_thr;
  assign cfg_obss_pd_thr = applied.obss_pd_thr;
  assign cfg_tau = applied.tau;
  assign cfg_tr_min = applied.tr_min;
  assign cfg_ndom = applied.ndom;

  // --------------------------------------------------------------------------
  // Statistics counters
  // --------------------------------------------------------------------------

  // Events are registered first because they come from across the die.
  logic [STATS-1:0] stat_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_event <= '0;
    end else begin
      stat_event <= {stat_record, stat_swap_hold, stat_window, stat_usig_obss, stat_usig,
                     stat_drop, stat_tone};
    end
  end

  // Each counter counts in two halves. low_full marks a low half of all
  // ones, prepared a cycle ahead, so the high half steps without waiting
  // for the carry through the low one.
  logic [STATS-1:0] low_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_count <= '0;
      low_full <= '0;
    end else begin
      for (int i = 0; i < STATS; i++) begin
        if (stat_event[i]) begin
          stat_count[i][15:0] <= stat_count[i][15:0] + 16'd1;
        end
        if (stat_event[i] & low_full[i]) begin
          stat_count[i][31:16] <= stat_count[i][31:16] + 16'd1;
        end
        low_full[i] <= stat_event[i] ? (stat_count[i][15:0] == 16'hFFFE) : (stat_count[i][15:0] == 16'hFFFF);
      end
    end
  end

endmodule
