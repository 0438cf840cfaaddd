// ============================================================================
// scca_sram_clock_watch.sv          SRAM clock pulses against access cycles
// ============================================================================

package scca_sram_clock_pkg;

  // --------------------------------------------------------------------------
  // Counts per SRAM
  // --------------------------------------------------------------------------

  string names [$];
  int    cycles [$];
  int    accesses [$];
  int    pulses [$];
  int    outside [$];
  int    missed [$];
  int    unknown [$];

  function automatic int enrol(string name);
    names.push_back(name);
    cycles.push_back(0);
    accesses.push_back(0);
    pulses.push_back(0);
    outside.push_back(0);
    missed.push_back(0);
    unknown.push_back(0);
    return names.size() - 1;
  endfunction

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic void report();
    int    expected;
    int    order [$];
    int    faults;
    int    idle;

    if (!$value$plusargs("srams=%d", expected)) expected = -1;
    foreach (names[i]) order.push_back(i);
    order.sort() with (names[item]);

    $display("  %s %8s %8s %8s %8s %8s %8s", padded("sram", 36), "cycles", "accesses", "pulses", "outside", "missed",
             "unknown");
    faults = 0;
    idle = 0;
    foreach (order[k]) begin
      int i;
      i = order[k];
      $display("  %s %8d %8d %8d %8d %8d %8d", padded(names[i], 36), cycles[i], accesses[i], pulses[i], outside[i],
               missed[i], unknown[i]);
      faults += outside[i] + missed[i] + unknown[i];
      if (accesses[i] == 0) idle++;
    end

    $display("scca_sram_clock_watch: %0d SRAMs watched of %0d, %0d never accessed, %0d faulty cycles", names.size(),
             expected, idle, faults);
    if (expected <= 0 || names.size() != expected || idle != 0 || faults != 0) begin
      $display("SRAM CLOCKS FAIL");
    end else begin
      $display("SRAM CLOCKS PASS");
    end
  endfunction

endpackage

module scca_sram_clock_watch (
  input logic core_clk,
  input logic reset_n,
  input logic sram_clk,
  input logic enable
);

  timeunit 1ns;
  timeprecision 1ps;

  import scca_sram_clock_pkg::*;

  int    sram;
  string name;
  int    cycle;
  bit    armed;
  bit    checking;
  logic  access;
  int    rises;
  bit    reported;

  // Instance name below the block
  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - $sformatf(".u_clock_watch").len() - 1);
    for (int i = name.len() - 1; i > 0; i--) begin
      if (name.substr(i - 4, i) == ".dut.") begin
        name = name.substr(i + 1, name.len() - 1);
        break;
      end
    end
    sram = enrol(name);
    cycle = 0;
    armed = 0;
    checking = 0;
    rises = 0;
    reported = 0;
  end

  function automatic void fault(string message);
    if (!reported) begin
      $error("SRAM %s %s in cycle %0d at %0.3f ns", name, message, cycle, $realtime);
      reported = 1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Core clock edge
  // --------------------------------------------------------------------------

  // The enable is taken at the port edge, before any flop output moves. The
  // gated clock rises a few delta cycles later in the same time step, so its
  // pulse is counted up to the falling edge of the port clock.
  always @(posedge core_clk) begin
    cycle++;
    if (reset_n === 1'b1) armed = 1;
    checking = armed;
    access = enable;
    if (checking) begin
      cycles[sram]++;
      if (access === 1'b1) accesses[sram]++;
      if (access !== 1'b0 && access !== 1'b1) begin
        unknown[sram]++;
        fault("has an unknown enable");
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM clock
  // --------------------------------------------------------------------------

  always @(posedge sram_clk) begin
    if (sram_clk === 1'b1) rises++;
    if (armed && sram_clk !== 1'b1) begin
      unknown[sram]++;
      fault("has an unknown clock");
    end
    if (armed && sram_clk === 1'b1 && core_clk !== 1'b1) begin
      outside[sram]++;
      fault("clocked while the core clock is low");
    end
  end

  // --------------------------------------------------------------------------
  // Cycle check
  // --------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (checking) begin
      pulses[sram] += rises;
      if (access === 1'b1 && rises == 0) begin
        missed[sram]++;
        fault("not clocked in an access");
      end else if (access === 1'b1 && rises > 1) begin
        outside[sram]++;
        fault($sformatf("clocked %0d times in one access", rises));
      end else if (access === 1'b0 && rises > 0) begin
        outside[sram]++;
        fault("clocked outside its access");
      end
    end
    rises = 0;
  end

  final begin
    if (sram == 0) report();
  end

endmodule

bind fakeram_256x128 scca_sram_clock_watch u_clock_watch (
  .core_clk (scca_tb.dut.clk),
  .reset_n  (scca_tb.rst_n),
  .sram_clk (clk),
  .enable   (ce_in)
);
