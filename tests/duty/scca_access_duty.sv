// ==============================================================================
// scca_access_duty.sv          Access duty of the 24 SRAMs
// ==============================================================================

// Runs beside the bench as a second top and reads the RTL's hierarchy. A
// cycle is counted at the clk edge that the core's reset does not hold, and
// an access at the edge that finds the macro's enable high, which is the edge
// that the SRAM's gate passes.
module scca_access_duty;

  localparam int BANKS  = 12;
  localparam int COPIES = 2;

  logic [COPIES-1:0][BANKS-1:0] enable;
  logic [COPIES-1:0][BANKS-1:0] write;

  longint edges;
  longint cycles;
  longint reset_accesses;
  longint reads         [COPIES][BANKS];
  longint writes        [COPIES][BANKS];
  longint gated_edges   [COPIES][BANKS];
  longint pin_edges     [COPIES][BANKS];
  longint pair_cycles   [BANKS];
  longint both_cycles;
  longint same_cycles;
  longint first_access;
  longint last_access;

  longint store_reads;
  longint store_writes;
  longint fetch_reads;
  longint closes;
  longint jobs;

  // Macro enables
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    for (genvar k = 0; k < BANKS; k++) begin : g_bank
      assign enable[c][k] = scca_tb.dut.g_copy[c].g_bank[k].u_sram.enable;
      assign write[c][k] = scca_tb.dut.g_copy[c].g_bank[k].u_sram.we;

      always @(posedge scca_tb.dut.g_copy[c].g_bank[k].u_sram.sram_clk) begin
        if (scca_tb.dut.rst === 1'b0) begin
          gated_edges[c][k]++;
        end
      end

      // Input pins with internal power
      logic [137:0] pins;
      logic [137:0] last_pins;

      assign pins = {scca_tb.dut.g_copy[c].g_bank[k].u_sram.addr,
                     scca_tb.dut.g_copy[c].g_bank[k].u_sram.wdata,
                     scca_tb.dut.g_copy[c].g_bank[k].u_sram.we,
                     scca_tb.dut.g_copy[c].g_bank[k].u_sram.enable};

      always @(posedge scca_tb.clk) begin
        if (scca_tb.dut.rst === 1'b0) begin
          pin_edges[c][k] += $countones(pins ^ last_pins);
        end
        last_pins = pins;
      end
    end
  end

  // Access counts
  always @(posedge scca_tb.clk) begin
    edges++;
    if (scca_tb.dut.rst === 1'b0) begin
      cycles++;
      for (int c = 0; c < COPIES; c++) begin
        for (int k = 0; k < BANKS; k++) begin
          if (enable[c][k] === 1'b1) begin
            if (write[c][k] === 1'b1) begin
              writes[c][k]++;
            end else begin
              reads[c][k]++;
            end
          end
        end
      end
      for (int k = 0; k < BANKS; k++) begin
        if (enable[0][k] === 1'b1 && enable[1][k] === 1'b1) begin
          pair_cycles[k]++;
        end
      end
      if ((|enable) === 1'b1) begin
        if (first_access == 0) begin
          first_access = cycles;
        end
        last_access = cycles;
      end
      if (|enable[0] === 1'b1 && |enable[1] === 1'b1) begin
        both_cycles++;
      end
      if (|(enable[0] & enable[1]) === 1'b1) begin
        same_cycles++;
      end
    end else if ((|enable) === 1'b1) begin
      reset_accesses++;
    end
  end

  // Controller events
  always @(posedge scca_tb.clk) begin
    if (scca_tb.dut.rst === 1'b0) begin
      store_reads += (scca_tb.dut.u_bank_ctrl.store_read === 1'b1);
      store_writes += (scca_tb.dut.u_bank_ctrl.store_write === 1'b1);
      fetch_reads += (scca_tb.dut.u_bank_ctrl.fetch_grant === 1'b1);
      closes += (scca_tb.dut.u_bank_ctrl.arrive_valid === 1'b1);
      jobs += (scca_tb.dut.u_bank_ctrl.fetch_take === 1'b1);
    end
  end

  // Table and checks
  final begin
    longint copy_reads;
    longint copy_writes;
    longint access;
    string  name;

    $display("SRAM access duty: %0d clk edges, %0d after the core reset, accesses from cycle %0d to %0d of them",
             edges, cycles, first_access, last_access);
    $display("SRAM access duty: %5s %5s %10s %10s %10s %8s %10s", "copy", "bank", "cycles", "reads", "writes", "duty %",
             "pin edges");
    copy_reads = 0;
    copy_writes = 0;
    for (int c = 0; c < COPIES; c++) begin
      name = (c == 0) ? "A" : "B";
      for (int k = 0; k < BANKS; k++) begin
        access = reads[c][k] + writes[c][k];
        $display("SRAM access duty: %5s %5d %10d %10d %10d %8.3f %10d", name, k, access, reads[c][k], writes[c][k],
                 (cycles > 0) ? 100.0 * access / cycles : 0.0, pin_edges[c][k]);
        copy_reads += reads[c][k];
        copy_writes += writes[c][k];
        if (gated_edges[c][k] != access) begin
          $error("SRAM access duty: copy %s bank %0d took %0d gated clock edges for %0d accesses",
                 name, k, gated_edges[c][k], access);
        end
        if (reads[c][k] != reads[c][0] || writes[c][k] != writes[c][0]) begin
          $error("SRAM access duty: copy %s bank %0d differs from bank 0 of its copy", name, k);
        end
      end
    end
    for (int k = 0; k < BANKS; k++) begin
      $display("SRAM access duty: bank %0d of both copies together in %0d cycles", k, pair_cycles[k]);
    end
    $display("SRAM access duty: both copies together in %0d cycles, the same bank of both in %0d cycles",
             both_cycles, same_cycles);
    $display("SRAM access duty: %0d closes, %0d detector jobs, %0d store writes, %0d store reads, %0d detector reads",
             closes, jobs, store_writes, store_reads, fetch_reads);

    if (cycles == 0 || copy_reads + copy_writes == 0) begin
      $error("SRAM access duty: no access counted, so nothing was measured");
    end

    // Every bank of a copy takes each of its copy's accesses.
    if (copy_writes != BANKS * store_writes || copy_reads != BANKS * (store_reads + fetch_reads)) begin
      $error("SRAM access duty: %0d reads and %0d writes in the banks against %0d and %0d issued by the controller",
             copy_reads, copy_writes, BANKS * (store_reads + fetch_reads), BANKS * store_writes);
    end
    if (reset_accesses != 0) begin
      $error("SRAM access duty: %0d accesses while the core reset was asserted", reset_accesses);
    end
  end

endmodule
