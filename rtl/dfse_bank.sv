// =============================================================================
// dfse_bank.sv
// History bank pair with its pointer select
// =============================================================================

module dfse_bank (
  input  logic         clk,
  input  logic         scan_en,

  // Access of the next cycle
  input  logic         access_enable,
  input  logic         access_decisions,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic         trace_load,
  input  logic [2:0]   trace_start,

  // Row register of the history
  input  logic [119:0] write_data,

  // Selected entry {parent, decision}
  output logic [14:0]  entry
);

  localparam int ENTRIES   = 8;
  localparam int ENTRY_W   = 15;
  localparam int PARENT_W  = 3;
  localparam int DECIDE_W  = 12;
  localparam int LO_DECIDE = 3;
  localparam int PARENT_LO = LO_DECIDE * DECIDE_W;

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------

  logic       lo_enable;
  logic       hi_enable;
  logic       macro_write;
  logic [7:0] macro_address;
  logic       load_pending;
  logic [2:0] start_pending;

  always_ff @(posedge clk) begin
    lo_enable     <= access_enable;
    hi_enable     <= access_enable && access_decisions;
    macro_write   <= access_write;
    macro_address <= access_address;
    load_pending  <= trace_load;
    start_pending <= trace_start;
  end

  // Row layout
  logic [59:0]  lo_write;
  logic [59:0]  hi_write;
  logic [119:0] read_row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  lo_word;
  logic [63:0]  hi_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // The lo macro holds every parent, so a merge read clocks it alone. The hi
  // macro then keeps the row of its last access, and the decision bits of a
  // merge entry are never used.
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      lo_write[PARENT_LO + PARENT_W*j +: PARENT_W] = write_data[ENTRY_W*j + DECIDE_W +: PARENT_W];
      read_row[ENTRY_W*j + DECIDE_W +: PARENT_W]   = lo_word[PARENT_LO + PARENT_W*j +: PARENT_W];
      if (j < LO_DECIDE) begin
        lo_write[DECIDE_W*j +: DECIDE_W]   = write_data[ENTRY_W*j +: DECIDE_W];
        read_row[ENTRY_W*j +: DECIDE_W]    = lo_word[DECIDE_W*j +: DECIDE_W];
      end else begin
        hi_write[DECIDE_W*(j-LO_DECIDE) +: DECIDE_W] = write_data[ENTRY_W*j +: DECIDE_W];
        read_row[ENTRY_W*j +: DECIDE_W]              = hi_word[DECIDE_W*(j-LO_DECIDE) +: DECIDE_W];
      end
    end
  end

  // Each macro is clocked only at the edges that access it, since each macro
  // clock edge costs the same power whether it accesses or not
  logic lo_clock;
  logic hi_clock;

  dfse_clock_gate u_lo_gate (
    .clk         (clk),
    .enable      (lo_enable),
    .test_enable (scan_en),
    .gated_clk   (lo_clock)
  );

  dfse_clock_gate u_hi_gate (
    .clk         (clk),
    .enable      (hi_enable),
    .test_enable (scan_en),
    .gated_clk   (hi_clock)
  );

  dfse_sram_256x64 u_lo (
    .clk   (lo_clock),
    .ce    (lo_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata ({4'd0, lo_write}),
    .rdata (lo_word)
  );

  dfse_sram_256x64 u_hi (
    .clk   (hi_clock),
    .ce    (hi_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata ({4'd0, hi_write}),
    .rdata (hi_word)
  );

  // ---------------------------------------------------------------------------
  // Pointer select
  // ---------------------------------------------------------------------------

  logic       read_done;
  logic       load;
  logic [2:0] start;

  always_ff @(posedge clk) begin
    read_done <= lo_enable && !macro_write;
    load      <= load_pending;
    start     <= start_pending;
  end

  // The row arrives from the macros 240 ps into the cycle, and the chosen
  // entry's parent selects the next one, so this loop stays inside the bank.
  logic [2:0] pointer;

  assign pointer = load ? start : entry[ENTRY_W-1 -: 3];

  always_ff @(posedge clk) begin
    if (read_done) begin
      entry <= read_row[ENTRY_W*pointer +: ENTRY_W];
    end
  end

endmodule
