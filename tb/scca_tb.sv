// ============================================================================
// scca_tb.sv          Self-checking top-level testbench of the block
// ============================================================================

module scca_tb #(
  parameter int LANES = 18
);

  timeunit 1ns;
  timeprecision 1ps;

  import scca_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  LATENCY_MARGIN = 64;
  localparam int  CASE_DEPTH     = 65536;
  localparam int  MAX_ERRORS     = 8;
  localparam int  NEVER          = 32'h7FFF_FFFF;
  localparam int  C              = 36 / LANES;

  string   test_name;
  int      seed;
  real     period_ns;
  real     axi_period_ns;
  int      clk_high_ps;
  int      clk_low_ps;
  int      axi_high_ps;
  int      axi_low_ps;
  int      watchdog_cycles;
  int      errors;
  bit      verbose;
  bit      trace;
  bit      finishing;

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

  // A netlist has no parameters, so the lane count is passed to the RTL only
  // in runs that define SCCA_TB_LANES. Runs without it are at 18 lanes.
`ifdef SCCA_TB_LANES
  scca_top #(
    .LANES (LANES)
  ) dut (
`else
  scca_top dut (
`endif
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

  // The stimulus uses its own generators, so a run gives the same traffic on
  // every simulator and whatever state the simulator's own generator has.
  // Draw each value in a statement of its own. Arguments and concatenations
  // are evaluated in no set order (Verilator takes arguments right to left),
  // and Verilator 5.046 also runs the call in the else arm of
  // "if (c) x = gen.f(gen.g()); else x = gen.h();", which moves the
  // generator on.
  tb_gen gen;
  tb_gen ready_gen;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int current_case;

  function automatic void fail(string message);
    errors++;
    if (current_case >= 0) begin
      $display("BENCH FAIL [%0t] %s: case %0d: %s", $realtime, test_name, current_case, message);
    end else begin
      $display("BENCH FAIL [%0t] %s: %s", $realtime, test_name, message);
    end
  endfunction

  function automatic void finish_run();
    finishing = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  always @(errors) begin
    if (errors >= MAX_ERRORS && !finishing) finish_run();
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    #0.1;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  real axi_phase_ns;

  initial begin
    axi_aclk = 1'b0;
    #0.2;
    #(axi_phase_ns);
    forever begin
      #(axi_low_ps * 1ps);
      axi_aclk = 1'b1;
      #(axi_high_ps * 1ps);
      axi_aclk = 1'b0;
    end
  end

  // Minimum reset lengths of the specification
  function automatic real core_reset_ns();
    real by_clk;
    real by_axi;
    by_clk = 16.0 * (clk_high_ps + clk_low_ps) / 1000.0;
    by_axi = 8.0 * (axi_high_ps + axi_low_ps) / 1000.0;
    return (by_clk > by_axi) ? by_clk : by_axi;
  endfunction

  function automatic real axi_reset_ns();
    real by_clk;
    real by_axi;
    by_clk = 16.0 * (clk_high_ps + clk_low_ps) / 1000.0;
    by_axi = 16.0 * (axi_high_ps + axi_low_ps) / 1000.0;
    return (by_clk > by_axi) ? by_clk : by_axi;
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  int cycle;

  function automatic void check_watchdog();
    if (watchdog_cycles > 0 && cycle > watchdog_cycles && !finishing) begin
      fail($sformatf("watchdog: run exceeded %0d clk cycles", watchdog_cycles));
      finish_run();
    end
  endfunction

  // ==========================================================================
  // Tone driver
  // ==========================================================================

  beat_t tone_queue[$];
  bit    tone_offering;
  int    tone_wait;
  bit    tone_waiting;
  bit    tone_hold;

  // The stream drivers run after the monitor in the one clocked process
  // below, and change the ports with nonblocking assignments.
  task automatic drive_tones();
    if (tone_offering && tone_valid === 1'b1 && tone_ready === 1'b1) begin
      void'(tone_queue.pop_front());
      tone_offering = 0;
      tone_waiting = 0;
    end
    if (!tone_offering && tone_queue.size() > 0 && !tone_hold) begin
      if (!tone_waiting) begin
        tone_waiting = 1;
        tone_wait = int'(tone_queue[0].gap);
      end
      if (tone_wait == 0) begin
        tone_offering = 1;
        tone_valid <= 1'b1;
        tone_data <= tone_queue[0].data;
        tone_radio <= tone_queue[0].radio;
        tone_index <= tone_queue[0].index;
        tone_last <= tone_queue[0].last;
      end else begin
        tone_wait--;
        tone_valid <= 1'b0;
      end
    end else if (!tone_offering) begin
      tone_valid <= 1'b0;
    end
  endtask

  // ==========================================================================
  // U-SIG driver
  // ==========================================================================

  usig_t usig_queue[$];
  bit    usig_offering;
  int    usig_wait;
  bit    usig_waiting;
  bit    usig_hold;
  bit    usig_guard;
  bit    usig_unguarded;
  usig_t usig_offered;

  task automatic drive_usigs();
    if (usig_offering && usig_valid === 1'b1 && usig_ready === 1'b1) begin
      void'(usig_queue.pop_front());
      usig_unguarded = 0;
      usig_offering = 0;
      usig_waiting = 0;
    end
    if (!usig_offering && usig_queue.size() > 0 && !usig_hold) begin
      if (!usig_waiting) begin
        usig_waiting = 1;
        usig_wait = int'(usig_queue[0].gap);
      end
      if (usig_wait == 0) begin
        if (!usig_guard || usig_unguarded || usig_allowed(usig_queue[0].radio)) begin
          usig_offering = 1;
          usig_offered <= usig_queue[0];
          usig_valid <= 1'b1;
          usig_radio <= usig_queue[0].radio;
          usig_chan <= usig_queue[0].chan;
          usig_bw <= usig_queue[0].bw;
          usig_bss_color <= usig_queue[0].color;
          usig_punct <= usig_queue[0].punct;
          usig_sr <= usig_queue[0].sr;
        end else begin
          usig_valid <= 1'b0;
        end
      end else begin
        usig_wait--;
        usig_valid <= 1'b0;
      end
    end else if (!usig_offering) begin
      usig_valid <= 1'b0;
    end
  endtask

  // ==========================================================================
  // Flag stream ready
  // ==========================================================================

  bit ready_random;
  bit ready_level;
  int ready_percent;
  bit ready_once;

  // ready_once holds flag_ready high until one record is transferred
  task automatic drive_ready();
    int pick;
    if (ready_random) begin
      pick = ready_gen.below(100);
      flag_ready <= (pick < ready_percent);
    end else if (ready_once) begin
      if (flag_valid === 1'b1 && flag_ready === 1'b1) ready_once = 0;
      flag_ready <= ready_once;
    end else begin
      flag_ready <= ready_level;
    end
  endtask

  // ==========================================================================
  // Configuration model
  // ==========================================================================

  config_t staged;
  config_t held;
  config_t applied;
  int      transfers;

  // ==========================================================================
  // Tone model
  // ==========================================================================

  logic [35:0][23:0] store_re [192];
  logic [35:0][23:0] store_im [192];
  bit                store_valid [192];
  int                group_re [36];
  int                group_im [36];
  bit                group_open;
  bit                group_radio;
  int                group_word;
  bit                window_active [2];
  int                window_lasts [2];
  int                windows_ended [2];
  int                windows_reported [2];
  config_t           window_config [2];
  logic [26:0]       result_trace [192];
  bit                result_dominant [192];
  int                stat_tones;
  int                stat_dropped;
  int                stat_usig;
  int                stat_usig_obss;
  int                stat_usig_open;
  int                stat_windows [2];
  int                stat_records;
  int                last_beat_cycle;
  bit                bubble_check;
  int                commit_window_guard;
  int                closes_counted;
  bit                after_split;
  int                window_end_cycle [2];
  int                window_record_cycle [2];
  int                usig_record_cycle;
  int                usigs_accepted;
  int                zero_accepted;
  int                last_usig_cycle;

  function automatic int word_of(logic radio, logic [11:0] index);
    return radio ? 128 + int'(index[10:5]) : int'(index[11:5]);
  endfunction

  function automatic void close_group();
    logic [23:0] add_re;
    logic [23:0] add_im;
    for (int e = 0; e < 36; e++) begin
      add_re = 24'(group_re[e]);
      add_im = 24'(group_im[e]);
      if (store_valid[group_word]) begin
        store_re[group_word][e] = store_re[group_word][e] + add_re;
        store_im[group_word][e] = store_im[group_word][e] + add_im;
      end else begin
        store_re[group_word][e] = add_re;
        store_im[group_word][e] = add_im;
      end
    end
    store_valid[group_word] = 1;
    group_open = 0;
    closes_counted++;
  endfunction

  function automatic void clear_words(logic radio);
    int first;
    int count;
    first = radio ? 128 : 0;
    count = radio ? 64 : 128;
    for (int w = first; w < first + count; w++) store_valid[w] = 0;
  endfunction

  // Events are numbered by sample: an event applied in the step of sample k
  // takes effect at clock edge k-2, where the decision stage sits.
  candidate_t cands[$];
  event_t pending[$];
  int     events_pushed;
  int     progress;

  function automatic void window_end(logic radio);
    int          first;
    int          subchannels;
    logic [31:0] energy;
    int          dominant_count;
    logic [26:0] trace;
    logic        dominant;
    event_t      start_ev;
    event_t      report_ev;
    config_t     snap;
    snap = window_config[radio];
    first = radio ? 128 : 0;
    subchannels = radio ? 8 : 16;
    report_ev = tb_lib::new_event(EVENT_REPORT, cycle + 4, NEVER);
    report_ev.energy_thr = snap.energy_thr;
    report_ev.obss_pd_thr = snap.obss_pd_thr;
    report_ev.window = windows_ended[radio];
    for (int s = 0; s < subchannels; s++) begin
      energy = '0;
      dominant_count = 0;
      for (int k = 0; k < 8; k++) begin
        int w;
        w = first + 8 * s + k;
        if (store_valid[w]) begin
          for (int d = 0; d < 8; d++) begin
            if (store_re[w][d][23]) begin
              fail($sformatf("scenario error: word %0d diagonal %0d exceeds 2^23", w, d));
            end
          end
          detect(store_re[w], store_im[w], snap.tau, snap.tr_min, trace, dominant);
          result_trace[w] = trace;
          result_dominant[w] = dominant;
          energy = energy + {5'd0, trace};
          if (dominant) dominant_count++;
        end else begin
          result_trace[w] = '0;
          result_dominant[w] = 0;
        end
      end
      report_ev.energy[s] = energy;
      report_ev.busy[s] = (energy > snap.energy_thr) || (snap.ndom != 0 && dominant_count >= int'(snap.ndom));
    end
    if (verbose) begin
      $display("cycle %0d: radio %0d window %0d ended, energy %0d %0d %0d %0d, thresholds %0d %0d", cycle, radio,
               windows_ended[radio], report_ev.energy[0], report_ev.energy[1], report_ev.energy[2],
               report_ev.energy[3], snap.energy_thr, snap.obss_pd_thr);
    end

    // The swap starts the next window at once. Its edge inside the block is
    // not visible, so it may fall anywhere until LATENCY_MARGIN cycles in
    // which the tone stream was not held have passed. It joins the queue of
    // window starts and abandonments, because the report of this window can
    // come after later windows have started or been abandoned.
    start_ev = tb_lib::new_event(EVENT_START, cycle + 3, NEVER);
    start_ev.deadline_progress = progress + LATENCY_MARGIN;
    push_event(3 + radio, start_ev);
    push_event(1 + radio, report_ev);
    windows_ended[radio]++;
    window_end_cycle[radio] = cycle;
    if (commit_window_guard > 0) begin
      fail("scenario error: a window started while a commit that changes window settings was in flight");
    end
    clear_words(radio);
    window_lasts[radio] = 0;
    window_config[radio] = applied;
  endfunction

  function automatic void beat_accepted(logic radio, logic [11:0] index, logic last, logic [127:0] data);
    int word;
    int i;
    int j;
    int xi_re;
    int xi_im;
    int xj_re;
    int xj_im;
    bit dropped;
    stat_tones++;
    word = word_of(radio, index);
    dropped = !applied.en[radio] || !window_active[radio];

    // A group closed ahead of a beat takes a close-only slot in the tone
    // port, so the next beat is accepted C + 2 cycles after it at the soonest.
    if (after_split && last_beat_cycle >= 0 && cycle - last_beat_cycle < C + 2) begin
      fail($sformatf("beat accepted %0d cycles after a beat that split a group", cycle - last_beat_cycle));
    end

    // A dropped beat leaves the open group as it is. Disabling a radio has
    // already discarded that radio's own group.
    after_split = !dropped && group_open && (group_radio != radio || group_word != word);
    if (after_split) close_group();
    if (dropped) begin
      stat_dropped++;
      return;
    end
    if (!group_open) begin
      group_open = 1;
      group_radio = radio;
      group_word = word;
      for (int e = 0; e < 36; e++) begin
        group_re[e] = 0;
        group_im[e] = 0;
      end
    end
    for (int e = 0; e < 36; e++) begin
      entry_pair(e, i, j);
      xi_re = chain_i(data, i);
      xi_im = chain_q(data, i);
      xj_re = chain_i(data, j);
      xj_im = chain_q(data, j);
      group_re[e] = group_re[e] + (xi_re * xj_re + xi_im * xj_im);
      group_im[e] = group_im[e] + (xi_im * xj_re - xi_re * xj_im);
    end
    if (index[4:0] == 5'd31 || last) close_group();
    if (last) begin
      window_lasts[radio]++;
      if (window_lasts[radio] == int'(window_config[radio].wlen) + 1) window_end(radio);
    end
  endfunction

  // ==========================================================================
  // Decision model
  // ==========================================================================

  typedef struct packed {
    int    accepted;
    int    case_number;
    usig_t usig;
    logic  [23:0] flips;
  } pending_usig_t;

  pending_usig_t usig_pipe[$];

  // A window report is not forked over the samples at which it could have
  // come. A report and a U-SIG decision of its radio give the same state in
  // either order, once settled, so a candidate holds a radio's open report as
  // the state without it, plus the records that the report would have given
  // at each possible sample (its splits). The state with the report is
  // derived when the ports are compared. An abandonment of the same radio
  // does not commute with the report, so applying one settles an open report
  // into both outcomes.
  //
  // The states kept therefore differ only in where the pending window
  // starts, abandonments and color changes fell among the U-SIG decisions.
  // Each of these is resolved by its deadline, and U-SIGs of a radio are held
  // back while its start or abandonment is pending, so only a few states live
  // at once. A radio's splits are distinct records from the samples since the
  // flag port last stood free with nothing due and nothing loaded, because a
  // waiting record is loaded at such a sample. There is at most one more per
  // U-SIG decision of the radio in that time, and the longest stall that a
  // run drives (2500 samples in backpressure) holds about 210 of one radio.
  // Beyond either limit the run fails.
  localparam int STATE_LIMIT = 64;
  localparam int SPLIT_LIMIT = 256;

  int     states_most;
  int     splits_most;
  state_t sample_states[$];

  function automatic void add_split(int index, int radio, logic [47:0] record, int sample);
    for (int i = 0; i < cands[index].splits[radio].size(); i++) begin
      if (cands[index].splits[radio][i].record == record) begin
        if (sample > cands[index].splits[radio][i].sample) cands[index].splits[radio][i].sample = sample;
        return;
      end
    end
    cands[index].splits[radio].push_back('{record, sample});
  endfunction

  function automatic void drop_splits_before(int index, int radio, int sample);
    for (int i = cands[index].splits[radio].size() - 1; i >= 0; i--) begin
      if (cands[index].splits[radio][i].sample < sample) cands[index].splits[radio].delete(i);
    end
  endfunction

  // Moves the splits of one candidate into another with the same state
  function automatic void merge_splits(int into, int from);
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < cands[from].splits[r].size(); k++) begin
        add_split(into, r, cands[from].splits[r][k].record, cands[from].splits[r][k].sample);
      end
    end
  endfunction

  // States that differ only in their splits merge, and so do their splits
  function automatic void add_unique(ref candidate_t list[$], input candidate_t c);
    candidate_t merged;
    bit         found;
    c.s = settle(c.s);
    foreach (list[i]) begin
      if (list[i].s == c.s) begin
        merged = list[i];
        for (int r = 0; r < 2; r++) begin
          for (int k = 0; k < c.splits[r].size(); k++) begin
            found = 0;
            for (int m = 0; m < merged.splits[r].size(); m++) begin
              if (merged.splits[r][m].record == c.splits[r][k].record) begin
                found = 1;
                if (c.splits[r][k].sample > merged.splits[r][m].sample) merged.splits[r][m].sample = c.splits[r][k].sample;
              end
            end
            if (!found) merged.splits[r].push_back(c.splits[r][k]);
          end
        end
        list[i] = merged;
        return;
      end
    end
    list.push_back(c);
  endfunction

  function automatic state_t zero_state(config_t c);
    state_t s;
    s = '0;
    s.own = c.own;
    s.srg = c.srg;
    return s;
  endfunction

  function automatic bit event_expired(event_t ev);
    return (cycle >= ev.deadline) || (progress >= ev.deadline_progress);
  endfunction

  // State after the open report of a radio, and the record that it gives
  function automatic state_t reported(state_t s, int radio, output logic [47:0] record);
    int queue;
    queue = 1 + radio;
    s = apply_report(s, 1'(radio), pending[queue_slot(queue, int'(s.done[queue]))], record);
    s.done[queue] = s.done[queue] + 8'd1;
    s.report_open[radio] = 1'b0;
    s.unreported[radio] = 1'b0;
    return s;
  endfunction

  function automatic void add_applied(ref candidate_t list[$], input candidate_t c, input int queue, input event_t ev);
    candidate_t  early;
    logic [47:0] record;
    int          radio;
    radio = queue - 3;
    if (ev.kind == EVENT_ABANDON && c.s.report_open[radio]) begin
      if (c.splits[radio].size() > 0) begin
        early = c;
        early.s = apply_event(reported(c.s, radio, record), queue, ev);
        add_unique(list, early);
      end
      if (!c.s.unreported[radio]) return;
      c.splits[radio].delete();
    end
    c.s = apply_event(c.s, queue, ev);
    add_unique(list, c);
  endfunction

  function automatic bit event_due(state_t s, int queue);
    int slot;
    slot = queue_slot(queue, int'(s.done[queue]));
    return slot >= 0 && pending[slot].earliest <= cycle;
  endfunction

  function automatic void candidate_step(output bit have_usig, output pending_usig_t decided);
    candidate_t  next[$];
    candidate_t  c;
    logic [47:0] record;
    int          queue;
    int          slot;
    event_t      ev;
    bit          due;

    // Window starts, abandonments and color changes whose edge is not
    // visible: keep both outcomes
    due = 0;
    foreach (cands[i]) begin
      if (event_due(cands[i].s, 0) || event_due(cands[i].s, 3) || event_due(cands[i].s, 4)) due = 1;
    end
    if (due) begin
      for (int step = 0; step < 3; step++) begin
        queue = (step == 0) ? 0 : step + 2;
        next.delete();
        foreach (cands[i]) begin
          c = cands[i];
          if (event_due(c.s, queue)) begin
            ev = pending[queue_slot(queue, int'(c.s.done[queue]))];
            add_applied(next, c, queue, ev);
            if (!event_expired(ev)) begin
              add_unique(next, c);
            end else if (ev.optional) begin
              c.s.done[queue] = c.s.done[queue] + 8'd1;
              add_unique(next, c);
            end
          end else begin
            add_unique(next, c);
          end
        end
        cands = next;
      end
    end

    // Window reports. A report opens once its window has ended, the radio's
    // previous record has been loaded and the radio's starts and
    // abandonments from before the end are applied. It can then come in any
    // sample until its record is loaded.
    foreach (cands[i]) begin
      for (int r = 0; r < 2; r++) begin
        queue = 1 + r;
        if (!cands[i].s.report_open[r] && !cands[i].s.record_valid[r]) begin
          slot = queue_slot(queue, int'(cands[i].s.done[queue]));
          if (slot >= 0 && pending[slot].earliest <= cycle
              && !pushed_before(queue + 2, int'(cands[i].s.done[queue + 2]), pending[slot].order)) begin
            cands[i].s.report_open[r] = 1'b1;
            cands[i].s.unreported[r] = 1'b1;
            cands[i].splits[r].delete();
          end
        end
        if (cands[i].s.report_open[r] && cands[i].s.unreported[r]) begin
          void'(reported(cands[i].s, r, record));
          add_split(i, r, record, cycle);
        end
      end
    end

    // U-SIG decision stage
    have_usig = 0;
    decided = '0;
    if (usig_pipe.size() > 0 && usig_pipe[0].accepted == cycle - 5) begin
      have_usig = 1;
      decided = usig_pipe.pop_front();
      foreach (cands[i]) begin
        cands[i].s = apply_usig(cands[i].s, decided.usig.radio,
                                usig_mask(decided.usig.radio, decided.usig.chan, decided.usig.bw,
                                          decided.usig.punct),
                                decided.usig.color, decided.usig.sr);
      end
    end
  endfunction

  // End order of a radio's oldest window whose record has not been loaded,
  // or of the one after it (next set), or -1 without one. A waiting record
  // whose report every state has applied is the radio's last retired one.
  int retired_order [2];

  function automatic int unloaded_order(state_t s, int radio, bit next);
    int queue;
    int index;
    int slot;
    queue = 1 + radio;
    index = int'(s.done[queue]) - int'(s.record_valid[radio]) + int'(next);
    if (index < 0) return retired_order[radio];
    slot = queue_slot(queue, index);
    return (slot >= 0) ? pending[slot].order : -1;
  endfunction

  // Whether the radio's part of flag_obss, flag_reuse and a U-SIG record
  // loaded now agrees with a state
  function automatic bit shows(state_t s, int radio, logic [23:0] fo, logic [23:0] fu, bit usig_record,
                               logic [63:0] fd);
    logic [23:0] part;
    logic [23:0] reuse;
    part = radio ? 24'hFF0000 : 24'h00FFFF;
    reuse = reuse_of(s);
    if (((s.obss ^ fo) & part) != 24'd0 || ((reuse ^ fu) & part) != 24'd0) return 0;
    if (usig_record && (((s.obss ^ fd[23:0]) & part) != 24'd0 || ((reuse ^ fd[47:24]) & part) != 24'd0)) return 0;
    return 1;
  endfunction

  // Applies what the ports show in this sample to one candidate and tells
  // whether it survives. idle: the port stood free, no U-SIG record was due
  // and nothing was loaded, so no record can have waited until now.
  function automatic bit port_step(int index, logic [23:0] fo, logic [23:0] fu, bit loaded, logic [63:0] fd,
                                   bit idle);
    state_t      s;
    state_t      after;
    logic [47:0] record;
    bit          usig_record;
    bit          window_record;
    int          radio;
    bit          found;
    int          own_order;
    int          other_order;
    int          next_order;

    s = cands[index].s;
    usig_record = loaded && fd[63:62] == 2'b10;
    window_record = loaded && fd[63:62] == 2'b01;
    radio = int'(fd[48]);
    if (usig_record && fd[50:49] != s.last_class) return 0;

    // A loaded window record shows that its report has come. Jobs run in the
    // order that their windows ended, so a record that overtakes one of an
    // earlier window is radio 0's, and the overtaken record is waiting.
    if (window_record) begin
      own_order = unloaded_order(s, radio, 0);
      other_order = unloaded_order(s, 1 - radio, 0);
      if (s.report_open[radio]) s.unreported[radio] = 1'b0;
      else if (!s.record_valid[radio]) return 0;
      if (other_order >= 0 && other_order < own_order) begin
        if (radio == 1) return 0;
        next_order = unloaded_order(s, 1, 1);
        if (next_order >= 0 && next_order < own_order) return 0;
        if (s.report_open[1]) s.unreported[1] = 1'b0;
        else if (!s.record_valid[1]) return 0;
      end
    end

    // Each radio's flags, with or without its open report
    for (int r = 0; r < 2; r++) begin
      if (s.report_open[r]) begin
        after = reported(s, r, record);
        if (!shows(after, r, fo, fu, usig_record, fd)) cands[index].splits[r].delete();
        if (!shows(s, r, fo, fu, usig_record, fd)) s.unreported[r] = 1'b0;
        if (!s.unreported[r]) begin
          if (cands[index].splits[r].size() == 0) return 0;
          s = after;
        end
      end else if (!shows(s, r, fo, fu, usig_record, fd)) begin
        return 0;
      end
    end

    // Window record against the splits. A radio 1 record goes out only
    // while no radio 0 record waits.
    if (window_record) begin
      found = 0;
      for (int k = 0; k < cands[index].splits[radio].size(); k++) begin
        if (cands[index].splits[radio][k].record == fd[47:0]) found = 1;
      end
      if (!found) return 0;
      s.record_valid[radio] = 1'b0;
      cands[index].splits[radio].delete();
      if (radio == 1) drop_splits_before(index, 0, cycle);
    end
    if (idle) begin
      drop_splits_before(index, 0, cycle);
      drop_splits_before(index, 1, cycle);
    end
    for (int r = 0; r < 2; r++) begin
      if (s.record_valid[r] && cands[index].splits[r].size() == 0) return 0;
    end
    cands[index].s = settle(s);
    return 1;
  endfunction

  function automatic int queue_slot(int queue, int index);
    int n;
    n = 0;
    foreach (pending[i]) begin
      if (pending[i].queue == queue) begin
        if (n == index) return i;
        n++;
      end
    end
    return -1;
  endfunction

  function automatic int queue_size(int queue);
    int n;
    n = 0;
    foreach (pending[i]) begin
      if (pending[i].queue == queue) n++;
    end
    return n;
  endfunction

  function automatic void push_event(int queue, event_t ev);
    ev.queue = queue;
    ev.order = events_pushed;
    events_pushed++;
    pending.push_back(ev);
  endfunction

  // A report waits for the window starts and abandonments of its radio that
  // came before its window ended
  function automatic bit pushed_before(int queue, int index, int order);
    int slot;
    slot = queue_slot(queue, index);
    return slot >= 0 && pending[slot].order < order;
  endfunction

  function automatic void retire_events();
    bit all_done;
    int slot;
    for (int q = 0; q < 5; q++) begin
      forever begin
        slot = queue_slot(q, 0);
        if (slot < 0) break;
        all_done = 1;
        foreach (cands[i]) begin
          if (cands[i].s.done[q] == 8'd0) all_done = 0;
        end
        if (!all_done) break;
        if (pending[slot].kind == EVENT_REPORT) begin
          windows_reported[q - 1]++;
          retired_order[q - 1] = pending[slot].order;
        end
        pending.delete(slot);
        foreach (cands[i]) cands[i].s.done[q] = cands[i].s.done[q] - 8'd1;
      end
    end
  endfunction

  function automatic bit start_unresolved(logic radio);
    foreach (pending[i]) begin
      if (pending[i].queue == 3 + radio) return 1;
    end
    return 0;
  endfunction

  // A U-SIG of a radio is held back while that radio's window boundary is
  // near, because the order of a window start and a U-SIG decision cannot be
  // seen at the ports.
  function automatic bit usig_allowed(logic radio);
    if (start_unresolved(radio)) return 0;
    for (int i = 0; i < 4 && i < tone_queue.size(); i++) begin
      if (tone_queue[i].radio == radio && tone_queue[i].last) return 0;
    end
    return 1;
  endfunction

  function automatic logic [1:0] usig_class_now(usig_t u, output bit agreed);
    logic [1:0] cls;
    agreed = 1;
    cls = color_class(u.color, cands[0].s.own, cands[0].s.srg);
    foreach (cands[i]) begin
      if (color_class(u.color, cands[i].s.own, cands[i].s.srg) != cls) agreed = 0;
    end
    return cls;
  endfunction

  function automatic string state_text(state_t s);
    return $sformatf("obss=%06h reuse=%06h sr=%06h low=%06h open=%0d/%0d rec_valid=%b report_open=%b unreported=%b old=%h",
                     s.obss, reuse_of(s), s.sr, s.low, s.open[0], s.open[1], s.record_valid, s.report_open,
                     s.unreported, s.count);
  endfunction

  // ==========================================================================
  // Flag port monitor
  // ==========================================================================

  bit          checks_on;
  bit          core_reset_seen;
  int          core_reset_samples;
  bit          wait_configured;
  bit          prev_valid;
  bit          prev_ready;
  logic [63:0] prev_data;
  bit          prev_tone_stall;
  bit          owed;
  logic [7:0]  sequence_expected;
  int          window_records_seen [2];
  typedef struct packed {
    logic        radio;
    logic [47:0] value;
    logic [47:0] ignore;
  } expected_t;

  expected_t   expected_windows[$];

  // U-SIG latency figure
  typedef struct packed {
    int          accepted;
    logic [23:0] flips;
    bit          want_record;
    int          flag_latency;
    int          record_latency;
  } probe_t;

  probe_t probes[$];
  int     latency_max;
  int     latency_probes;
  bit     measure_latency;

  // Throughput figure
  bit      measure_rate;
  int      rate_from_beat;
  int      rate_to_beat;
  realtime rate_first;
  realtime rate_last;
  bit      valid_since_beat;

  logic [63:0] window_log[$];

  function automatic void model_reset();
    candidate_t c;
    event_t     ev;
    cands.delete();
    pending.delete();
    expected_windows.delete();
    window_log.delete();
    c.s = zero_state(held);
    cands.push_back(c);
    usig_pipe.delete();
    probes.delete();
    group_open = 0;
    for (int w = 0; w < 192; w++) store_valid[w] = 0;
    applied = held;
    for (int r = 0; r < 2; r++) begin
      window_lasts[r] = 0;
      window_active[r] = held.en[r];
      window_config[r] = held;
      if (held.en[r]) begin
        ev = tb_lib::new_event(EVENT_START, cycle, NEVER);
        push_event(3 + r, ev);
      end
    end
    for (int r = 0; r < 2; r++) begin
      windows_ended[r] = 0;
      windows_reported[r] = 0;
      retired_order[r] = -1;
      window_records_seen[r] = 0;
    end
    last_beat_cycle = -1;
    valid_since_beat = 0;
    prev_valid = 0;
    prev_ready = 0;
    prev_data = '0;
    owed = 0;
    sequence_expected = 8'd0;
    stat_tones = 0;
    stat_dropped = 0;
    stat_usig = 0;
    stat_usig_obss = 0;
    stat_usig_open = 0;
    stat_windows[0] = 0;
    stat_windows[1] = 0;
    stat_records = 0;
    closes_counted = 0;
  endfunction

  function automatic void check_record_format(logic [63:0] data);
    if (data[63:62] == 2'b01) begin
      if (data[53:49] != 5'd0) fail($sformatf("window record %016h has nonzero bits 53:49", data));
      if (data[48] && (data[15:8] != 8'd0 || data[31:24] != 8'd0 || data[47:40] != 8'd0)) begin
        fail($sformatf("radio 1 window record %016h has bits of subchannels 8 to 15", data));
      end
    end else if (data[63:62] == 2'b10) begin
      if (data[48] != 1'b0 || data[53:51] != 3'd0) fail($sformatf("U-SIG record %016h has nonzero bits 53:48", data));
      if (data[50:49] == 2'b11) fail($sformatf("U-SIG record %016h has class 3", data));
    end else begin
      fail($sformatf("record %016h has kind %b", data, data[63:62]));
    end
  endfunction

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The tone port issues its last beat in the cycle before tone_ready can
  // rise, and the lane gates close seven cycles after that issue, so they
  // must be closed from the eighth quiet sample on.
  localparam int LANE_QUIET_CLOSED     = 8;
  localparam int DETECTOR_RESET_CLOSED = 6;
  localparam int SRAM_RESET_CLOSED     = 4;

  bit gate_checks;
  int lane_quiet;
  int lane_gate_samples;
  int detector_gate_samples;
  int sram_gate_samples;
  bit commit_open;
  int commit_writes_issued;
  int commit_writes_done;

  // Each gate's cell is printed, because the layout resizes the gates.
  function automatic void count_gate_watchers();
    int cells;
    if (!gate_checks) return;
    cells = gate_strays.size();
    for (int g = 0; g < GATES; g++) begin
      $display("clock gate %s: %s", gate_name(g), (gate_watchers[g] == 0) ? "no watcher" : gate_cells[g]);
      cells += gate_watchers[g];
    end
    $display("clock gates: %0d cells watched, %0d gates, %0d cells outside them", cells, GATES, gate_strays.size());
    for (int g = 0; g < GATES; g++) begin
      if (gate_watchers[g] != 1) fail($sformatf("clock gate %s has %0d watchers", gate_name(g), gate_watchers[g]));
    end
    foreach (gate_strays[i]) fail($sformatf("clock gate cell %s belongs to no known gate", gate_strays[i]));
  endfunction

  // The watchers of tb/scca_gate_watch.sv publish the gate enables. They are
  // bound into the gate cells, so they join the bench only with +gates.

  // A commit can clear an enable and discard an open group, which sends a
  // close to the lanes, so the port counts as quiet only without one open.
  function automatic void check_lane_gates(bit tv, bit tr);
    if (!gate_checks) return;
    if (commit_open || tv || !tr) begin
      lane_quiet = 0;
      return;
    end
    if (lane_quiet < NEVER) lane_quiet++;
    if (lane_quiet < LANE_QUIET_CLOSED) return;
    lane_gate_samples++;
    for (int g = 0; g < GATE_MAIN; g++) begin
      if (gate_enable[g] !== 1'b0) begin
        fail($sformatf("%s enable %b after %0d quiet cycles of the tone port", gate_name(g), gate_enable[g],
                       lane_quiet));
      end
    end
  endfunction

  function automatic void check_detector_gates(string when);
    if (!gate_checks) return;
    detector_gate_samples++;
    for (int g = GATE_MAIN; g < GATE_SRAM; g++) begin
      if (gate_enable[g] !== 1'b0) fail($sformatf("%s enable %b %s", gate_name(g), gate_enable[g], when));
    end
  endfunction

  // The chip enables reset low, so no SRAM is clocked from the fourth edge of
  // a core reset on. Their pulses outside a reset are the SRAM clock
  // watcher's to check.
  function automatic void check_reset_gates();
    if (!gate_checks) return;
    if (core_reset_samples >= DETECTOR_RESET_CLOSED) check_detector_gates("in core reset");
    if (core_reset_samples < SRAM_RESET_CLOSED) return;
    sram_gate_samples++;
    for (int g = GATE_SRAM; g < GATES; g++) begin
      if (gate_enable[g] !== 1'b0) fail($sformatf("%s enable %b in core reset", gate_name(g), gate_enable[g]));
    end
  endfunction

  function automatic void monitor_sample();
    bit            tv;
    bit            tr;
    bit            uv;
    bit            ur;
    bit            fv;
    bit            fr;
    logic [63:0]   fd;
    logic [23:0]   fo;
    logic [23:0]   fu;
    bit            loaded;
    bit            prev_free;
    bit            usig_due;
    bit            have_usig;
    pending_usig_t decided;
    int            case_now;
    bit            idle;
    int            survivors;
    bit            merged;
    bit            ok;
    logic          radio;
    logic [23:0]   mask;
    logic [1:0]    cls;
    bit            agreed;
    logic [23:0]   predicted;
    logic [23:0]   in_mask;
    logic [1:0]    in_class;
    bit            in_agreed;
    usig_t         u;

    tv = (tone_valid === 1'b1);
    tr = (tone_ready === 1'b1);
    uv = (usig_valid === 1'b1);
    ur = (usig_ready === 1'b1);
    fv = (flag_valid === 1'b1);
    fr = (flag_ready === 1'b1);
    fd = flag_data;
    fo = flag_obss;
    fu = flag_reuse;

    // Core reset
    if (rst_n !== 1'b1) begin
      core_reset_seen = 1;
      core_reset_samples++;
      checks_on = 0;
      lane_quiet = 0;
      check_reset_gates();
      if (core_reset_samples >= 4) begin
        if (tone_ready !== 1'b0) fail("tone_ready is not low while the core is in reset");
        if (usig_ready !== 1'b0) fail("usig_ready is not low while the core is in reset");
        if (flag_valid !== 1'b0) fail("flag_valid is not low while the core is in reset");
      end
      return;
    end
    if (core_reset_seen) begin
      core_reset_seen = 0;
      core_reset_samples = 0;
      model_reset();
      checks_on = 1;
      wait_configured = 1;
    end
    if (!checks_on) return;

    // Gates of idle units
    check_lane_gates(tv, tr);
    if (window_records_seen[0] >= windows_ended[0] && window_records_seen[1] >= windows_ended[1]) begin
      check_detector_gates("with every ended window reported");
    end

    // Progress counts samples in which the tone stream is not held
    if (!(tv && !tr && prev_tone_stall)) progress++;
    prev_tone_stall = tv && !tr;

    if (wait_configured) begin
      if (tr && !ur) fail("tone_ready rose ahead of usig_ready after a core reset");
      if (ur) begin
        wait_configured = 0;
        for (int r = 0; r < 2; r++) begin
          foreach (pending[i]) begin
            if (pending[i].queue == 3 + r && pending[i].deadline == NEVER) pending[i].deadline = cycle + LATENCY_MARGIN;
          end
        end
      end
    end

    // Unknown outputs after reset
    if ($isunknown({tone_ready, usig_ready, flag_valid, flag_obss, flag_reuse})) begin
      fail($sformatf("unknown output after reset: tone_ready %b usig_ready %b flag_valid %b flag_obss %h flag_reuse %h",
                     tone_ready, usig_ready, flag_valid, flag_obss, flag_reuse));
    end
    if (fv && $isunknown(fd)) fail($sformatf("flag_data %h is unknown while flag_valid is high", fd));

    // Decision stage and internal events
    usig_due = (usig_pipe.size() > 0 && usig_pipe[0].accepted == cycle - 5) || owed;
    candidate_step(have_usig, decided);

    // Flag port protocol
    prev_free = !prev_valid || prev_ready;
    loaded = fv && prev_free;
    if (prev_valid && !prev_ready) begin
      if (!fv || fd !== prev_data) begin
        fail($sformatf("waiting record changed from %016h to %016h (valid %b)", prev_data, fd, fv));
      end
    end
    if (prev_free) begin
      if (usig_due) begin
        if (!(loaded && fd[63:62] == 2'b10)) begin
          fail($sformatf("no U-SIG record loaded although one was due (valid %b data %016h)", fv, fd));
        end
        owed = 0;
      end else if (loaded && fd[63:62] == 2'b10) begin
        fail($sformatf("U-SIG record %016h loaded without a U-SIG", fd));
      end
    end else if (usig_due) begin
      owed = 1;
    end
    if (loaded && verbose) $display("cycle %0d: record %016h, flag_obss %06h flag_reuse %06h", cycle, fd, fo, fu);
    if (loaded) begin
      check_record_format(fd);
      if (fd[61:54] != sequence_expected) begin
        fail($sformatf("record %016h has sequence %0d, expected %0d", fd, fd[61:54], sequence_expected));
      end
      sequence_expected = fd[61:54] + 8'd1;
      if (fd[63:62] == 2'b01) begin
        radio = fd[48];
        window_log.push_back(fd);
        window_records_seen[radio]++;
        window_record_cycle[radio] = cycle;
        stat_windows[radio]++;
        foreach (expected_windows[i]) begin
          if (expected_windows[i].radio == radio) begin
            if (((fd[47:0] ^ expected_windows[i].value) & ~expected_windows[i].ignore) != 48'd0) begin
              fail($sformatf("radio %0d window record %012h, case file expects %012h (ignore %012h)",
                             radio, fd[47:0], expected_windows[i].value, expected_windows[i].ignore));
            end
            expected_windows.delete(i);
            break;
          end
        end
      end else begin
        usig_record_cycle = cycle;
      end
    end
    if (fv && fr) stat_records++;

    // Explicit five-cycle check of the U-SIG decided now. A case file has
    // moved on by then, so failures name the case of the U-SIG.
    case_now = current_case;
    if (have_usig) begin
      current_case = decided.case_number;
      u = decided.usig;
      mask = usig_mask(u.radio, u.chan, u.bw, u.punct);
      cls = usig_class_now(u, agreed);
      if (verbose) $display("cycle %0d: U-SIG accepted at %0d decided: mask %06h class %0d sr %0d, flag_obss %06h flag_reuse %06h, %0d states, %s",
                                 cycle, decided.accepted, mask, cls, u.sr, fo, fu, cands.size(), state_text(cands[0].s));
      if (agreed) begin
        if ((fo & mask) != ((cls == CLASS_OWN) ? 24'd0 : mask)) begin
          fail($sformatf("U-SIG accepted at edge %0d: flag_obss %06h at edge +5 lacks class %0d on mask %06h",
                         decided.accepted, fo, cls, mask));
        end
      end
      if (u.check_obss && fo !== u.expect_obss) begin
        fail($sformatf("U-SIG accepted at edge %0d: flag_obss %06h, case file expects %06h",
                       decided.accepted, fo, u.expect_obss));
      end
      if (u.check_reuse && fu !== u.expect_reuse) begin
        fail($sformatf("U-SIG accepted at edge %0d: flag_reuse %06h, case file expects %06h",
                       decided.accepted, fu, u.expect_reuse));
      end
      if (u.check_record && fr) begin
        if (!(fv && fd[63:62] == 2'b10 && fd[23:0] == u.expect_obss && fd[47:24] == u.expect_reuse
              && fd[50:49] == u.expect_class)) begin
          fail($sformatf("U-SIG accepted at edge %0d: record %016h (valid %b), case file expects obss %06h reuse %06h class %0d",
                         decided.accepted, fd, fv, u.expect_obss, u.expect_reuse, u.expect_class));
        end
      end
    end
    current_case = case_now;

    // Keep the decision states that the ports allow. The list is compacted in
    // place, because copies of the split lists cost the most.
    idle = prev_free && !usig_due && !loaded;
    sample_states.delete();
    foreach (cands[i]) sample_states.push_back(cands[i].s);
    survivors = 0;
    for (int i = 0; i < cands.size(); i++) begin
      if (port_step(i, fo, fu, loaded, fd, idle)) begin
        merged = 0;
        for (int k = 0; k < survivors && !merged; k++) begin
          if (cands[k].s == cands[i].s) begin
            merge_splits(k, i);
            merged = 1;
          end
        end
        if (!merged) begin
          if (survivors != i) cands[survivors] = cands[i];
          survivors++;
        end
      end
    end
    while (cands.size() > survivors) void'(cands.pop_back());
    if (survivors == 0) begin
      fail($sformatf("ports disagree with every decision state: flag_obss %06h flag_reuse %06h record %016h (loaded %b)",
                     fo, fu, fd, loaded));
      if (loaded && fd[63:62] == 2'b01 && fd[48] && window_records_seen[0] < windows_ended[0]) begin
        $display("  radio 1 window record loaded ahead of radio 0 window %0d, which ended at cycle %0d or before",
                 window_records_seen[0], window_end_cycle[0]);
      end
      foreach (sample_states[i]) begin
        if (i < 16) begin
          $display("  state %0d: %s", i, state_text(sample_states[i]));
          for (int r = 0; r < 2; r++) begin
            for (int k = 0; k < cands[i].splits[r].size() && k < 8; k++) begin
              $display("    possible radio %0d record %012h, last at %0d", r, cands[i].splits[r][k].record,
                       cands[i].splits[r][k].sample);
            end
          end
        end
      end
      $display("  pending events: color %0d, radio 0 %0d+%0d, radio 1 %0d+%0d", queue_size(0), queue_size(1),
               queue_size(3), queue_size(2), queue_size(4));
      finish_run();
    end

    // STAT_USIG_OBSS follows the class of the decision, which a commit under
    // U-SIG traffic can leave open until the ports have ruled out a state
    if (have_usig) begin
      ok = 1;
      foreach (cands[i]) begin
        if ((cands[i].s.last_class == CLASS_OWN) != (cands[0].s.last_class == CLASS_OWN)) ok = 0;
      end
      if (!ok) stat_usig_open++;
      else if (cands[0].s.last_class != CLASS_OWN) stat_usig_obss++;
    end
    if (cands.size() > states_most) states_most = cands.size();
    if (cands.size() > STATE_LIMIT) begin
      fail($sformatf("scoreboard holds %0d decision states, above its bound of %0d", cands.size(), STATE_LIMIT));
      finish_run();
    end
    foreach (cands[i]) begin
      for (int r = 0; r < 2; r++) begin
        if (cands[i].splits[r].size() > splits_most) splits_most = cands[i].splits[r].size();
        if (cands[i].splits[r].size() > SPLIT_LIMIT) begin
          fail($sformatf("scoreboard holds %0d possible radio %0d window records, above its bound of %0d",
                         cands[i].splits[r].size(), r, SPLIT_LIMIT));
          finish_run();
        end
      end
    end
    retire_events();

    // Latency figure
    if (measure_latency) begin
      for (int i = probes.size() - 1; i >= 0; i--) begin
        if (probes[i].flag_latency < 0 && (fo & probes[i].flips) == probes[i].flips) begin
          probes[i].flag_latency = cycle - probes[i].accepted;
        end
        if (probes[i].want_record && probes[i].record_latency < 0 && fv && fr && fd[63:62] == 2'b10
            && (fd[23:0] & probes[i].flips) == probes[i].flips) begin
          probes[i].record_latency = cycle - probes[i].accepted;
        end
        if (probes[i].flag_latency >= 0 && (!probes[i].want_record || probes[i].record_latency >= 0)) begin
          if (probes[i].flag_latency > latency_max) latency_max = probes[i].flag_latency;
          if (probes[i].record_latency > latency_max) latency_max = probes[i].record_latency;
          latency_probes++;
          probes.delete(i);
        end else if (cycle - probes[i].accepted > 40) begin
          fail($sformatf("U-SIG accepted at edge %0d never showed its OBSS bits %06h", probes[i].accepted,
                         probes[i].flips));
          latency_max = 999;
          probes.delete(i);
        end
      end
    end

    // New transfers
    if (tv && tr) begin
      if (trace) $display("cycle %0d: beat radio %0d index %0d last %b data %032h", cycle, tone_radio, tone_index,
                          tone_last, tone_data);
      beat_accepted(tone_radio, tone_index, tone_last, tone_data);
      if (last_beat_cycle >= 0 && cycle - last_beat_cycle < C) begin
        fail($sformatf("two beats accepted %0d cycle apart", cycle - last_beat_cycle));
      end
      if (bubble_check && last_beat_cycle >= 0 && valid_since_beat && cycle - last_beat_cycle > C) begin
        fail($sformatf("tone stream bubble: %0d cycles between beats with tone_valid high", cycle - last_beat_cycle));
      end
      if (measure_rate) begin
        if (stat_tones - 1 == rate_from_beat) rate_first = $realtime;
        if (stat_tones - 1 == rate_to_beat) rate_last = $realtime;
      end
      last_beat_cycle = cycle;
      valid_since_beat = 1;
    end else if (!tv) begin
      valid_since_beat = 0;
    end

    if (uv && ur) begin
      u = usig_offered;
      if (trace) $display("cycle %0d: U-SIG %032h", cycle, u);
      stat_usig++;
      usigs_accepted++;
      if (u.color == 6'd0) zero_accepted++;
      last_usig_cycle = cycle;
      cls = usig_class_now(u, agreed);
      mask = usig_mask(u.radio, u.chan, u.bw, u.punct);
      predicted = fo;
      foreach (usig_pipe[i]) begin
        in_mask = usig_mask(usig_pipe[i].usig.radio, usig_pipe[i].usig.chan, usig_pipe[i].usig.bw,
                            usig_pipe[i].usig.punct);
        in_class = usig_class_now(usig_pipe[i].usig, in_agreed);
        if (in_class == CLASS_OWN) predicted = predicted & ~in_mask;
        else predicted = predicted | in_mask;
      end
      decided = '0;
      decided.accepted = cycle;
      decided.case_number = current_case;
      decided.usig = u;
      decided.flips = (cls != CLASS_OWN && agreed) ? (mask & ~predicted) : 24'd0;
      usig_pipe.push_back(decided);
      if (measure_latency && decided.flips != 24'd0) begin
        probe_t p;
        p.accepted = cycle;
        p.flips = decided.flips;
        p.want_record = !ready_random && ready_level;
        p.flag_latency = -1;
        p.record_latency = -1;
        probes.push_back(p);
      end
    end

    prev_valid = fv;
    prev_ready = fr;
    prev_data = fd;
  endfunction

  always @(posedge clk) begin
    cycle++;
    monitor_sample();
    drive_tones();
    drive_usigs();
    drive_ready();
    check_watchdog();
  end

  // ==========================================================================
  // AXI side monitor
  // ==========================================================================

  int axi_reset_samples;
  bit axi_checks_on;

  always @(posedge axi_aclk) begin
    if (axi_aresetn !== 1'b1) begin
      axi_reset_samples++;
      if (axi_reset_samples >= 4) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
            || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
          fail($sformatf("AXI outputs not low in AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        end
      end
    end else begin
      axi_reset_samples = 0;
      if (axi_checks_on && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        fail("unknown AXI output after reset");
      end
    end
  end

  // ==========================================================================
  // AXI transactions
  // ==========================================================================

  realtime last_write_accept;
  realtime last_read_accept;

  // Inputs change shortly after the edge at which the outputs were sampled,
  // because a change at the edge itself races with the slave's registers.
  localparam real DRIVE_DELAY_NS = 0.010;

  task automatic serve_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit completed);
    bit aw_done;
    bit w_done;
    int waited;
    completed = 0;
    resp = 2'bxx;
    @(posedge axi_aclk);
    if (axi_aresetn !== 1'b1) return;
    #(DRIVE_DELAY_NS);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_bready = 1'b1;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge axi_aclk);
      if (axi_aresetn !== 1'b1) begin
        #(DRIVE_DELAY_NS);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      if (!aw_done && s_axi_awready === 1'b1) aw_done = 1;
      if (!w_done && s_axi_wready === 1'b1) w_done = 1;
      if (aw_done && w_done) last_write_accept = $realtime;
      if (aw_done != w_done) begin
        fail($sformatf("write to %03h: address and data accepted in different cycles", addr));
      end
      waited++;
      #(DRIVE_DELAY_NS);
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      if (waited > 64) begin
        fail($sformatf("write to %03h not accepted", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
    end
    @(posedge axi_aclk);
    if (axi_aresetn !== 1'b1) begin
      #(DRIVE_DELAY_NS);
      s_axi_bready = 1'b0;
      return;
    end
    if (s_axi_bvalid !== 1'b1) begin
      fail($sformatf("write to %03h: no response in the cycle after acceptance", addr));
      waited = 0;
      while (s_axi_bvalid !== 1'b1) begin
        @(posedge axi_aclk);
        waited++;
        if (axi_aresetn !== 1'b1 || waited > 64) begin
          #(DRIVE_DELAY_NS);
          s_axi_bready = 1'b0;
          return;
        end
      end
    end
    resp = s_axi_bresp;
    completed = 1;
    #(DRIVE_DELAY_NS);
    s_axi_bready = 1'b0;
  endtask

  task automatic serve_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit completed);
    int waited;
    completed = 0;
    data = 'x;
    resp = 2'bxx;
    @(posedge axi_aclk);
    if (axi_aresetn !== 1'b1) return;
    #(DRIVE_DELAY_NS);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_aclk);
      if (axi_aresetn !== 1'b1) begin
        #(DRIVE_DELAY_NS);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_arready === 1'b1) break;
      if (++waited > 64) begin
        fail($sformatf("read of %03h not accepted", addr));
        #(DRIVE_DELAY_NS);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
    end
    last_read_accept = $realtime;
    #(DRIVE_DELAY_NS);
    s_axi_arvalid = 1'b0;
    @(posedge axi_aclk);
    if (axi_aresetn !== 1'b1) begin
      #(DRIVE_DELAY_NS);
      s_axi_rready = 1'b0;
      return;
    end
    if (s_axi_rvalid !== 1'b1) begin
      fail($sformatf("read of %03h: no data in the cycle after acceptance", addr));
      waited = 0;
      while (s_axi_rvalid !== 1'b1) begin
        @(posedge axi_aclk);
        waited++;
        if (axi_aresetn !== 1'b1 || waited > 64) begin
          #(DRIVE_DELAY_NS);
          s_axi_rready = 1'b0;
          return;
        end
      end
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    completed = 1;
    #(DRIVE_DELAY_NS);
    s_axi_rready = 1'b0;
  endtask

  // One process serves each AXI channel, so the handshake code exists once.
  // The tasks below queue a request and wait for its result.
  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } axi_request_t;

  typedef struct packed {
    logic [31:0] data;
    logic [1:0]  resp;
    logic        completed;
  } axi_result_t;

  axi_request_t write_requests[$];
  axi_request_t read_requests[$];
  axi_result_t  write_results [256];
  axi_result_t  read_results [256];
  int           writes_issued = 0;
  int           writes_done = 0;
  int           reads_issued = 0;
  int           reads_done = 0;

  initial begin : write_server
    axi_request_t request;
    axi_result_t  result;
    writes_done = 0;
    #0.5;
    forever begin
      wait (writes_issued > writes_done);
      request = write_requests.pop_front();
      result = '0;
      serve_write(request.addr, request.data, request.strb, result.resp, result.completed);
      write_results[writes_done % 256] = result;
      writes_done++;
    end
  end

  initial begin : read_server
    axi_request_t request;
    axi_result_t  result;
    reads_done = 0;
    #0.5;
    forever begin
      wait (reads_issued > reads_done);
      request = read_requests.pop_front();
      result = '0;
      serve_read(request.addr, result.data, result.resp, result.completed);
      read_results[reads_done % 256] = result;
      reads_done++;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit completed);
    int ticket;
    axi_request_t request;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    ticket = writes_issued;
    if (addr == REG_COMMIT) begin
      commit_open = 1;
      commit_writes_issued++;
    end
    write_requests.push_back(request);
    writes_issued++;
    wait (writes_done > ticket);
    resp = write_results[ticket % 256].resp;
    completed = write_results[ticket % 256].completed;
    if (addr == REG_COMMIT) commit_writes_done++;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit completed);
    int ticket;
    int commits_before;
    axi_request_t request;
    request = '0;
    request.addr = addr;
    ticket = reads_issued;
    commits_before = (commit_writes_issued == commit_writes_done) ? commit_writes_done : -1;
    read_requests.push_back(request);
    reads_issued++;
    wait (reads_done > ticket);
    data = read_results[ticket % 256].data;
    resp = read_results[ticket % 256].resp;
    completed = read_results[ticket % 256].completed;

    // Only a STATUS read issued after the last COMMIT write ended can show
    // that the core has applied it
    if (addr == REG_STATUS && completed && commits_before == commit_writes_issued && data[0] === 1'b0
        && data[4] === 1'b0) begin
      commit_open = 0;
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    axi_write(addr, data, 4'hF, resp, done);
    if (trace) $display("cycle %0d: write %03h %08h", cycle, addr, data);
    if (!done) fail($sformatf("write to %03h did not complete", addr));
    else if (resp !== 2'b00) fail($sformatf("write to %03h answered %b", addr, resp));
    if (addr == REG_COMMIT && data[0]) transfers++;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    axi_read(addr, data, resp, done);
    if (!done) fail($sformatf("read of %03h did not complete", addr));
    else if (resp !== 2'b00) fail($sformatf("read of %03h answered %b", addr, resp));
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  localparam logic [11:0] RW_REGS [9] = '{REG_CTRL, REG_OWN_COLOR, REG_SRG_LO, REG_SRG_HI, REG_ENERGY_THR,
                                          REG_OBSS_PD_THR, REG_TAU, REG_TR_MIN, REG_NDOM};

  task automatic stage_config(input config_t c, input bit all);
    for (int i = 0; i < 9; i++) begin
      if (all || tb_lib::config_field(c, RW_REGS[i]) != tb_lib::config_field(staged, RW_REGS[i])) begin
        reg_write(RW_REGS[i], tb_lib::config_field(c, RW_REGS[i]));
      end
    end
    staged = c;
  endtask

  task automatic wait_cycles(input int count);
    #(count * (clk_high_ps + clk_low_ps) * 1ps);
  endtask

  task automatic hold_streams();
    tone_hold = 1;
    usig_hold = 1;
    wait (!tone_offering && !usig_offering);
    wait_cycles(LATENCY_MARGIN);
  endtask

  task automatic release_streams();
    tone_hold = 0;
    usig_hold = 0;
  endtask

  task automatic wait_commit_done(output int done_cycle);
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0] === 1'b0 && status[4] === 1'b0 && status[3] === 1'b1) break;
      if (++polls > 200) begin
        fail($sformatf("commit not applied, STATUS %08h", status));
        break;
      end
    end
    done_cycle = cycle;
  endtask

  // Changes that the tone model and the decision model take from a commit
  function automatic void config_applied(config_t next, int begin_cycle, int end_cycle, bit optional);
    event_t ev;
    if (next.own != applied.own || next.srg != applied.srg) begin
      ev = tb_lib::new_event(EVENT_COLOR, begin_cycle, end_cycle + 4);
      ev.own = next.own;
      ev.srg = next.srg;
      ev.optional = optional;
      push_event(0, ev);
    end
    for (int r = 0; r < 2; r++) begin
      if (applied.en[r] && !next.en[r]) begin
        if (group_open && group_radio == 1'(r)) group_open = 0;
        if (window_active[r]) begin
          clear_words(1'(r));
          window_active[r] = 0;
          window_lasts[r] = 0;
          ev = tb_lib::new_event(EVENT_ABANDON, begin_cycle, end_cycle + LATENCY_MARGIN);
          push_event(3 + r, ev);
        end
      end
      if (!applied.en[r] && next.en[r]) begin
        window_active[r] = 1;
        window_lasts[r] = 0;
        window_config[r] = next;
        clear_words(1'(r));
        ev = tb_lib::new_event(EVENT_START, begin_cycle, end_cycle + LATENCY_MARGIN);
        push_event(3 + r, ev);
      end
    end
    applied = next;
  endfunction

  // Writes the registers that differ, commits and waits until the core has
  // the set. Window settings are applied only with the streams held, so that
  // every window start sees a known set.
  task automatic commit_config(input config_t c, input bit hold);
    int begin_cycle;
    int end_cycle;
    bit window_settings;
    stage_config(c, 0);
    window_settings = (c.en != applied.en || c.wlen != applied.wlen || c.energy_thr != applied.energy_thr
                       || c.obss_pd_thr != applied.obss_pd_thr || c.tau != applied.tau
                       || c.tr_min != applied.tr_min || c.ndom != applied.ndom);
    if (hold) hold_streams();
    else if (window_settings) commit_window_guard++;
    begin_cycle = cycle - 2;
    reg_write(REG_COMMIT, 32'd1);
    held = staged;
    wait_commit_done(end_cycle);
    config_applied(held, begin_cycle, end_cycle, 0);
    if (!hold && window_settings) commit_window_guard--;
    if (hold) release_streams();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_configured_core();
    int waited;
    waited = 0;
    while (usig_ready !== 1'b1 && waited < 4000) begin
      wait_cycles(2);
      waited = waited + 2;
    end
    if (usig_ready !== 1'b1) fail("core not configured after reset");
    wait_cycles(4);
  endtask

  task automatic reset_both();
    real phase;
    phase = 0.1 + 0.8 * gen.below(1000) / 1000.0;
    #(phase * period_ns);
    staged = tb_lib::reset_config();
    held = tb_lib::reset_config();
    transfers = 0;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    fork
      begin
        #(core_reset_ns());
        rst_n = 1'b1;
      end
      begin
        #(axi_reset_ns());
        axi_aresetn = 1'b1;
        staged = tb_lib::reset_config();
        held = tb_lib::reset_config();
        transfers = 0;
        access_after_axi_reset();
      end
    join
    wait_configured_core();
  endtask

  // Accesses offered in the first cycle after a reset ends
  task automatic access_after_core_reset();
    realtime     released;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    released = $realtime;
    axi_read(REG_STATUS, data, resp, done);
    if (verbose) begin
      $display("cycle %0d: STATUS %08h read %0.2f axi_aclk cycles after a core reset", cycle, data,
               (last_read_accept - released) / axi_period_ns);
    end
    if (!done || resp !== 2'b00) begin
      fail($sformatf("STATUS read in the first cycle after a core reset answered %b", resp));
    end else if (last_read_accept - released < 2.0 * axi_period_ns && data[2] !== 1'b1) begin
      fail($sformatf("STATUS %08h read in the first cycle after a core reset lacks bit 2", data));
    end else if (last_read_accept - released < 3.0 * axi_period_ns && data[3] !== 1'b0) begin
      fail($sformatf("STATUS %08h read in the first cycles after a core reset shows the core configured", data));
    end
  endtask

  task automatic access_after_axi_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  write_resp;
    bit          done;
    bit          write_done;
    fork
      axi_write(REG_NDOM, 32'h0000_0009, 4'hF, write_resp, write_done);
      axi_read(REG_OBSS_PD_THR, data, resp, done);
    join
    if (!write_done || write_resp !== 2'b00) begin
      fail($sformatf("write in the first cycle after an AXI reset answered %b", write_resp));
    end
    if (!done || resp !== 2'b00 || data !== 32'h0004_0000) begin
      fail($sformatf("read of OBSS_PD_THR in the first cycle after an AXI reset gave %08h (%b)", data, resp));
    end
    check_read(REG_NDOM, 32'h0000_0009, 32'h0000_000F, 2'b00);
    reg_write(REG_NDOM, 32'h0000_0004);
  endtask

  // Both resets from time zero, at their minimum lengths. Separate
  // processes release them, so the main process forks nothing here.
  bit start_reset = 0;
  bit axi_first_done = 0;
  bit core_first_done = 0;

  initial begin : first_axi_reset
    wait (start_reset);
    #(axi_reset_ns());
    axi_aresetn = 1'b1;
    axi_checks_on = 1;
    access_after_axi_reset();
    axi_first_done = 1;
  end

  initial begin : first_core_reset
    wait (start_reset);
    #(core_reset_ns());
    rst_n = 1'b1;
    core_first_done = 1;
  end

  task automatic reset_core(input real length_ns);
    real phase;
    phase = 0.1 + 0.8 * gen.below(1000) / 1000.0;
    #(phase * period_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    access_after_core_reset();
  endtask

  task automatic reset_axi(input real length_ns);
    real phase;
    phase = 0.1 + 0.8 * gen.below(1000) / 1000.0;
    #(phase * axi_period_ns);
    axi_aresetn = 1'b0;
    #(length_ns);
    axi_aresetn = 1'b1;
    staged = tb_lib::reset_config();
    held = tb_lib::reset_config();
    transfers = 0;
    access_after_axi_reset();
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic wait_tone_queue(input int limit);
    while (tone_queue.size() > limit) wait_cycles(limit > 200 ? 64 : 4);
  endtask

  task automatic wait_tones_sent();
    wait_tone_queue(0);
  endtask

  task automatic wait_usigs_sent();
    while (usig_queue.size() > 0) wait_cycles(2);
    wait_cycles(8);
  endtask

  // Waits until every ended window has been reported and its record taken
  function automatic bit records_settled();
    foreach (pending[i]) begin
      if (pending[i].kind == EVENT_REPORT) return 0;
    end
    foreach (cands[i]) if (cands[i].s.record_valid != 2'b00 || cands[i].s.report_open != 2'b00) return 0;
    if (flag_valid === 1'b1) return 0;
    return 1;
  endfunction

  task automatic wait_records(input int timeout);
    int waited;
    waited = 0;
    while (!records_settled() || expected_windows.size() > 0) begin
      wait_cycles(16);
      waited = waited + 16;
      if (waited > timeout) begin
        fail($sformatf("window records missing after %0d cycles (radio 0: %0d ended, %0d reported; radio 1: %0d ended, %0d reported)",
                       timeout, windows_ended[0], windows_reported[0], windows_ended[1], windows_reported[1]));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Statistics
  // ==========================================================================

  task automatic check_statistics(input bit expect_no_hold);
    logic [31:0] status;
    logic [31:0] value;
    int          polls;
    reg_write(REG_SNAPSHOT, 32'd1);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (++polls > 100) begin
        fail("snapshot never completed");
        return;
      end
    end while (status[1] !== 1'b0);
    reg_read(REG_STAT_TONES, value);
    if (value !== 32'(stat_tones)) fail($sformatf("STAT_TONES %0d, expected %0d", value, stat_tones));
    reg_read(REG_STAT_DROP, value);
    if (value !== 32'(stat_dropped)) fail($sformatf("STAT_DROPPED %0d, expected %0d", value, stat_dropped));
    reg_read(REG_STAT_USIG, value);
    if (value !== 32'(stat_usig)) fail($sformatf("STAT_USIG %0d, expected %0d", value, stat_usig));
    reg_read(REG_STAT_OBSS, value);
    if ($isunknown(value) || value < 32'(stat_usig_obss) || value > 32'(stat_usig_obss + stat_usig_open)) begin
      if (stat_usig_open == 0) fail($sformatf("STAT_USIG_OBSS %0d, expected %0d", value, stat_usig_obss));
      else fail($sformatf("STAT_USIG_OBSS %0d, expected %0d to %0d", value, stat_usig_obss, stat_usig_obss + stat_usig_open));
    end
    reg_read(REG_STAT_WIN0, value);
    if (value !== 32'(stat_windows[0])) fail($sformatf("STAT_WINDOWS0 %0d, expected %0d", value, stat_windows[0]));
    reg_read(REG_STAT_WIN1, value);
    if (value !== 32'(stat_windows[1])) fail($sformatf("STAT_WINDOWS1 %0d, expected %0d", value, stat_windows[1]));
    reg_read(REG_STAT_RECS, value);
    if (value !== 32'(stat_records)) fail($sformatf("STAT_RECORDS %0d, expected %0d", value, stat_records));
    reg_read(REG_STAT_HOLD, value);
    if (expect_no_hold && value !== 32'd0) fail($sformatf("STAT_SWAP_HOLD %0d, expected 0", value));
  endtask

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  bit usig_traffic;
  bit tone_traffic;
  int usig_own_percent;
  int usig_srg_percent;
  int usig_burst_percent;

  // One symbol of each radio, interleaved by group. With ratio N, N groups of

  task automatic usig_traffic_thread();
    int   count;
    logic radio;
    while (usig_traffic) begin
      if (usig_queue.size() < 2) begin
        radio = (gen.below(3) == 0);
        if (gen.below(100) < usig_burst_percent) begin
          count = gen.range(2, 6);
          for (int i = 0; i < count; i++) begin
            usig_queue.push_back(gen.usig(radio, usig_own_percent, usig_srg_percent, i > 0, applied.own, applied.srg));
          end
        end else begin
          usig_queue.push_back(gen.usig(radio, usig_own_percent, usig_srg_percent, 0, applied.own, applied.srg));
        end
      end
      wait_cycles(4);
    end
  endtask

  task automatic tone_traffic_thread(int min0, int max0, int min1, int max1, int gap_percent);
    while (tone_traffic) begin
      if (tone_queue.size() < 64) gen.random_symbols(tone_queue, min0, max0, min1, max1, gap_percent, 3);
      wait_cycles(16);
    end
  endtask

  task automatic start_usig_traffic(int own_percent, int srg_percent, int burst_percent);
    usig_own_percent = own_percent;
    usig_srg_percent = srg_percent;
    usig_burst_percent = burst_percent;
    usig_traffic = 1;
    fork
      usig_traffic_thread();
    join_none
  endtask

  task automatic stop_traffic();
    usig_traffic = 0;
    tone_traffic = 0;
    wait_cycles(2);
    wait_tones_sent();
    wait_usigs_sent();
  endtask

  // Sum of |x|^2 over the beats of one radio, per subchannel

  // Fragments of groups: random words, starts and lengths

  // ==========================================================================
  // workload
  // ==========================================================================

  task automatic test_workload();
    config_t c;
    int      words0[$];
    int      words1[$];
    int      symbols;
    real     rate;
    int      amp0 [16] = '{128, 6, 40, 128, 0, 12, 128, 70, 3, 128, 20, 128, 0, 50, 128, 9};
    int      amp1 [8] = '{128, 0, 30, 128, 7, 128, 60, 2};

    symbols = 3;
    watchdog_cycles = 80000;
    for (int s = 0; s < 16; s++) gen.amplitude[0][s] = amp0[s];
    for (int s = 0; s < 8; s++) gen.amplitude[1][s] = amp1[s];
    c = held;
    c.en = 2'b11;
    c.wlen = 2'd0;
    c.ndom = 4'd0;
    c.own = 6'h15;
    c.srg = 64'h0000_0F00_0000_00F0;
    c.energy_thr = 32'd2_000_000;
    c.obss_pd_thr = 32'd6_000_000;
    commit_config(c, 1);

    // The first symbol fills the pipeline and the detector; the rate is
    // taken from the first beat of the second symbol to the last beat.
    ready_random = 0;
    ready_level = 1;
    measure_latency = 1;
    measure_rate = 1;
    rate_from_beat = stat_tones + 6144;
    rate_to_beat = stat_tones + 6144 * symbols - 1;
    start_usig_traffic(35, 25, 10);
    for (int w = 0; w < 128; w++) words0.push_back(w);
    for (int w = 0; w < 64; w++) words1.push_back(w);
    for (int sym = 0; sym < symbols; sym++) begin
      wait_tone_queue(3000);
      gen.symbols(tone_queue, words0, words1, 0, 0, 2);
    end
    wait_tones_sent();
    stop_traffic();
    wait_records(20000);
    check_statistics(1);

    if (rate_last > rate_first) begin
      rate = (rate_to_beat - rate_from_beat) / (rate_last - rate_first) * 1000.0;
    end else begin
      rate = 0.0;
      fail("sustained part of the workload not measured");
    end
    if (latency_probes == 0) fail("no U-SIG latency measured");
    $display("workload: %0d beats, %0d U-SIG latency probes, %0d window records", stat_tones, latency_probes,
             window_records_seen[0] + window_records_seen[1]);
    $display("FIGURE mtones_per_s %0.1f", rate);
    $display("FIGURE usig_latency_cycles %0d", latency_max);
  endtask

  // ==========================================================================
  // backpressure
  // ==========================================================================

  task automatic test_backpressure();
    config_t c;
    int      words0[$];
    int      words1[$];

    // Radio 1 ends a window in every phase and radio 0 in two of them: the
    // detector needs far longer for radio 0's 128 words.
    watchdog_cycles = 80000;
    gen.random_amplitudes();
    c = held;
    c.en = 2'b11;
    c.wlen = 2'd0;
    c.ndom = 4'd0;
    c.own = 6'h07;
    c.srg = 64'h8000_0000_0000_0100;
    c.energy_thr = 32'd150_000;
    c.obss_pd_thr = 32'd400_000;
    commit_config(c, 1);
    start_usig_traffic(30, 20, 40);

    for (int phase = 0; phase < 8; phase++) begin
      case (phase % 4)
        0: begin
          ready_random = 1;
          ready_percent = 50;
        end
        1: begin
          ready_random = 1;
          ready_percent = 10;
        end
        2: begin
          ready_random = 0;
          ready_level = 0;
        end
        default: begin
          ready_random = 1;
          ready_percent = 90;
        end
      endcase
      words0.delete();
      if (phase == 2 || phase == 5) gen.pick_words(1'b0, gen.range(3, 6), words0);
      gen.pick_words(1'b1, gen.range(2, 5), words1);
      gen.symbols(tone_queue, words0, words1, 25, 3, 0);
      if (phase % 4 == 2) begin
        wait_cycles(2500);
        ready_level = 1;
      end
      wait_tone_queue(20);
    end
    ready_random = 0;
    ready_level = 1;
    stop_traffic();
    wait_records(20000);
    for (int r = 0; r < 2; r++) begin
      if (window_records_seen[r] != windows_ended[r]) begin
        fail($sformatf("radio %0d: %0d windows ended, %0d window records", r, windows_ended[r],
                       window_records_seen[r]));
      end
    end
    check_statistics(0);
    $display("backpressure: %0d records, windows %0d/%0d", stat_records, window_records_seen[0],
             window_records_seen[1]);
  endtask

  // ==========================================================================
  // windows
  // ==========================================================================

  // Symbols of each radio built apart and interleaved by group at random, so
  // the radios' symbols start at different times and differ in length
  function automatic void interleave_symbols(int symbols0, int groups0, int symbols1, int groups1, int gap_percent);
    beat_t list0[$];
    beat_t list1[$];
    int    words[$];
    int    i0;
    int    i1;
    int    pick;
    for (int sym = 0; sym < symbols0; sym++) begin
      gen.pick_words(1'b0, groups0, words);
      foreach (words[k]) gen.group(list0, 1'b0, words[k], 0, 32, k == words.size() - 1, gap_percent, 2);
    end
    for (int sym = 0; sym < symbols1; sym++) begin
      gen.pick_words(1'b1, groups1, words);
      foreach (words[k]) gen.group(list1, 1'b1, words[k], 0, 32, k == words.size() - 1, gap_percent, 2);
    end
    i0 = 0;
    i1 = 0;
    while (i0 < list0.size() || i1 < list1.size()) begin
      pick = gen.below(2);
      if (i1 >= list1.size() || (i0 < list0.size() && pick == 0)) begin
        for (int t = 0; t < 32; t++) tone_queue.push_back(list0[i0 + t]);
        i0 = i0 + 32;
      end else begin
        for (int t = 0; t < 32; t++) tone_queue.push_back(list1[i1 + t]);
        i1 = i1 + 32;
      end
    end
  endfunction

  task automatic test_windows();
    config_t c;
    int      words0[$];
    int      words1[$];

    watchdog_cycles = 100000;
    gen.random_amplitudes();
    c = held;
    c.ndom = 4'd0;
    c.own = 6'h21;
    c.srg = 64'h0000_0001_0000_0002;
    start_usig_traffic(30, 20, 10);

    // Window lengths with each enable; the beats of a disabled radio are
    // dropped
    c.wlen = 2'd0;
    c.en = 2'b01;
    c = gen.random_thresholds(c);
    commit_config(c, 1);
    interleave_symbols(2, 3, 2, 1, 10);
    wait_tones_sent();
    c.wlen = 2'd1;
    c.en = 2'b10;
    c = gen.random_thresholds(c);
    commit_config(c, 1);
    interleave_symbols(2, 1, 4, 2, 10);
    wait_tones_sent();
    c.wlen = 2'd2;
    c.en = 2'b11;
    c = gen.random_thresholds(c);
    commit_config(c, 1);
    interleave_symbols(3, 2, 6, 1, 10);
    wait_tones_sent();

    // One silent radio while the other ends its windows
    c.wlen = 2'd0;
    commit_config(c, 1);
    interleave_symbols(0, 0, 3, 1, 0);
    wait_tones_sent();

    // Enable of radio 1 cleared in mid-window, with an open group and its
    // last job still pending
    interleave_symbols(0, 0, 1, 2, 0);
    wait_tones_sent();
    gen.group(tone_queue, 1'b1, 5, 0, 12, 0, 0, 0);
    c.en = 2'b01;
    commit_config(c, 1);
    interleave_symbols(1, 2, 1, 1, 0);
    wait_tones_sent();
    c.en = 2'b11;
    commit_config(c, 1);
    interleave_symbols(1, 2, 2, 1, 0);
    wait_tones_sent();

    // No bubble at a swap while the detector keeps up: radio 1 alone, W = 4
    c.wlen = 2'd3;
    c.en = 2'b10;
    commit_config(c, 1);
    wait_records(20000);
    gen.pick_words(1'b1, 12, words1);
    bubble_check = 1;
    for (int sym = 0; sym < 9; sym++) gen.symbols(tone_queue, words0, words1, 0, 0, 0);
    wait_tones_sent();
    bubble_check = 0;

    stop_traffic();
    wait_records(20000);
    check_statistics(0);
    $display("windows: records %0d/%0d, dropped beats %0d", window_records_seen[0], window_records_seen[1],
             stat_dropped);
    windows_both_waiting(c);
  endtask

  // One group of four tones that ends a symbol
  function automatic void short_window(logic radio);
    int word;
    word = gen.below(radio ? 64 : 128);
    gen.group(tone_queue, radio, word, 0, 4, 1, 0, 0);
  endfunction

  localparam int DETECTOR_CYCLES = 192 * 56;

  // Waits until a report of the radio clears one of the OBSS bits that a
  // foreign U-SIG has set on all of its subchannels
  task automatic wait_obss_cleared(logic radio);
    int waited;
    waited = 0;
    while (waited < DETECTOR_CYCLES && (radio ? flag_obss[23:16] === 8'hFF : flag_obss[15:0] === 16'hFFFF)) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= DETECTOR_CYCLES) begin
      fail($sformatf("no report of radio %0d on flag_obss within %0d cycles", radio, waited));
    end
  endtask

  // A U-SIG record holds the port with flag_ready low while radio 0 ends
  // windows 1 and 2 and radio 1 ends window 1 in between. Radio 0's window 1
  // record and radio 1's record then wait together, and one transfer must
  // load radio 0's. Its window 2 is reported after that load, so radio 0's
  // record waits again beside the older one of radio 1 and must still go
  // out first.
  //
  // Detector jobs take the same time whatever the windows hold, so the
  // reports of radio 1's window 1 and radio 0's window 2 are taken from
  // flag_obss instead of waiting for the longest jobs. A foreign U-SIG on
  // radio 1 while it is disabled leaves no window to count old, and one on
  // radio 0 during window 1 is counted old by that window alone. Both
  // reports therefore clear OBSS, which also fixes their cycles for the
  // scoreboard: a radio 1 record loaded ahead of a radio 0 record that waits
  // leaves it no state.
  task automatic windows_both_waiting(config_t c);
    logic [5:0] foreign;

    watchdog_cycles = cycle + 40000;
    foreign = 6'd1;
    while (c.srg[foreign] || foreign == c.own) foreign++;

    // Radio 0 in window 1, radio 1 disabled with OBSS set
    c.en = 2'b01;
    c.wlen = 2'd0;
    commit_config(c, 1);
    usig_queue.push_back(tb_lib::make_usig(1'b1, 0, 3, 0, foreign, 0, 0));
    usig_queue.push_back(tb_lib::make_usig(1'b0, 0, 4, 0, foreign, 0, 0));
    wait_usigs_sent();
    c.en = 2'b11;
    commit_config(c, 1);

    // Port held by the record of a U-SIG that covers no subchannel
    ready_level = 0;
    usig_queue.push_back(tb_lib::make_usig(1'b1, 0, 7, 0, c.own, 0, 0));
    wait_usigs_sent();
    short_window(1'b0);
    short_window(1'b1);
    short_window(1'b0);
    wait_tones_sent();

    // Radio 0 ended first
    wait_obss_cleared(1'b1);
    ready_once = 1;
    wait (!ready_once);

    // Radio 1 ended first
    wait_obss_cleared(1'b0);
    ready_level = 1;
    wait_records(2000);

    for (int r = 0; r < 2; r++) begin
      if (window_records_seen[r] != windows_ended[r]) begin
        fail($sformatf("radio %0d: %0d windows ended, %0d window records", r, windows_ended[r],
                       window_records_seen[r]));
      end
    end
    check_statistics(0);
    $display("windows, both radios waiting: records %0d/%0d", window_records_seen[0], window_records_seen[1]);
  endtask

  // ==========================================================================
  // groups
  // ==========================================================================

  task automatic test_groups();
    config_t           c;
    beat_t             window_beats[$];
    beat_t             next_beats[$];
    beat_t             list0[$];
    beat_t             list1[$];
    beat_t             closing;
    logic [15:0][31:0] energy;
    int                target;
    int                other;
    int                i0;
    int                i1;
    int                start;
    int                pick;
    int                word;
    int                count;

    watchdog_cycles = 100000;
    gen.random_amplitudes();
    c = held;
    c.en = 2'b11;
    c.ndom = 4'd0;
    c.own = 6'h0C;
    c.srg = 64'h0010_0000_0000_1000;
    start_usig_traffic(30, 30, 10);

    // Short, broken and repeated groups of both radios
    for (int round = 0; round < 2; round++) begin
      c.wlen = 2'(round);
      c = gen.random_thresholds(c);
      commit_config(c, 1);
      for (int sym = 0; sym < round + 1; sym++) begin
        list0.delete();
        list1.delete();
        gen.fragments(list0, 1'b0, gen.range(4, 9), 1);
        gen.fragments(list1, 1'b1, gen.range(3, 6), 1);
        i0 = 0;
        i1 = 0;
        while (i0 < list0.size() || i1 < list1.size()) begin
          pick = gen.below(2);
          if (i1 >= list1.size() || (i0 < list0.size() && pick == 0)) begin
            start = i0;
            do begin
              tone_queue.push_back(list0[i0]);
              i0 = i0 + 1;
              pick = gen.below(12);
            end while (i0 < list0.size() && i0 - start < 40 && pick != 0);
          end else begin
            start = i1;
            do begin
              tone_queue.push_back(list1[i1]);
              i1 = i1 + 1;
              pick = gen.below(12);
            end while (i1 < list1.size() && i1 - start < 40 && pick != 0);
          end
        end
      end
      wait_tones_sent();
    end

    // Groups of one and two tones, faster than the stores
    c.wlen = 2'd0;
    commit_config(c, 1);
    for (int g = 0; g < 48; g++) begin
      word = gen.below(128);
      start = gen.below(31);
      count = 1 + gen.below(2);
      gen.group(tone_queue, 1'b0, word, start, count, g == 47, 0, 0);
    end
    wait_tones_sent();

    // Exact energy: each window's thresholds sit at one subchannel's energy.
    // Radio 1 alone keeps the detector jobs short.
    c.en = 2'b10;
    commit_config(c, 1);
    usig_traffic = 0;
    wait_usigs_sent();
    window_beats.delete();
    gen.fragments(window_beats, 1'b1, gen.range(5, 10), 1);
    closing = window_beats.pop_back();
    foreach (window_beats[i]) tone_queue.push_back(window_beats[i]);
    for (int k = 0; k < 6; k++) begin
      next_beats.delete();
      gen.fragments(next_beats, 1'b1, gen.range(5, 10), 1);
      tb_lib::plan_energy(next_beats, 1'b1, energy);
      do target = gen.below(8);
      while (energy[target] == 0 && energy[7:0] != '0);
      other = gen.below(8);
      c.energy_thr = (energy[target] == 0) ? 32'd0 : energy[target] - 32'(k % 2);
      c.obss_pd_thr = energy[other] + 32'((k / 2) % 2);
      wait_tones_sent();
      commit_config(c, 1);
      if (k % 3 == 0) usig_queue.push_back(tb_lib::make_usig(1'b1, 0, 3, 0, 6'h3F, 0, 40));
      tone_queue.push_back(closing);
      closing = next_beats.pop_back();
      foreach (next_beats[i]) tone_queue.push_back(next_beats[i]);
    end
    wait_tones_sent();
    tone_queue.push_back(closing);

    stop_traffic();
    wait_records(20000);
    check_statistics(0);
    $display("groups: records %0d/%0d", window_records_seen[0], window_records_seen[1]);
  endtask

  // ==========================================================================
  // detector
  // ==========================================================================

  // Stored value of one word after the planned beats, as the window keeps it
  function automatic void word_matrix(input beat_t beats[$], input int word, output logic [35:0][23:0] re,
                                      output logic [35:0][23:0] im);
    int sum_re [36];
    int sum_im [36];
    int i;
    int j;
    foreach (sum_re[e]) begin
      sum_re[e] = 0;
      sum_im[e] = 0;
    end
    foreach (beats[b]) begin
      if (word_of(beats[b].radio, beats[b].index) == word) begin
        for (int e = 0; e < 36; e++) begin
          entry_pair(e, i, j);
          sum_re[e] += chain_i(beats[b].data, i) * chain_i(beats[b].data, j)
                       + chain_q(beats[b].data, i) * chain_q(beats[b].data, j);
          sum_im[e] += chain_q(beats[b].data, i) * chain_i(beats[b].data, j)
                       - chain_i(beats[b].data, i) * chain_q(beats[b].data, j);
        end
      end
    end
    for (int e = 0; e < 36; e++) begin
      re[e] = 24'(sum_re[e]);
      im[e] = 24'(sum_im[e]);
    end
  endfunction

  // One window of radio 1: a word in each subchannel, filled by one to three
  // groups or fragments that the window's symbols share out
  function automatic void detector_window(ref beat_t list[$], input int symbols, output int words[8]);
    beat_t        pool[$];
    int           pool_symbol[$];
    int           count;
    int           first [16];
    int           second [16];
    int           weight;
    int           noise;
    int           start;
    int           length;
    int           index;
    int           kind;
    int           closing;
    int           amplitude;
    logic [127:0] data;
    pool.delete();
    pool_symbol.delete();
    for (int s = 0; s < 8; s++) begin
      words[s] = 128 + 8 * s + gen.below(8);
      count = gen.range(1, 3);
      if (s == 0 && symbols > 1) count = 2;
      kind = gen.below(5);
      foreach (first[k]) begin
        first[k] = gen.range(-60, 60);
        second[k] = gen.range(-60, 60);
      end
      weight = gen.range(20, 100);
      noise = gen.range(0, 8);
      for (int g = 0; g < count; g++) begin
        start = 0;
        length = 32;
        if (gen.below(3) == 0) begin
          start = gen.below(24);
          length = gen.range(4, 32 - start);
        end
        for (int t = start; t < start + length; t++) begin
          index = 32 * (words[s] - 128) + t;
          if (gen.below(4) == 0) index = index | 12'h800;
          if (kind == 0) begin
            amplitude = gen.range(2, 127);
            data = gen.tone(amplitude);
          end else begin
            data = gen.mixed_tone(first, second, weight, noise);
          end
          pool.push_back(tb_lib::make_beat(1'b1, index, 1'b0, data, 0));
          pool_symbol.push_back(g % symbols);
        end
      end
    end
    for (int sym = 0; sym < symbols; sym++) begin
      closing = -1;
      foreach (pool[b]) begin
        if (pool_symbol[b] == sym) begin
          list.push_back(pool[b]);
          closing = list.size() - 1;
        end
      end
      list[closing].last = 1'b1;
    end
  endfunction

  // Small nonzero parts, so that a rank-one word stays below 2^14 and its
  // normalization loses no bit
  function automatic logic [127:0] chain_vector();
    logic [127:0] vector;
    int           value;
    for (int k = 0; k < 16; k++) begin
      value = gen.range(1, 5);
      if (gen.below(2) == 0) value = -value;
      vector[8 * k +: 8] = 8'(value);
    end
    return vector;
  endfunction

  // A short group of a word whose tones are integer multiples of one chain
  // vector, so that the stored matrix has rank one
  function automatic void rank_one_group(ref beat_t list[$], input logic radio, input int word,
                                         input logic [127:0] vector, input int gain, input bit last);
    logic [127:0] data;
    int           scale;
    for (int t = 0; t < 4; t++) begin
      scale = gen.range(1, gain);
      if (gen.below(2) == 0) scale = -scale;
      for (int k = 0; k < 16; k++) data[8 * k +: 8] = 8'(scale * int'($signed(vector[8 * k +: 8])));
      list.push_back(tb_lib::make_beat(radio, 32 * word + t, last && t == 3, data, 0));
    end
  endfunction

  // Each window's TAU sits at, or one above, the limit of one of its words,
  // so a wrong bit anywhere in that word's path turns its busy bit.
  task automatic test_detector();
    config_t          c;
    beat_t            next_beats[$];
    beat_t            closing;
    int               words [8];
    int               order [8];
    int               target;
    int               swap;
    int               symbols;
    longint           limit;
    logic [35:0][23:0] re;
    logic [35:0][23:0] im;
    logic [127:0]      vectors [64];
    int                rank_window;
    int                empty_window;
    logic [63:0]       rec;

    watchdog_cycles = 120000;
    c = held;
    c.en = 2'b10;
    c.wlen = 2'd0;
    c.ndom = 4'd1;
    c.energy_thr = 32'hFFFF_FFFF;
    c.obss_pd_thr = 32'(gen.range(20000, 3000000));
    c.tr_min = 32'd256;
    commit_config(c, 1);
    ready_random = 1;
    ready_percent = 70;

    // The window under way keeps the settings of its start
    next_beats.delete();
    detector_window(next_beats, 1, words);
    closing = next_beats.pop_back();
    foreach (next_beats[i]) tone_queue.push_back(next_beats[i]);
    for (int k = 0; k < 12; k++) begin
      symbols = (k % 4 == 3) ? 2 : 1;
      target = -1;
      while (target < 0) begin
        next_beats.delete();
        detector_window(next_beats, symbols, words);
        foreach (order[s]) order[s] = s;
        for (int s = 7; s > 0; s--) begin
          swap = gen.below(s + 1);
          {order[s], order[swap]} = {order[swap], order[s]};
        end
        foreach (order[n]) begin
          if (target < 0) begin
            word_matrix(next_beats, words[order[n]], re, im);
            limit = tau_limit(re, im);
            if (limit >= 64'sd4096 && limit < 64'sd65535) target = order[n];
          end
        end
      end
      c.tau = 16'(limit + longint'(k % 2));
      c.wlen = 2'(symbols - 1);
      if (verbose) begin
        $display("cycle %0d: next window TAU %04h at word %0d, %0d beats, %0d symbols", cycle, c.tau, words[target],
                 next_beats.size(), symbols);
      end
      wait_tones_sent();
      commit_config(c, 1);
      tone_queue.push_back(closing);
      closing = next_beats.pop_back();
      foreach (next_beats[i]) tone_queue.push_back(next_beats[i]);
    end
    wait_tones_sent();

    // Rank-one words stored over two symbols: the estimate equals the trace,
    // so every word is dominant at the largest TAU, and a wrong bit in the
    // read-add-write path can pull a word below it. NDOM = 8 turns such a
    // loss into a subchannel that is not busy.
    c.wlen = 2'd1;
    c.tau = 16'hFFFF;
    c.tr_min = 32'd0;
    c.ndom = 4'd8;
    commit_config(c, 1);
    tone_queue.push_back(closing);
    wait_tones_sent();
    rank_window = windows_ended[1];
    next_beats.delete();
    foreach (vectors[w]) vectors[w] = chain_vector();
    for (int sym = 0; sym < 2; sym++) begin
      foreach (vectors[w]) rank_one_group(next_beats, 1'b1, w, vectors[w], 2, w == 63);
    end
    closing = next_beats.pop_back();
    foreach (next_beats[i]) tone_queue.push_back(next_beats[i]);
    wait_tones_sent();

    // Radio 0 starts with NDOM = 2 and one dominant word per subchannel, so
    // no subchannel is busy. Empty words follow each of them in the same
    // detector slot and must count as zero matrices even with TR_MIN = 0.
    // The NDOM commit in mid-window applies from the next window only.
    c.en = 2'b11;
    c.wlen = 2'd0;
    c.tau = 16'h8000;
    c.ndom = 4'd2;
    commit_config(c, 1);
    tone_queue.push_back(closing);
    empty_window = windows_ended[0];
    next_beats.delete();
    for (int s = 0; s < 16; s++) rank_one_group(next_beats, 1'b0, 8 * s, {8{16'h0001}}, 8, s == 15);
    closing = next_beats.pop_back();
    foreach (next_beats[i]) tone_queue.push_back(next_beats[i]);
    wait_tones_sent();
    c.ndom = 4'd1;
    commit_config(c, 1);
    tone_queue.push_back(closing);

    ready_random = 0;
    ready_level = 1;
    stop_traffic();
    wait_records(20000);
    check_statistics(0);
    rec = window_record(1'b1, rank_window);
    if (rec[7:0] !== 8'hFF) fail($sformatf("rank-one words at TAU FFFF: record %016h, every subchannel busy", rec));
    rec = window_record(1'b0, empty_window);
    if (rec[15:0] !== 16'h0000) begin
      fail($sformatf("one dominant word per subchannel at NDOM 2: record %016h, no subchannel busy", rec));
    end
    $display("detector: records %0d/%0d", window_records_seen[0], window_records_seen[1]);
  endtask

  // ==========================================================================
  // disable_hold
  // ==========================================================================

  // Parts of magnitude 4 to 8 on every chain, so that one beat carries at
  // least 256 of energy
  function automatic logic [127:0] small_tone();
    logic [127:0] data;
    int           value;
    for (int k = 0; k < 16; k++) begin
      value = gen.range(4, 8);
      if (gen.below(2) == 0) value = -value;
      data[8 * k +: 8] = 8'(value);
    end
    return data;
  endfunction

  // Window A stores every word of the radio, and window B word 3 in the other
  // copy. Window C writes A's copy again, so its first close (word 16) waits
  // until the detector has read A's copy, and its ending close (word 40)
  // queues behind it. The enable is cleared while both wait and set again
  // later. C has ended, so it is reported with its own two words, and the
  // window that followed it is abandoned without a record.
  task automatic disable_during_hold(input config_t c, input logic radio);
    int          words;
    int          first_record;
    int          first_window;
    int          last_beat;
    int          commit_cycle;
    logic [63:0] rec;
    logic [63:0] window_d;
    logic [47:0] expected;

    words = radio ? 64 : 128;
    first_record = window_records_seen[radio];
    first_window = windows_ended[radio];

    // Windows A, B and C
    for (int w = 0; w < words; w++) begin
      tone_queue.push_back(tb_lib::make_beat(radio, 32 * w, w == words - 1, small_tone(), 0));
    end
    tone_queue.push_back(tb_lib::make_beat(radio, 32 * 3, 1'b1, small_tone(), 0));
    for (int t = 0; t < 16; t++) tone_queue.push_back(tb_lib::make_beat(radio, 512 + t, 1'b0, small_tone(), 0));
    tone_queue.push_back(tb_lib::make_beat(radio, 1292, 1'b1, small_tone(), 0));
    wait_tones_sent();
    last_beat = last_beat_cycle;
    if (windows_ended[radio] != first_window + 3) begin
      fail($sformatf("scenario error: radio %0d ended %0d windows, planned 3", radio, windows_ended[radio] - first_window));
    end

    // Enable cleared while C's closes wait for the detector
    c.en[radio] = 1'b0;
    stage_config(c, 0);
    while (cycle < last_beat + 300) wait_cycles(1);
    if (tone_ready !== 1'b0) begin
      fail($sformatf("radio %0d: tone_ready %b 300 cycles after window C, whose closes wait for the detector", radio,
                     tone_ready));
    end
    commit_cycle = cycle;
    commit_config(c, 0);
    if (window_records_seen[radio] != first_record) begin
      fail($sformatf("scenario error: radio %0d window A was reported before the enable was cleared", radio));
    end

    // Enable set again
    while (cycle < commit_cycle + 200) wait_cycles(1);
    c.en[radio] = 1'b1;
    commit_config(c, 0);
    wait_records(40000);

    // Records of A, B and C alone
    if (window_records_seen[radio] != first_record + 3) begin
      fail($sformatf("radio %0d: %0d window records after windows A, B and C", radio,
                     window_records_seen[radio] - first_record));
    end
    rec = window_record(radio, first_record + 2);
    expected = 48'h0000_0000_0024;
    if (rec[63:62] !== 2'b01 || rec[48] !== radio || rec[53:49] !== 5'd0 || rec[47:0] !== expected) begin
      fail($sformatf("radio %0d window C: record %016h, expected busy on subchannels 2 and 5 alone (%012h)", radio,
                     rec, expected));
    end
    $display("disable_hold: radio %0d, window C record %016h, enable cleared %0d cycles after its last beat, cycle %0d",
             radio, rec, commit_cycle - last_beat, cycle);

    // Window D, started by the enable, stores word 57 alone. Its copy still
    // holds valid words of B (word 3) or of C (words 16 and 40), because the
    // abandoned window before it stored nothing, so D's record shows
    // subchannel 0, 2 or 5 busy if the enable did not clear them. Radio 1
    // alone runs it: the enable logic is the same for both radios, and a job
    // of radio 0 takes about 5600 cycles, twice one of radio 1.
    if (radio == 1'b1) begin
      first_window = windows_ended[radio];
      tone_queue.push_back(tb_lib::make_beat(radio, 32 * 57, 1'b1, small_tone(), 0));
      wait_tones_sent();
      if (windows_ended[radio] != first_window + 1) begin
        fail($sformatf("scenario error: radio %0d ended %0d windows after the enable was set, planned 1", radio,
                       windows_ended[radio] - first_window));
      end
      wait_records(40000);
      if (window_records_seen[radio] != first_record + 4) begin
        fail($sformatf("radio %0d: %0d window records after windows A, B, C and D", radio,
                       window_records_seen[radio] - first_record));
      end
      window_d = window_record(radio, first_record + 3);
      expected = 48'h0000_0000_0080;
      if (window_d[63:62] !== 2'b01 || window_d[48] !== radio || window_d[53:49] !== 5'd0
          || window_d[47:0] !== expected) begin
        fail($sformatf("radio %0d window D after the enable: record %016h, expected busy on subchannel 7 alone (%012h)",
                       radio, window_d, expected));
      end
      $display("disable_hold: radio %0d, window D record %016h after the enable was set again, cycle %0d", radio,
               window_d, cycle);
    end
  endtask

  // +first_radio=R sets the order, which is drawn otherwise. The first
  // record that disagrees ends the run, so a fault is only seen on the
  // radio that goes first.
  task automatic test_disable_hold();
    config_t c;
    int      first;
    watchdog_cycles = cycle + 50000;
    if (!$value$plusargs("first_radio=%d", first)) first = gen.below(2);
    c = held;
    c.en = 2'b11;
    c.wlen = 2'd0;
    c.ndom = 4'd0;
    c.energy_thr = 32'd100;
    commit_config(c, 1);
    ready_random = 0;
    ready_level = 1;
    disable_during_hold(c, 1'(first));
    disable_during_hold(c, 1'(1 - first));
    check_statistics(0);
  endtask

  // ==========================================================================
  // obss
  // ==========================================================================

  // One word per subchannel of each radio
  task automatic obss_symbols(int count);
    int words0[$];
    int words1[$];
    for (int sym = 0; sym < count; sym++) begin
      words0.delete();
      words1.delete();
      for (int s = 0; s < 16; s++) words0.push_back(8 * s + gen.below(8));
      for (int s = 0; s < 8; s++) words1.push_back(8 * s + gen.below(8));
      gen.symbols(tone_queue, words0, words1, 0, 0, 2);
    end
  endtask

  // Sends a U-SIG halfway through the window in progress and returns the
  // index of that window
  task automatic usig_mid_window(input usig_t u, output int window);
    obss_symbols(1);
    wait_tone_queue(400);
    window = windows_ended[u.radio];
    usig_queue.push_back(u);
    wait_usigs_sent();
    if (windows_ended[u.radio] != window) fail("scenario error: U-SIG did not land mid-window");
  endtask

  function automatic logic [63:0] window_record(logic radio, int window);
    int n;
    n = 0;
    foreach (window_log[i]) begin
      if (window_log[i][48] == radio) begin
        if (n == window) return window_log[i];
        n++;
      end
    end
    return 'x;
  endfunction

  // Commits only colors while U-SIGs flow. The color change is queued before
  // COMMIT is written, because U-SIGs decided from then on may see either set,
  // and gets its deadline once the core has applied the set.
  task automatic commit_colors(input config_t c);
    event_t ev;
    int     order;
    int     end_cycle;
    if (c.en != applied.en || c.wlen != applied.wlen || c.energy_thr != applied.energy_thr
        || c.obss_pd_thr != applied.obss_pd_thr || c.tau != applied.tau || c.tr_min != applied.tr_min
        || c.ndom != applied.ndom) begin
      fail("scenario error: a commit under U-SIG traffic changes more than the colors");
    end
    stage_config(c, 0);
    ev = tb_lib::new_event(EVENT_COLOR, cycle - 2, NEVER);
    ev.own = c.own;
    ev.srg = c.srg;
    order = events_pushed;
    push_event(0, ev);
    reg_write(REG_COMMIT, 32'd1);
    held = staged;
    wait_commit_done(end_cycle);
    foreach (pending[i]) begin
      if (pending[i].order == order) pending[i].deadline = end_cycle + 4;
    end
    applied = held;
  endtask

  // Color 0 and the own color alternate in every cycle on radio 0 while a
  // commit changes the colors, so that U-SIGs of both meet the commit's edge
  task automatic color_zero_commit(input config_t c);
    bit streaming;
    int start_count;
    start_count = usigs_accepted;
    streaming = 1;
    fork
      begin
        commit_colors(c);
        streaming = 0;
      end
      begin
        while (streaming) begin
          if (usig_queue.size() < 2) begin
            usig_queue.push_back(tb_lib::make_usig(1'b0, 0, 3, 0, 6'h00, 3, 0));
            usig_queue.push_back(tb_lib::make_usig(1'b0, 0, 3, 0, 6'h2A, 3, 0));
          end
          wait_cycles(1);
        end
      end
    join
    wait_usigs_sent();
    $display("obss: commit of OWN_COLOR %02h, bitmap bit 0 %b among %0d U-SIGs", c.own, c.srg[0],
             usigs_accepted - start_count);
  endtask

  // One symbol of radio 1, a word in each subchannel
  task automatic radio1_symbol();
    int words0[$];
    int words1[$];
    for (int s = 0; s < 8; s++) words1.push_back(8 * s + 3);
    gen.symbols(tone_queue, words0, words1, 0, 0, 0);
  endtask

  task automatic test_obss();
    config_t     c;
    int          amp0 [16] = '{2, 2, 2, 2, 16, 16, 16, 16, 128, 128, 128, 128, 0, 0, 0, 0};
    int          amp1 [8] = '{2, 2, 16, 16, 128, 128, 0, 0};
    int          window;
    logic [63:0] rec;
    logic [23:0] earlier;
    int          delay [2];
    int          report_cycle;
    int          amplitude1 [8];
    int          accepted_offset;
    int          order;
    int          phase;
    int          same_cycle;
    int          usig_first;
    int          report_first;

    watchdog_cycles = 200000;
    for (int s = 0; s < 16; s++) gen.amplitude[0][s] = amp0[s];
    for (int s = 0; s < 8; s++) gen.amplitude[1][s] = amp1[s];
    c = held;
    c.en = 2'b11;
    c.wlen = 2'd0;
    c.ndom = 4'd0;
    c.own = 6'h2A;
    c.srg = (64'd1 << 5) | (64'd1 << 40);
    c.energy_thr = 32'd20_000;
    c.obss_pd_thr = 32'd1_000_000;
    commit_config(c, 1);
    obss_symbols(1);

    // Low energy measured before a PPDU neither clears OBSS nor permits reuse
    usig_mid_window(tb_lib::make_usig(1'b0, 0, 2, 0, 6'h13, 3, 0), window);
    usig_queue.push_back(tb_lib::make_usig(1'b0, 4, 2, 0, 6'h13, 0, 0));
    usig_queue.push_back(tb_lib::make_usig(1'b0, 8, 2, 0, 6'd5, 15, 0));
    usig_queue.push_back(tb_lib::make_usig(1'b1, 2, 1, 0, 6'h13, 15, 0));
    usig_queue.push_back(tb_lib::make_usig(1'b1, 4, 1, 0, 6'h2A, 0, 0));
    wait_usigs_sent();
    if (windows_ended[0] != window) fail("scenario error: U-SIGs did not land mid-window");
    if (flag_obss[11:0] !== 12'hFFF || flag_reuse[11:0] !== 12'h000) begin
      fail($sformatf("after the U-SIGs flag_obss %06h flag_reuse %06h", flag_obss, flag_reuse));
    end
    obss_symbols(1);
    wait_tones_sent();
    wait_records(20000);
    rec = window_record(1'b0, window);
    if (rec[27:16] !== 12'hFFF || rec[43:32] !== 12'h000) begin
      fail($sformatf("record of the window in progress at the U-SIGs: %016h keeps OBSS 0-11, reuse 0", rec));
    end
    rec = window_record(1'b0, window + 1);
    if (rec[19:16] !== 4'h0 || rec[27:20] !== 8'hFF || rec[39:36] !== 4'hF || rec[43:40] !== 4'h0) begin
      fail($sformatf("record of the next window: %016h clears OBSS 0-3, permits reuse on 4-7 alone", rec));
    end
    if (flag_reuse[7:4] !== 4'hF || flag_obss[3:0] !== 4'h0) begin
      fail($sformatf("after the next window flag_obss %06h flag_reuse %06h", flag_obss, flag_reuse));
    end

    // Overlapping PPDUs: an own PPDU on 8-15 leaves OBSS of 0-3 alone
    usig_mid_window(tb_lib::make_usig(1'b0, 0, 2, 0, 6'h13, 0, 0), window);
    earlier = flag_obss;
    usig_queue.push_back(tb_lib::make_usig(1'b0, 8, 3, 0, 6'h2A, 0, 0));
    wait_usigs_sent();
    if (flag_obss[3:0] !== 4'hF || flag_obss[15:8] !== 8'h00 || flag_obss[7:4] !== earlier[7:4]) begin
      fail($sformatf("own PPDU on 8-15: flag_obss %06h (before %06h)", flag_obss, earlier));
    end

    // PPDUs of the same bandwidth at different positions
    usig_queue.push_back(tb_lib::make_usig(1'b0, 8, 3, 0, 6'h2A, 0, 0));
    usig_queue.push_back(tb_lib::make_usig(1'b0, 0, 3, 0, 6'h2A, 0, 0));
    usig_queue.push_back(tb_lib::make_usig(1'b0, 12, 2, 0, 6'h14, 0, 0));
    usig_queue.push_back(tb_lib::make_usig(1'b0, 4, 2, 0, 6'd40, 0, 0));
    wait_usigs_sent();
    if (flag_obss[15:0] !== 16'hF0F0) fail($sformatf("80 MHz PPDUs at 4 and 12: flag_obss %06h", flag_obss));
    usig_queue.push_back(tb_lib::make_usig(1'b1, 4, 2, 0, 6'h14, 0, 0));
    usig_queue.push_back(tb_lib::make_usig(1'b1, 0, 1, 0, 6'h15, 0, 0));
    usig_queue.push_back(tb_lib::make_usig(1'b0, 0, 3, 3, 6'h16, 0, 0));
    wait_usigs_sent();
    if (flag_obss[23:16] !== 8'hFF || flag_obss[7:0] !== 8'hFB) begin
      fail($sformatf("radio 1 PPDUs and a punctured 160 MHz PPDU: flag_obss %06h", flag_obss));
    end

    // Color 0 across commits: OWN_COLOR 0 with bit 0 set, OWN_COLOR 2A with
    // bit 0 set, then bit 0 cleared
    usig_queue.push_back(tb_lib::make_usig(1'b0, 0, 4, 0, 6'h13, 3, 0));
    wait_usigs_sent();
    c.own = 6'h00;
    c.srg[0] = 1'b1;
    color_zero_commit(c);
    c.own = 6'h2A;
    color_zero_commit(c);
    check_read(REG_SRG_LO, c.srg[31:0], 32'hFFFF_FFFF, 2'b00);
    c.srg[0] = 1'b0;
    color_zero_commit(c);
    if (flag_obss[7:0] !== 8'h00) begin
      fail($sformatf("after color 0 and the own color on 0-7: flag_obss %06h", flag_obss));
    end

    // One color-0 U-SIG at each offset around a window report of radio 1
    // that keeps OBSS and grants reuse on all subchannels. With no other
    // tones the report follows the last beat after a fixed time, measured on
    // two windows. In the cycle of the report the report goes first, so its
    // record keeps the bits yet waits behind the U-SIG record.
    wait_tones_sent();
    wait_records(20000);
    for (int s = 0; s < 8; s++) begin
      amplitude1[s] = gen.amplitude[1][s];
      gen.amplitude[1][s] = 16;
    end
    c.en = 2'b10;
    commit_config(c, 1);
    for (int k = 0; k < 2; k++) begin
      radio1_symbol();
      wait_tones_sent();
      wait_records(20000);
      delay[k] = window_record_cycle[1] - window_end_cycle[1];
    end
    if (delay[0] != delay[1]) fail($sformatf("scenario error: report delays %0d and %0d differ", delay[0], delay[1]));
    phase = 0;
    same_cycle = NEVER;
    usig_first = 0;
    report_first = 0;
    accepted_offset = 0;
    for (int offset = -4; offset <= 4; offset++) begin
      usig_queue.push_back(tb_lib::make_usig(1'b1, 0, 3, 0, 6'h13, 3, 0));
      wait_usigs_sent();
      radio1_symbol();
      wait_tones_sent();
      wait_records(20000);
      window = windows_ended[1];
      radio1_symbol();
      while (windows_ended[1] == window) wait_cycles(1);
      report_cycle = window_end_cycle[1] + delay[0];
      while (cycle < report_cycle - 7 + offset) wait_cycles(1);
      usig_queue.push_back(tb_lib::make_usig(1'b1, 0, 3, 0, 6'h00, 3, 0));
      wait_usigs_sent();
      wait_records(20000);
      if (offset > -4 && last_usig_cycle - report_cycle != accepted_offset + 1) begin
        fail($sformatf("scenario error: color 0 accepted %0d cycles from the report, after %0d", last_usig_cycle - report_cycle,
                       accepted_offset));
      end
      accepted_offset = last_usig_cycle - report_cycle;
      rec = window_record(1'b1, window);
      if (rec[23:16] === 8'h00 && rec[39:32] === 8'h00 && window_record_cycle[1] > usig_record_cycle) begin
        order = 0;
      end else if (rec[23:16] === 8'hFF && rec[39:32] === 8'hFF && window_record_cycle[1] > usig_record_cycle) begin
        order = 1;
        same_cycle = accepted_offset;
      end else if (rec[23:16] === 8'hFF && rec[39:32] === 8'hFF && window_record_cycle[1] < usig_record_cycle) begin
        order = 2;
      end else begin
        order = 3;
      end
      if (verbose) $display("obss: color 0 accepted %0d cycles from the report, record %016h, order %0d", accepted_offset, rec, order);
      if (order == 3 || order < phase || (order == 1 && phase == 1)) begin
        fail($sformatf("color 0 accepted %0d cycles from a report: window record %016h %s the U-SIG record", accepted_offset,
                       rec, (window_record_cycle[1] > usig_record_cycle) ? "after" : "before"));
      end
      if (order > phase) phase = order;
      if (order == 0) usig_first++;
      if (order == 2) report_first++;
      if (flag_obss[23:16] !== 8'h00 || flag_reuse[23:16] !== 8'h00) begin
        fail($sformatf("after color 0 near a report: flag_obss %06h flag_reuse %06h", flag_obss, flag_reuse));
      end
    end
    if (usig_first == 0 || report_first == 0) begin
      fail($sformatf("scenario error: the offsets did not span the report (%0d before, %0d after)", usig_first, report_first));
    end else if (phase != 2 || same_cycle == NEVER) begin
      fail("no color-0 U-SIG was decided in the cycle of a report with the report first");
    end
    $display("obss: report %0d cycles after the last beat, color 0 in its cycle when accepted %0d cycles before its record",
             delay[0], -same_cycle);
    for (int s = 0; s < 8; s++) gen.amplitude[1][s] = amplitude1[s];
    c.en = 2'b11;
    commit_config(c, 1);

    // Random overlapping PPDUs while windows run
    start_usig_traffic(30, 30, 20);
    obss_symbols(1);
    wait_tones_sent();
    stop_traffic();
    wait_records(20000);
    check_statistics(0);
    $display("obss: records %0d/%0d", window_records_seen[0], window_records_seen[1]);
  endtask

  // ==========================================================================
  // regs
  // ==========================================================================

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    axi_read(addr, data, resp, done);
    if (!done) fail($sformatf("read of %03h did not complete", addr));
    else if (resp !== expected_resp) fail($sformatf("read of %03h answered %b, expected %b", addr, resp, expected_resp));
    else if (((data ^ expected) & mask) !== 32'd0) begin
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", addr, data, expected, mask));
    end
  endtask

  task automatic check_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected_resp);
    logic [1:0] resp;
    bit         done;
    axi_write(addr, data, 4'hF, resp, done);
    if (!done) fail($sformatf("write to %03h did not complete", addr));
    else if (resp !== expected_resp) fail($sformatf("write to %03h answered %b, expected %b", addr, resp, expected_resp));
  endtask

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strb);
    logic [31:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strb[b]) result[8 * b +: 8] = data[8 * b +: 8];
    end
    return result;
  endfunction

  task automatic check_reset_registers();
    config_t d;
    d = tb_lib::reset_config();
    check_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 2'b00);
    for (int i = 0; i < 9; i++) check_read(RW_REGS[i], tb_lib::config_field(d, RW_REGS[i]), tb_lib::field_mask(RW_REGS[i]), 2'b00);
    check_read(REG_STATUS, 32'h0000_0008, 32'h0000_001F, 2'b00);
    for (logic [11:0] a = REG_STAT_TONES; a <= REG_STAT_RECS; a += 12'd4) check_read(a, 32'd0, 32'hFFFF_FFFF, 2'b00);
  endtask

  task automatic probe_colors(input logic [5:0] colors[$]);
    foreach (colors[i]) usig_queue.push_back(tb_lib::make_usig(1'b0, 0, 2, 0, colors[i], 0, 6));
    wait_usigs_sent();
  endtask

  task automatic expect_own(input logic [5:0] own, input string what);
    foreach (cands[i]) begin
      if (cands[i].s.own != own) begin
        fail($sformatf("%s: the core may be using own color %02h, expected %02h", what, cands[i].s.own, own));
        return;
      end
    end
  endtask

  task automatic test_regs();
    config_t     c;
    logic [31:0] value [9];
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] status;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    bit          done;
    bit          read_done;
    logic [3:0]  strb;
    logic [11:0] unmapped [8] = '{12'h028, 12'h02C, 12'h03C, 12'h060, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    int          meets;
    int          pick;
    int          begin_cycle;
    int          end_cycle;
    bit          deferred_seen;
    config_t     first;

    watchdog_cycles = 60000;

    // Reset values, map and access rules
    check_reset_registers();
    foreach (unmapped[i]) begin
      check_read(unmapped[i], 32'd0, 32'hFFFF_FFFF, 2'b10);
      check_write(unmapped[i], gen.next(), 2'b10);
    end
    check_write(REG_ID, gen.next(), 2'b00);
    check_write(REG_STATUS, gen.next(), 2'b00);
    check_write(REG_STAT_TONES, gen.next(), 2'b00);
    check_write(REG_STAT_RECS, gen.next(), 2'b00);
    check_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 2'b00);
    check_read(REG_STATUS, 32'h0000_0008, 32'h0000_001F, 2'b00);
    check_read(REG_STAT_TONES, 32'd0, 32'hFFFF_FFFF, 2'b00);
    check_read(REG_STAT_RECS, 32'd0, 32'hFFFF_FFFF, 2'b00);

    // Byte strobes on every read-write register
    for (int i = 0; i < 9; i++) value[i] = tb_lib::config_field(staged, RW_REGS[i]);
    for (int n = 0; n < 36; n++) begin
      pick = gen.below(9);
      data = gen.next();
      strb = 4'(gen.next());
      axi_write(RW_REGS[pick], data, strb, resp, done);
      if (!done || resp !== 2'b00) fail($sformatf("write to %03h answered %b", RW_REGS[pick], resp));
      value[pick] = strobe_merge(value[pick], data, strb);
      check_read(RW_REGS[pick], value[pick], tb_lib::field_mask(RW_REGS[pick]), 2'b00);
    end
    for (int i = 0; i < 9; i++) staged = tb_lib::config_write(staged, RW_REGS[i], value[i]);

    // A read and a write of one register in the same cycle
    meets = 0;
    for (int n = 0; n < 12; n++) begin
      pick = gen.below(9);
      data = gen.next();
      fork
        axi_write(RW_REGS[pick], data, 4'hF, resp, done);
        axi_read(RW_REGS[pick], read_data, read_resp, read_done);
      join
      if (!done || !read_done) fail("read and write did not complete");
      if (resp !== 2'b00 || read_resp !== 2'b00) fail($sformatf("read and write of %03h answered %b and %b", RW_REGS[pick], read_resp, resp));
      if (last_read_accept == last_write_accept) begin
        meets++;
        if (((read_data ^ value[pick]) & tb_lib::field_mask(RW_REGS[pick])) != 32'd0) begin
          fail($sformatf("read of %03h in the cycle of a write gave %08h, old value %08h", RW_REGS[pick],
                         read_data, value[pick]));
        end
      end else if (last_read_accept < last_write_accept) begin
        if (((read_data ^ value[pick]) & tb_lib::field_mask(RW_REGS[pick])) != 32'd0) fail("read before a write gave the new value");
      end else begin
        if (((read_data ^ data) & tb_lib::field_mask(RW_REGS[pick])) != 32'd0) fail("read after a write gave the old value");
      end
      value[pick] = data;
      staged = tb_lib::config_write(staged, RW_REGS[pick], data);
    end
    if (meets == 0) fail("a read and a write were never accepted in the same cycle");

    // Known set for the rest of the run
    c = tb_lib::reset_config();
    c.en = 2'b01;
    c.wlen = 2'd0;
    c.ndom = 4'd0;
    c.own = 6'h30;
    c.energy_thr = 32'd300_000;
    c.obss_pd_thr = 32'd900_000;
    stage_config(c, 1);
    commit_config(c, 1);
    ready_level = 1;
    gen.random_amplitudes();

    // Address bits 1:0, and COMMIT and SNAPSHOT reads
    for (int low = 1; low < 4; low++) begin
      check_read(REG_ID | 12'(low), ID_VALUE, 32'hFFFF_FFFF, 2'b00);
      check_read(REG_OBSS_PD_THR | 12'(low), c.obss_pd_thr, 32'hFFFF_FFFF, 2'b00);
      check_read(12'h02C | 12'(low), 32'd0, 32'hFFFF_FFFF, 2'b10);
    end
    check_write(REG_TR_MIN | 12'd2, 32'h0000_0345, 2'b00);
    check_read(REG_TR_MIN, 32'h0000_0345, 32'hFFFF_FFFF, 2'b00);
    check_write(REG_TR_MIN | 12'd3, c.tr_min, 2'b00);
    check_read(REG_TR_MIN | 12'd1, c.tr_min, 32'hFFFF_FFFF, 2'b00);
    check_read(REG_COMMIT, 32'd0, 32'hFFFF_FFFF, 2'b00);
    check_read(REG_SNAPSHOT, 32'd0, 32'hFFFF_FFFF, 2'b00);

    // COMMIT and SNAPSHOT without byte strobe 0 do nothing
    c.own = 6'h3A;
    stage_config(c, 0);
    axi_write(REG_COMMIT, 32'hFFFF_FFFF, 4'b1110, resp, done);
    if (!done || resp !== 2'b00) fail($sformatf("COMMIT without strobe 0 answered %b", resp));
    axi_write(REG_SNAPSHOT, 32'hFFFF_FFFF, 4'b1110, resp, done);
    if (!done || resp !== 2'b00) fail($sformatf("SNAPSHOT without strobe 0 answered %b", resp));
    reg_read(REG_STATUS, status);
    if (status[1:0] !== 2'b00 || status[4] !== 1'b0) begin
      fail($sformatf("STATUS %08h after COMMIT and SNAPSHOT without strobe 0", status));
    end
    axi_write(REG_COMMIT, 32'hFFFF_FFFE, 4'hF, resp, done);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0 || status[4] !== 1'b0) fail($sformatf("STATUS %08h after a COMMIT of 0", status));
    wait_cycles(40);
    probe_colors('{6'h3A, 6'h30});
    c.own = 6'h30;
    stage_config(c, 0);

    // Commit written while a transfer is pending
    c.own = 6'h31;
    stage_config(c, 0);
    begin_cycle = cycle - 2;
    reg_write(REG_COMMIT, 32'd1);
    first = staged;
    c.own = 6'h32;
    stage_config(c, 0);
    reg_write(REG_COMMIT, 32'd1);
    held = staged;
    reg_read(REG_STATUS, status);
    deferred_seen = status[4];
    wait_commit_done(end_cycle);
    config_applied(first, begin_cycle, end_cycle, 1);
    config_applied(held, begin_cycle, end_cycle, 0);
    probe_colors('{6'h31, 6'h32, 6'h30});
    expect_own(6'h32, "two commits back to back");
    $display("regs: back-to-back commit %s", deferred_seen ? "was deferred" : "completed before the second");

    // Commit written while the core is in reset
    usig_hold = 1;
    fork
      reset_core(300.0 * period_ns);
    join_none
    wait (rst_n === 1'b0);
    wait_cycles(30);
    reg_read(REG_STATUS, status);
    if (status[2] !== 1'b1) fail($sformatf("STATUS %08h in a core reset lacks bit 2", status));
    c.own = 6'h33;
    stage_config(c, 0);
    reg_write(REG_COMMIT, 32'd1);
    held = staged;
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'b1) fail($sformatf("STATUS %08h after a commit in a core reset lacks bit 4", status));
    wait (rst_n === 1'b1);
    wait_configured_core();
    wait_commit_done(end_cycle);
    usig_hold = 0;
    probe_colors('{6'h33, 6'h32});
    expect_own(6'h33, "commit during a core reset");

    // Pending commit abandoned by a core reset
    usig_hold = 1;
    c.own = 6'h34;
    stage_config(c, 0);
    reg_write(REG_COMMIT, 32'd1);
    held = staged;
    fork
      reset_core(300.0 * period_ns);
    join_none
    wait (rst_n === 1'b0);
    wait_cycles(40);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0 || status[2] !== 1'b1) begin
      fail($sformatf("STATUS %08h in a core reset after a commit: bit 0 low, bit 2 high expected", status));
    end
    wait (rst_n === 1'b1);
    wait_configured_core();
    wait_commit_done(end_cycle);
    usig_hold = 0;
    probe_colors('{6'h34, 6'h33});
    expect_own(6'h34, "held set after a core reset");

    // A window start between two staged writes, and a bitmap written in halves
    c.en = 2'b01;
    c.srg = 64'd0;
    c.energy_thr = 32'd2_000_000;
    c.obss_pd_thr = 32'd4_000_000;
    commit_config(c, 1);
    gen.random_symbols(tone_queue, 4, 8, 0, 0, 0, 0);
    wait_tones_sent();
    c.energy_thr = 32'd20_000;
    stage_config(c, 0);
    c.srg[3] = 1'b1;
    stage_config(c, 0);
    probe_colors('{6'h03, 6'h23});
    gen.random_symbols(tone_queue, 4, 8, 0, 0, 0, 0);
    wait_tones_sent();
    wait_cycles(LATENCY_MARGIN);
    c.obss_pd_thr = 32'd40_000;
    stage_config(c, 0);
    c.srg[35] = 1'b1;
    stage_config(c, 0);
    probe_colors('{6'h03, 6'h23});
    gen.random_symbols(tone_queue, 4, 8, 0, 0, 0, 0);
    wait_tones_sent();
    commit_config(c, 1);
    probe_colors('{6'h03, 6'h23, 6'h34});
    gen.random_symbols(tone_queue, 4, 8, 0, 0, 0, 0);
    gen.random_symbols(tone_queue, 4, 8, 0, 0, 0, 0);
    wait_tones_sent();
    wait_records(40000);

    // Snapshot, and a second request while one is pending
    check_statistics(0);
    reg_write(REG_SNAPSHOT, 32'd1);
    reg_write(REG_SNAPSHOT, 32'd1);
    check_statistics(0);

    // AXI reset alone clears the statistics and the staged set
    reset_axi(axi_reset_ns());
    repeat (40) @(posedge axi_aclk);
    check_reset_registers();
    probe_colors('{6'h34, 6'h03, 6'h23, 6'h00});
    expect_own(6'h34, "AXI reset alone");
  endtask

  // ==========================================================================
  // split_writes
  // ==========================================================================

  int split_writes_done = 0;

  // One write whose address and data are offered apart. A positive lead
  // offers the data that many cycles after the address transfer, a negative
  // one the address after the data transfer, and 0 offers both together.
  // bready stays high, so every edge with bvalid high is one response.
  task automatic split_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input int lead, output logic [1:0] resp, output bit completed);
    int edges;
    int address_edge;
    int data_edge;
    int later_edge;
    int response_edge;
    int responses;
    bit address_offered;
    bit data_offered;

    completed = 0;
    resp = 2'bxx;
    wait (writes_issued == writes_done);
    @(posedge axi_aclk);
    #(DRIVE_DELAY_NS);
    address_offered = (lead >= 0);
    data_offered = (lead <= 0);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = address_offered;
    s_axi_wvalid = data_offered;
    s_axi_bready = 1'b1;
    edges = 0;
    address_edge = -1;
    data_edge = -1;
    later_edge = -1;
    response_edge = -1;
    responses = 0;

    // Transfers and responses, edge by edge. A side that has been
    // transferred alone holds its own ready low and leaves the other high,
    // and both are low while a response waits.
    while (edges < 40 && (later_edge < 0 || edges < later_edge + 8)) begin
      @(posedge axi_aclk);
      edges++;
      if (s_axi_bvalid === 1'b1) begin
        responses++;
        if (response_edge < 0) begin
          response_edge = edges;
          resp = s_axi_bresp;
        end
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) begin
          fail($sformatf("split write to %03h, lead %0d: awready %b wready %b with bvalid high", addr, lead,
                         s_axi_awready, s_axi_wready));
        end
      end
      if (address_edge >= 0 && data_edge < 0 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b1)) begin
        fail($sformatf("split write to %03h, lead %0d: awready %b wready %b while the address is held", addr, lead,
                       s_axi_awready, s_axi_wready));
      end
      if (data_edge >= 0 && address_edge < 0 && (s_axi_wready !== 1'b0 || s_axi_awready !== 1'b1)) begin
        fail($sformatf("split write to %03h, lead %0d: awready %b wready %b while the data is held", addr, lead,
                       s_axi_awready, s_axi_wready));
      end
      if (address_offered && address_edge < 0 && s_axi_awready === 1'b1) address_edge = edges;
      if (data_offered && data_edge < 0 && s_axi_wready === 1'b1) data_edge = edges;
      if (later_edge < 0 && address_edge >= 0 && data_edge >= 0) begin
        later_edge = (address_edge > data_edge) ? address_edge : data_edge;
        last_write_accept = $realtime;
      end
      // A transferred side leaves other values on its bus, which the slave
      // must not take for the held ones.
      #(DRIVE_DELAY_NS);
      if (address_edge >= 0) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = addr ^ 12'h028;
      end
      if (data_edge >= 0) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~data;
        s_axi_wstrb = ~strb;
      end
      if (!data_offered && address_edge >= 0 && edges >= address_edge + lead - 1) begin
        data_offered = 1;
        s_axi_wvalid = 1'b1;
      end
      if (!address_offered && data_edge >= 0 && edges >= data_edge - lead - 1) begin
        address_offered = 1;
        s_axi_awvalid = 1'b1;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;

    // One response, at the edge after the later transfer
    if (address_edge < 0 || data_edge < 0) begin
      fail($sformatf("split write to %03h, lead %0d: address taken at edge %0d, data at edge %0d of 40", addr, lead,
                     address_edge, data_edge));
      return;
    end
    if (data_edge - address_edge != lead) begin
      fail($sformatf("scenario error: split write to %03h taken with lead %0d, planned %0d", addr,
                     data_edge - address_edge, lead));
    end
    if (responses == 0) begin
      fail($sformatf("split write to %03h, lead %0d: no response", addr, lead));
      return;
    end
    if (responses > 1) fail($sformatf("split write to %03h, lead %0d: %0d responses", addr, lead, responses));
    if (response_edge != later_edge + 1) begin
      fail($sformatf("split write to %03h, lead %0d: response %0d edges after the later transfer, expected 1", addr,
                     lead, response_edge - later_edge));
    end
    completed = 1;
    split_writes_done++;
  endtask

  task automatic check_split_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                   input int lead, input logic [1:0] expected_resp);
    logic [1:0] resp;
    bit         done;
    split_write(addr, data, strb, lead, resp, done);
    if (done && resp !== expected_resp) begin
      fail($sformatf("split write to %03h, lead %0d: answered %b, expected %b", addr, lead, resp, expected_resp));
    end
  endtask

  // Writes whose responses the master holds off. Each write offers its first
  // half at the edge after the response to the write before it is first
  // seen, so with a stall that half arrives while the response waits. bready
  // stays low for the stall's number of edges with bvalid high, then rises.
  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          lead;
    int          stall;
    logic [1:0]  expected_resp;
  } stalled_write_t;

  int stalled_writes_done = 0;

  function automatic string stalled_name(string setting, stalled_write_t entry);
    string name;
    name = $sformatf("stalled write to %03h, lead %0d, stall %0d", entry.addr, entry.lead, entry.stall);
    if (setting != "") name = {name, ", ", setting};
    return name;
  endfunction

  task automatic stalled_writes(input string setting, input stalled_write_t writes[$]);
    int             count;
    int             edges;
    int             limit;
    int             sending;
    int             taken;
    int             answering;
    int             address_edge[];
    int             data_edge[];
    int             later_edge[];
    int             response_edge[];
    int             handshake_edge[];
    int             valid_edges[];
    logic [1:0]     resp[];
    bit             late_reported[];
    bit             address_offered;
    bit             data_offered;
    bit             started;
    bit             bready_now;
    bit             completed_now;
    bit             stray_reported;
    string          names[];
    stalled_write_t entry;

    count = writes.size();
    address_edge = new[count];
    data_edge = new[count];
    later_edge = new[count];
    response_edge = new[count];
    valid_edges = new[count];
    resp = new[count];
    late_reported = new[count];
    handshake_edge = new[count];
    names = new[count];
    for (int i = 0; i < count; i++) begin
      names[i] = stalled_name(setting, writes[i]);
      address_edge[i] = -1;
      data_edge[i] = -1;
      later_edge[i] = -1;
      response_edge[i] = -1;
      valid_edges[i] = 0;
      resp[i] = 2'bxx;
      late_reported[i] = 0;
      handshake_edge[i] = -1;
    end
    wait (writes_issued == writes_done);
    @(posedge axi_aclk);
    #(DRIVE_DELAY_NS);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = (writes[0].stall == 0);
    edges = 0;
    limit = 40 * count + 40;
    sending = 0;
    taken = 0;
    answering = 0;
    started = 0;
    stray_reported = 0;
    address_offered = 0;
    data_offered = 0;

    while (answering < count && edges < limit) begin
      if (sending < count && !started && (sending == 0 || valid_edges[sending - 1] > 0)) begin
        entry = writes[sending];
        started = 1;
        address_offered = (entry.lead >= 0);
        data_offered = (entry.lead <= 0);
        s_axi_awaddr = entry.addr;
        s_axi_wdata = entry.data;
        s_axi_wstrb = entry.strb;
        s_axi_awvalid = address_offered;
        s_axi_wvalid = data_offered;
      end

      @(posedge axi_aclk);
      edges++;
      bready_now = s_axi_bready;

      // Response channel
      if (s_axi_bvalid === 1'b1) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) begin
          fail($sformatf("%s: awready %b wready %b with bvalid high", names[answering], s_axi_awready, s_axi_wready));
        end
        if (answering >= taken) begin
          if (!stray_reported) begin
            fail($sformatf("%s: bvalid high with no write waiting for its response", names[answering]));
          end
          stray_reported = 1;
        end else begin
          if (valid_edges[answering] == 0) begin
            response_edge[answering] = edges;
            resp[answering] = s_axi_bresp;
          end else if (s_axi_bresp !== resp[answering]) begin
            fail($sformatf("%s: bresp changed from %b to %b while the response waited", names[answering],
                           resp[answering], s_axi_bresp));
          end
          valid_edges[answering]++;
          if (bready_now) begin
            handshake_edge[answering] = edges;
            answering++;
            stalled_writes_done++;
          end
        end
      end else if (answering < taken) begin
        if (valid_edges[answering] > 0) begin
          fail($sformatf("%s: bvalid fell after %0d edges with bready low, before the handshake",
                         names[answering], valid_edges[answering]));
          answering++;
        end else if (!late_reported[answering] && edges > later_edge[answering] + 1) begin
          fail($sformatf("%s: no response in the cycle after the later transfer", names[answering]));
          late_reported[answering] = 1;
        end
      end

      // Held halves
      if (s_axi_bvalid !== 1'b1 && sending < count) begin
        if (address_edge[sending] >= 0 && data_edge[sending] < 0
            && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b1)) begin
          fail($sformatf("%s: awready %b wready %b while the address is held", names[sending], s_axi_awready,
                         s_axi_wready));
        end
        if (data_edge[sending] >= 0 && address_edge[sending] < 0
            && (s_axi_wready !== 1'b0 || s_axi_awready !== 1'b1)) begin
          fail($sformatf("%s: awready %b wready %b while the data is held", names[sending], s_axi_awready,
                         s_axi_wready));
        end
      end

      // Transfers
      completed_now = 0;
      if (sending < count && started) begin
        if (address_offered && address_edge[sending] < 0 && s_axi_awready === 1'b1) address_edge[sending] = edges;
        if (data_offered && data_edge[sending] < 0 && s_axi_wready === 1'b1) data_edge[sending] = edges;
        if (address_edge[sending] >= 0 && data_edge[sending] >= 0) begin
          completed_now = 1;
          later_edge[sending] = (address_edge[sending] > data_edge[sending]) ? address_edge[sending]
                                                                              : data_edge[sending];
          last_write_accept = $realtime;
        end
      end

      // Buses after a transfer
      #(DRIVE_DELAY_NS);
      if (sending < count && started) begin
        if (address_edge[sending] >= 0) begin
          s_axi_awvalid = 1'b0;
          s_axi_awaddr = entry.addr ^ 12'h028;
        end
        if (data_edge[sending] >= 0) begin
          s_axi_wvalid = 1'b0;
          s_axi_wdata = ~entry.data;
          s_axi_wstrb = ~entry.strb;
        end
        if (!data_offered && address_edge[sending] >= 0 && edges >= address_edge[sending] + entry.lead - 1) begin
          data_offered = 1;
          s_axi_wvalid = 1'b1;
          s_axi_wdata = entry.data;
          s_axi_wstrb = entry.strb;
        end
        if (!address_offered && data_edge[sending] >= 0 && edges >= data_edge[sending] - entry.lead - 1) begin
          address_offered = 1;
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = entry.addr;
        end
        if (completed_now) begin
          taken++;
          sending++;
          started = 0;
        end
      end
      s_axi_bready = (answering < count && valid_edges[answering] >= writes[answering].stall);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    // No second response
    s_axi_bready = 1'b1;
    repeat (4) begin
      @(posedge axi_aclk);
      if (s_axi_bvalid === 1'b1) begin
        fail($sformatf("%s: a second response after the last handshake", names[count - 1]));
      end
    end
    #(DRIVE_DELAY_NS);
    s_axi_bready = 1'b0;

    // One response each
    for (int i = 0; i < count; i++) begin
      if (address_edge[i] < 0 || data_edge[i] < 0) begin
        fail($sformatf("%s: address taken at edge %0d, data at edge %0d of %0d", names[i],
                       address_edge[i], data_edge[i], limit));
        break;
      end
      if (i > 0 && handshake_edge[i - 1] >= 0
          && (address_edge[i] <= handshake_edge[i - 1] || data_edge[i] <= handshake_edge[i - 1])) begin
        fail($sformatf("%s: taken at edges %0d and %0d while the response to the write before waited until edge %0d",
                       names[i], address_edge[i], data_edge[i], handshake_edge[i - 1]));
      end
      if (data_edge[i] - address_edge[i] != writes[i].lead) begin
        fail($sformatf("scenario error: %s taken with lead %0d", names[i], data_edge[i] - address_edge[i]));
      end
      if (response_edge[i] < 0) begin
        fail($sformatf("%s: no response", names[i]));
      end else begin
        if (response_edge[i] != later_edge[i] + 1) begin
          fail($sformatf("%s: response %0d edges after the later transfer, expected 1", names[i],
                         response_edge[i] - later_edge[i]));
        end
        if (resp[i] !== writes[i].expected_resp) begin
          fail($sformatf("%s: answered %b, expected %b", names[i], resp[i], writes[i].expected_resp));
        end
        if (handshake_edge[i] >= 0 && valid_edges[i] != writes[i].stall + 1) begin
          fail($sformatf("scenario error: %s handshake after %0d edges with bvalid high", names[i], valid_edges[i]));
        end
      end
    end
  endtask

  // An AXI reset while the slave holds a lone address (kind 0) or lone data
  // (kind 1), or while a response waits with bready low (kind 2). Nothing of
  // it may show afterwards. bready stays low after the reset, so a stale
  // response would stay in view, and the new write offers first the half
  // that a left-over one would complete, so it writes only its own register.
  int axi_reset_writes = 0;

  task automatic reset_in_write(input int kind, output int pick, output logic [31:0] data);
    config_t        defaults;
    int             lost_pick;
    logic [11:0]    lost_addr;
    logic [31:0]    lost_data;
    logic [31:0]    mask;
    logic [31:0]    lost_mask;
    logic [31:0]    expected;
    real            length_ns;
    real            phase;
    int             hold;
    int             edges;
    bit             address_taken;
    bit             data_taken;
    string          name;
    stalled_write_t entry;
    stalled_write_t writes[$];

    defaults = tb_lib::reset_config();
    lost_pick = gen.below(9);
    pick = (lost_pick + 1 + gen.below(8)) % 9;
    lost_addr = RW_REGS[lost_pick];
    mask = tb_lib::field_mask(RW_REGS[pick]);
    lost_mask = tb_lib::field_mask(lost_addr);
    do data = gen.next();
    while (((data ^ tb_lib::config_field(defaults, RW_REGS[pick])) & mask) == 32'd0
           || ((data ^ tb_lib::config_field(defaults, lost_addr)) & lost_mask) == 32'd0);
    do lost_data = gen.next();
    while (((lost_data ^ data) & mask) == 32'd0
           || ((lost_data ^ tb_lib::config_field(defaults, RW_REGS[pick])) & mask) == 32'd0);
    case (kind)
      0: name = $sformatf("AXI reset with the address %03h held", lost_addr);
      1: name = $sformatf("AXI reset with the data %08h held", lost_data);
      default: name = $sformatf("AXI reset with the response to %03h waiting", lost_addr);
    endcase

    // Before the reset
    wait (writes_issued == writes_done);
    @(posedge axi_aclk);
    #(DRIVE_DELAY_NS);
    s_axi_awaddr = lost_addr;
    s_axi_wdata = lost_data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = (kind != 1);
    s_axi_wvalid = (kind != 0);
    s_axi_bready = 1'b0;
    address_taken = 0;
    data_taken = 0;
    edges = 0;
    while (!address_taken && !data_taken && edges < 40) begin
      @(posedge axi_aclk);
      edges++;
      address_taken = (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1);
      data_taken = (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1);
    end
    #(DRIVE_DELAY_NS);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = lost_addr ^ 12'h028;
    s_axi_wdata = ~lost_data;
    s_axi_wstrb = 4'h0;
    if (address_taken != (kind != 1) || data_taken != (kind != 0)) begin
      fail($sformatf("%s: address taken %b, data taken %b before the reset", name, address_taken, data_taken));
      return;
    end
    hold = gen.range(1, 4);
    repeat (hold) begin
      @(posedge axi_aclk);
      if ((kind == 0 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b1 || s_axi_bvalid !== 1'b0))
          || (kind == 1 && (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0))
          || (kind == 2 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b1))) begin
        fail($sformatf("%s: awready %b wready %b bvalid %b before the reset", name, s_axi_awready, s_axi_wready,
                       s_axi_bvalid));
      end
    end

    // The specification, Section 8.2, counts the axi_aclk cycles of the
    // minimum length at 1418 ps, longer than the period that the bench
    // drives, so the reset is held for the longer of the two.
    length_ns = axi_reset_ns();
    if (length_ns < 16.0 * 1.418) length_ns = 16.0 * 1.418;
    phase = 0.1 + 0.8 * gen.below(1000) / 1000.0;
    #(phase * axi_period_ns);
    axi_aresetn = 1'b0;
    #(length_ns);
    axi_aresetn = 1'b1;
    staged = tb_lib::reset_config();
    held = tb_lib::reset_config();
    transfers = 0;
    axi_reset_writes++;

    // Quiet after the reset
    repeat (8) begin
      @(posedge axi_aclk);
      if (s_axi_bvalid !== 1'b0) begin
        fail($sformatf("%s: bvalid %b after the reset, with no write since", name, s_axi_bvalid));
      end
    end

    // New write, partner half first
    entry.addr = RW_REGS[pick];
    entry.data = data;
    entry.strb = 4'hF;
    case (kind)
      0: entry.lead = -gen.range(1, 3);
      1: entry.lead = gen.range(1, 3);
      default: entry.lead = gen.range(-2, 2);
    endcase
    entry.stall = gen.range(0, 3);
    entry.expected_resp = 2'b00;
    writes.push_back(entry);
    stalled_writes($sformatf("after an %s", name), writes);

    // Read back
    for (int i = 0; i < 9; i++) begin
      expected = (i == pick) ? data : tb_lib::config_field(defaults, RW_REGS[i]);
      check_read(RW_REGS[i], expected, tb_lib::field_mask(RW_REGS[i]), 2'b00);
    end
  endtask

  task automatic test_split_writes();
    int          leads [9] = '{1, -1, 2, -2, 3, -3, 4, -4, 0};
    logic [11:0] unmapped [3] = '{12'h028, 12'h0FC, 12'h800};
    int          unmapped_leads [3] = '{3, -2, 0};
    int          stalled_leads [9] = '{2, -2, 0, 1, -1, 0, 3, -3, 0};
    int          stall_offset;
    stalled_write_t entry;
    stalled_write_t chain[$];
    logic [31:0] value [9];
    logic [31:0] data;
    logic [3:0]  strb;
    int          pick;
    config_t     c;
    logic [5:0]  previous;
    int          begin_cycle;
    int          end_cycle;
    logic [31:0] status;
    int          polls;

    watchdog_cycles = 30000;
    for (int i = 0; i < 9; i++) value[i] = tb_lib::config_field(staged, RW_REGS[i]);

    // A stuck write ends the run within a few errors, so +data_first puts
    // the data ahead of the address in the first write, and in every other
    // write whose lead is not 0.
    if ($test$plusargs("data_first")) foreach (leads[k]) leads[k] = -leads[k];

    // OWN_COLOR at every lead
    foreach (leads[k]) begin
      data = gen.next();
      check_split_write(REG_OWN_COLOR, data, 4'hF, leads[k], 2'b00);
      value[1] = data;
      check_read(REG_OWN_COLOR, value[1], tb_lib::field_mask(REG_OWN_COLOR), 2'b00);
    end

    // Read-write registers with random strobes
    for (int n = 0; n < 27; n++) begin
      pick = gen.below(9);
      data = gen.next();
      strb = 4'(gen.next());
      check_split_write(RW_REGS[pick], data, strb, leads[n % 9], 2'b00);
      value[pick] = strobe_merge(value[pick], data, strb);
      check_read(RW_REGS[pick], value[pick], tb_lib::field_mask(RW_REGS[pick]), 2'b00);
    end

    // Held-off responses at every lead
    stall_offset = gen.below(3);
    for (int n = 0; n < 13; n++) begin
      if (n < 9 || n == 12) begin
        pick = gen.below(9);
        entry.addr = RW_REGS[pick];
        entry.expected_resp = 2'b00;
      end else begin
        entry.addr = unmapped[n - 9];
        entry.expected_resp = 2'b10;
      end
      entry.data = gen.next();
      entry.strb = 4'(gen.next());
      if (n < 9) entry.lead = stalled_leads[n];
      else if (n < 12) entry.lead = unmapped_leads[n - 9];
      else entry.lead = -1;
      case ((n + n / 3 + stall_offset) % 3)
        0: entry.stall = 0;
        1: entry.stall = 1;
        default: entry.stall = gen.range(2, 6);
      endcase

      // Every SLVERR response waits, so that a half arrives behind each
      if (n >= 9 && n < 12 && entry.stall == 0) entry.stall = 1;

      chain.push_back(entry);
      if (entry.expected_resp == 2'b00) value[pick] = strobe_merge(value[pick], entry.data, entry.strb);
    end
    stalled_writes("", chain);
    for (int i = 0; i < 9; i++) check_read(RW_REGS[i], value[i], tb_lib::field_mask(RW_REGS[i]), 2'b00);

    // Unmapped addresses answer SLVERR and write nothing
    foreach (unmapped[k]) begin
      check_split_write(unmapped[k], gen.next(), 4'hF, unmapped_leads[k], 2'b10);
      check_read(unmapped[k], 32'd0, 32'hFFFF_FFFF, 2'b10);
    end

    // AXI resets inside a write
    for (int kind = 0; kind < 3; kind++) begin
      reset_in_write(kind, pick, data);
      for (int i = 0; i < 9; i++) value[i] = tb_lib::config_field(tb_lib::reset_config(), RW_REGS[i]);
      value[pick] = data;
    end

    for (int i = 0; i < 9; i++) begin
      check_read(RW_REGS[i], value[i], tb_lib::field_mask(RW_REGS[i]), 2'b00);
      staged = tb_lib::config_write(staged, RW_REGS[i], value[i]);
    end

    // Whole sets staged and committed by split writes, data first and then
    // address first. The U-SIG probes show which own color the core applied.
    c = tb_lib::reset_config();
    for (int round = 0; round < 2; round++) begin
      previous = applied.own;
      do c.own = 6'(gen.range(1, 63));
      while (c.own == previous);
      for (int i = 0; i < 9; i++) begin
        check_split_write(RW_REGS[i], tb_lib::config_field(c, RW_REGS[i]), 4'hF, leads[(i + round) % 9], 2'b00);
      end
      staged = c;
      commit_open = 1;
      commit_writes_issued++;
      begin_cycle = cycle - 2;
      check_split_write(REG_COMMIT, 32'd1, 4'hF, (round == 0) ? -2 : 3, 2'b00);
      commit_writes_done++;
      transfers++;
      held = staged;
      wait_commit_done(end_cycle);
      config_applied(held, begin_cycle, end_cycle, 0);
      probe_colors('{c.own, previous});
      expect_own(c.own, "commit by a split write");
    end

    // SNAPSHOT by a split write, data first, copies the probes' U-SIG count
    check_split_write(REG_SNAPSHOT, 32'd1, 4'hF, -3, 2'b00);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[1] !== 1'b0 && polls < 100);
    check_read(REG_STAT_USIG, 32'(stat_usig), 32'hFFFF_FFFF, 2'b00);
    $display("split_writes: %0d split writes answered, %0d held off, %0d AXI resets in a write, %0d U-SIGs in the snapshot",
             split_writes_done, stalled_writes_done, axi_reset_writes, stat_usig);
  endtask

  // ==========================================================================
  // core_reset
  // ==========================================================================

  task automatic wait_window_end(input int timeout);
    int total;
    int waited;
    total = windows_ended[0] + windows_ended[1];
    waited = 0;
    while (windows_ended[0] + windows_ended[1] == total && waited < timeout) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    if (windows_ended[0] + windows_ended[1] == total) fail("no window ended");
  endtask

  task automatic test_core_reset();
    config_t     c;
    logic [31:0] status;
    int          end_cycle;
    int          polls;

    watchdog_cycles = 80000;
    gen.random_amplitudes();
    c = held;
    c.en = 2'b11;
    c.wlen = 2'd1;
    c.ndom = 4'd0;
    c.own = 6'h2A;
    c.srg = (64'd1 << 0) | (64'd1 << 1) | (64'd1 << 48);
    c.energy_thr = 32'd300_000;
    c.obss_pd_thr = 32'd900_000;
    commit_config(c, 1);
    ready_random = 1;
    ready_percent = 70;
    tone_traffic = 1;
    fork
      tone_traffic_thread(3, 8, 2, 5, 10);
    join_none
    start_usig_traffic(40, 20, 20);

    // Mid-traffic, with a U-SIG and a beat waiting when it ends
    for (int n = 0; n < 3; n++) begin
      wait_cycles(gen.range(2500, 4500));
      usig_own_percent = 100;
      wait_cycles(300);
      fork
        reset_core(core_reset_ns());
        begin
          wait (rst_n === 1'b0);
          wait_cycles(6);
          usig_queue.push_back(gen.usig(1'(n % 2), 0, 50, 1, held.own, held.srg));
          usig_unguarded = 1;
        end
      join
      wait_configured_core();
      wait_cycles(20);
      usig_own_percent = 40;
    end

    // In each cycle of a commit transfer. The held set changes when COMMIT
    // is accepted, so the core must come out of the reset with the new one.
    usig_traffic = 0;
    wait_usigs_sent();
    usig_hold = 1;
    for (int offset = 0; offset < 13; offset++) begin
      c.own = 6'(8 + offset);
      stage_config(c, 0);
      held = staged;
      fork
        reg_write(REG_COMMIT, 32'd1);
        begin
          do @(posedge axi_aclk);
          while (!(s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1));
          repeat (offset) @(posedge axi_aclk);
          reset_core(core_reset_ns());
        end
      join
      wait_configured_core();
      wait_commit_done(end_cycle);
      usig_hold = 0;
      probe_colors('{6'(8 + offset), 6'(7 + offset)});
      usig_hold = 1;
    end

    // In each cycle of a snapshot transfer
    for (int offset = 0; offset < 9; offset++) begin
      fork
        reg_write(REG_SNAPSHOT, 32'd1);
        begin
          do @(posedge axi_aclk);
          while (!(s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1));
          repeat (offset) @(posedge axi_aclk);
          reset_core(core_reset_ns());
        end
      join
      wait_configured_core();
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (status[1] !== 1'b0 && polls < 40);
      if (status[1] !== 1'b0) fail($sformatf("STATUS %08h: snapshot still pending after a core reset", status));
    end
    usig_hold = 0;
    start_usig_traffic(40, 20, 20);

    // With a job pending and records waiting
    ready_random = 0;
    ready_level = 0;
    wait_window_end(40000);
    wait_cycles(gen.range(1, 30));
    reset_core(core_reset_ns());
    ready_random = 1;
    wait_configured_core();
    wait_cycles(3000);

    // Long reset: status, and a commit written during it
    fork
      reset_core(300.0 * period_ns);
    join_none
    wait (rst_n === 1'b0);
    wait_cycles(40);
    reg_read(REG_STATUS, status);
    if (status[2] !== 1'b1) fail($sformatf("STATUS %08h in a core reset lacks bit 2", status));
    c.own = 6'h2B;
    stage_config(c, 0);
    reg_write(REG_COMMIT, 32'd1);
    held = staged;
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'b1) fail($sformatf("STATUS %08h after a commit in a core reset lacks bit 4", status));
    wait (rst_n === 1'b1);
    wait_configured_core();
    wait_commit_done(end_cycle);
    wait_cycles(3000);

    // A pending commit abandoned by a core reset
    usig_hold = 1;
    c.own = 6'h2C;
    stage_config(c, 0);
    reg_write(REG_COMMIT, 32'd1);
    held = staged;
    fork
      reset_core(300.0 * period_ns);
    join_none
    wait (rst_n === 1'b0);
    wait_cycles(40);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0) fail($sformatf("STATUS %08h: commit still pending in a core reset", status));
    wait (rst_n === 1'b1);
    wait_configured_core();
    wait_commit_done(end_cycle);
    usig_hold = 0;
    wait_cycles(3000);

    // A U-SIG that waits through the reset counts once
    fork
      reset_core(core_reset_ns());
      begin
        wait (rst_n === 1'b0);
        wait_cycles(6);
        usig_queue.push_back(gen.usig(1'b0, 0, 50, 1, held.own, held.srg));
        usig_unguarded = 1;
      end
    join
    wait_configured_core();
    wait_cycles(2000);

    // Color 0 waiting through the reset, with bit 0 of the bitmap set
    fork
      reset_core(core_reset_ns());
      begin
        wait (rst_n === 1'b0);
        wait_cycles(6);
        usig_queue.push_back(tb_lib::make_usig(1'b0, 0, 4, 0, 6'h00, 3, 0));
        usig_unguarded = 1;
      end
    join
    wait_configured_core();
    wait_cycles(2000);

    ready_random = 0;
    ready_level = 1;
    stop_traffic();
    wait_records(40000);
    check_statistics(0);
    $display("core_reset: records after the last reset %0d/%0d", window_records_seen[0], window_records_seen[1]);
  endtask

  // ==========================================================================
  // axi_reset
  // ==========================================================================

  task automatic test_axi_reset();
    config_t     c;
    config_t     pair [2];
    config_t     earlier;
    config_t     next;
    logic [5:0]  colors[$] = '{6'h11, 6'h12, 6'h00, 6'h05, 6'h06, 6'h21, 6'h22};
    logic [31:0] status;
    logic [1:0]  resp;
    bit          done;
    int          begin_cycle;
    int          end_cycle;
    int          taken;
    int          kept;

    watchdog_cycles = 60000;
    gen.random_amplitudes();
    c = held;
    c.en = 2'b11;
    c.wlen = 2'd3;
    c.ndom = 4'd0;
    c.energy_thr = 32'd200_000;
    c.obss_pd_thr = 32'd600_000;
    pair[0] = c;
    pair[0].own = 6'h11;
    pair[0].srg = (64'd1 << 5) | (64'd1 << 33);
    pair[1] = c;
    pair[1].own = 6'h12;
    pair[1].srg = (64'd1 << 6) | (64'd1 << 34);
    commit_config(pair[0], 1);
    ready_level = 1;
    tone_traffic = 1;
    fork
      tone_traffic_thread(3, 8, 2, 5, 10);
    join_none

    // Alone, in mid-traffic
    wait_cycles(2000);
    reset_axi(axi_reset_ns());
    repeat (40) @(posedge axi_aclk);
    check_reset_registers();
    probe_colors(colors);
    expect_own(6'h11, "AXI reset alone");

    // In each cycle of a commit transfer, after even and odd transfer counts
    taken = 0;
    kept = 0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = 0; offset < 13; offset++) begin
        earlier = applied;
        next = (earlier.own == 6'h11) ? pair[1] : pair[0];
        stage_config(earlier, 1);
        while (transfers % 2 != parity) begin
          reg_write(REG_COMMIT, 32'd1);
          held = staged;
          wait_commit_done(end_cycle);
        end
        stage_config(next, 0);
        begin_cycle = cycle - 2;
        fork
          axi_write(REG_COMMIT, 32'd1, 4'hF, resp, done);
          begin
            do @(posedge axi_aclk);
            while (!(s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1));
            repeat (offset) @(posedge axi_aclk);
            reset_axi(axi_reset_ns());
          end
        join
        repeat (40) @(posedge axi_aclk);
        config_applied(next, begin_cycle, cycle + 2, 1);
        probe_colors(colors);
        foreach (cands[i]) begin
          if (cands[i].s.own != cands[0].s.own || cands[i].s.srg != cands[0].s.srg) begin
            fail("probes did not tell which set the core holds");
            break;
          end
        end
        applied.own = cands[0].s.own;
        applied.srg = cands[0].s.srg;
        if (applied.own == next.own) taken++;
        else kept++;
        reg_read(REG_STATUS, status);
        if (status[4:0] !== 5'b01000) fail($sformatf("STATUS %08h after an AXI reset in a transfer", status));
      end
    end
    $display("axi_reset: transfer taken %0d times, not taken %0d times", taken, kept);
    tone_traffic = 0;
    stop_traffic();
    wait_records(40000);
  endtask

  // ==========================================================================
  // both_reset
  // ==========================================================================

  task automatic test_both_reset();
    config_t     c;
    logic [1:0]  resp;
    bit          done;
    int          words0[$];
    int          words1[$];
    logic [63:0] last_record;

    watchdog_cycles = 80000;
    for (int round = 0; round < 2; round++) begin
      c = held;
      c.en = 2'b11;
      c.wlen = 2'(gen.below(4));
      c.ndom = 4'd0;
      c.own = 6'(gen.range(1, 63));
      c.srg[63:32] = gen.next();
      c.srg[31:0] = gen.next();
      c.srg[c.own] = 1'b0;
      c.energy_thr = 32'(gen.range(20000, 3000000));
      c.obss_pd_thr = 32'(gen.range(20000, 3000000));
      commit_config(c, 1);
      gen.random_amplitudes();
      ready_random = 1;
      ready_percent = 80;
      tone_traffic = 1;
      fork
        tone_traffic_thread(3, 8, 2, 5, 10);
      join_none
      start_usig_traffic(30, 30, 20);
      wait_cycles(gen.range(1500, 4000));
      reset_both();
      check_reset_registers();

      // The reset set is in use: W = 1 and NDOM = 4, so a subchannel of
      // coherent tones under the energy threshold reads busy
      stop_traffic();
      ready_random = 0;
      ready_level = 1;
      for (int s = 0; s < 16; s++) gen.amplitude[0][s] = (s % 3 == 0) ? -2 : 1;
      for (int s = 0; s < 8; s++) gen.amplitude[1][s] = (s % 3 == 1) ? -2 : 1;
      words0.delete();
      words1.delete();
      for (int w = 0; w < 128; w++) if (w % 8 < 5) words0.push_back(w);
      for (int w = 0; w < 64; w++) if (w % 8 < 5) words1.push_back(w);
      gen.symbols(tone_queue, words0, words1, 0, 0, 2);
      wait_tones_sent();
      wait_records(40000);
      last_record = window_record(1'b0, window_records_seen[0] - 1);
      if (last_record[15:0] !== 16'h9249) begin
        fail("busy from dominance with the reset NDOM not seen on radio 0");
      end
    end

    // In each cycle of a commit transfer: the reset set wins
    for (int offset = 0; offset < 13; offset++) begin
      c = held;
      c.own = 6'(1 + offset);
      c.srg[33 + offset] = 1'b1;
      stage_config(c, 0);
      fork
        axi_write(REG_COMMIT, 32'd1, 4'hF, resp, done);
        begin
          do @(posedge axi_aclk);
          while (!(s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1));
          repeat (offset) @(posedge axi_aclk);
          reset_both();
        end
      join
      check_read(REG_OWN_COLOR, 32'd0, 32'h0000_003F, 2'b00);
      check_read(REG_SRG_HI, 32'd0, 32'hFFFF_FFFF, 2'b00);
      probe_colors('{6'd0, 6'(1 + offset), 6'(33 + offset)});
    end
    check_statistics(0);
  endtask

  // ==========================================================================
  // directed
  // ==========================================================================

  logic [191:0] case_lines [CASE_DEPTH];

  task automatic play_file(input string name);
    int           file;
    logic [191:0] line;
    logic [7:0]   op;
    logic [55:0]  arg;
    logic [127:0] payload;
    logic [31:0]  data;
    logic [1:0]   resp;
    bit           done;
    usig_t        u;
    int           word;
    int           lines;
    expected_t    expected;

    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be read", name));
      return;
    end
    $fclose(file);
    for (int i = 0; i < CASE_DEPTH; i++) case_lines[i] = 'x;
    $readmemh(name, case_lines);
    if (case_lines[0][191:184] !== 8'hCA || case_lines[0][135:128] !== 8'h01) begin
      fail($sformatf("case file %s does not start with the format line", name));
      return;
    end
    lines = 0;
    for (int i = 1; i < CASE_DEPTH; i++) begin
      line = case_lines[i];
      if ($isunknown(line)) begin
        fail($sformatf("%s line %0d cannot be decoded, or END is missing", name, i));
        return;
      end
      op = line[191:184];
      arg = line[183:128];
      payload = line[127:0];
      lines++;

      // Beats of consecutive TONE lines follow each other without a gap
      if (op != 8'h05 && op != 8'h01 && op != 8'h08) wait_tones_sent();
      case (op)
        8'h00: begin
          $display("directed: %s, %0d operations", name, lines);
          current_case = -1;
          return;
        end
        8'h01: current_case = int'(arg[15:0]);
        8'h02: begin
          if (arg[43:32] == REG_COMMIT) begin
            fail($sformatf("%s line %0d writes COMMIT directly", name, i));
          end
          axi_write(arg[43:32], arg[31:0], arg[51:48], resp, done);
          if (!done || resp !== arg[53:52]) begin
            fail($sformatf("write to %03h answered %b, case file expects %b", arg[43:32], resp, arg[53:52]));
          end
          if (tb_lib::is_rw(arg[43:32])) begin
            staged = tb_lib::config_write(staged, arg[43:32],
                                  strobe_merge(tb_lib::config_field(staged, arg[43:32]), arg[31:0], arg[51:48]));
          end
        end
        8'h03: begin
          axi_read(arg[43:32], data, resp, done);
          if (!done || resp !== arg[53:52] || ((data ^ arg[31:0]) & payload[31:0]) != 32'd0) begin
            fail($sformatf("read of %03h gave %08h (%b), case file expects %08h (%b) under %08h", arg[43:32],
                           data, resp, arg[31:0], arg[53:52], payload[31:0]));
          end
        end
        8'h04: commit_config(staged, 1);
        8'h05: begin
          tone_queue.push_back(tb_lib::make_beat(arg[16], int'(arg[11:0]), arg[20], payload, int'(arg[47:32])));
        end
        8'h06: begin
          u = tb_lib::make_usig(arg[28], int'(arg[3:0]), int'(arg[6:4]), int'(arg[20:16]), arg[13:8], int'(arg[27:24]),
                        int'(arg[47:32]));
          u.expect_obss = payload[23:0];
          u.expect_reuse = payload[55:32];
          u.expect_class = payload[65:64];
          u.check_record = payload[125];
          u.check_reuse = payload[126];
          u.check_obss = payload[127];
          usig_queue.push_back(u);
          while (usig_queue.size() > 0) wait_cycles(1);
        end
        8'h07: wait_cycles(int'(arg[31:0]));
        8'h08: begin
          expected.radio = payload[48];
          expected.value = payload[47:0];
          expected.ignore = payload[111:64];
          expected_windows.push_back(expected);
        end
        8'h09: wait_records((arg[31:0] == 0) ? 100000 : int'(arg[31:0]));
        8'h0A: begin
          ready_random = 0;
          ready_level = arg[0];
        end
        8'h0B: begin
          @(posedge clk);
          if (flag_obss !== payload[23:0] || flag_reuse !== payload[55:32]) begin
            fail($sformatf("flag_obss %06h flag_reuse %06h, case file expects %06h %06h", flag_obss, flag_reuse,
                           payload[23:0], payload[55:32]));
          end
        end
        8'h0C: begin
          word = int'(arg[7:0]);
          if (word > 191) begin
            fail($sformatf("%s line %0d names word %0d", name, i, word));
          end else if (result_trace[word] !== payload[26:0] || result_dominant[word] !== payload[32]) begin
            fail($sformatf("word %0d: testbench finds trace %0d dominant %0d, case file %0d %0d", word,
                           result_trace[word], result_dominant[word], payload[26:0], payload[32]));
          end
        end
        8'h0D: begin
          if (arg[0] && arg[1]) begin
            reset_both();
          end else if (arg[0]) begin
            reset_core(core_reset_ns());
            wait_configured_core();
          end else if (arg[1]) begin
            reset_axi(axi_reset_ns());
            repeat (40) @(posedge axi_aclk);
          end
        end
        8'h0E: begin
          if (closes_counted != int'(arg[31:0])) begin
            fail($sformatf("testbench counts %0d stored closes, case file %0d", closes_counted, arg[31:0]));
          end
        end
        default: begin
          fail($sformatf("%s line %0d has operation %02h", name, i, op));
          return;
        end
      endcase
    end
    fail($sformatf("%s has no END", name));
  endtask

  // +file=NAME replays one case file alone
  task automatic test_directed();
    string name;
    watchdog_cycles = 250000;
    usig_guard = 0;
    ready_level = 1;
    if ($value$plusargs("file=%s", name)) begin
      play_file({"tests/cases/", name});
      return;
    end
    play_file("tests/cases/dominance.hex");
    play_file("tests/cases/usig_mask.hex");
    play_file("tests/cases/scenarios.hex");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    errors = 0;
    finishing = 0;
    cycle = 0;
    current_case = -1;
    checks_on = 0;
    core_reset_seen = 0;
    core_reset_samples = 0;
    wait_configured = 0;
    progress = 0;
    states_most = 0;
    splits_most = 0;
    prev_tone_stall = 0;
    valid_since_beat = 0;
    tone_offering = 0;
    tone_waiting = 0;
    tone_hold = 0;
    usig_offering = 0;
    usig_waiting = 0;
    usig_hold = 0;
    usig_guard = 1;
    usig_unguarded = 0;
    ready_random = 0;
    ready_level = 1;
    ready_percent = 100;
    ready_once = 0;
    measure_latency = 0;
    latency_max = 0;
    latency_probes = 0;
    measure_rate = 0;
    rate_from_beat = -1;
    rate_to_beat = -1;
    rate_first = 0.0;
    rate_last = 0.0;
    last_write_accept = 0.0;
    last_read_accept = 0.0;
    axi_checks_on = 0;
    tone_wait = 0;
    usig_wait = 0;
    bubble_check = 0;
    last_beat_cycle = -1;
    commit_window_guard = 0;
    axi_reset_samples = 0;
    lane_quiet = 0;
    lane_gate_samples = 0;
    detector_gate_samples = 0;
    sram_gate_samples = 0;
    commit_open = 0;
    commit_writes_issued = 0;
    commit_writes_done = 0;
    windows_ended = '{0, 0};
    windows_reported = '{0, 0};
    window_end_cycle = '{0, 0};
    window_record_cycle = '{0, 0};
    usig_record_cycle = 0;
    usigs_accepted = 0;
    zero_accepted = 0;
    last_usig_cycle = -1;
    window_records_seen = '{0, 0};
    transfers = 0;
    writes_issued = 0;
    reads_issued = 0;
    staged = tb_lib::reset_config();
    held = tb_lib::reset_config();
    applied = tb_lib::reset_config();

    // Settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    gate_checks = $test$plusargs("gates");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    gen = new(64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'd2654435761));
    ready_gen = new(64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) * 64'd40503));
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    axi_period_ns = 2.0 * period_ns;
    if (test_name == "axi_reset" || test_name == "regs" || test_name == "core_reset") begin
      axi_period_ns = axi_period_ns * (1.0 + (gen.below(9) - 4) / 1000.0);
    end
    axi_high_ps = int'(axi_period_ns * 1000.0) / 2;
    axi_low_ps = int'(axi_period_ns * 1000.0) - axi_high_ps;
    axi_period_ns = (axi_high_ps + axi_low_ps) / 1000.0;
    axi_phase_ns = period_ns * gen.below(1000) / 1000.0;
    watchdog_cycles = 400000;

    // Quiet inputs, both resets held from time zero
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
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
    flag_ready = 1'b0;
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

    $display("test %s seed %0d clk %0.3f ns axi_aclk %0.3f ns", test_name, seed,
             (clk_high_ps + clk_low_ps) / 1000.0, axi_period_ns);
    $display("lanes %0d, %0d cycles a tone", LANES, C);
`ifndef SCCA_TB_LANES
    if (LANES != 18) begin
      $display("BENCH FAIL [%0t] %s: %0d lanes asked for without SCCA_TB_LANES, so the design has 18",
               $realtime, test_name, LANES);
      $display("BENCH FAIL");
      $finish;
    end
`endif
    start_reset = 1;
    wait (axi_first_done && core_first_done);
    wait_configured_core();
    count_gate_watchers();

    case (test_name)
      "workload":     test_workload();
      "directed":     test_directed();
      "backpressure": test_backpressure();
      "windows":      test_windows();
      "groups":       test_groups();
      "obss":         test_obss();
      "detector":     test_detector();
      "regs":         test_regs();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "both_reset":   test_both_reset();
      "split_writes": test_split_writes();
      "disable_hold": test_disable_hold();
      // Both port tests in one run, as the design description runs them
      "port_cases": begin
        test_split_writes();
        test_disable_hold();
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("scoreboard: at most %0d decision states and %0d possible window records of a radio", states_most,
             splits_most);
    $display("U-SIG color 0: %0d of %0d accepted, %0d of %0d random draws", zero_accepted, usigs_accepted,
             gen.zero_draws, gen.usig_draws);
    if (usigs_accepted > 0 && zero_accepted == 0) fail("no U-SIG of color 0 was accepted");
    if (gen.usig_draws > 0 && gen.zero_draws == 0) fail("random U-SIG traffic never drew color 0");
    if (gate_checks) begin
      $display("clock gates: lanes checked in %0d samples, detector in %0d, SRAMs in %0d", lane_gate_samples,
               detector_gate_samples, sram_gate_samples);
      if (lane_gate_samples == 0 || detector_gate_samples == 0 || sram_gate_samples == 0) begin
        fail("clock gates: an idle stretch was never checked");
      end
    end
    finish_run();
  end

endmodule
