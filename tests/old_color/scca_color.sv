// ============================================================================
// scca_color.sv          BSS color class and subchannel mask
// ============================================================================

module scca_color (
  input  logic        clk,
  input  logic        rst,

  input  logic        usig_valid,
  output logic        usig_ready,
  input  logic        usig_radio,
  input  logic [3:0]  usig_chan,
  input  logic [2:0]  usig_bw,
  input  logic [5:0]  usig_bss_color,
  input  logic [4:0]  usig_punct,
  input  logic [3:0]  usig_sr,

  input  logic        cfg_configured,
  input  logic [5:0]  cfg_own_color,
  input  logic [63:0] cfg_srg_bitmap,

  output logic        cu_valid,
  output logic [23:0] cu_mask,
  output logic [1:0]  cu_class,
  output logic        cu_sr_ok,
  output logic        cu_radio,

  output logic        stat_usig,
  output logic        stat_usig_obss
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic       port_valid;
  logic       port_radio;
  logic [3:0] port_chan;
  logic [2:0] port_bw;
  logic [5:0] port_color;
  logic [4:0] port_punct;
  logic [3:0] port_sr;

  always_ff @(posedge clk) begin
    if (rst) begin
      usig_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      usig_ready <= cfg_configured;
      port_valid <= usig_valid & usig_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (usig_ready) begin
      port_radio <= usig_radio;
      port_chan <= usig_chan;
      port_bw <= usig_bw;
      port_color <= usig_bss_color;
      port_punct <= usig_punct;
      port_sr <= usig_sr;
    end
  end

  // --------------------------------------------------------------------------
  // Transport register
  // --------------------------------------------------------------------------

  logic       move_valid;
  logic       move_radio;
  logic [3:0] move_chan;
  logic [2:0] move_bw;
  logic [5:0] move_color;
  logic [4:0] move_punct;
  logic [3:0] move_sr;

  always_ff @(posedge clk) begin
    if (rst) begin
      move_valid <= 1'b0;
    end else begin
      move_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      move_radio <= port_radio;
      move_chan <= port_chan;
      move_bw <= port_bw;
      move_color <= port_color;
      move_punct <= port_punct;
      move_sr <= port_sr;
    end
  end

  // --------------------------------------------------------------------------
  // Subchannel mask
  // --------------------------------------------------------------------------

  // Span and punctured subchannels are formed relative to usig_chan, then
  // shifted into place. Subchannels shifted past 15 drop out.
  logic [15:0] span;
  logic [15:0] hole;
  logic [15:0] placed;
  logic [1:0]  step4;
  logic [2:0]  step8;
  logic [3:0]  step16;

  always_comb begin
    case (move_bw)
      3'd0:    span = 16'h0001;
      3'd1:    span = 16'h0003;
      3'd2:    span = 16'h000f;
      3'd3:    span = 16'h00ff;
      3'd4:    span = 16'hffff;
      3'd5:    span = 16'hffff;
      default: span = 16'h0000;
    endcase
  end

  // Offsets modulo the span: p - 1 for one subchannel, and p - n - 1 for a
  // pair, which has the same low bits for n = 8 (step4) and n = 16 (step8).
  assign step4 = move_punct[1:0] - 2'd1;
  assign step8 = move_punct[2:0] - 3'd1;
  assign step16 = move_punct[3:0] - 4'd1;

  always_comb begin
    hole = 16'h0000;
    case (move_bw)
      3'd2: begin
        if (move_punct >= 5'd1 && move_punct <= 5'd4) begin
          hole = 16'h0001 << step4;
        end
      end
      3'd3: begin
        if (move_punct >= 5'd1 && move_punct <= 5'd8) begin
          hole = 16'h0001 << step8;
        end else if (move_punct >= 5'd9 && move_punct <= 5'd12) begin
          hole = 16'h0003 << {step4, 1'b0};
        end
      end
      3'd4, 3'd5: begin
        if (move_punct >= 5'd1 && move_punct <= 5'd16) begin
          hole = 16'h0001 << step16;
        end else if (move_punct >= 5'd17 && move_punct <= 5'd24) begin
          hole = 16'h0003 << {step8, 1'b0};
        end
      end
      default: begin
        hole = 16'h0000;
      end
    endcase
  end

  assign placed = (span & ~hole) << move_chan;

  // --------------------------------------------------------------------------
  // Color class
  // --------------------------------------------------------------------------

  logic       own;
  logic       srg;
  logic [1:0] color_class;

  assign own = move_color == cfg_own_color;
  assign srg = cfg_srg_bitmap[move_color];
  assign color_class = own ? 2'd0 : (srg ? 2'd1 : 2'd2);

  // --------------------------------------------------------------------------
  // Class and mask register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cu_valid <= 1'b0;
    end else begin
      cu_valid <= move_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move_valid) begin
      cu_mask <= move_radio ? {placed[7:0], 16'h0000} : {8'h00, placed};
      cu_class <= color_class;
      cu_sr_ok <= move_sr != 4'd15;
      cu_radio <= move_radio;
    end
  end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_usig <= 1'b0;
      stat_usig_obss <= 1'b0;
    end else begin
      stat_usig <= usig_valid & usig_ready;
      stat_usig_obss <= move_valid & ~own;
    end
  end

endmodule
