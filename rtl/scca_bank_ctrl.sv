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
  output logic                   tone_hold,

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
  localparam logic [2:0] STORE_CARRY = 3'd7;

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
  logic [1:0]          window_fresh;
  logic [1:0]          copy_sel;
  logic [1:0][1:0]     close_count;
  logic [1:0][1:0]     clear_now;
  logic [1:0][1:0]     job_pending;

  logic [1:0][1:0]     snapshot_wlen;
  logic [1:0][31:0]    snapshot_energy_thr;
  logic [1:0][31:0]    snapshot_obss_pd_thr;
  logic [1:0][15:0]    snapshot_tau;
  logic [1:0][31:0]    snapshot_tr_min;
  logic [1:0][3:0]     snapshot_ndom;

  logic                arrive_valid;
  logic                arrive_radio;
  logic [7:0]          arrive_word;
  logic                arrive_last;
  logic                arrive_discard;
  logic                arrive_drop;
  logic                arrive_counts;
  job_t                arrive_job;

  logic                queue_valid;
  logic                queue_radio;
  logic [7:0]          queue_word;
  logic                queue_copy;
  logic                queue_end;
  logic                queue_first;
  logic                queue_drop;
  job_t                queue_job;
  logic                result_held;
  logic                queue_ready;
  logic                queue_pop;

  logic [2:0]          store_state;
  logic [2:0]          store_next;
  logic                store_radio;
  logic [7:0]          store_word;
  logic                store_copy;
  logic                store_end;
  logic                store_first;
  job_t                store_job;
  logic [15:0]         store_row;
  logic                store_hit;
  logic                store_ended;
  logic                store_killed;
  logic                store_swap_wait;
  logic                store_load;
  logic                store_read;
  logic                store_write;

  job_t [3:0]          job_queue;
  logic [1:0]          job_head;
  logic [1:0]          job_tail;
  logic [2:0]          job_count;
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
  logic [1535:0]       part_word;
  logic [1535:0]       final_word;
  logic [2*FIELDS-1:0] carry_next;
  logic [2*FIELDS-1:0] field_carry;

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

  // A window ends at the arrival of the close that follows its last
  // tone_last beat, whatever the stores ahead of that close still wait for.
  assign arrive_drop = arrive_discard | ~live[arrive_radio];
  assign arrive_counts = arrive_valid & ~arrive_drop & arrive_last;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      window_end[r] = arrive_counts & (arrive_radio == r[0]) & (close_count[r] == snapshot_wlen[r]);
      window_begin[r] = start_enable[r] | window_end[r];
    end
  end

  // --------------------------------------------------------------------------
  // Radio state
  // --------------------------------------------------------------------------

  // window_fresh marks a window that has not stored yet. Its first store
  // clears the radio's valid bits in the copy, once the detector has read
  // that copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      win_active <= 2'b00;
      copy_sel <= 2'b00;
      close_count <= '0;
      window_fresh <= 2'b00;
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
        end else if (arrive_counts & (arrive_radio == r[0])) begin
          close_count[r] <= close_count[r] + 2'd1;
        end

        if (window_begin[r]) begin
          window_fresh[r] <= 1'b1;
        end else if (arrive_valid & ~arrive_drop & (arrive_radio == r[0])) begin
          window_fresh[r] <= 1'b0;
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

  // A store sets its word's bit when the write is issued.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_map <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        for (int w = 0; w < 192; w++) begin
          if (clear_now[w / 128][c]) begin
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

  // Arrival register
  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_radio <= close_radio;
    arrive_word <= close_word;
    arrive_last <= close_last;
    arrive_discard <= close_discard;
  end

  // The job of a window that ends here keeps the snapshot from before the
  // swap.
  assign arrive_job.radio = arrive_radio;
  assign arrive_job.copy = copy_sel[arrive_radio];
  assign arrive_job.tau = snapshot_tau[arrive_radio];
  assign arrive_job.tr_min = snapshot_tr_min[arrive_radio];
  assign arrive_job.energy_thr = snapshot_energy_thr[arrive_radio];
  assign arrive_job.obss_pd_thr = snapshot_obss_pd_thr[arrive_radio];
  assign arrive_job.ndom = snapshot_ndom[arrive_radio];

  // A descriptor waits in the queue register until the store is free and
  // its lane result has come, which then stays in the lanes. The tone port
  // issues no further close while one waits here, so the lanes never hold a
  // second result. A discard, or a close whose radio is not live on arrival,
  // leaves at its result.
  assign queue_ready = queue_valid & (grp_valid | result_held);
  assign queue_pop = queue_ready & (queue_drop | (store_state == STORE_IDLE));

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
      result_held <= 1'b0;
    end else begin
      queue_valid <= arrive_valid | (queue_valid & ~queue_pop);
      result_held <= (grp_valid | result_held) & ~queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      queue_radio <= arrive_radio;
      queue_word <= arrive_word;
      queue_copy <= arrive_job.copy;
      queue_end <= |window_end;
      queue_first <= window_fresh[arrive_radio];
      queue_drop <= arrive_drop;
      queue_job <= arrive_job;
    end
  end

  // --------------------------------------------------------------------------
  // Store control
  // --------------------------------------------------------------------------

  // A read-modify-write runs GO (read issued), READ (array read), DATA
  // (capture), ADD (byte sums) and CARRY (carries added, write issued). A
  // plain write is issued in GO. The slices load the group word in the WAIT
  // cycle that follows, while the lane result is still held.
  //
  // The first store of a window waits in WAIT until the detector has read
  // the copy, then clears the radio's valid bits there and writes plainly.
  // A store whose radio is no longer live issues no request and so never
  // writes, if it belongs to the window in progress, which is abandoned. A
  // store of a window that has ended, and whose copy has therefore swapped,
  // is made in full with its clear, since that window's job is owed.
  assign store_load = queue_pop & ~queue_drop;
  assign store_ended = store_end | (store_copy != copy_sel[store_radio]);
  assign store_killed = ~live[store_radio] & ~store_ended;
  assign store_swap_wait = store_first & job_pending[store_radio][store_copy];
  assign store_read = (store_state == STORE_GO) & store_hit & ~store_first & ~store_killed;
  assign store_write = (((store_state == STORE_GO) & (~store_hit | store_first)) | (store_state == STORE_CARRY)) & ~store_killed;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        clear_now[r][c] = (store_state == STORE_WAIT) & store_first & ~store_swap_wait & ~store_killed
                        & (store_radio == r[0]) & (store_copy == c[0]);
      end
    end
  end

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
        end else if (~store_swap_wait) begin
          store_next = STORE_LOOK;
        end
      end
      STORE_LOOK: begin
        store_next = STORE_GO;
      end
      STORE_GO: begin
        if (store_hit & ~store_first) begin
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
      STORE_ADD: begin
        store_next = STORE_CARRY;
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
  // cycle and the bit in LOOK. A first store ignores it, because its clear
  // lands at the same edge as that row.
  always_ff @(posedge clk) begin
    if (store_load) begin
      store_radio <= queue_radio;
      store_word <= queue_word;
      store_copy <= queue_copy;
      store_end <= queue_end;
      store_first <= queue_first;
      store_job <= queue_job;
    end
    store_row <= valid_rows[store_copy][store_word[7:4]];
    store_hit <= store_row[store_word[3:0]];
  end

  // close_busy covers a close from close_valid until the store takes it, so
  // the tone port issues the next close only then. The stream holds while
  // the store waits for the detector, and while a close waits behind a
  // store.
  always_ff @(posedge clk) begin
    if (rst) begin
      close_busy <= 1'b0;
      tone_hold <= 1'b0;
      stat_swap_hold <= 1'b0;
    end else begin
      close_busy <= close_valid | arrive_valid | (queue_valid & ~queue_pop);
      tone_hold <= ((store_state != STORE_IDLE) & (close_valid | arrive_valid | queue_valid))
                 | ((store_state == STORE_WAIT) & store_swap_wait);
      stat_swap_hold <= (store_state == STORE_WAIT) & store_swap_wait & ~store_killed;
    end
  end

  // --------------------------------------------------------------------------
  // Job queue
  // --------------------------------------------------------------------------

  // A job enters the queue when the write of its window's last close is
  // issued, so the detector never reads a word ahead of its last store.
  assign job_push = store_write & store_end;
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
      job_queue[job_tail] <= store_job;
    end
  end

  // A copy stays reserved for its job until the last word has left the
  // array, so the next window on that copy clears and stores only after it.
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
  // boundaries fall inside a field, 8 or 16 bits into it. Every field is
  // added as three bytes: ADD registers the byte sums and the carries out of
  // the two low bytes, and CARRY adds those carries in, so no carry chain is
  // longer than a byte or crosses a slice within one cycle.
  function automatic logic [7:0] increment(input logic [7:0] value, input logic carry);
    logic [7:0] result;
    logic       run;
    run = carry;
    for (int b = 0; b < 8; b++) begin
      result[b] = value[b] ^ run;
      run = run & value[b];
    end
    return result;
  endfunction

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    logic [2:0][7:0] part_a;
    logic [2:0][7:0] part_b;
    logic [8:0]      sum_low;
    logic [8:0]      sum_mid;
    logic [7:0]      sum_high;
    logic [2:0][7:0] held;
    logic            carry_mid;

    assign part_a = store_flat[24 * f +: 24];
    assign part_b = read_flat[24 * f +: 24];

    assign sum_low = {1'b0, part_a[0]} + {1'b0, part_b[0]};
    assign sum_mid = {1'b0, part_a[1]} + {1'b0, part_b[1]};
    assign sum_high = part_a[2] + part_b[2];

    assign carry_next[2 * f] = sum_low[8];
    assign carry_next[2 * f + 1] = sum_mid[8];
    assign part_word[24 * f +: 24] = {sum_high, sum_mid[7:0], sum_low[7:0]};

    // The middle byte overflows on its carry only if the byte sum itself
    // did not, so the two carries into the high byte never meet.
    assign held = store_flat[24 * f +: 24];
    assign carry_mid = field_carry[2 * f + 1] | (field_carry[2 * f] & (&held[1]));
    assign final_word[24 * f +: 24] = {increment(held[2], carry_mid), increment(held[1], field_carry[2 * f]), held[0]};
  end

  always_ff @(posedge clk) begin
    if (store_state == STORE_ADD) begin
      field_carry <= carry_next;
    end
  end

  // --------------------------------------------------------------------------
  // Bank slices
  // --------------------------------------------------------------------------

  // Every slice registers its own controls, so the wide enables fan out
  // inside the slice.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic         load;
    logic         add;
    logic         carry;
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
        carry <= 1'b0;
        capture <= 1'b0;
      end else begin
        load <= store_load;
        add <= store_state == STORE_DATA;
        carry <= store_state == STORE_ADD;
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
        store_data <= part_word[128 * k +: 128];
      end else if (carry) begin
        store_data <= final_word[128 * k +: 128];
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

  // Results pair with descriptors, one descriptor waits at a time, and the
  // job queue never overflows. Diagonal entries have no imaginary part.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(arrive_valid & queue_valid & ~queue_pop));
      assert (!(grp_valid & ~queue_valid));
      assert (!(grp_valid & result_held));
      assert (!(store_load & (store_state != STORE_IDLE)));
      assert (!(job_push & ~fetch_take & (job_count == 3'd4)));
      assert (!(grp_valid & (grp_im[7:0] != '0)));
    end
  end

endmodule
