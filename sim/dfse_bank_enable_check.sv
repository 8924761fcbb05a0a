// =============================================================================
// dfse_bank_enable_check.sv
// History bank clock gates held to the schedule
// =============================================================================

`timescale 1ns/1ps

module dfse_bank_enable_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,

  // Schedule counters of the row on row_*
  input logic       row_valid,
  input logic [1:0] period,
  input logic [7:0] cycle,
  input logic [1:0] begun,

  // Clock gate of each bank pair
  input logic [3:0] enable,
  input logic [3:0] gated_clk
);

  localparam int         PAIRS        = 4;
  localparam logic [7:0] DECODE_START = 8'd112;

  // ---------------------------------------------------------------------------
  // Accesses of the schedule
  // ---------------------------------------------------------------------------

  // In period j, pair j mod 4 is written, pair j-1 is merge-read, pair j-2 is
  // decode-read from cycle Dd and pair j-3 until cycle Dd. Block j-1 is merged
  // only when block j-2 exists to be decoded, so nothing is read before the
  // third period, and the reads until Dd start in the fourth.
  logic [PAIRS-1:0] scheduled;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      case (2'(period - 2'(pair)))
        2'd0:    scheduled[pair] = row_valid;
        2'd1:    scheduled[pair] = begun >= 2'd2;
        2'd2:    scheduled[pair] = begun >= 2'd2 && cycle >= DECODE_START;
        2'd3:    scheduled[pair] = begun == 2'd3 && cycle < DECODE_START;
        default: scheduled[pair] = 1'bx;
      endcase
    end
  end

  // The request of one cycle sets the enable at the next edge, and the gate
  // passes the edge after that.
  logic [PAIRS-1:0] expected;
  logic [PAIRS-1:0] passed;

  always_ff @(posedge clk) begin
    expected <= scheduled;
    passed   <= enable | {PAIRS{scan_en}};
  end

  // ---------------------------------------------------------------------------
  // Reset allowance
  // ---------------------------------------------------------------------------

  // Edge d is the first at which rst_n is sampled low. The gate may still pass
  // accesses requested before the core reset, up to edge d+3, and must be
  // closed from edge d+4 for as long as rst_n stays low. At power-up the
  // enable is unknown until then, so the schedule is held from that edge of
  // the first reset on.
  localparam int CLOSED_AFTER = 4;

  int   low_edges = 0;
  logic settled   = 1'b0;
  logic closing;

  assign closing = !rst_n && low_edges >= CLOSED_AFTER;

  always_ff @(posedge clk) begin
    low_edges <= rst_n ? 0 : low_edges + 1;
    settled   <= settled || closing;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  int edges       = 0;
  int checked     = 0;
  int held_closed = 0;
  int failures    = 0;
  int accesses [PAIRS] = '{default: 0};

  always_ff @(posedge clk) begin
    edges <= edges + 1;
    if (settled) begin
      checked <= checked + 1;
    end
    if (closing) begin
      held_closed <= held_closed + 1;
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (settled && enable[pair] === 1'b1) begin
        accesses[pair] <= accesses[pair] + 1;
      end
    end

    enable_follows_schedule: assert property (@(posedge clk)
        settled |-> !$isunknown(expected[pair]) && enable[pair] === expected[pair])
      else begin
        failures++;
        $error("enable_follows_schedule: pair %0d clock gate enable %b, schedule %b (period %0d, cycle %0d, periods begun %0d)",
               pair, $sampled(enable[pair]), $sampled(expected[pair]), $past(period), $past(cycle), $past(begun));
      end

    enable_closed_in_reset: assert property (@(posedge clk)
        closing |-> enable[pair] === 1'b0)
      else begin
        failures++;
        $error("enable_closed_in_reset: pair %0d clock gate enable %b at edge d+%0d, rst_n sampled low from edge d",
               pair, $sampled(enable[pair]), $sampled(low_edges));
      end

    // The gated clock is sampled in its high phase, which holds the enable
    // that the gate latched before the rising edge.
    gated_clock_follows_enable: assert property (@(negedge clk)
        settled |-> gated_clk[pair] === passed[pair])
      else begin
        failures++;
        $error("gated_clock_follows_enable: pair %0d gated clock %b after an edge with enable %b",
               pair, $sampled(gated_clk[pair]), $sampled(passed[pair]));
      end
  end

  final begin
    $display("BANK ENABLES edges %0d checked %0d held_closed %0d accesses %0d %0d %0d %0d failures %0d",
             edges, checked, held_closed, accesses[0], accesses[1], accesses[2], accesses[3], failures);
  end

endmodule

// The check reaches into the history, so it is bound only by the project's
// own simulation and never by the sign-off bench.
bind dfse dfse_bank_enable_check bank_enable_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .row_valid (u_history.row_valid),
  .period    (u_history.period_now),
  .cycle     (u_history.period_cycle),
  .begun     (u_history.period_count),
  .enable    ({u_history.u_bank3.u_gate.enable, u_history.u_bank2.u_gate.enable,
               u_history.u_bank1.u_gate.enable, u_history.u_bank0.u_gate.enable}),
  .gated_clk ({u_history.u_bank3.u_gate.gated_clk, u_history.u_bank2.u_gate.gated_clk,
               u_history.u_bank1.u_gate.gated_clk, u_history.u_bank0.u_gate.gated_clk})
);
