// ==============================================================================
// axi_reset_order.sv          Order of an AXI reset against the core
// ==============================================================================

// In an AXI reset the configuration toggle and held set may change only once
// the core has seen the reset status for two cycles, so that a status
// synchronizer resolving a cycle later than the toggle's still wins. An RTL
// simulation resolves both synchronizers in the same cycle and no port shows
// the order, so this checker looks inside the bench's design. It runs beside
// the bench as a second top and reads the RTL's hierarchy, which a netlist
// does not have.
module axi_reset_order;

  int           status_cycles;
  int           changes;
  logic         last_toggle;
  logic [189:0] last_held;

  always @(posedge scca_tb.clk) begin
    if (scca_tb.rst_n === 1'b1 && scca_tb.dut.u_axi_regs.axi_reset_status === 1'b1) begin
      if (scca_tb.dut.u_axi_regs.u_config_handshake.toggle !== last_toggle
          || scca_tb.dut.u_axi_regs.u_config_handshake.g_forward.held !== last_held) begin
        changes++;
        if (status_cycles < 2) begin
          $error("AXI reset order: configuration toggle or held set changed %0d cycles after the core saw the reset status",
                 status_cycles);
        end
      end
    end
    status_cycles = (scca_tb.dut.u_axi_regs.axi_in_reset === 1'b1) ? status_cycles + 1 : 0;
    last_toggle = scca_tb.dut.u_axi_regs.u_config_handshake.toggle;
    last_held = scca_tb.dut.u_axi_regs.u_config_handshake.g_forward.held;
  end

  // A run in which no AXI reset cleared a transfer checks nothing
  final begin
    if (changes == 0) begin
      $error("AXI reset order: no AXI reset changed the configuration transfer, so nothing was checked");
    end else begin
      $display("AXI reset order: %0d changes in AXI resets, each after the core saw the status", changes);
    end
  end

endmodule
