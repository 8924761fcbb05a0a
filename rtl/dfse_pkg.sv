// =============================================================================
// dfse_pkg.sv
// Detector constants and trellis tables
// =============================================================================

package dfse_pkg;

  // ---------------------------------------------------------------------------
  // Widths
  // ---------------------------------------------------------------------------

  localparam int PAIRS      = 4;
  localparam int TAPS       = 3;
  localparam int BRANCHES   = 4;
  localparam int SAMPLE_W   = 8;
  localparam int STATE_W    = 3;
  localparam int LEVEL_W    = 3;
  localparam int DECISION_W = PAIRS * LEVEL_W;
  localparam int METRIC_W   = 11;
  localparam int FILTER_W   = 11;
  localparam int ERROR_W    = 7;
  localparam int SQUARE_W   = 8;
  localparam int SUM_W      = 10;
  localparam int SLICE_W    = PAIRS * 3;

  // ---------------------------------------------------------------------------
  // Values and codes
  // ---------------------------------------------------------------------------

  localparam logic [METRIC_W-1:0]   METRIC_MAX    = '1;
  localparam int                    LEVEL_STEP    = 32;
  localparam int                    ERROR_MAX     = 63;
  localparam logic [LEVEL_W-1:0]    IDLE_LEVEL    = 3'b100;
  localparam logic [DECISION_W-1:0] IDLE_DECISION = {PAIRS{IDLE_LEVEL}};

  // ---------------------------------------------------------------------------
  // Trellis code
  // ---------------------------------------------------------------------------

  function automatic logic [2:0] pick_subset(input logic [1:0] branch,
                                             input logic [2:0] subset0,
                                             input logic [2:0] subset1,
                                             input logic [2:0] subset2,
                                             input logic [2:0] subset3);
    unique case (branch)
      2'd0:    return subset0;
      2'd1:    return subset1;
      2'd2:    return subset2;
      default: return subset3;
    endcase
  endfunction

  // Subset carried by each branch of each state
  function automatic logic [2:0] branch_subset(input logic [STATE_W-1:0] state,
                                               input logic [1:0]         branch);
    unique case (state)
      3'd0:    return pick_subset(branch, 3'd0, 3'd2, 3'd4, 3'd6);
      3'd1:    return pick_subset(branch, 3'd1, 3'd3, 3'd5, 3'd7);
      3'd2:    return pick_subset(branch, 3'd2, 3'd0, 3'd6, 3'd4);
      3'd3:    return pick_subset(branch, 3'd3, 3'd1, 3'd7, 3'd5);
      3'd4:    return pick_subset(branch, 3'd4, 3'd6, 3'd0, 3'd2);
      3'd5:    return pick_subset(branch, 3'd5, 3'd7, 3'd1, 3'd3);
      3'd6:    return pick_subset(branch, 3'd6, 3'd4, 3'd2, 3'd0);
      default: return pick_subset(branch, 3'd7, 3'd5, 3'd3, 3'd1);
    endcase
  endfunction

  // Branch of a state that carries a subset of the state's parity
  function automatic logic [1:0] subset_branch(input logic [STATE_W-1:0] state,
                                               input logic [2:0]         subset);
    logic [1:0] found;

    found = 2'd0;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      if (branch_subset(state, 2'(branch)) == subset) begin
        found = 2'(branch);
      end
    end
    return found;
  endfunction

  function automatic logic [STATE_W-1:0] next_state(input logic [STATE_W-1:0] state,
                                                    input logic [1:0]         branch);
    return STATE_W'(4 * (int'(state) % 2) + int'(branch));
  endfunction

  // Pattern of a subset, bit p set where pair p takes 1D subset B
  function automatic logic [PAIRS-1:0] subset_pattern(input logic [2:0] subset);
    unique case (subset)
      3'd0:    return 4'b0000;
      3'd1:    return 4'b1000;
      3'd2:    return 4'b1100;
      3'd3:    return 4'b0100;
      3'd4:    return 4'b0110;
      3'd5:    return 4'b1110;
      3'd6:    return 4'b1010;
      default: return 4'b0010;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Slicer levels
  // ---------------------------------------------------------------------------

  // A slice code holds {A negative, A nonzero, B negative} for each pair,
  // pair A in bits 2:0, and stands for both nearest levels of the pair.
  function automatic logic [DECISION_W-1:0] slice_decision(input logic [SLICE_W-1:0] slice,
                                                           input logic [PAIRS-1:0]   pattern);
    logic [DECISION_W-1:0] decision;

    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pattern[pair]) begin
        decision[LEVEL_W*pair +: LEVEL_W] = {slice[3*pair], slice[3*pair], 1'b1};
      end else begin
        decision[LEVEL_W*pair +: LEVEL_W] = {slice[3*pair+2], slice[3*pair+1], 1'b0};
      end
    end
    return decision;
  endfunction

endpackage
