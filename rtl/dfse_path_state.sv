// =============================================================================
// dfse_path_state.sv
// Survivor gather, normalization and history row
// =============================================================================

module dfse_path_state
  import dfse_pkg::*;
#(
  parameter int M = 8
) (
  input  logic                                                clk,
  input  logic                                                rst_n,

  input  logic                                                s2_run,
  input  logic                                                s2_first,
  input  logic                                                s2_start,
  input  logic                                                s2_proc,
  input  logic [2:0]                                          s2_slot,
  input  logic [M-1:0][STATE_W-1:0]                           s2_state,
  input  logic [M-1:0][DECISION_W-1:0]                        s2_h1,
  input  logic [M-1:0][DECISION_W-1:0]                        s2_h2,
  input  logic [M-1:0][SLICE_W-1:0]                           s2_slice,
  input  logic [BRANCHES*M-1:0]                               cand_complement,
  input  logic [M-1:0][METRIC_W+$clog2(BRANCHES*M)-1:0]       best_key,

  output logic [M-1:0][STATE_W-1:0]                           path_state,
  output logic [M-1:1][METRIC_W-1:0]                          path_metric,
  output logic [M-1:0][DECISION_W-1:0]                        path_h1,
  output logic [M-1:0][DECISION_W-1:0]                        path_h2,
  output logic [M-1:0][DECISION_W-1:0]                        path_h3,

  output logic                                                row_valid,
  output logic                                                row_first,
  output logic [2:0]                                          row_port,
  output logic [M*(DECISION_W+$clog2(M))-1:0]                 row_data,

  output logic                                                tent_valid,
  output logic [2:0]                                          tent_port,
  output logic [DECISION_W-1:0]                               tent_data
);

  localparam int PARENT_W = $clog2(M);
  localparam int INDEX_W  = $clog2(BRANCHES * M);
  localparam int KEY_W    = METRIC_W + INDEX_W;
  localparam int ENTRY_W  = DECISION_W + PARENT_W;

  if (M != 8) begin : g_only_m8
    $fatal(1, "dfse_path_state: only M = 8 is built, any other M is an architecture change");
  end

  // ---------------------------------------------------------------------------
  // Stages 3 to 7: survivors and control beside the network
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                         run;
    logic                         first;
    logic                         start;
    logic                         proc;
    logic [2:0]                   slot;
  } control_t;

  typedef struct packed {
    logic [M-1:0][STATE_W-1:0]    state;
    logic [M-1:0][DECISION_W-1:0] h1;
    logic [M-1:0][DECISION_W-1:0] h2;
    logic [M-1:0][SLICE_W-1:0]    slice;
    logic [BRANCHES*M-1:0]        complement;
  } carry_t;

  control_t [7:3] stage_control;
  carry_t   [7:3] stage_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_control <= '0;
    end else begin
      stage_control[3] <= '{run: s2_run, first: s2_first, start: s2_start, proc: s2_proc, slot: s2_slot};
      for (int stage = 4; stage <= 7; stage++) begin
        stage_control[stage] <= stage_control[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_carry[3] <= '{state:      s2_state,
                        h1:         s2_h1,
                        h2:         s2_h2,
                        slice:      s2_slice,
                        complement: cand_complement};
    for (int stage = 4; stage <= 7; stage++) begin
      stage_carry[stage] <= stage_carry[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 8: gather by candidate index
  // ---------------------------------------------------------------------------

  control_t                     control;
  carry_t                       carry;
  logic [M-1:0][STATE_W-1:0]    new_state;
  logic [M-1:0][DECISION_W-1:0] new_h1;
  logic [M-1:0][DECISION_W-1:0] new_h2;
  logic [M-1:0][DECISION_W-1:0] new_h3;
  logic [M-1:0][ENTRY_W-1:0]    new_entry;

  assign control = stage_control[7];
  assign carry   = stage_carry[7];

  always_comb begin
    logic [INDEX_W-1:0]    index;
    logic [PARENT_W-1:0]   parent;
    logic [1:0]            branch;
    logic [STATE_W-1:0]    parent_state;
    logic [PAIRS-1:0]      pattern;
    logic [DECISION_W-1:0] decision;

    for (int j = 0; j < M; j++) begin
      index         = best_key[j][INDEX_W-1:0];
      parent        = index[INDEX_W-1:2];
      branch        = index[1:0];
      parent_state  = carry.state[parent];
      pattern       = subset_pattern(branch_subset(parent_state, branch)) ^ {PAIRS{carry.complement[index]}};
      decision      = slice_decision(carry.slice[parent], pattern);

      // Extended survivors, or the held ones in their own order. A start
      // sample points every entry at the best survivor held before it.
      if (control.proc) begin
        new_state[j] = next_state(parent_state, branch);
        new_h1[j]    = decision;
        new_h2[j]    = carry.h1[parent];
        new_h3[j]    = carry.h2[parent];
        new_entry[j] = {control.start ? PARENT_W'(0) : parent, decision};
      end else begin
        new_state[j] = parent_state;
        new_h1[j]    = carry.h1[parent];
        new_h2[j]    = carry.h2[parent];
        new_h3[j]    = carry.slice[parent];
        new_entry[j] = {PARENT_W'(j), IDLE_DECISION};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 8 registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    path_state <= new_state;
    path_h1    <= new_h1;
    path_h2    <= new_h2;
    path_h3    <= new_h3;
    row_data   <= new_entry;
    tent_data  <= control.proc ? new_h1[0] : '0;
  end

  // Survivor 0 has metric 0 after every pass, so only the others are stored.
  always_ff @(posedge clk) begin
    for (int j = 1; j < M; j++) begin
      path_metric[j] <= best_key[j][KEY_W-1:INDEX_W] - best_key[0][KEY_W-1:INDEX_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid  <= 1'b0;
      row_first  <= 1'b0;
      row_port   <= '0;
      tent_valid <= 1'b0;
      tent_port  <= '0;
    end else begin
      row_valid  <= control.run;
      row_first  <= control.first;
      row_port   <= control.slot;
      tent_valid <= control.proc;
      tent_port  <= control.proc ? control.slot : '0;
    end
  end

endmodule
