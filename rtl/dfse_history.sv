// =============================================================================
// dfse_history.sv
// History schedule, bank rotation and bank access
// =============================================================================

module dfse_history (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // History row from stage 8
  input  logic         row_valid,
  input  logic         row_first,
  input  logic [2:0]   row_port,
  input  logic [119:0] row_data,

  // Schedule
  output logic [7:0]   period_cycle,
  output logic [1:0]   period_count,

  // Read requests of the traceback
  input  logic         merge_read,
  input  logic [7:0]   merge_address,
  input  logic         merge_load,
  input  logic         decode_read,
  input  logic         decode_late,
  input  logic [7:0]   decode_address,
  input  logic         decode_load,
  input  logic [2:0]   decode_start,

  // Selected entries
  output logic [2:0]   merge_parent,
  output logic [11:0]  decode_decision
);

  localparam int BANKS = 4;

  // ---------------------------------------------------------------------------
  // Period and position counters
  // ---------------------------------------------------------------------------

  // The counters describe the row on row_*, which reaches its macro two edges
  // later. The count of periods begun before this one stops at 3.
  logic [7:0] cycle;
  logic [1:0] period;
  logic [1:0] count;
  logic [1:0] period_now;
  logic       period_end;

  assign period_cycle = row_first ? 8'd0 : cycle;
  assign period_now   = row_first ? 2'd0 : period;
  assign period_count = row_first ? 2'd0 : count;
  assign period_end   = period_cycle == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cycle  <= 8'd0;
      period <= 2'd0;
      count  <= 2'd0;
    end else if (row_valid) begin
      cycle  <= period_cycle + 8'd1;
      period <= period_now + 2'(period_end);
      count  <= period_count + 2'(period_end && (period_count != 2'd3));
    end
  end

  // ---------------------------------------------------------------------------
  // Row register
  // ---------------------------------------------------------------------------

  logic [119:0] write_data;

  always_ff @(posedge clk) begin
    write_data <= row_data;
  end

  // ---------------------------------------------------------------------------
  // Bank roles
  // ---------------------------------------------------------------------------

  logic [1:0] write_bank;
  logic [1:0] merge_bank;
  logic [1:0] decode_bank;
  logic [7:0] write_address;

  assign write_bank    = period_now;
  assign merge_bank    = period_now - 2'd1;
  assign decode_bank   = period_now - (decode_late ? 2'd3 : 2'd2);
  assign write_address = {row_port, period_cycle[7:3]};

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0] writer;
  logic [BANKS-1:0] access_enable;
  logic [BANKS-1:0] access_decisions;
  logic [7:0]       access_address [BANKS];
  logic [BANKS-1:0] trace_load;
  logic [2:0]       trace_start    [BANKS];
  logic [14:0]      entry          [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_access
    logic merger;
    logic decoder;

    assign writer[bank] = write_bank == 2'(bank);
    assign merger       = merge_bank == 2'(bank);
    assign decoder      = decode_bank == 2'(bank);

    assign access_enable[bank]    = (writer[bank] && row_valid) || (merger && merge_read) || (decoder && decode_read);
    assign access_decisions[bank] = (writer[bank] && row_valid) || (decoder && decode_read);
    assign access_address[bank]   = writer[bank] ? write_address : (merger ? merge_address : decode_address);
    assign trace_load[bank]       = merger ? merge_load : decode_load;
    assign trace_start[bank]      = merger ? 3'd0 : decode_start;
  end

  dfse_bank u_bank0 (
    .clk              (clk),
    .scan_en          (scan_en),
    .access_enable    (access_enable[0]),
    .access_decisions (access_decisions[0]),
    .access_write     (writer[0]),
    .access_address   (access_address[0]),
    .trace_load       (trace_load[0]),
    .trace_start      (trace_start[0]),
    .write_data       (write_data),
    .entry            (entry[0])
  );

  dfse_bank u_bank1 (
    .clk              (clk),
    .scan_en          (scan_en),
    .access_enable    (access_enable[1]),
    .access_decisions (access_decisions[1]),
    .access_write     (writer[1]),
    .access_address   (access_address[1]),
    .trace_load       (trace_load[1]),
    .trace_start      (trace_start[1]),
    .write_data       (write_data),
    .entry            (entry[1])
  );

  dfse_bank u_bank2 (
    .clk              (clk),
    .scan_en          (scan_en),
    .access_enable    (access_enable[2]),
    .access_decisions (access_decisions[2]),
    .access_write     (writer[2]),
    .access_address   (access_address[2]),
    .trace_load       (trace_load[2]),
    .trace_start      (trace_start[2]),
    .write_data       (write_data),
    .entry            (entry[2])
  );

  dfse_bank u_bank3 (
    .clk              (clk),
    .scan_en          (scan_en),
    .access_enable    (access_enable[3]),
    .access_decisions (access_decisions[3]),
    .access_write     (writer[3]),
    .access_address   (access_address[3]),
    .trace_load       (trace_load[3]),
    .trace_start      (trace_start[3]),
    .write_data       (write_data),
    .entry            (entry[3])
  );

  // ---------------------------------------------------------------------------
  // Entry return
  // ---------------------------------------------------------------------------

  // Bank numbers follow the request to the entry registers, three edges on
  logic [1:0] merge_source  [3];
  logic [1:0] decode_source [3];

  always_ff @(posedge clk) begin
    merge_source[0]  <= merge_bank;
    decode_source[0] <= decode_bank;
    for (int stage = 1; stage < 3; stage++) begin
      merge_source[stage]  <= merge_source[stage-1];
      decode_source[stage] <= decode_source[stage-1];
    end
  end

  assign merge_parent    = entry[merge_source[2]][14:12];
  assign decode_decision = entry[decode_source[2]][11:0];

endmodule
