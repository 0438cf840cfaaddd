// ============================================================================
// scca_tone_in.sv          Tone port, group tracking and lane broadcast
// ============================================================================

module scca_tone_in #(
  parameter int LANES = 18
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic [127:0] tone_data,
  input  logic         tone_radio,
  input  logic [11:0]  tone_index,
  input  logic         tone_last,

  input  logic         cfg_configured,
  input  logic [1:0]   cfg_en,
  input  logic         close_busy,
  input  logic         tone_hold,

  output logic [127:0] bc_data,
  output logic [1:0]   bc_phase,
  output logic         bc_valid,
  output logic         bc_close,

  output logic         close_valid,
  output logic         close_radio,
  output logic [7:0]   close_word,
  output logic         close_last,
  output logic         close_discard,

  output logic         stat_tone,
  output logic         stat_drop
);

  localparam int C = 36 / LANES;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // The payload loads whenever tone_ready is high, because the register is
  // then empty: only the valid bit depends on tone_valid.
  logic         accept;
  logic         port_full;
  logic [127:0] port_data;
  logic         port_radio;
  logic [11:0]  port_index;
  logic         port_last;
  logic         port_enabled;

  assign accept = tone_valid & tone_ready;

  always_ff @(posedge clk) begin
    if (tone_ready) begin
      port_data <= tone_data;
      port_radio <= tone_radio;
      port_index <= tone_index;
      port_last <= tone_last;
      port_enabled <= cfg_en[tone_radio];
    end
  end

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------

  logic [7:0] port_word;
  logic       port_closes;
  logic       port_drop;

  assign port_word = port_radio ? {2'b10, port_index[10:5]} : {1'b0, port_index[11:5]};
  assign port_closes = (port_index[4:0] == 5'd31) | port_last;
  // A beat is dropped if its radio was disabled when it was accepted or is
  // disabled by the time it would be issued.
  assign port_drop = port_full & ~(port_enabled & cfg_en[port_radio]);

  // --------------------------------------------------------------------------
  // Slot issue
  // --------------------------------------------------------------------------

  logic         grp_open;
  logic [7:0]   grp_word;
  logic         grp_discard;
  logic         grp_disabled;
  logic         slot_act;
  logic [1:0]   slot_phase;
  logic         slot_free;
  logic [1:0]   close_wait;
  logic         close_ok;
  logic         want_discard;
  logic         want_split;
  logic         issue_close;
  logic         issue_beat;
  logic         port_leave;

  // A close may be issued while the store is still busy with the one before,
  // but not while another waits for the store. A close in the broadcast
  // stages is not yet visible on close_busy, so close_wait covers it until
  // the bank controller has seen close_valid.
  assign close_ok = ~close_busy & (close_wait == 2'd0);

  assign slot_free = ~slot_act | (slot_phase == 2'(C - 1));
  assign grp_disabled = grp_open & (grp_discard | ~cfg_en[grp_word[7]]);

  // Close-only slots: discard of a disabled radio's group, or a beat of
  // another group while one is open
  assign want_discard = grp_disabled;
  assign want_split = grp_open & port_full & ~port_drop & (port_word != grp_word);

  assign issue_close = slot_free & close_ok & (want_discard | want_split);
  assign issue_beat = slot_free & port_full & ~port_drop & ~want_discard & ~want_split & (close_ok | ~port_closes);
  assign port_leave = port_drop | issue_beat;

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  // spacing counts the cycles left before the next beat may be accepted.
  logic [1:0] spacing;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_full <= 1'b0;
      spacing <= 2'd0;
      tone_ready <= 1'b0;
    end else begin
      port_full <= accept | (port_full & ~port_leave);
      if (accept) begin
        spacing <= 2'(C - 1);
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
      tone_ready <= cfg_configured & ~accept & (spacing <= 2'd1) & (~port_full | port_leave) & ~tone_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Group tracking
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_open <= 1'b0;
      grp_discard <= 1'b0;
    end else if (issue_beat) begin
      grp_open <= ~port_closes;
      grp_discard <= 1'b0;
    end else if (issue_close) begin
      grp_open <= 1'b0;
      grp_discard <= 1'b0;
    end else begin
      grp_discard <= grp_disabled;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_beat) begin
      grp_word <= port_word;
    end
  end

  // --------------------------------------------------------------------------
  // First broadcast stage
  // --------------------------------------------------------------------------

  logic         slot_valid;
  logic         slot_close;
  logic [127:0] slot_data;
  logic [7:0]   slot_word;
  logic         slot_last;
  logic         slot_discard;

  assign slot_act = slot_valid | slot_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_close <= 1'b0;
      slot_phase <= 2'd0;
    end else if (issue_beat) begin
      slot_valid <= 1'b1;
      slot_close <= port_closes;
      slot_phase <= 2'd0;
    end else if (issue_close) begin
      slot_valid <= 1'b0;
      slot_close <= 1'b1;
      slot_phase <= 2'd0;
    end else if (slot_free) begin
      slot_valid <= 1'b0;
      slot_close <= 1'b0;
      slot_phase <= 2'd0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_beat) begin
      slot_data <= port_data;
      slot_word <= port_word;
      slot_last <= port_last;
      slot_discard <= 1'b0;
    end else if (issue_close) begin
      slot_word <= grp_word;
      slot_last <= 1'b0;
      slot_discard <= want_discard;
    end
  end

  // close_wait: 3 in the cycle after a closing slot is issued, down to 0
  always_ff @(posedge clk) begin
    if (rst) begin
      close_wait <= 2'd0;
    end else if ((issue_beat & port_closes) | issue_close) begin
      close_wait <= 2'd3;
    end else if (close_wait != 2'd0) begin
      close_wait <= close_wait - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Second broadcast stage and close descriptor
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid <= 1'b0;
      bc_close <= 1'b0;
      bc_phase <= 2'd0;
      close_valid <= 1'b0;
    end else begin
      bc_valid <= slot_valid;
      bc_close <= slot_close;
      bc_phase <= slot_phase;
      close_valid <= slot_close & (slot_phase == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    bc_data <= slot_data;
    close_radio <= slot_word[7];
    close_word <= slot_word;
    close_last <= slot_last;
    close_discard <= slot_discard;
  end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_tone <= 1'b0;
      stat_drop <= 1'b0;
    end else begin
      stat_tone <= accept;
      stat_drop <= port_drop;
    end
  end

endmodule
