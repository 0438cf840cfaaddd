// ============================================================================
// scca_tb_pkg.sv          Testbench types and reference arithmetic
// ============================================================================

package scca_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Stimulus items
  // ==========================================================================

  typedef struct packed {
    logic [127:0] data;
    logic         radio;
    logic [11:0]  index;
    logic         last;
    logic [15:0]  gap;
  } beat_t;

  typedef struct packed {
    logic        radio;
    logic [3:0]  chan;
    logic [2:0]  bw;
    logic [5:0]  color;
    logic [4:0]  punct;
    logic [3:0]  sr;
    logic [15:0] gap;
    logic        check_obss;
    logic        check_reuse;
    logic        check_record;
    logic [23:0] expect_obss;
    logic [23:0] expect_reuse;
    logic [1:0]  expect_class;
  } usig_t;

  // ==========================================================================
  // Configuration set
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  en;
    logic [1:0]  wlen;
    logic [5:0]  own;
    logic [63:0] srg;
    logic [31:0] energy_thr;
    logic [31:0] obss_pd_thr;
    logic [15:0] tau;
    logic [31:0] tr_min;
    logic [3:0]  ndom;
  } config_t;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_OWN_COLOR   = 12'h008;
  localparam logic [11:0] REG_SRG_LO      = 12'h00C;
  localparam logic [11:0] REG_SRG_HI      = 12'h010;
  localparam logic [11:0] REG_ENERGY_THR  = 12'h014;
  localparam logic [11:0] REG_OBSS_PD_THR = 12'h018;
  localparam logic [11:0] REG_TAU         = 12'h01C;
  localparam logic [11:0] REG_TR_MIN      = 12'h020;
  localparam logic [11:0] REG_NDOM        = 12'h024;
  localparam logic [11:0] REG_COMMIT      = 12'h030;
  localparam logic [11:0] REG_SNAPSHOT    = 12'h034;
  localparam logic [11:0] REG_STATUS      = 12'h038;
  localparam logic [11:0] REG_STAT_TONES  = 12'h040;
  localparam logic [11:0] REG_STAT_DROP   = 12'h044;
  localparam logic [11:0] REG_STAT_USIG   = 12'h048;
  localparam logic [11:0] REG_STAT_OBSS   = 12'h04C;
  localparam logic [11:0] REG_STAT_WIN0   = 12'h050;
  localparam logic [11:0] REG_STAT_WIN1   = 12'h054;
  localparam logic [11:0] REG_STAT_HOLD   = 12'h058;
  localparam logic [11:0] REG_STAT_RECS   = 12'h05C;

  localparam logic [31:0] ID_VALUE = 32'h5CCA_0001;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Gates 0 to 17 are the lanes', 18 to 24 the detector's, and from 25 on
  // the SRAMs', copy by copy
  localparam int GATES       = 49;
  localparam int GATE_MAIN   = 18;
  localparam int GATE_SLOT   = 19;
  localparam int GATE_Y      = 21;
  localparam int GATE_X      = 23;
  localparam int GATE_SRAM   = 25;
  localparam int GATE_BANKS  = 12;

  // Written by the watchers bound into the gate cells, at the falling edge of
  // clk, and read by the bench at the rising edge
  logic  gate_enable [GATES];
  int    gate_watchers [GATES];
  string gate_cells [GATES];
  string gate_strays [$];

  function automatic string gate_name(int gate);
    if (gate < GATE_MAIN) return $sformatf("g_lane[%0d].u_lane.u_gate", gate);
    if (gate == GATE_MAIN) return "u_detector.u_gate_main";
    if (gate < GATE_Y) return $sformatf("u_detector.g_gate[%0d].u_gate_slot", gate - GATE_SLOT);
    if (gate < GATE_X) return $sformatf("u_detector.g_gate[%0d].u_gate_y", gate - GATE_Y);
    if (gate < GATE_SRAM) return $sformatf("u_detector.g_gate[%0d].u_gate_x", gate - GATE_X);
    return $sformatf("g_copy[%0d].g_bank[%0d].u_sram.u_gate", (gate - GATE_SRAM) / GATE_BANKS,
                     (gate - GATE_SRAM) % GATE_BANKS);
  endfunction

  // Path of the cell that a watcher is bound into, below the bench's dut.
  // The flat netlists keep each RTL path as one escaped name, so the escape
  // and its closing space are dropped to give the same text in the RTL and in
  // every netlist.
  function automatic string watched_cell(string path);
    string name;
    string part;
    int    first;
    int    last;
    name = "";
    for (int i = 0; i < path.len(); i++) begin
      part = path.substr(i, i);
      if (part != "\\" && part != " ") name = {name, part};
    end
    first = 0;
    for (int i = 0; i + 5 <= name.len(); i++) begin
      if (name.substr(i, i + 4) == ".dut.") begin
        first = i + 5;
        break;
      end
    end
    last = name.len();
    for (int i = name.len() - 1; i > first; i--) begin
      if (name.substr(i, i) == ".") begin
        last = i;
        break;
      end
    end
    return name.substr(first, last - 1);
  endfunction

  // Gate number of a cell, the u_icg instance under its gate; -1 for a cell
  // of no known gate
  function automatic int gate_of_cell(string path);
    for (int gate = 0; gate < GATES; gate++) begin
      if ({gate_name(gate), ".u_icg"} == path) return gate;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Subchannel mask and color class
  // ==========================================================================

  localparam logic [1:0] CLASS_OWN     = 2'd0;
  localparam logic [1:0] CLASS_SRG     = 2'd1;
  localparam logic [1:0] CLASS_FOREIGN = 2'd2;

  typedef logic signed [127:0] wide_t;

  // ==========================================================================
  // Decision state
  // ==========================================================================

  // One consistent state of the decision unit. The scoreboard keeps every
  // state that the ports have not yet ruled out, because the order of a window
  // start, an abandonment or a color change and a U-SIG decision is not always
  // visible. A radio whose report may or may not have come yet has
  // report_open set: the state is then the one without the report, and
  // unreported says whether that alternative is still possible.
  typedef struct packed {
    logic [23:0]      obss;
    logic [23:0]      sr;
    logic [23:0]      low;
    logic [23:0][3:0] count;
    logic [1:0][3:0]  open;
    logic [5:0]       own;
    logic [63:0]      srg;
    logic [1:0]       last_class;
    logic [1:0]       report_open;
    logic [1:0]       unreported;
    logic [1:0]       record_valid;
    logic [4:0][7:0]  done;
  } state_t;

  // A window record that an open report can still give, and the last sample
  // at which the report could have given it
  typedef struct packed {
    logic [47:0] record;
    int          sample;
  } split_t;

  typedef struct {
    state_t s;
    split_t splits [2][$];
  } candidate_t;

  typedef enum logic [2:0] {
    EVENT_START,
    EVENT_REPORT,
    EVENT_ABANDON,
    EVENT_COLOR
  } event_kind_t;

  typedef struct packed {
    event_kind_t      kind;
    logic             optional;
    int               earliest;
    int               deadline;
    int               deadline_progress;
    logic [15:0][31:0] energy;
    logic [15:0]      busy;
    logic [31:0]      energy_thr;
    logic [31:0]      obss_pd_thr;
    logic [5:0]       own;
    logic [63:0]      srg;
    int               window;
    int               queue;
    int               order;
  } event_t;

  // ==========================================================================
  // Reference functions
  // ==========================================================================

  function automatic int bw_subchannels(logic [2:0] bw);
    case (bw)
      3'd0:    return 1;
      3'd1:    return 2;
      3'd2:    return 4;
      3'd3:    return 8;
      3'd4:    return 16;
      3'd5:    return 16;
      default: return 0;
    endcase
  endfunction

  function automatic logic [23:0] usig_mask(logic radio, logic [3:0] chan, logic [2:0] bw,
                                             logic [4:0] punct);
    int          n;
    int          last;
    int          p;
    int          first_removed;
    logic [15:0] local_mask;
    n = bw_subchannels(bw);
    last = radio ? 7 : 15;
    p = int'(punct);
    local_mask = '0;
    for (int s = 0; s < n; s++) begin
      if (int'(chan) + s <= last) local_mask[int'(chan) + s] = 1'b1;
    end

    // Puncturing
    if (p >= 1 && p <= n && n >= 4) begin
      if (int'(chan) + p - 1 <= 15) local_mask[int'(chan) + p - 1] = 1'b0;
    end else if (p >= n + 1 && p <= n + n / 2 && n >= 8) begin
      first_removed = int'(chan) + 2 * (p - n - 1);
      if (first_removed <= 15) local_mask[first_removed] = 1'b0;
      if (first_removed + 1 <= 15) local_mask[first_removed + 1] = 1'b0;
    end

    if (radio) return {local_mask[7:0], 16'd0};
    return {8'd0, local_mask};
  endfunction

  // Color 0 names no BSS, so it is own whatever the set and bit 0 of the
  // bitmap hold.
  function automatic logic [1:0] color_class(logic [5:0] color, logic [5:0] own, logic [63:0] srg);
    if (color == 6'd0 || color == own) return CLASS_OWN;
    if (srg[color]) return CLASS_SRG;
    return CLASS_FOREIGN;
  endfunction

  // Entry e of the upper triangle, diagonal first
  function automatic void entry_pair(int e, output int i, output int j);
    int k;
    if (e < 8) begin
      i = e;
      j = e;
      return;
    end
    k = 8;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        if (k == e) begin
          i = a;
          j = b;
        end
        k++;
      end
    end
  endfunction

  function automatic int chain_i(logic [127:0] data, int c);
    return int'($signed(data[16 * c +: 8]));
  endfunction

  function automatic int chain_q(logic [127:0] data, int c);
    return int'($signed(data[16 * c + 8 +: 8]));
  endfunction

  function automatic int msb_of(longint unsigned value);
    for (int b = 63; b >= 0; b--) begin
      if (value[b]) return b;
    end
    return -1;
  endfunction

  function automatic longint shift_by(longint value, int amount);
    if (amount >= 0) return value >>> amount;
    return value <<< (-amount);
  endfunction

  function automatic int sign_extend24(logic [23:0] value);
    return int'($signed(value));
  endfunction

  // A word as stored: real and imaginary parts of the 36 entries, 24 bits each.
  // The result is the raw trace and the dominance bit of the specification's
  // detector, in exact integer arithmetic.
  function automatic void detect(input logic [35:0][23:0] re, input logic [35:0][23:0] im,
                                 input logic [15:0] tau, input logic [31:0] tr_min,
                                 output logic [26:0] trace, output logic dominant);
    wide_t  p;
    wide_t  q;
    longint trace_n;
    wide_t  left;
    wide_t  right;
    estimate(re, im, trace, trace_n, p, q);
    left = p <<< 16;
    right = wide_t'({112'd0, tau}) * wide_t'(trace_n) * q;
    dominant = ({5'd0, trace} >= tr_min) && (q > 0) && (left >= right);
  endfunction

  // Largest TAU at which a word is dominant, or -1 where none is
  function automatic longint tau_limit(input logic [35:0][23:0] re, input logic [35:0][23:0] im);
    logic [26:0] trace;
    longint      trace_n;
    wide_t       p;
    wide_t       q;
    wide_t       limit;
    estimate(re, im, trace, trace_n, p, q);
    if (q <= 0 || trace_n <= 0 || p < 0) return -1;
    limit = (p <<< 16) / (wide_t'(trace_n) * q);
    if (limit > 64'sd1_000_000) return 1_000_000;
    return longint'(limit);
  endfunction

  function automatic void estimate(input logic [35:0][23:0] re, input logic [35:0][23:0] im,
                                   output logic [26:0] trace, output longint trace_n, output wide_t p,
                                   output wide_t q);
    longint         diag_max;
    longint         raw_trace;
    int             shift;
    longint         nre [8][8];
    longint         nim [8][8];
    longint         xre [8];
    longint         xim [8];
    longint         yre [8];
    longint         yim [8];
    longint         acc;
    longint         largest;
    longint         magnitude;
    int             b;
    int             i;
    int             j;

    // Trace and normalization
    raw_trace = 0;
    diag_max = 0;
    for (int d = 0; d < 8; d++) begin
      raw_trace = raw_trace + (longint'(sign_extend24(re[d])));
      if (longint'(sign_extend24(re[d])) > diag_max) diag_max = longint'(sign_extend24(re[d]));
    end
    trace = raw_trace[26:0];
    shift = (diag_max == 0) ? 0 : msb_of(longint'(diag_max)) - 14;
    trace_n = 0;
    for (int e = 0; e < 36; e++) begin
      entry_pair(e, i, j);
      nre[i][j] = shift_by(longint'(sign_extend24(re[e])), shift);
      nim[i][j] = (e < 8) ? 0 : shift_by(longint'(sign_extend24(im[e])), shift);
      nre[j][i] = nre[i][j];
      nim[j][i] = -nim[i][j];
    end
    for (int d = 0; d < 8; d++) trace_n = trace_n + nre[d][d];

    // Start vector
    xre[0] = 64'sd16384;
    xim[0] = 0;
    for (int k = 1; k < 8; k++) begin
      acc = 0;
      for (int m = 0; m < k; m++) acc = acc + ((xre[m] > 0) ? nre[m][k] : -nre[m][k]);
      xre[k] = (acc >= 0) ? 64'sd16384 : -64'sd16384;
      xim[k] = 0;
    end

    // Power iterations
    for (int t = 1; t <= 4; t++) begin
      for (int r = 0; r < 8; r++) begin
        yre[r] = 0;
        yim[r] = 0;
        for (int c = 0; c < 8; c++) begin
          yre[r] = yre[r] + (nre[r][c] * xre[c] - nim[r][c] * xim[c]);
          yim[r] = yim[r] + (nre[r][c] * xim[c] + nim[r][c] * xre[c]);
        end
      end
      if (t < 4) begin
        largest = 0;
        for (int r = 0; r < 8; r++) begin
          magnitude = (yre[r] < 0) ? -yre[r] : yre[r];
          if (magnitude > largest) largest = magnitude;
          magnitude = (yim[r] < 0) ? -yim[r] : yim[r];
          if (magnitude > largest) largest = magnitude;
        end
        if (largest == 0) begin
          for (int r = 0; r < 8; r++) begin
            xre[r] = 0;
            xim[r] = 0;
          end
        end else begin
          b = msb_of(longint'(largest)) - 14;
          for (int r = 0; r < 8; r++) begin
            xre[r] = shift_by(yre[r], b);
            xim[r] = shift_by(yim[r], b);
          end
        end
      end
    end

    // Estimate and its norm
    p = 0;
    q = 0;
    for (int r = 0; r < 8; r++) begin
      p = p + (wide_t'(xre[r]) * wide_t'(yre[r]) + wide_t'(xim[r]) * wide_t'(yim[r]));
      q = q + (wide_t'(xre[r]) * wide_t'(xre[r]) + wide_t'(xim[r]) * wide_t'(xim[r]));
    end
  endfunction

  function automatic logic [23:0] reuse_of(state_t s);
    logic [23:0] reuse;
    for (int b = 0; b < 24; b++) reuse[b] = s.obss[b] & s.sr[b] & s.low[b] & (s.count[b] == 4'd0);
    return reuse;
  endfunction

  function automatic state_t apply_usig(state_t s, logic radio, logic [23:0] mask, logic [5:0] color,
                                        logic [3:0] sr_field);
    logic [1:0] cls;
    cls = color_class(color, s.own, s.srg);
    for (int b = 0; b < 24; b++) begin
      if (mask[b]) begin
        // The U-SIG also clears low_s, so energy measured before the PPDU
        // cannot grant reuse once the old count has run out.
        s.low[b] = 1'b0;
        case (cls)
          CLASS_OWN: begin
            s.obss[b] = 1'b0;
            s.sr[b] = 1'b0;
            s.count[b] = 4'd0;
          end
          CLASS_SRG: begin
            s.obss[b] = 1'b1;
            s.sr[b] = 1'b1;
            s.count[b] = s.open[radio];
          end
          default: begin
            s.obss[b] = 1'b1;
            s.sr[b] = (sr_field != 4'd15);
            s.count[b] = s.open[radio];
          end
        endcase
      end
    end
    s.last_class = cls;
    return s;
  endfunction

  function automatic state_t apply_report(state_t s, logic radio, event_t ev, output logic [47:0] record);
    int          base;
    int          subchannels;
    int          b;
    logic        old;
    logic [47:0] rec;
    base = radio ? 16 : 0;
    subchannels = radio ? 8 : 16;
    rec = '0;
    for (int ch = 0; ch < subchannels; ch++) begin
      b = base + ch;
      old = (s.count[b] != 4'd0);
      if (!old && ev.energy[ch] < ev.energy_thr) begin
        s.obss[b] = 1'b0;
        s.sr[b] = 1'b0;
      end
      if (!old) s.low[b] = (ev.energy[ch] < ev.obss_pd_thr);
      rec[ch] = ev.busy[ch];
      rec[16 + ch] = s.obss[b];
      rec[32 + ch] = old ? 1'b0 : (s.obss[b] & s.sr[b] & s.low[b]);
      if (old) s.count[b] = s.count[b] - 4'd1;
    end
    if (s.open[radio] != 0) s.open[radio] = s.open[radio] - 4'd1;
    s.record_valid[radio] = 1'b1;
    record = rec;
    return s;
  endfunction

  function automatic state_t apply_abandon(state_t s, logic radio);
    int base;
    int subchannels;
    base = radio ? 16 : 0;
    subchannels = radio ? 8 : 16;
    // Only a window that was open at the U-SIG counts down, which is where
    // the old count still equals the number of open windows.
    for (int ch = 0; ch < subchannels; ch++) begin
      if (s.count[base + ch] != 4'd0 && s.count[base + ch] == s.open[radio]) begin
        s.count[base + ch] = s.count[base + ch] - 4'd1;
      end
    end
    if (s.open[radio] != 0) s.open[radio] = s.open[radio] - 4'd1;
    return s;
  endfunction

  // Where OBSS is clear, nothing reads SR or low before a U-SIG or a report
  // writes them again, so states that differ only there are one state.
  function automatic state_t settle(state_t s);
    s.sr = s.sr & s.obss;
    s.low = s.low & s.obss;
    return s;
  endfunction

  // Queue 0 holds color changes, queues 1 and 2 the reports of radios 0 and
  // 1, queues 3 and 4 their window starts and abandonments. Reports are
  // applied by the scoreboard itself.
  function automatic state_t apply_event(state_t s, int queue, event_t ev);
    logic radio;
    radio = (queue == 2 || queue == 4);
    case (ev.kind)
      EVENT_START:   s.open[radio] = s.open[radio] + 4'd1;
      EVENT_ABANDON: s = apply_abandon(s, radio);
      EVENT_COLOR: begin
        s.own = ev.own;
        s.srg = ev.srg;
      end
      default: ;
    endcase
    s.done[queue] = s.done[queue] + 8'd1;
    return s;
  endfunction

  // ==========================================================================
  // Register, record and event helpers
  // ==========================================================================

  // Static methods are compiled once and called, where free functions would
  // be copied into every caller of the test sequences.
  class tb_lib;

    static function config_t reset_config();
      config_t c;
      c.en          = 2'b11;
      c.wlen        = 2'd0;
      c.own         = 6'd0;
      c.srg         = 64'd0;
      c.energy_thr  = 32'h0001_0000;
      c.obss_pd_thr = 32'h0004_0000;
      c.tau         = 16'h8000;
      c.tr_min      = 32'h0000_0100;
      c.ndom        = 4'd4;
      return c;
    endfunction
    // Defined field bits of each read-write register
    static function logic [31:0] field_mask(logic [11:0] addr);
      case (addr)
        REG_CTRL:      return 32'h0000_0033;
        REG_OWN_COLOR: return 32'h0000_003F;
        REG_TAU:       return 32'h0000_FFFF;
        REG_NDOM:      return 32'h0000_000F;
        default:       return 32'hFFFF_FFFF;
      endcase
    endfunction
    static function bit is_rw(logic [11:0] addr);
      return addr >= REG_CTRL && addr <= REG_NDOM;
    endfunction
    static function bit is_mapped(logic [11:0] addr);
      if (addr[1:0] != 2'b00) return 0;
      if (addr <= REG_NDOM) return 1;
      if (addr >= REG_COMMIT && addr <= REG_STATUS) return 1;
      if (addr >= REG_STAT_TONES && addr <= REG_STAT_RECS) return 1;
      return 0;
    endfunction
    static function logic [31:0] config_field(config_t c, logic [11:0] addr);
      case (addr)
        REG_CTRL:        return {26'd0, c.wlen, 2'd0, c.en};
        REG_OWN_COLOR:   return {26'd0, c.own};
        REG_SRG_LO:      return c.srg[31:0];
        REG_SRG_HI:      return c.srg[63:32];
        REG_ENERGY_THR:  return c.energy_thr;
        REG_OBSS_PD_THR: return c.obss_pd_thr;
        REG_TAU:         return {16'd0, c.tau};
        REG_TR_MIN:      return c.tr_min;
        REG_NDOM:        return {28'd0, c.ndom};
        default:         return 32'd0;
      endcase
    endfunction
    static function config_t config_write(config_t c, logic [11:0] addr, logic [31:0] value);
      case (addr)
        REG_CTRL: begin
          c.en   = value[1:0];
          c.wlen = value[5:4];
        end
        REG_OWN_COLOR:   c.own = value[5:0];
        REG_SRG_LO:      c.srg[31:0] = value;
        REG_SRG_HI:      c.srg[63:32] = value;
        REG_ENERGY_THR:  c.energy_thr = value;
        REG_OBSS_PD_THR: c.obss_pd_thr = value;
        REG_TAU:         c.tau = value[15:0];
        REG_TR_MIN:      c.tr_min = value;
        REG_NDOM:        c.ndom = value[3:0];
        default: ;
      endcase
      return c;
    endfunction

    static function beat_t make_beat(logic radio, int index, logic last, logic [127:0] data, int gap);
      beat_t b;
      b.data = data;
      b.radio = radio;
      b.index = 12'(index);
      b.last = last;
      b.gap = 16'(gap);
      return b;
    endfunction

    static function usig_t make_usig(logic radio, int chan, int bw, int punct, logic [5:0] color, int sr, int gap);
      usig_t u;
      u = '0;
      u.radio = radio;
      u.chan = 4'(chan);
      u.bw = 3'(bw);
      u.punct = 5'(punct);
      u.color = color;
      u.sr = 4'(sr);
      u.gap = 16'(gap);
      return u;
    endfunction

    static function event_t new_event(event_kind_t kind, int earliest, int deadline);
      event_t ev;
      ev = '0;
      ev.kind = kind;
      ev.earliest = earliest;
      ev.deadline = deadline;
      ev.deadline_progress = 32'h7FFF_FFFF;
      return ev;
    endfunction

    // Sum of |x|^2 over the beats of one radio, per subchannel
    static function void plan_energy(beat_t beats[$], logic radio, output logic [15:0][31:0] energy);
      int s;
      int i_part;
      int q_part;
      energy = '0;
      foreach (beats[i]) begin
        if (beats[i].radio == radio) begin
          s = radio ? int'(beats[i].index[10:8]) : int'(beats[i].index[11:8]);
          for (int c = 0; c < 8; c++) begin
            i_part = chain_i(beats[i].data, c);
            q_part = chain_q(beats[i].data, c);
            energy[s] = energy[s] + 32'(i_part * i_part + q_part * q_part);
          end
        end
      end
    endfunction

  endclass

  // ==========================================================================
  // Stimulus generator
  // ==========================================================================

  // The generator has its own random numbers, so a run gives the same traffic
  // on every simulator and whatever state the simulator's generator has.
  class tb_gen;

    longint unsigned state;
    int              amplitude [2][16];
    int              usig_draws;
    int              zero_draws;

    function new(longint unsigned seed);
      state = (seed == 0) ? 64'd1 : seed;
      usig_draws = 0;
      zero_draws = 0;
      for (int r = 0; r < 2; r++) begin
        for (int s = 0; s < 16; s++) amplitude[r][s] = 128;
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      int offset;
      offset = below(high - low + 1);
      return low + offset;
    endfunction

    // A negative amplitude gives the same sample on every chain (rank one)
    function logic [127:0] tone(int amp);
      logic [127:0] data;
      logic [7:0]   i_part;
      logic [7:0]   q_part;
      if (amp < 0) begin
        i_part = 8'(range(amp, -amp));
        q_part = 8'(range(amp, -amp));
        for (int c = 0; c < 8; c++) data[16 * c +: 16] = {q_part, i_part};
        return data;
      end
      for (int c = 0; c < 16; c++) begin
        if (amp >= 128) data[8 * c +: 8] = 8'(next());
        else data[8 * c +: 8] = 8'(range(-amp, amp));
      end
      return data;
    endfunction

    // Two sources on random phase vectors with QPSK symbols, the second at
    // weight percent of the first, plus uniform noise
    function logic [127:0] mixed_tone(int first[16], int second[16], int weight, int noise);
      logic [127:0] data;
      int           symbol_one;
      int           symbol_two;
      int           value [2];
      int           part [2];
      symbol_one = below(4);
      symbol_two = below(4);
      for (int c = 0; c < 8; c++) begin
        value[0] = 0;
        value[1] = 0;
        for (int n = 0; n < 2; n++) begin
          part[0] = (n == 0) ? first[2 * c] : second[2 * c] * weight / 100;
          part[1] = (n == 0) ? first[2 * c + 1] : second[2 * c + 1] * weight / 100;
          case ((n == 0) ? symbol_one : symbol_two)
            0: begin value[0] += part[0]; value[1] += part[1]; end
            1: begin value[0] -= part[1]; value[1] += part[0]; end
            2: begin value[0] -= part[0]; value[1] -= part[1]; end
            default: begin value[0] += part[1]; value[1] -= part[0]; end
          endcase
        end
        for (int k = 0; k < 2; k++) begin
          if (noise > 0) value[k] += range(-noise, noise);
          if (value[k] > 127) value[k] = 127;
          if (value[k] < -128) value[k] = -128;
        end
        data[16 * c +: 16] = {8'(value[1]), 8'(value[0])};
      end
      return data;
    endfunction

    function void random_amplitudes();
      int choices [6] = '{0, 3, 10, 30, 80, 128};
      for (int r = 0; r < 2; r++) begin
        for (int s = 0; s < 16; s++) amplitude[r][s] = choices[below(6)];
      end
    endfunction

    function config_t random_thresholds(config_t c);
      c.energy_thr = 32'(range(20000, 3000000));
      c.obss_pd_thr = 32'(range(20000, 3000000));
      c.ndom = 4'(below(4));
      c.tau = 16'(range(16'h3000, 16'hF000));
      return c;
    endfunction

    // Tones first to first+count-1 of a word. Radio 1 beats set the ignored
    // index bit 11 at random.
    function void group(ref beat_t queue[$], input logic radio, input int word, input int first, input int count,
                        input bit last, input int gap_percent, input int max_gap);
      int           index;
      int           subchannel;
      int           gap;
      int           pick;
      logic [127:0] data;
      for (int t = first; t < first + count; t++) begin
        index = 32 * word + t;
        if (radio) begin
          index = index & 12'h7FF;
          pick = below(4);
          if (pick == 0) index = index | 12'h800;
        end
        subchannel = radio ? ((index >> 8) & 7) : (index >> 8);
        pick = below(100);
        gap = 0;
        if (pick < gap_percent) gap = range(1, max_gap);
        data = tone(amplitude[radio][subchannel]);
        queue.push_back(tb_lib::make_beat(radio, index, last && (t == first + count - 1), data, gap));
      end
    endfunction

    // Random words of a radio in ascending order
    function void pick_words(logic radio, int count, ref int words[$]);
      bit used [128];
      int total;
      int w;
      total = radio ? 64 : 128;
      if (count > total) count = total;
      foreach (used[i]) used[i] = 0;
      for (int n = 0; n < count; n++) begin
        do w = below(total);
        while (used[w]);
        used[w] = 1;
      end
      words.delete();
      for (int k = 0; k < total; k++) begin
        if (used[k]) words.push_back(k);
      end
    endfunction

    // One symbol of each radio, interleaved by group. With ratio N, N groups of
    // radio 0 are followed by one of radio 1, else the order is random.
    function void symbols(ref beat_t queue[$], input int words0[$], input int words1[$], input int gap_percent,
                          input int max_gap, input int ratio);
      int i0;
      int i1;
      bit radio;
      i0 = 0;
      i1 = 0;
      while (i0 < words0.size() || i1 < words1.size()) begin
        if (i0 >= words0.size()) radio = 1;
        else if (i1 >= words1.size()) radio = 0;
        else if (ratio > 0) radio = ((i0 + i1) % (ratio + 1) == ratio);
        else radio = below(2);
        if (!radio) begin
          group(queue, 1'b0, words0[i0], 0, 32, i0 == words0.size() - 1, gap_percent, max_gap);
          i0++;
        end else begin
          group(queue, 1'b1, words1[i1], 0, 32, i1 == words1.size() - 1, gap_percent, max_gap);
          i1++;
        end
      end
    endfunction

    function void random_symbols(ref beat_t queue[$], input int min0, input int max0, input int min1,
                                 input int max1, input int gap_percent, input int max_gap);
      int words0[$];
      int words1[$];
      pick_words(1'b0, range(min0, max0), words0);
      pick_words(1'b1, range(min1, max1), words1);
      symbols(queue, words0, words1, gap_percent, max_gap, 0);
    endfunction

    // Fragments of groups: random words, starts and lengths
    function void fragments(ref beat_t list[$], input logic radio, input int count, input bit end_symbol);
      int           word;
      int           first;
      int           length;
      int           index;
      int           pick;
      int           gap;
      logic [127:0] data;
      for (int f = 0; f < count; f++) begin
        word = below(radio ? 64 : 128);
        pick = below(5);
        if (pick == 0) begin
          first = 0;
          length = 32;
        end else begin
          first = below(32);
          length = range(1, 32 - first);
        end
        for (int t = first; t < first + length; t++) begin
          index = 32 * word + t;
          pick = below(4);
          if (radio && pick == 0) index = index | 12'h800;
          data = tone(amplitude[radio][radio ? (index >> 8) & 7 : (index >> 8) & 15]);
          pick = below(10);
          gap = 0;
          if (pick == 0) gap = range(1, 3);
          list.push_back(tb_lib::make_beat(radio, index, end_symbol && f == count - 1 && t == first + length - 1,
                                           data, gap));
        end
      end
    endfunction

    function usig_t usig(logic radio, int own_percent, int srg_percent, bit back_to_back, logic [5:0] own,
                         logic [63:0] srg);
      usig_t u;
      int    pick;
      int    n;
      u = '0;
      u.radio = radio;
      u.chan = 4'(below(radio ? 8 : 16));
      pick = below(100);
      if (pick < 90) u.bw = 3'(below(6));
      else u.bw = 3'(range(6, 7));
      n = bw_subchannels(u.bw);
      pick = below(100);
      if (pick < 40) u.punct = 5'd0;
      else if (pick < 70 && n >= 4) u.punct = 5'(range(1, n));
      else if (pick < 90 && n >= 8) u.punct = 5'(range(n + 1, n + n / 2));
      else u.punct = 5'(next());
      // Color 0 in one U-SIG of eight, then own, SRG or foreign colors
      pick = below(8);
      if (pick == 0) begin
        u.color = 6'd0;
      end else begin
        pick = below(100);
        if (pick < own_percent) begin
          u.color = own;
        end else if (pick < own_percent + srg_percent && (srg & ~(64'd1 << own) & ~64'd1) != 0) begin
          do u.color = 6'(next());
          while (!srg[u.color] || u.color == own || u.color == 6'd0);
        end else begin
          do u.color = 6'(next());
          while (srg[u.color] || u.color == own || u.color == 6'd0);
        end
      end
      usig_draws++;
      if (u.color == 6'd0) zero_draws++;
      pick = below(4);
      if (pick == 0) u.sr = 4'd15;
      else u.sr = 4'(below(15));
      u.gap = 16'd0;
      if (!back_to_back) u.gap = 16'(range(4, 40));
      return u;
    endfunction

  endclass

endpackage
