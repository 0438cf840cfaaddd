// ============================================================================
// scca_bank_ctrl.sv      Windows, matrix store and detector word stream
// ============================================================================

module scca_bank_ctrl (
  input  logic                   clk,
  input  logic                   rst,

  // Close descriptors
  input  logic                   close_valid,
  input  logic                   close_radio,
  input  logic [7:0]             close_word,
  input  logic                   close_last,
  input  logic                   close_discard,
  output logic                   close_busy,

  // Lane results
  input  logic                   grp_valid,
  input  logic [35:0][23:0]      grp_re,
  input  logic [35:0][23:0]      grp_im,

  // Applied configuration (cfg_load is not needed here)
  input  logic                   cfg_configured,
  input  logic                   cfg_load,
  input  logic [1:0]             cfg_en,
  input  logic [1:0]             cfg_wlen,
  input  logic [31:0]            cfg_energy_thr,
  input  logic [31:0]            cfg_obss_pd_thr,
  input  logic [15:0]            cfg_tau,
  input  logic [31:0]            cfg_tr_min,
  input  logic [3:0]             cfg_ndom,

  // SRAM ports, index copy * 12 + bank
  output logic [23:0]            sram_ce,
  output logic [23:0]            sram_we,
  output logic [23:0][7:0]       sram_addr,
  output logic [23:0][127:0]     sram_wdata,
  input  logic [23:0][127:0]     sram_rdata,

  // Detector word stream
  output logic                   det_valid,
  input  logic                   det_ready,
  output logic                   det_empty,
  output logic [1:0]             det_beat,
  output logic [383:0]           det_data,
  output logic                   det_radio,
  output logic [7:0]             det_word,
  output logic                   det_last,
  output logic [15:0]            det_tau,
  output logic [31:0]            det_tr_min,

  // Decision unit
  input  logic [1:0]             rec_free,
  output logic [1:0]             win_start,
  output logic [1:0]             win_abandon,
  output logic                   job_start,
  output logic                   job_radio,
  output logic [31:0]            job_energy_thr,
  output logic [31:0]            job_obss_pd_thr,
  output logic [3:0]             job_ndom,

  // Statistics
  output logic                   stat_swap_hold
);

  localparam int BANKS  = 12;
  localparam int FIELDS = 64;

  localparam logic [2:0] STORE_IDLE  = 3'd0;
  localparam logic [2:0] STORE_WAIT  = 3'd1;
  localparam logic [2:0] STORE_LOOK  = 3'd2;
  localparam logic [2:0] STORE_GO    = 3'd3;
  localparam logic [2:0] STORE_READ  = 3'd4;
  localparam logic [2:0] STORE_DATA  = 3'd5;
  localparam logic [2:0] STORE_ADD   = 3'd6;

  localparam logic [2:0] FETCH_IDLE  = 3'd0;
  localparam logic [2:0] FETCH_LOOK  = 3'd1;
  localparam logic [2:0] FETCH_PICK  = 3'd2;
  localparam logic [2:0] FETCH_ISSUE = 3'd3;
  localparam logic [2:0] FETCH_READ  = 3'd4;
  localparam logic [2:0] FETCH_DATA  = 3'd5;
  localparam logic [2:0] FETCH_SEND  = 3'd6;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        radio;
    logic        copy;
    logic [15:0] tau;
    logic [31:0] tr_min;
    logic [31:0] energy_thr;
    logic [31:0] obss_pd_thr;
    logic [3:0]  ndom;
  } job_t;

  logic [1:0]          enabled;
  logic [1:0]          win_active;
  logic [1:0]          live;
  logic [1:0]          start_enable;
  logic [1:0]          abandon;
  logic [1:0]          window_end;
  logic [1:0]          window_begin;
  logic [1:0]          clear_now;
  logic [1:0]          copy_sel;
  logic [1:0][1:0]     close_count;
  logic [1:0]          clear_pending;
  logic [1:0][1:0]     job_pending;

  logic [1:0][1:0]     snapshot_wlen;
  logic [1:0][31:0]    snapshot_energy_thr;
  logic [1:0][31:0]    snapshot_obss_pd_thr;
  logic [1:0][15:0]    snapshot_tau;
  logic [1:0][31:0]    snapshot_tr_min;
  logic [1:0][3:0]     snapshot_ndom;

  logic [1:0]          fifo_count;
  logic [1:0]          fifo_next;
  logic [1:0]          fifo_fill;
  logic [1:0]          fifo_radio;
  logic [1:0][7:0]     fifo_word;
  logic [1:0]          fifo_last;
  logic [1:0]          fifo_drop;
  logic                fifo_push;
  logic                fifo_pop;
  logic                head_drop;

  logic [2:0]          store_state;
  logic [2:0]          store_next;
  logic                store_radio;
  logic [7:0]          store_word;
  logic                store_last;
  logic [15:0]         store_row;
  logic                store_hit;
  logic                store_copy;
  logic                store_killed;
  logic                store_load;
  logic                store_read;
  logic                store_write;

  job_t [3:0]          job_queue;
  logic [1:0]          job_head;
  logic [1:0]          job_tail;
  logic [2:0]          job_count;
  job_t                job_entry;
  job_t                job_first;
  logic                job_push;

  logic [2:0]          fetch_state;
  logic                fetch_copy;
  logic [15:0]         fetch_row;
  logic                fetch_hit;
  logic [1:0]          beat_next;
  logic                fetch_take;
  logic                fetch_request;
  logic                fetch_grant;
  logic                fetch_final;
  logic                fetch_release;
  logic                beat_done;

  logic [1:0]          store_use;
  logic [1:0]          fetch_use;
  logic [1:0]          ce_next;
  logic [1:0]          we_next;
  logic [1:0][7:0]     addr_next;

  logic [1:0][191:0]   valid_map;
  logic [1:0][15:0][15:0] valid_rows;

  logic [1535:0]       group_word;
  logic [1535:0]       store_flat;
  logic [1535:0]       read_flat;
  logic [11:0][127:0]  beat_part;
  logic [1535:0]       sum_word;

  // --------------------------------------------------------------------------
  // Window events
  // --------------------------------------------------------------------------

  // win_active follows the enable by one cycle. live equals win_active and
  // enabled, so it drops in the very cycle that the registered enable clears.
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= 2'b00;
      live <= 2'b00;
    end else begin
      enabled <= {2{cfg_configured}} & cfg_en;
      live <= {2{cfg_configured}} & cfg_en & enabled;
    end
  end

  assign start_enable = enabled & ~win_active;
  assign abandon = win_active & ~enabled;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      window_end[r] = store_write & (store_radio == r[0]) & store_last & (close_count[r] == snapshot_wlen[r]);
      window_begin[r] = start_enable[r] | window_end[r];
      clear_now[r] = clear_pending[r] & ~job_pending[r][copy_sel[r]];
    end
  end

  // --------------------------------------------------------------------------
  // Radio state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      win_active <= 2'b00;
      copy_sel <= 2'b00;
      close_count <= '0;
      clear_pending <= 2'b00;
      win_start <= 2'b00;
      win_abandon <= 2'b00;
    end else begin
      win_active <= enabled;
      win_start <= window_begin;
      win_abandon <= abandon;
      for (int r = 0; r < 2; r++) begin
        if (window_end[r]) begin
          copy_sel[r] <= ~copy_sel[r];
        end

        if (window_begin[r]) begin
          close_count[r] <= 2'd0;
        end else if (store_write & (store_radio == r[0]) & store_last) begin
          close_count[r] <= close_count[r] + 2'd1;
        end

        if (window_begin[r]) begin
          clear_pending[r] <= 1'b1;
        end else if (clear_now[r]) begin
          clear_pending[r] <= 1'b0;
        end
      end
    end
  end

  // Window snapshot
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (window_begin[r]) begin
        snapshot_wlen[r] <= cfg_wlen;
        snapshot_energy_thr[r] <= cfg_energy_thr;
        snapshot_obss_pd_thr[r] <= cfg_obss_pd_thr;
        snapshot_tau[r] <= cfg_tau;
        snapshot_tr_min[r] <= cfg_tr_min;
        snapshot_ndom[r] <= cfg_ndom;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Valid maps
  // --------------------------------------------------------------------------

  // A radio's bits clear at its window start once no job of that copy is
  // left, and a store sets its word's bit when the write is issued.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_map <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        for (int w = 0; w < 192; w++) begin
          if (clear_now[w / 128] & (copy_sel[w / 128] == c[0])) begin
            valid_map[c][w] <= 1'b0;
          end else if (store_write & (store_copy == c[0]) & (store_word == w[7:0])) begin
            valid_map[c][w] <= 1'b1;
          end
        end
      end
    end
  end

  // Rows of 16 words for the lookups. Words 192 to 255 are never stored.
  assign valid_rows[0] = {64'd0, valid_map[0]};
  assign valid_rows[1] = {64'd0, valid_map[1]};

  // --------------------------------------------------------------------------
  // Close descriptors
  // --------------------------------------------------------------------------

  // Every descriptor waits here for its lane result. A discard, or a close
  // whose radio is not live on arrival, is dropped at the result. The store
  // checks the radio again in every cycle up to its write.
  assign fifo_push = close_valid;
  assign fifo_pop = grp_valid;
  assign fifo_fill = fifo_count - {1'b0, fifo_pop};
  assign head_drop = fifo_drop[0];

  assign fifo_next = fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push & (fifo_fill == 2'd0)) begin
      fifo_radio[0] <= close_radio;
      fifo_word[0] <= close_word;
      fifo_last[0] <= close_last;
      fifo_drop[0] <= close_discard | ~live[close_radio];
    end else if (fifo_pop) begin
      fifo_radio[0] <= fifo_radio[1];
      fifo_word[0] <= fifo_word[1];
      fifo_last[0] <= fifo_last[1];
      fifo_drop[0] <= fifo_drop[1];
    end

    if (fifo_push & (fifo_fill == 2'd1)) begin
      fifo_radio[1] <= close_radio;
      fifo_word[1] <= close_word;
      fifo_last[1] <= close_last;
      fifo_drop[1] <= close_discard | ~live[close_radio];
    end
  end

  // --------------------------------------------------------------------------
  // Store control
  // --------------------------------------------------------------------------

  // A read-modify-write runs GO (read issued), READ (array read), DATA
  // (capture) and ADD (sum and write issued). A plain write is issued in GO.
  // A store whose radio is not live issues no request and so never writes.
  // The slices load the group word in the WAIT cycle that follows, while
  // the lane result is still held.
  assign store_load = fifo_pop & ~head_drop;
  assign store_copy = copy_sel[store_radio];
  assign store_killed = ~live[store_radio];
  assign store_read = (store_state == STORE_GO) & store_hit & ~store_killed;
  assign store_write = (((store_state == STORE_GO) & ~store_hit) | (store_state == STORE_ADD)) & ~store_killed;

  always_comb begin
    store_next = store_state;
    case (store_state)
      STORE_IDLE: begin
        if (store_load) begin
          store_next = STORE_WAIT;
        end
      end
      STORE_WAIT: begin
        if (store_killed) begin
          store_next = STORE_IDLE;
        end else if (~clear_pending[store_radio]) begin
          store_next = STORE_LOOK;
        end
      end
      STORE_LOOK: begin
        store_next = STORE_GO;
      end
      STORE_GO: begin
        if (store_hit) begin
          store_next = STORE_READ;
        end else begin
          store_next = STORE_IDLE;
        end
      end
      STORE_READ: begin
        store_next = STORE_DATA;
      end
      STORE_DATA: begin
        store_next = STORE_ADD;
      end
      default: begin
        store_next = STORE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_state <= STORE_IDLE;
    end else begin
      store_state <= store_next;
    end
  end

  // The two-stage lookup runs in every cycle: the row from the last WAIT
  // cycle, which already sees a clear of that cycle's edge, and the bit in
  // LOOK.
  always_ff @(posedge clk) begin
    if (store_load) begin
      store_radio <= fifo_radio[0];
      store_word <= fifo_word[0];
      store_last <= fifo_last[0];
    end
    store_row <= valid_rows[store_copy][store_word[7:4]];
    store_hit <= store_row[store_word[3:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_busy <= 1'b0;
      stat_swap_hold <= 1'b0;
    end else begin
      close_busy <= (fifo_next != 2'd0) | (store_next != STORE_IDLE);
      stat_swap_hold <= (store_state == STORE_WAIT) & ~store_killed & clear_pending[store_radio];
    end
  end

  // --------------------------------------------------------------------------
  // Job queue
  // --------------------------------------------------------------------------

  assign job_push = |window_end;
  assign job_entry.radio = store_radio;
  assign job_entry.copy = store_copy;
  assign job_entry.tau = snapshot_tau[store_radio];
  assign job_entry.tr_min = snapshot_tr_min[store_radio];
  assign job_entry.energy_thr = snapshot_energy_thr[store_radio];
  assign job_entry.obss_pd_thr = snapshot_obss_pd_thr[store_radio];
  assign job_entry.ndom = snapshot_ndom[store_radio];
  assign job_first = job_queue[job_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      job_head <= 2'd0;
      job_tail <= 2'd0;
      job_count <= 3'd0;
    end else begin
      if (job_push) begin
        job_tail <= job_tail + 2'd1;
      end
      if (fetch_take) begin
        job_head <= job_head + 2'd1;
      end
      job_count <= job_count + {2'd0, job_push} - {2'd0, fetch_take};
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_queue[job_tail] <= job_entry;
    end
  end

  // A copy stays reserved for its job until the last word has left the
  // array, so the window that reuses it clears and stores only after that.
  always_ff @(posedge clk) begin
    if (rst) begin
      job_pending <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 2; c++) begin
          if (job_push & (store_radio == r[0]) & (store_copy == c[0])) begin
            job_pending[r][c] <= 1'b1;
          end else if (fetch_release & (det_radio == r[0]) & (fetch_copy == c[0])) begin
            job_pending[r][c] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Detector fetch
  // --------------------------------------------------------------------------

  // Per word: LOOK and PICK (two-stage lookup of the valid bit), ISSUE
  // (empty beat, or read requested until the port is granted), READ, DATA
  // (capture in the slices), SEND.
  assign fetch_take = (fetch_state == FETCH_IDLE) & (job_count != 3'd0) & rec_free[job_first.radio];
  assign fetch_request = (fetch_state == FETCH_ISSUE) & fetch_hit;
  assign fetch_grant = fetch_request & ~store_use[fetch_copy];
  assign fetch_final = det_word == (det_radio ? 8'd191 : 8'd127);
  assign fetch_release = fetch_final & (((fetch_state == FETCH_ISSUE) & ~fetch_hit) | (fetch_state == FETCH_DATA));
  assign beat_done = det_ready & (det_empty | (det_beat == 2'd3));

  always_comb begin
    beat_next = det_beat;
    if ((fetch_state == FETCH_SEND) & det_ready) begin
      beat_next = beat_done ? 2'd0 : det_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= FETCH_IDLE;
      det_valid <= 1'b0;
      det_empty <= 1'b0;
      det_beat <= 2'd0;
      det_last <= 1'b0;
      det_word <= 8'd0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_take) begin
            det_word <= {job_first.radio, 7'd0};
            fetch_state <= FETCH_LOOK;
          end
        end
        FETCH_LOOK: begin
          fetch_state <= FETCH_PICK;
        end
        FETCH_PICK: begin
          fetch_state <= FETCH_ISSUE;
        end
        FETCH_ISSUE: begin
          if (~fetch_hit) begin
            det_valid <= 1'b1;
            det_empty <= 1'b1;
            det_last <= fetch_final;
            fetch_state <= FETCH_SEND;
          end else if (fetch_grant) begin
            fetch_state <= FETCH_READ;
          end
        end
        FETCH_READ: begin
          fetch_state <= FETCH_DATA;
        end
        FETCH_DATA: begin
          det_valid <= 1'b1;
          det_empty <= 1'b0;
          det_last <= 1'b0;
          fetch_state <= FETCH_SEND;
        end
        default: begin
          if (beat_done) begin
            det_valid <= 1'b0;
            det_last <= 1'b0;
            if (fetch_final) begin
              fetch_state <= FETCH_IDLE;
            end else begin
              det_word <= det_word + 8'd1;
              fetch_state <= FETCH_LOOK;
            end
          end else if (det_ready) begin
            det_last <= fetch_final & (det_beat == 2'd2);
          end
        end
      endcase
      det_beat <= beat_next;
    end
  end

  always_ff @(posedge clk) begin
    fetch_row <= valid_rows[fetch_copy][det_word[7:4]];
    fetch_hit <= fetch_row[det_word[3:0]];
  end

  // Job registers, held until the next job starts
  always_ff @(posedge clk) begin
    if (rst) begin
      job_start <= 1'b0;
      det_radio <= 1'b0;
      fetch_copy <= 1'b0;
      det_tau <= 16'd0;
      det_tr_min <= 32'd0;
      job_energy_thr <= 32'd0;
      job_obss_pd_thr <= 32'd0;
      job_ndom <= 4'd0;
    end else begin
      job_start <= fetch_take;
      if (fetch_take) begin
        det_radio <= job_first.radio;
        fetch_copy <= job_first.copy;
        det_tau <= job_first.tau;
        det_tr_min <= job_first.tr_min;
        job_energy_thr <= job_first.energy_thr;
        job_obss_pd_thr <= job_first.obss_pd_thr;
        job_ndom <= job_first.ndom;
      end
    end
  end

  assign job_radio = det_radio;

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  // A store takes its copy's port first. A detector read of the same copy
  // waits in ISSUE.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      store_use[c] = (store_read | store_write) & (store_copy == c[0]);
      fetch_use[c] = fetch_request & (fetch_copy == c[0]);
      ce_next[c] = store_use[c] | fetch_use[c];
      we_next[c] = store_use[c] & store_write;
      addr_next[c] = store_use[c] ? store_word : det_word;
    end
  end

  // --------------------------------------------------------------------------
  // Group word
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < 36; e++) begin : g_entry
    if (e < 8) begin : g_real
      assign group_word[24 * e +: 24] = grp_re[e];
    end else begin : g_complex
      assign group_word[192 + 48 * (e - 8) +: 24] = grp_re[e];
      assign group_word[216 + 48 * (e - 8) +: 24] = grp_im[e];
    end
  end

  // --------------------------------------------------------------------------
  // Component adders
  // --------------------------------------------------------------------------

  // Fields do not carry into each other, and two of every three bank
  // boundaries fall inside a field.
  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    assign sum_word[24 * f +: 24] = store_flat[24 * f +: 24] + read_flat[24 * f +: 24];
  end

  // --------------------------------------------------------------------------
  // Bank slices
  // --------------------------------------------------------------------------

  // Every slice registers its own controls, so the wide enables fan out
  // inside the slice.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic         load;
    logic         add;
    logic         capture;
    logic         read_copy;
    logic         hold_copy;
    logic         beat_on;
    logic [127:0] store_data;
    logic [127:0] read_data;
    logic [127:0] hold_data;

    // Slice controls
    always_ff @(posedge clk) begin
      if (rst) begin
        load <= 1'b0;
        add <= 1'b0;
        capture <= 1'b0;
      end else begin
        load <= store_load;
        add <= store_state == STORE_DATA;
        capture <= fetch_state == FETCH_READ;
      end
    end

    always_ff @(posedge clk) begin
      read_copy <= store_copy;
      hold_copy <= fetch_copy;
      beat_on <= beat_next == 2'(k / 3);
    end

    // Store register, also the write data of both copies
    always_ff @(posedge clk) begin
      if (load) begin
        store_data <= group_word[128 * k +: 128];
      end else if (add) begin
        store_data <= sum_word[128 * k +: 128];
      end
    end

    // Read data of the store's copy, captured in every cycle
    always_ff @(posedge clk) begin
      read_data <= read_copy ? sram_rdata[BANKS + k] : sram_rdata[k];
    end

    // Detector word, held over its four beats
    always_ff @(posedge clk) begin
      if (capture) begin
        hold_data <= hold_copy ? sram_rdata[BANKS + k] : sram_rdata[k];
      end
    end

    assign store_flat[128 * k +: 128] = store_data;
    assign read_flat[128 * k +: 128] = read_data;
    assign beat_part[k] = hold_data & {128{beat_on}};

    for (genvar c = 0; c < 2; c++) begin : g_copy
      logic       ce;
      logic       we;
      logic [7:0] addr;

      always_ff @(posedge clk) begin
        if (rst) begin
          ce <= 1'b0;
          we <= 1'b0;
        end else begin
          ce <= ce_next[c];
          we <= we_next[c];
        end
      end

      always_ff @(posedge clk) begin
        addr <= addr_next[c];
      end

      assign sram_ce[BANKS * c + k] = ce;
      assign sram_we[BANKS * c + k] = we;
      assign sram_addr[BANKS * c + k] = addr;
      assign sram_wdata[BANKS * c + k] = store_data;
    end
  end

  // --------------------------------------------------------------------------
  // Detector beat
  // --------------------------------------------------------------------------

  // Beat b comes from banks 3b to 3b+2, and only their slices drive it.
  for (genvar j = 0; j < 3; j++) begin : g_beat
    assign det_data[128 * j +: 128] = beat_part[j] | beat_part[3 + j] | beat_part[6 + j] | beat_part[9 + j];
  end

  // --------------------------------------------------------------------------
  // Protocol checks
  // --------------------------------------------------------------------------

  // Results pair with descriptors, one store at a time, and the queues never
  // overflow. Diagonal entries have no imaginary part.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fifo_push & ~fifo_pop & (fifo_count == 2'd2)));
      assert (!(fifo_pop & (fifo_count == 2'd0)));
      assert (!(store_load & (store_state != STORE_IDLE)));
      assert (!(job_push & ~fetch_take & (job_count == 3'd4)));
      assert (!(grp_valid & (grp_im[7:0] != '0)));
    end
  end

endmodule
