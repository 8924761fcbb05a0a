// =============================================================================
// dfse_bank_enable_check.sv
// SRAM clock gates held to the schedule
// =============================================================================

`timescale 1ns/1ps

module dfse_bank_enable_check (
  input logic        clk,
  input logic        rst_core_n,
  input logic        scan_en,

  // Schedule counters of the row on row_*
  input logic        row_valid,
  input logic [1:0]  period,
  input logic [7:0]  cycle,
  input logic [1:0]  begun,

  // Decode writes into the reorder buffer
  input logic        order_write,

  // Gates, lo of pairs 0 to 3, hi of pairs 0 to 3, reorder macros 0 and 1
  input logic [9:0]  enable,
  input logic [9:0]  gated_clk,
  input logic [9:0]  macro_clk
);

  localparam int         PAIRS        = 4;
  localparam int         BUFFERS      = 2;
  localparam int         GATES        = 2 * PAIRS + BUFFERS;
  localparam int         FIRST_HI     = PAIRS;
  localparam int         FIRST_BUFFER = 2 * PAIRS;
  localparam logic [7:0] DECODE_START = 8'd112;
  localparam int         WINDOW       = 256;

  function automatic string gate_name(int gate);
    if (gate < FIRST_HI) begin
      return $sformatf("pair %0d lo", gate);
    end
    if (gate < FIRST_BUFFER) begin
      return $sformatf("pair %0d hi", gate - FIRST_HI);
    end
    return $sformatf("reorder macro %0d", gate - FIRST_BUFFER);
  endfunction

  function automatic string window_text(int cycles);
    if (cycles < 0) begin
      return "before the first decode write";
    end
    return $sformatf("window %0d, slot %0d", cycles / WINDOW, cycles % WINDOW);
  endfunction

  // ---------------------------------------------------------------------------
  // History accesses
  // ---------------------------------------------------------------------------

  // In period j, pair j mod 4 is written, pair j-1 is merge-read, pair j-2 is
  // decode-read from cycle Dd and pair j-3 until cycle Dd. Block j-1 is merged
  // only when block j-2 exists to be decoded, so nothing is read before the
  // third period, and the reads until Dd start in the fourth. The merge reads
  // take parents alone, which the lo macro holds.
  logic [PAIRS-1:0] writing;
  logic [PAIRS-1:0] merging;
  logic [PAIRS-1:0] decoding;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      writing[pair]  = 1'b0;
      merging[pair]  = 1'b0;
      decoding[pair] = 1'b0;
      case (2'(period - 2'(pair)))
        2'd0: writing[pair]  = row_valid;
        2'd1: merging[pair]  = begun >= 2'd2;
        2'd2: decoding[pair] = begun >= 2'd2 && cycle >= DECODE_START;
        2'd3: decoding[pair] = begun == 2'd3 && cycle < DECODE_START;
        default: begin
          writing[pair]  = 1'bx;
          merging[pair]  = 1'bx;
          decoding[pair] = 1'bx;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Reorder windows
  // ---------------------------------------------------------------------------

  // The count follows the synchronized core reset rather than rst_n, because
  // a pulse while clk is stopped is never sampled at a clk edge, and the core
  // still takes it from the synchronizer once clk runs again.
  logic core_reset;

  assign core_reset = rst_core_n === 1'b0;

  // Decode writes run without a gap once the first of them after the core
  // reset opens window 0 (block 0, port 0, position 31), so cycle n after that
  // write is slot n mod 256 of window n / 256. Window w writes macro w mod 2
  // at slot i with position 31 - i mod 32 of port i / 32, and from window 1
  // reads the other macro at slot i with position i / 8 of port i mod 8. A row
  // holds an even and an odd position, so a macro is enabled at the even
  // positions alone.
  int order_cycles = -1;
  int order_now;
  int window;
  int slot;
  int write_position;
  int read_position;

  assign order_now      = order_cycles >= 0 ? order_cycles : (order_write === 1'b1 ? 0 : -1);
  assign window         = order_now / WINDOW;
  assign slot           = order_now % WINDOW;
  assign write_position = 31 - slot % 32;
  assign read_position  = slot / 8;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      order_cycles <= -1;
    end else begin
      order_cycles <= order_now >= 0 ? order_now + 1 : -1;
    end
  end

  logic [BUFFERS-1:0] buffering;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (order_now < 0) begin
        buffering[buffer] = 1'b0;
      end else if (window % BUFFERS == buffer) begin
        buffering[buffer] = order_write && write_position % 2 == 0;
      end else begin
        buffering[buffer] = window >= 1 && read_position % 2 == 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Expected enables
  // ---------------------------------------------------------------------------

  // The request of one cycle sets the enable at the next edge, and the gate
  // passes the edge after that.
  logic [GATES-1:0] scheduled;
  logic [GATES-1:0] expected;
  logic [GATES-1:0] passed;

  assign scheduled = {buffering, writing | decoding, writing | merging | decoding};

  always_ff @(posedge clk) begin
    expected <= scheduled;
    passed   <= enable | {GATES{scan_en}};
  end

  // ---------------------------------------------------------------------------
  // Reset allowance
  // ---------------------------------------------------------------------------

  // The core takes its reset at the edges that sample the synchronized reset
  // low, from d+2. The gate may still pass accesses requested before that, up
  // to edge d+3, and must be closed from the third such edge for as long as
  // the core is held. At power-up the enable is unknown until then, so the
  // schedule is held from that edge of the first reset on.
  localparam int CLOSED_AFTER = 2;

  int   low_edges = 0;
  logic settled   = 1'b0;
  logic closing;

  assign closing = core_reset && low_edges >= CLOSED_AFTER;

  always_ff @(posedge clk) begin
    low_edges <= core_reset ? low_edges + 1 : 0;
    settled   <= settled || closing;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  int edges       = 0;
  int checked     = 0;
  int held_closed = 0;
  int failures    = 0;
  int accesses [GATES] = '{default: 0};

  always_ff @(posedge clk) begin
    edges <= edges + 1;
    if (settled) begin
      checked <= checked + 1;
    end
    if (closing) begin
      held_closed <= held_closed + 1;
    end
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    always_ff @(posedge clk) begin
      if (settled && enable[gate] === 1'b1) begin
        accesses[gate] <= accesses[gate] + 1;
      end
    end

    if (gate < FIRST_BUFFER) begin : g_history
      enable_follows_schedule: assert property (@(posedge clk)
          settled |-> !$isunknown(expected[gate]) && enable[gate] === expected[gate])
        else begin
          failures++;
          $error("enable_follows_schedule: %s clock gate enable %b, schedule %b (period %0d, cycle %0d, periods begun %0d)",
                 gate_name(gate), $sampled(enable[gate]), $sampled(expected[gate]),
                 $past(period), $past(cycle), $past(begun));
        end
    end else begin : g_reorder
      reorder_enable_follows_windows: assert property (@(posedge clk)
          settled |-> !$isunknown(expected[gate]) && enable[gate] === expected[gate])
        else begin
          failures++;
          $error("reorder_enable_follows_windows: %s clock gate enable %b, schedule %b (%s)",
                 gate_name(gate), $sampled(enable[gate]), $sampled(expected[gate]), window_text($past(order_now)));
        end
    end

    enable_closed_in_reset: assert property (@(posedge clk)
        closing |-> enable[gate] === 1'b0)
      else begin
        failures++;
        $error("enable_closed_in_reset: %s clock gate enable %b at edge d+%0d, the core held from edge d+2",
               gate_name(gate), $sampled(enable[gate]), $sampled(low_edges) + 2);
      end

    // The clocks are sampled in their high phase, which holds the enable
    // that the gate latched before the rising edge. The macro must take the
    // gated clock itself.
    gated_clock_follows_enable: assert property (@(negedge clk)
        settled |-> gated_clk[gate] === passed[gate] && macro_clk[gate] === gated_clk[gate])
      else begin
        failures++;
        $error("gated_clock_follows_enable: %s gated clock %b and macro clock %b after an edge with enable %b",
               gate_name(gate), $sampled(gated_clk[gate]), $sampled(macro_clk[gate]), $sampled(passed[gate]));
      end
  end

  final begin
    $display("BANK ENABLES edges %0d checked %0d held_closed %0d lo %0d %0d %0d %0d hi %0d %0d %0d %0d reorder %0d %0d failures %0d",
             edges, checked, held_closed, accesses[0], accesses[1], accesses[2], accesses[3],
             accesses[4], accesses[5], accesses[6], accesses[7], accesses[8], accesses[9], failures);
  end

endmodule

// The check reaches into the history and the reorder buffer, so it is bound
// only by the project's own simulation and never by the sign-off bench.
bind dfse dfse_bank_enable_check bank_enable_check (
  .clk         (clk),
  .rst_core_n  (rst_core_n),
  .scan_en     (scan_en),
  .row_valid   (u_history.row_valid),
  .period      (u_history.period_now),
  .cycle       (u_history.period_cycle),
  .begun       (u_history.period_count),
  .order_write (u_reorder.order_write),
  .enable      ({u_reorder.u_gate1.enable,              u_reorder.u_gate0.enable,
                 u_history.u_bank3.u_hi_gate.enable,    u_history.u_bank2.u_hi_gate.enable,
                 u_history.u_bank1.u_hi_gate.enable,    u_history.u_bank0.u_hi_gate.enable,
                 u_history.u_bank3.u_lo_gate.enable,    u_history.u_bank2.u_lo_gate.enable,
                 u_history.u_bank1.u_lo_gate.enable,    u_history.u_bank0.u_lo_gate.enable}),
  .gated_clk   ({u_reorder.u_gate1.gated_clk,           u_reorder.u_gate0.gated_clk,
                 u_history.u_bank3.u_hi_gate.gated_clk, u_history.u_bank2.u_hi_gate.gated_clk,
                 u_history.u_bank1.u_hi_gate.gated_clk, u_history.u_bank0.u_hi_gate.gated_clk,
                 u_history.u_bank3.u_lo_gate.gated_clk, u_history.u_bank2.u_lo_gate.gated_clk,
                 u_history.u_bank1.u_lo_gate.gated_clk, u_history.u_bank0.u_lo_gate.gated_clk}),
  .macro_clk   ({u_reorder.u_buf1.clk,                  u_reorder.u_buf0.clk,
                 u_history.u_bank3.u_hi.clk,            u_history.u_bank2.u_hi.clk,
                 u_history.u_bank1.u_hi.clk,            u_history.u_bank0.u_hi.clk,
                 u_history.u_bank3.u_lo.clk,            u_history.u_bank2.u_lo.clk,
                 u_history.u_bank1.u_lo.clk,            u_history.u_bank0.u_lo.clk})
);
