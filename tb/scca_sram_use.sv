// ============================================================================
// scca_sram_use.sv          SRAM read timing at the bank slices
// ============================================================================

// The SRAM clocks are gated to their access cycles, so a read word stays on
// rd_out until the next access and a slice that takes it late still sees the
// right value. This checker is bound into the bank control and ties every use
// of the read data to the port read that it belongs to, cycle by cycle.
module scca_sram_use #(
  parameter int BANKS = 12
) (
  input logic                      clk,
  input logic                      rst,
  input logic [2*BANKS-1:0]        sram_ce,
  input logic [2*BANKS-1:0]        sram_we,
  input logic [2*BANKS-1:0][7:0]   sram_addr,
  input logic                      store_read,
  input logic                      store_copy,
  input logic [7:0]                store_word,
  input logic                      fetch_grant,
  input logic                      fetch_copy,
  input logic [7:0]                det_word,
  input logic [BANKS-1:0]          add,
  input logic [BANKS-1:0]          read_copy,
  input logic [BANKS-1:0]          capture,
  input logic [BANKS-1:0]          hold_copy
);

  // --------------------------------------------------------------------------
  // Plan
  // --------------------------------------------------------------------------

  // Cycles from the port cycle of a read (ce high, we low) to its use. A store
  // read's word passes read_data first, so its add comes one cycle later than
  // a detector capture, which takes the word straight from the port.
  localparam int ADD_DELAY     = 2;
  localparam int CAPTURE_DELAY = 1;

  // A late slice fails at every word in all its banks, so only the first
  // failures are printed and the rest are counted.
  localparam int PRINT_LIMIT   = 20;

  localparam int NEVER         = -1000;

  typedef enum logic [1:0] {
    ACCESS_OTHER,
    ACCESS_STORE,
    ACCESS_DETECTOR
  } access_t;

  // --------------------------------------------------------------------------
  // History
  // --------------------------------------------------------------------------

  int               cycle;
  logic [1:0]       store_issued;
  logic [1:0]       detector_issued;
  logic [7:0]       store_issued_word;
  logic [7:0]       detector_issued_word;
  logic [BANKS-1:0] read_copy_before;

  // Last two accesses of each bank and copy
  int               last_cycle  [BANKS][2];
  access_t          last_kind   [BANKS][2];
  int               prior_cycle [BANKS][2];
  access_t          prior_kind  [BANKS][2];

  // Last read of each bank by the store and by the detector
  int               store_cycle        [BANKS];
  logic             store_read_copy    [BANKS];
  int               detector_cycle     [BANKS];
  logic             detector_read_copy [BANKS];

  int               adds_checked;
  int               captures_checked;
  int               store_reads;
  int               detector_reads;
  int               failures;

  function automatic string kind_name(access_t kind);
    case (kind)
      ACCESS_STORE:    return "store read";
      ACCESS_DETECTOR: return "detector read";
      default:         return "write or stray access";
    endcase
  endfunction

  function automatic void report(string message);
    failures++;
    if (failures <= PRINT_LIMIT) begin
      $error("sram use: %s", message);
    end
  endfunction

  // Access whose word was on rd_out after the edge ending cycle latest
  function automatic int source_cycle(int bank, int copy, int latest);
    return (last_cycle[bank][copy] <= latest) ? last_cycle[bank][copy] : prior_cycle[bank][copy];
  endfunction

  function automatic access_t source_kind(int bank, int copy, int latest);
    return (last_cycle[bank][copy] <= latest) ? last_kind[bank][copy] : prior_kind[bank][copy];
  endfunction

  task automatic clear_history();
    cycle = 0;
    store_issued = 2'b00;
    detector_issued = 2'b00;
    for (int k = 0; k < BANKS; k++) begin
      for (int c = 0; c < 2; c++) begin
        last_cycle[k][c] = NEVER;
        prior_cycle[k][c] = NEVER;
        last_kind[k][c] = ACCESS_OTHER;
        prior_kind[k][c] = ACCESS_OTHER;
      end
      store_cycle[k] = NEVER;
      detector_cycle[k] = NEVER;
    end
  endtask

  initial clear_history();

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Each edge sees the values of the cycle that it ends. The design's
  // registers load at the same edge, and this cycle's port accesses are
  // recorded after the checks.
  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      clear_history();
    end else begin
      cycle++;

      for (int k = 0; k < BANKS; k++) begin
        int      copy;
        int      delay;
        int      source;
        access_t kind;

        // Store add
        if (add[k]) begin
          copy = read_copy_before[k];
          delay = cycle - store_cycle[k];
          source = source_cycle(k, copy, cycle - ADD_DELAY);
          kind = source_kind(k, copy, cycle - ADD_DELAY);
          adds_checked++;
          assert (delay == ADD_DELAY)
          else report($sformatf("bank %0d add took read_data %0d cycles after its read, planned %0d",
                                k, delay, ADD_DELAY));
          assert (store_read_copy[k] == copy[0])
          else report($sformatf("bank %0d add took read_data of copy %0d, but its read was on copy %0d",
                                k, copy, store_read_copy[k]));
          assert (source == store_cycle[k] && kind == ACCESS_STORE)
          else report($sformatf("bank %0d add took read_data from a %s of copy %0d, not from its own read",
                                k, kind_name(kind), copy));
        end

        if (cycle == store_cycle[k] + ADD_DELAY) begin
          assert (add[k] && read_copy_before[k] == store_read_copy[k])
          else report($sformatf("bank %0d store read of copy %0d had no add %0d cycles later as planned",
                                k, store_read_copy[k], ADD_DELAY));
        end

        // Detector capture
        if (capture[k]) begin
          copy = hold_copy[k];
          delay = cycle - detector_cycle[k];
          source = source_cycle(k, copy, cycle - CAPTURE_DELAY);
          kind = source_kind(k, copy, cycle - CAPTURE_DELAY);
          captures_checked++;
          assert (delay == CAPTURE_DELAY)
          else report($sformatf("bank %0d capture took the detector word %0d cycles after its read, planned %0d",
                                k, delay, CAPTURE_DELAY));
          assert (detector_read_copy[k] == copy[0])
          else report($sformatf("bank %0d capture took hold_data from copy %0d, but its read was on copy %0d",
                                k, copy, detector_read_copy[k]));
          assert (source == detector_cycle[k] && kind == ACCESS_DETECTOR)
          else report($sformatf("bank %0d capture took hold_data from a %s of copy %0d, not from the detector read",
                                k, kind_name(kind), copy));
        end

        if (cycle == detector_cycle[k] + CAPTURE_DELAY) begin
          assert (capture[k] && hold_copy[k] == detector_read_copy[k])
          else report($sformatf("bank %0d detector read of copy %0d was not captured %0d cycle later as planned",
                                k, detector_read_copy[k], CAPTURE_DELAY));
        end

        // Port accesses of this cycle
        for (int c = 0; c < 2; c++) begin
          if (store_issued[c] || detector_issued[c]) begin
            assert (sram_ce[BANKS * c + k] && !sram_we[BANKS * c + k]
                    && sram_addr[BANKS * c + k] == (store_issued[c] ? store_issued_word : detector_issued_word))
            else report($sformatf("bank %0d port of copy %0d does not show the %s issued in the cycle before",
                                  k, c, store_issued[c] ? "store read" : "detector read"));
          end

          if (sram_ce[BANKS * c + k]) begin
            if (!sram_we[BANKS * c + k] && store_issued[c] && sram_addr[BANKS * c + k] == store_issued_word) begin
              kind = ACCESS_STORE;
              store_cycle[k] = cycle;
              store_read_copy[k] = c[0];
              store_reads++;
            end else if (!sram_we[BANKS * c + k] && detector_issued[c]
                         && sram_addr[BANKS * c + k] == detector_issued_word) begin
              kind = ACCESS_DETECTOR;
              detector_cycle[k] = cycle;
              detector_read_copy[k] = c[0];
              detector_reads++;
            end else begin
              kind = ACCESS_OTHER;
            end
            prior_cycle[k][c] = last_cycle[k][c];
            prior_kind[k][c] = last_kind[k][c];
            last_cycle[k][c] = cycle;
            last_kind[k][c] = kind;
          end
        end
      end

      // Reads issued in this cycle reach the ports in the next
      for (int c = 0; c < 2; c++) begin
        store_issued[c] = store_read && store_copy == c[0];
        detector_issued[c] = fetch_grant && fetch_copy == c[0];
      end
      store_issued_word = store_word;
      detector_issued_word = det_word;
    end

    read_copy_before = read_copy;
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  // Runs given +sram_use_adds store some words twice in a window, so their
  // read-modify-writes must have been seen.
  final begin
    $display("sram use: %0d adds after %0d store reads, %0d captures after %0d detector reads, in %0d banks",
             adds_checked, store_reads, captures_checked, detector_reads, BANKS);
    if (failures > PRINT_LIMIT) begin
      $error("sram use: %0d failures in all, the first %0d printed", failures, PRINT_LIMIT);
    end
    if (adds_checked == 0 && $test$plusargs("sram_use_adds")) begin
      $error("sram use: no store add was checked");
    end
    if (captures_checked == 0) begin
      $error("sram use: no detector capture was checked");
    end
  end

endmodule

bind scca_bank_ctrl scca_sram_use u_sram_use (
  .clk         (clk),
  .rst         (rst),
  .sram_ce     (sram_ce),
  .sram_we     (sram_we),
  .sram_addr   (sram_addr),
  .store_read  (store_read),
  .store_copy  (store_copy),
  .store_word  (store_word),
  .fetch_grant (fetch_grant),
  .fetch_copy  (fetch_copy),
  .det_word    (det_word),
  .add         ({g_bank[11].add, g_bank[10].add, g_bank[9].add, g_bank[8].add, g_bank[7].add, g_bank[6].add,
                 g_bank[5].add, g_bank[4].add, g_bank[3].add, g_bank[2].add, g_bank[1].add, g_bank[0].add}),
  .read_copy   ({g_bank[11].read_copy, g_bank[10].read_copy, g_bank[9].read_copy, g_bank[8].read_copy,
                 g_bank[7].read_copy, g_bank[6].read_copy, g_bank[5].read_copy, g_bank[4].read_copy,
                 g_bank[3].read_copy, g_bank[2].read_copy, g_bank[1].read_copy, g_bank[0].read_copy}),
  .capture     ({g_bank[11].capture, g_bank[10].capture, g_bank[9].capture, g_bank[8].capture,
                 g_bank[7].capture, g_bank[6].capture, g_bank[5].capture, g_bank[4].capture,
                 g_bank[3].capture, g_bank[2].capture, g_bank[1].capture, g_bank[0].capture}),
  .hold_copy   ({g_bank[11].hold_copy, g_bank[10].hold_copy, g_bank[9].hold_copy, g_bank[8].hold_copy,
                 g_bank[7].hold_copy, g_bank[6].hold_copy, g_bank[5].hold_copy, g_bank[4].hold_copy,
                 g_bank[3].hold_copy, g_bank[2].hold_copy, g_bank[1].hold_copy, g_bank[0].hold_copy})
);
