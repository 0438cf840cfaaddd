// ============================================================================
// scca_cdc_handshake.sv          Toggle handshake with held data
// ============================================================================

module scca_cdc_handshake #(
  parameter int FWD_WIDTH = 1,
  parameter int RET_WIDTH = 1,
  localparam int FWD_BITS = (FWD_WIDTH > 0) ? FWD_WIDTH : 1,
  localparam int RET_BITS = (RET_WIDTH > 0) ? RET_WIDTH : 1,
  parameter logic [FWD_BITS-1:0] FWD_RESET = '0
) (
  // Requesting side
  input  logic                req_clk,
  input  logic                req_rst,
  input  logic                req_clear,
  input  logic                req_start,
  input  logic                req_load,
  input  logic [FWD_BITS-1:0] req_data,
  output logic                req_busy,
  output logic                req_done,
  output logic [RET_BITS-1:0] req_ret,

  // Responding side
  input  logic                rsp_clk,
  input  logic                rsp_rst,
  input  logic                rsp_peer_rst,
  input  logic [RET_BITS-1:0] rsp_data,
  output logic                rsp_load,
  output logic                rsp_valid,
  output logic [FWD_BITS-1:0] rsp_fwd
);

  logic toggle;
  logic ack;
  logic ack_prev;
  logic start;
  logic request;
  logic seen;
  logic take;

  // --------------------------------------------------------------------------
  // Requesting side
  // --------------------------------------------------------------------------

  assign req_busy = toggle ^ ack;
  assign start = req_start & ~req_busy;

  // req_clear comes several cycles after the requester's reset status, so the
  // responder already ignores the toggle when it moves here.
  always_ff @(posedge req_clk) begin
    if (req_clear) begin
      toggle <= 1'b0;
    end else if (start) begin
      toggle <= ~toggle;
    end
  end

  scca_sync u_ack_sync (
    .clk (req_clk),
    .d   (seen),
    .q   (ack)
  );

  always_ff @(posedge req_clk) begin
    ack_prev <= ack;
  end

  assign req_done = ack ^ ack_prev;

  // --------------------------------------------------------------------------
  // Responding side
  // --------------------------------------------------------------------------

  scca_sync u_request_sync (
    .clk (rsp_clk),
    .d   (toggle),
    .q   (request)
  );

  // seen follows the request one cycle later in every state, so a toggle that
  // moves while either side is in reset is copied and never taken.
  always_ff @(posedge rsp_clk) begin
    seen <= request;
  end

  assign take = (request ^ seen) & ~rsp_rst & ~rsp_peer_rst;

  always_ff @(posedge rsp_clk) begin
    if (rsp_rst) begin
      rsp_load <= 1'b0;
    end else begin
      rsp_load <= take;
    end
  end

  // --------------------------------------------------------------------------
  // Forward data
  // --------------------------------------------------------------------------

  if (FWD_WIDTH > 0) begin : g_forward
    logic [FWD_WIDTH-1:0] held;

    always_ff @(posedge req_clk) begin
      if (req_clear) begin
        held <= FWD_RESET;
      end else if (start & req_load) begin
        held <= req_data;
      end
    end

    // held is stable from before the toggle moved until the next start, so
    // it is sampled here without a synchronizer.
    always_ff @(posedge rsp_clk) begin
      if (rsp_rst) begin
        rsp_valid <= 1'b0;
        rsp_fwd <= '0;
      end else if (take) begin
        rsp_valid <= 1'b1;
        rsp_fwd <= held;
      end
    end
  end else begin : g_no_forward
    logic unused_forward;

    assign unused_forward = ^{req_load, req_data};
    assign rsp_valid = 1'b0;
    assign rsp_fwd = '0;
  end

  // --------------------------------------------------------------------------
  // Return data
  // --------------------------------------------------------------------------

  if (RET_WIDTH > 0) begin : g_return
    logic [RET_WIDTH-1:0] held;

    // Load only where seen moves, so the requester never samples a change.
    // A request copied in reset returns zeros.
    always_ff @(posedge rsp_clk) begin
      if (request ^ seen) begin
        held <= take ? rsp_data : '0;
      end
    end

    always_ff @(posedge req_clk) begin
      if (req_rst) begin
        req_ret <= '0;
      end else if (req_done) begin
        req_ret <= held;
      end
    end
  end else begin : g_no_return
    logic unused_return;

    assign unused_return = ^{req_rst, rsp_data};
    assign req_ret = '0;
  end

endmodule
