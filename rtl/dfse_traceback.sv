// =============================================================================
// dfse_traceback.sv
// Merge and decode engines
// =============================================================================

module dfse_traceback
  import dfse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,

  // Schedule
  input  logic [7:0]  period_cycle,
  input  logic [1:0]  period_count,

  // Read requests
  output logic        merge_read,
  output logic [7:0]  merge_address,
  output logic        merge_load,
  output logic        decode_read,
  output logic        decode_late,
  output logic [7:0]  decode_address,
  output logic        decode_load,
  output logic [2:0]  decode_start,

  // Selected entries
  input  logic [2:0]  merge_parent,
  input  logic [11:0] decode_decision,

  // Final decisions in decode order
  output logic        order_write,
  output logic        order_valid,
  output logic [11:0] order_decision
);

  localparam int RETURN_STAGES = 3;

  // Decode reads of a block start this many cycles into the period, which
  // places every final decision exactly 896 cycles after its capture.
  localparam logic [7:0] DECODE_START = 8'd112;

  // ---------------------------------------------------------------------------
  // Merge engine
  // ---------------------------------------------------------------------------

  // Block j-1 is merged in period j only when block j-2 exists to be decoded
  assign merge_read    = period_count[1];
  assign merge_address = {period_cycle[7:5], ~period_cycle[4:0]};
  assign merge_load    = period_cycle[4:0] == 5'd0;

  // ---------------------------------------------------------------------------
  // Decode engine
  // ---------------------------------------------------------------------------

  // Reads before DECODE_START finish the block begun in the previous period
  logic [7:0] decode_cycle;
  logic [2:0] start_survivor [8];

  assign decode_cycle   = period_cycle - DECODE_START;
  assign decode_late    = period_cycle < DECODE_START;
  assign decode_read    = decode_late ? (period_count == 2'd3) : period_count[1];
  assign decode_address = {decode_cycle[7:5], ~decode_cycle[4:0]};
  assign decode_load    = decode_cycle[4:0] == 5'd0;
  assign decode_start   = start_survivor[decode_cycle[7:5]];

  // ---------------------------------------------------------------------------
  // Entry return
  // ---------------------------------------------------------------------------

  logic       merge_done   [RETURN_STAGES];
  logic [2:0] merge_port   [RETURN_STAGES];
  logic       decode_done  [RETURN_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int stage = 0; stage < RETURN_STAGES; stage++) begin
        merge_done[stage]  <= 1'b0;
        decode_done[stage] <= 1'b0;
      end
    end else begin
      merge_done[0]  <= merge_read && (period_cycle[4:0] == 5'd31);
      decode_done[0] <= decode_read;
      for (int stage = 1; stage < RETURN_STAGES; stage++) begin
        merge_done[stage]  <= merge_done[stage-1];
        decode_done[stage] <= decode_done[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_port[0] <= period_cycle[7:5];
    for (int stage = 1; stage < RETURN_STAGES; stage++) begin
      merge_port[stage] <= merge_port[stage-1];
    end
  end

  // The parent read at position 0 starts the port's decode
  always_ff @(posedge clk) begin
    if (merge_done[RETURN_STAGES-1]) begin
      start_survivor[merge_port[RETURN_STAGES-1]] <= merge_parent;
    end
  end

  // ---------------------------------------------------------------------------
  // Final decisions
  // ---------------------------------------------------------------------------

  logic idle;

  always_comb begin
    idle = 1'b0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      idle = idle || (decode_decision[LEVEL_W*pair +: LEVEL_W] == IDLE_LEVEL);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      order_write <= 1'b0;
    end else begin
      order_write <= decode_done[RETURN_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    order_valid    <= !idle;
    order_decision <= decode_decision;
  end

endmodule
