// ============================================================================
// scca_decision.sv          Subchannel state, window reports and flag port
// ============================================================================

module scca_decision (
  input  logic        clk,
  input  logic        rst,

  input  logic        cu_valid,
  input  logic [23:0] cu_mask,
  input  logic [1:0]  cu_class,
  input  logic        cu_sr_ok,
  input  logic        cu_radio,

  input  logic [1:0]  win_start,
  input  logic [1:0]  win_abandon,
  input  logic        job_start,
  input  logic        job_radio,
  input  logic [31:0] job_energy_thr,
  input  logic [31:0] job_obss_pd_thr,
  input  logic [3:0]  job_ndom,

  input  logic        res_valid,
  input  logic        res_radio,
  input  logic [7:0]  res_word,
  input  logic [26:0] res_trace,
  input  logic        res_dominant,
  input  logic        res_last,

  input  logic        flag_ready,
  output logic        flag_valid,
  output logic [63:0] flag_data,
  output logic [23:0] flag_obss,
  output logic [23:0] flag_reuse,
  output logic [1:0]  rec_free,

  output logic [1:0]  stat_window,
  output logic        stat_record
);

  // ==========================================================================
  // Window results
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Result input register
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic        in_radio;
  logic [3:0]  in_sub;
  logic [26:0] in_trace;
  logic        in_dominant;
  logic        in_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid) begin
      in_radio <= res_radio;
      in_sub <= res_word[6:3];
      in_trace <= res_trace;
      in_dominant <= res_dominant;
      in_last <= res_last;
    end
  end

  // --------------------------------------------------------------------------
  // Subchannel sums
  // --------------------------------------------------------------------------

  // Words arrive in ascending order, so one running sum serves: it is passed
  // on when a word of another subchannel arrives or the job's last word is in.
  logic        run_valid;
  logic        run_radio;
  logic [3:0]  run_sub;
  logic [29:0] run_energy;
  logic [3:0]  run_dominant;
  logic        run_last;
  logic        run_same;
  logic        run_emit;

  assign run_same = run_valid & ~run_last & (run_radio == in_radio) & (run_sub == in_sub);
  assign run_emit = run_valid & (run_last | (in_valid & ~run_same));

  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid <= 1'b0;
    end else if (in_valid) begin
      run_valid <= 1'b1;
    end else if (run_emit) begin
      run_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      run_radio <= in_radio;
      run_sub <= in_sub;
      run_last <= in_last;
      if (run_same) begin
        run_energy <= run_energy + 30'(in_trace);
        run_dominant <= run_dominant + 4'(in_dominant);
      end else begin
        run_energy <= 30'(in_trace);
        run_dominant <= 4'(in_dominant);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Finished subchannel
  // --------------------------------------------------------------------------

  logic        fin_valid;
  logic        fin_radio;
  logic [3:0]  fin_sub;
  logic [29:0] fin_energy;
  logic [3:0]  fin_dominant;
  logic        fin_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fin_valid <= 1'b0;
    end else begin
      fin_valid <= run_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (run_emit) begin
      fin_radio <= run_radio;
      fin_sub <= run_sub;
      fin_energy <= run_energy;
      fin_dominant <= run_dominant;
      fin_last <= run_last;
    end
  end

  // --------------------------------------------------------------------------
  // Job thresholds
  // --------------------------------------------------------------------------

  // One snapshot per radio: a radio's next job starts only after its record
  // has left, but the other radio's job may overlap the tail of this one.
  logic [1:0][31:0] energy_thr;
  logic [1:0][31:0] obss_pd_thr;
  logic [1:0][3:0]  ndom;

  always_ff @(posedge clk) begin
    if (job_start) begin
      energy_thr[job_radio] <= job_energy_thr;
      obss_pd_thr[job_radio] <= job_obss_pd_thr;
      ndom[job_radio] <= job_ndom;
    end
  end

  // --------------------------------------------------------------------------
  // Subchannel tests
  // --------------------------------------------------------------------------

  logic [31:0] fin_energy_thr;
  logic [31:0] fin_obss_pd_thr;
  logic [3:0]  fin_ndom;

  assign fin_energy_thr = energy_thr[fin_radio];
  assign fin_obss_pd_thr = obss_pd_thr[fin_radio];
  assign fin_ndom = ndom[fin_radio];

  logic       test_valid;
  logic [4:0] test_index;
  logic       test_last;
  logic       test_radio;
  logic       test_busy_one;
  logic       test_quiet_one;
  logic       test_low_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= fin_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fin_valid) begin
      test_index <= fin_radio ? {2'b10, fin_sub[2:0]} : {1'b0, fin_sub};
      test_last <= fin_last;
      test_radio <= fin_radio;
      test_busy_one <= ({2'b00, fin_energy} > fin_energy_thr) | ((fin_ndom != 4'd0) & (fin_dominant >= fin_ndom));
      test_quiet_one <= {2'b00, fin_energy} < fin_energy_thr;
      test_low_one <= {2'b00, fin_energy} < fin_obss_pd_thr;
    end
  end

  // --------------------------------------------------------------------------
  // Test results per subchannel
  // --------------------------------------------------------------------------

  // Results are kept per subchannel until the report, so the report itself
  // only selects. A subchannel without results keeps the outcome of zero
  // energy, set at the job start.
  logic [23:0] test_busy;
  logic [23:0] test_quiet;
  logic [23:0] test_low;
  logic [1:0]  report;
  logic [23:0] job_sub;

  assign job_sub = job_radio ? 24'hff0000 : 24'h00ffff;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 24; s++) begin
      if (test_valid && test_index == 5'(s)) begin
        test_busy[s] <= test_busy_one;
        test_quiet[s] <= test_quiet_one;
        test_low[s] <= test_low_one;
      end else if (job_start && job_sub[s]) begin
        test_busy[s] <= 1'b0;
        test_quiet[s] <= job_energy_thr != 32'd0;
        test_low[s] <= job_obss_pd_thr != 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report <= 2'b00;
    end else begin
      report[0] <= test_valid & test_last & ~test_radio;
      report[1] <= test_valid & test_last & test_radio;
    end
  end

  // ==========================================================================
  // Subchannel state
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Open windows per radio
  // --------------------------------------------------------------------------

  // A radio has at most six windows open: one whose job runs in the
  // detector, two queued jobs, two ended at closes still waiting for the
  // store, and the one in progress. The counts are sized for that bound and
  // the checks below fire beyond it, so a count never saturates unseen.
  localparam int OPEN_MAX   = 6;
  localparam int OPEN_WIDTH = $clog2(OPEN_MAX + 1);

  logic [1:0][OPEN_WIDTH-1:0] open_count;
  logic [1:0][OPEN_WIDTH:0]   open_up;
  logic [1:0][OPEN_WIDTH-1:0] open_next;
  logic [1:0][1:0]            count_down;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      count_down[r] = 2'(report[r]) + 2'(win_abandon[r]);
      open_up[r] = {1'b0, open_count[r]} + (OPEN_WIDTH + 1)'(win_start[r]);
      if (open_up[r] > (OPEN_WIDTH + 1)'(count_down[r])) begin
        open_next[r] = OPEN_WIDTH'(open_up[r] - (OPEN_WIDTH + 1)'(count_down[r]));
      end else begin
        open_next[r] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_count <= '0;
    end else begin
      open_count <= open_next;
    end
  end

  // Count checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int r = 0; r < 2; r++) begin
        assert (open_up[r] <= (OPEN_WIDTH + 1)'(OPEN_MAX) + (OPEN_WIDTH + 1)'(count_down[r]))
          else $error("open window count of radio %0d above %0d", r, OPEN_MAX);
        assert (open_up[r] >= (OPEN_WIDTH + 1)'(count_down[r]))
          else $error("window of radio %0d reported or abandoned while none is open", r);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report, then U-SIG
  // --------------------------------------------------------------------------

  logic [23:0]                 obss;
  logic [23:0]                 reuse_ok;
  logic [23:0]                 low;
  logic [23:0][OPEN_WIDTH-1:0] old_count;
  logic [23:0]                 obss_next;
  logic [23:0]                 reuse_ok_next;
  logic [23:0]                 low_next;
  logic [23:0][OPEN_WIDTH-1:0] old_count_next;
  logic [23:0]                 rep_obss;
  logic [23:0]                 rep_reuse;

  always_comb begin
    for (int s = 0; s < 24; s++) begin
      logic       radio;
      logic       old;
      logic       clear;
      logic [1:0] down;
      radio = (s >= 16);
      old = old_count[s] != '0;
      clear = report[radio] & ~old & test_quiet[s];
      down = 2'(report[radio]) + 2'(win_abandon[radio] && old_count[s] == open_count[radio]);

      // report
      obss_next[s] = obss[s] & ~clear;
      reuse_ok_next[s] = reuse_ok[s] & ~clear;
      low_next[s] = (report[radio] & ~old) ? test_low[s] : low[s];
      old_count_next[s] = (old_count[s] > OPEN_WIDTH'(down)) ? old_count[s] - OPEN_WIDTH'(down) : '0;
      rep_obss[s] = obss_next[s];
      rep_reuse[s] = ~old & obss_next[s] & reuse_ok_next[s] & low_next[s];

      // U-SIG
      if (cu_valid && cu_mask[s]) begin
        low_next[s] = 1'b0;
        case (cu_class)
          2'd0: begin
            obss_next[s] = 1'b0;
            reuse_ok_next[s] = 1'b0;
            old_count_next[s] = '0;
          end
          2'd1: begin
            obss_next[s] = 1'b1;
            reuse_ok_next[s] = 1'b1;
            old_count_next[s] = open_next[cu_radio];
          end
          default: begin
            obss_next[s] = 1'b1;
            reuse_ok_next[s] = cu_sr_ok;
            old_count_next[s] = open_next[cu_radio];
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      obss <= '0;
      reuse_ok <= '0;
      low <= '0;
      old_count <= '0;
    end else begin
      obss <= obss_next;
      reuse_ok <= reuse_ok_next;
      low <= low_next;
      old_count <= old_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Decided U-SIG
  // --------------------------------------------------------------------------

  logic       usig_done;
  logic [1:0] usig_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      usig_done <= 1'b0;
      usig_class <= 2'd0;
    end else begin
      usig_done <= cu_valid;
      if (cu_valid) begin
        usig_class <= cu_class;
      end
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Waiting window records
  // --------------------------------------------------------------------------

  logic [1:0]  window_wait;
  logic [15:0] window0_busy;
  logic [15:0] window0_obss;
  logic [15:0] window0_reuse;
  logic [7:0]  window1_busy;
  logic [7:0]  window1_obss;
  logic [7:0]  window1_reuse;
  logic [1:0]  window_load;

  always_ff @(posedge clk) begin
    if (report[0]) begin
      window0_busy <= test_busy[15:0];
      window0_obss <= rep_obss[15:0];
      window0_reuse <= rep_reuse[15:0];
    end
    if (report[1]) begin
      window1_busy <= test_busy[23:16];
      window1_obss <= rep_obss[23:16];
      window1_reuse <= rep_reuse[23:16];
    end
  end

  // A radio's next job starts only once rec_free is back, so a radio never
  // has two records in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_wait <= 2'b00;
      rec_free <= 2'b11;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (report[r]) begin
          window_wait[r] <= 1'b1;
        end else if (window_load[r]) begin
          window_wait[r] <= 1'b0;
        end
        if (job_start && job_radio == 1'(r)) begin
          rec_free[r] <= 1'b0;
        end else if (window_load[r]) begin
          rec_free[r] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next record
  // --------------------------------------------------------------------------

  // Everything but the load itself is settled before flag_ready arrives.
  logic        usig_owed;
  logic        usig_due;
  logic        port_free;
  logic        next_valid;
  logic [63:0] next_record;
  logic [7:0]  record_seq;
  logic [23:0] is_old;
  logic [23:0] reuse_now;

  always_comb begin
    for (int s = 0; s < 24; s++) begin
      is_old[s] = old_count[s] != '0;
    end
  end

  assign reuse_now = obss & reuse_ok & low & ~is_old;

  assign usig_due = usig_done | usig_owed;
  assign port_free = ~flag_valid | flag_ready;
  assign next_valid = usig_due | (|window_wait);

  always_comb begin
    window_load = 2'b00;
    if (usig_due) begin
      next_record = {2'b10, record_seq, 3'b000, usig_class, 1'b0, reuse_now, obss};
    end else if (window_wait[0]) begin
      next_record = {2'b01, record_seq, 3'b000, 2'b00, 1'b0, window0_reuse, window0_obss, window0_busy};
      window_load[0] = port_free;
    end else begin
      next_record = {2'b01, record_seq, 3'b000, 2'b00, 1'b1, 8'h00, window1_reuse, 8'h00, window1_obss, 8'h00, window1_busy};
      window_load[1] = port_free & window_wait[1];
    end
  end

  // --------------------------------------------------------------------------
  // Flag port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid <= 1'b0;
      usig_owed <= 1'b0;
      record_seq <= 8'd0;
      flag_obss <= '0;
      flag_reuse <= '0;
    end else begin
      if (port_free) begin
        flag_valid <= next_valid;
      end
      if (port_free && next_valid) begin
        record_seq <= record_seq + 8'd1;
      end
      usig_owed <= usig_due & ~port_free;
      flag_obss <= obss;
      flag_reuse <= reuse_now;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && next_valid) begin
      flag_data <= next_record;
    end
  end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_window <= 2'b00;
      stat_record <= 1'b0;
    end else begin
      stat_window <= window_load;
      stat_record <= flag_valid & flag_ready;
    end
  end

endmodule
