// ============================================================================
// scca_gate_watch.sv          Clock gate enable watcher for the bench
// ============================================================================

// A watcher is bound into every ICG cell type of the kit, because the layout
// may resize a gate to any of them. Each cell keeps its RTL instance name in
// the flat netlists, so the watcher finds its gate from its own path, in the
// RTL and in every netlist. A bind whose cell is absent from a compile binds
// nothing.
module scca_gate_watch #(
  parameter string CELL = ""
) (
  input logic clk,
  input logic enable
);

  import scca_tb_pkg::*;

  int    gate;
  string path;

  initial begin
    path = watched_cell($sformatf("%m"));
    gate = gate_of_cell(path);
    if (gate >= 0) begin
      gate_watchers[gate]++;
      gate_cells[gate] = (gate_cells[gate] == "") ? CELL : {gate_cells[gate], " and ", CELL};
    end else begin
      gate_strays.push_back($sformatf("%s (%s)", path, CELL));
    end
  end

  // The cell latches its enable while clk is low
  always @(negedge clk) begin
    if (gate >= 0) gate_enable[gate] = enable;
  end

endmodule

// RVT
bind ICGx1_ASAP7_75t_R       scca_gate_watch #(.CELL("ICGx1_ASAP7_75t_R"))       u_watch (.clk(CLK), .enable(ENA));
bind ICGx2_ASAP7_75t_R       scca_gate_watch #(.CELL("ICGx2_ASAP7_75t_R"))       u_watch (.clk(CLK), .enable(ENA));
bind ICGx2p67DC_ASAP7_75t_R  scca_gate_watch #(.CELL("ICGx2p67DC_ASAP7_75t_R"))  u_watch (.clk(CLK), .enable(ENA));
bind ICGx3_ASAP7_75t_R       scca_gate_watch #(.CELL("ICGx3_ASAP7_75t_R"))       u_watch (.clk(CLK), .enable(ENA));
bind ICGx4_ASAP7_75t_R       scca_gate_watch #(.CELL("ICGx4_ASAP7_75t_R"))       u_watch (.clk(CLK), .enable(ENA));
bind ICGx4DC_ASAP7_75t_R     scca_gate_watch #(.CELL("ICGx4DC_ASAP7_75t_R"))     u_watch (.clk(CLK), .enable(ENA));
bind ICGx5_ASAP7_75t_R       scca_gate_watch #(.CELL("ICGx5_ASAP7_75t_R"))       u_watch (.clk(CLK), .enable(ENA));
bind ICGx5p33DC_ASAP7_75t_R  scca_gate_watch #(.CELL("ICGx5p33DC_ASAP7_75t_R"))  u_watch (.clk(CLK), .enable(ENA));
bind ICGx6p67DC_ASAP7_75t_R  scca_gate_watch #(.CELL("ICGx6p67DC_ASAP7_75t_R"))  u_watch (.clk(CLK), .enable(ENA));
bind ICGx8DC_ASAP7_75t_R     scca_gate_watch #(.CELL("ICGx8DC_ASAP7_75t_R"))     u_watch (.clk(CLK), .enable(ENA));

// LVT
bind ICGx1_ASAP7_75t_L       scca_gate_watch #(.CELL("ICGx1_ASAP7_75t_L"))       u_watch (.clk(CLK), .enable(ENA));
bind ICGx2_ASAP7_75t_L       scca_gate_watch #(.CELL("ICGx2_ASAP7_75t_L"))       u_watch (.clk(CLK), .enable(ENA));
bind ICGx2p67DC_ASAP7_75t_L  scca_gate_watch #(.CELL("ICGx2p67DC_ASAP7_75t_L"))  u_watch (.clk(CLK), .enable(ENA));
bind ICGx3_ASAP7_75t_L       scca_gate_watch #(.CELL("ICGx3_ASAP7_75t_L"))       u_watch (.clk(CLK), .enable(ENA));
bind ICGx4_ASAP7_75t_L       scca_gate_watch #(.CELL("ICGx4_ASAP7_75t_L"))       u_watch (.clk(CLK), .enable(ENA));
bind ICGx4DC_ASAP7_75t_L     scca_gate_watch #(.CELL("ICGx4DC_ASAP7_75t_L"))     u_watch (.clk(CLK), .enable(ENA));
bind ICGx5_ASAP7_75t_L       scca_gate_watch #(.CELL("ICGx5_ASAP7_75t_L"))       u_watch (.clk(CLK), .enable(ENA));
bind ICGx5p33DC_ASAP7_75t_L  scca_gate_watch #(.CELL("ICGx5p33DC_ASAP7_75t_L"))  u_watch (.clk(CLK), .enable(ENA));
bind ICGx6p67DC_ASAP7_75t_L  scca_gate_watch #(.CELL("ICGx6p67DC_ASAP7_75t_L"))  u_watch (.clk(CLK), .enable(ENA));
bind ICGx8DC_ASAP7_75t_L     scca_gate_watch #(.CELL("ICGx8DC_ASAP7_75t_L"))     u_watch (.clk(CLK), .enable(ENA));

// SLVT
bind ICGx1_ASAP7_75t_SL      scca_gate_watch #(.CELL("ICGx1_ASAP7_75t_SL"))      u_watch (.clk(CLK), .enable(ENA));
bind ICGx2_ASAP7_75t_SL      scca_gate_watch #(.CELL("ICGx2_ASAP7_75t_SL"))      u_watch (.clk(CLK), .enable(ENA));
bind ICGx2p67DC_ASAP7_75t_SL scca_gate_watch #(.CELL("ICGx2p67DC_ASAP7_75t_SL")) u_watch (.clk(CLK), .enable(ENA));
bind ICGx3_ASAP7_75t_SL      scca_gate_watch #(.CELL("ICGx3_ASAP7_75t_SL"))      u_watch (.clk(CLK), .enable(ENA));
bind ICGx4_ASAP7_75t_SL      scca_gate_watch #(.CELL("ICGx4_ASAP7_75t_SL"))      u_watch (.clk(CLK), .enable(ENA));
bind ICGx4DC_ASAP7_75t_SL    scca_gate_watch #(.CELL("ICGx4DC_ASAP7_75t_SL"))    u_watch (.clk(CLK), .enable(ENA));
bind ICGx5_ASAP7_75t_SL      scca_gate_watch #(.CELL("ICGx5_ASAP7_75t_SL"))      u_watch (.clk(CLK), .enable(ENA));
bind ICGx5p33DC_ASAP7_75t_SL scca_gate_watch #(.CELL("ICGx5p33DC_ASAP7_75t_SL")) u_watch (.clk(CLK), .enable(ENA));
bind ICGx6p67DC_ASAP7_75t_SL scca_gate_watch #(.CELL("ICGx6p67DC_ASAP7_75t_SL")) u_watch (.clk(CLK), .enable(ENA));
bind ICGx8DC_ASAP7_75t_SL    scca_gate_watch #(.CELL("ICGx8DC_ASAP7_75t_SL"))    u_watch (.clk(CLK), .enable(ENA));
