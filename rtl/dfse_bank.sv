// =============================================================================
// dfse_bank.sv
// History bank pair with its pointer select
// =============================================================================

module dfse_bank (
  input  logic         clk,
  input  logic         scan_en,

  // Access of the next cycle
  input  logic         access_enable,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic         trace_load,
  input  logic [2:0]   trace_start,

  // Row register of the history
  input  logic [119:0] write_data,

  // Selected entry {parent, decision}
  output logic [14:0]  entry
);

  localparam int ENTRY_W = 15;
  localparam int HALF_W  = 60;

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------

  logic       macro_enable;
  logic       macro_write;
  logic [7:0] macro_address;
  logic       load_pending;
  logic [2:0] start_pending;

  always_ff @(posedge clk) begin
    macro_enable  <= access_enable;
    macro_write   <= access_write;
    macro_address <= access_address;
    load_pending  <= trace_load;
    start_pending <= trace_start;
  end

  // Entries 0 to 3 in the lo macro and 4 to 7 in the hi macro. Bits 63:60
  // of each word are spare, written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  lo_word;
  logic [63:0]  hi_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [119:0] read_row;

  // The pair is clocked only at the edges that read or write it, since each
  // macro clock edge costs the same power whether it accesses or not
  logic macro_clock;

  dfse_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clock)
  );

  dfse_sram_256x64 u_lo (
    .clk   (macro_clock),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata ({4'd0, write_data[HALF_W-1:0]}),
    .rdata (lo_word)
  );

  dfse_sram_256x64 u_hi (
    .clk   (macro_clock),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata ({4'd0, write_data[2*HALF_W-1:HALF_W]}),
    .rdata (hi_word)
  );

  assign read_row = {hi_word[HALF_W-1:0], lo_word[HALF_W-1:0]};

  // ---------------------------------------------------------------------------
  // Pointer select
  // ---------------------------------------------------------------------------

  logic       read_done;
  logic       load;
  logic [2:0] start;

  always_ff @(posedge clk) begin
    read_done <= macro_enable && !macro_write;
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
