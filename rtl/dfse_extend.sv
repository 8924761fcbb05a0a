// =============================================================================
// dfse_extend.sv
// Path extension, recursion stages 1 to 3
// =============================================================================

module dfse_extend
  import dfse_pkg::*;
#(
  parameter int M = 8
) (
  input  logic                                         clk,
  input  logic                                         rst_n,

  input  logic                                         s0_run,
  input  logic                                         s0_first,
  input  logic                                         s0_proc,
  input  logic                                         s0_fresh,
  input  logic [2:0]                                   s0_slot,
  input  logic [PAIRS*SAMPLE_W-1:0]                    s0_data,
  input  logic [TAPS*PAIRS*SAMPLE_W-1:0]               s0_taps,

  input  logic [M-1:0][STATE_W-1:0]                    path_state,
  input  logic [M-1:1][METRIC_W-1:0]                   path_metric,
  input  logic [M-1:0][DECISION_W-1:0]                 path_h1,
  input  logic [M-1:0][DECISION_W-1:0]                 path_h2,
  input  logic [M-1:0][DECISION_W-1:0]                 path_h3,

  output logic [BRANCHES*M-1:0][METRIC_W+$clog2(BRANCHES*M)-1:0] cand_key,
  output logic [BRANCHES*M-1:0]                        cand_complement,

  output logic                                         s2_run,
  output logic                                         s2_first,
  output logic                                         s2_start,
  output logic                                         s2_proc,
  output logic [2:0]                                   s2_slot,
  output logic [M-1:0][STATE_W-1:0]                    s2_state,
  output logic [M-1:0][DECISION_W-1:0]                 s2_h1,
  output logic [M-1:0][DECISION_W-1:0]                 s2_h2,
  output logic [M-1:0][SLICE_W-1:0]                    s2_slice
);

  localparam int PARENT_W = $clog2(M);

  if (M != 8) begin : g_only_m8
    $fatal(1, "dfse_extend: only M = 8 is built, any other M is an architecture change");
  end

  // ---------------------------------------------------------------------------
  // Stage 1: feedback filter, slicer and errors
  // ---------------------------------------------------------------------------

  localparam int TERM_W = SAMPLE_W + 2;

  // Feedback term -c h for a level h of -2 to +2
  function automatic logic signed [TERM_W-1:0] feedback_term(input logic signed [TERM_W-1:0] tap,
                                                             input logic signed [TERM_W-1:0] negated,
                                                             input logic [LEVEL_W-1:0]       level);
    unique case (level)
      3'b001:  return negated;
      3'b010:  return negated <<< 1;
      3'b111:  return tap;
      3'b110:  return tap <<< 1;
      default: return '0;
    endcase
  endfunction

  function automatic logic signed [ERROR_W-1:0] limit_error(input logic                      above,
                                                            input logic                      below,
                                                            input logic signed [ERROR_W-1:0] wrapped);
    if (above) begin
      return ERROR_W'(ERROR_MAX);
    end else if (below) begin
      return ERROR_W'(-ERROR_MAX);
    end
    return wrapped;
  endfunction

  logic                                          start;
  logic [TAPS-1:0][PAIRS-1:0][TERM_W-1:0]        tap;
  logic [TAPS-1:0][PAIRS-1:0][TERM_W-1:0]        tap_negated;
  logic [M-1:0][STATE_W-1:0]                     entry_state;
  logic [M-1:1][METRIC_W-1:0]                    entry_metric;
  logic [M-1:0][DECISION_W-1:0]                  entry_h1;
  logic [M-1:0][DECISION_W-1:0]                  entry_h2;
  logic [M-1:0][PAIRS-1:0][ERROR_W-1:0]          error_a;
  logic [M-1:0][PAIRS-1:0][ERROR_W-1:0]          error_b;
  logic [M-1:0][SLICE_W-1:0]                     slice;

  assign start = s0_proc & s0_fresh;

  // Start state or held survivors, survivor 0 without a metric
  always_comb begin
    for (int i = 0; i < M; i++) begin
      if (start) begin
        entry_state[i] = STATE_W'(i);
        entry_h1[i]    = '0;
        entry_h2[i]    = '0;
      end else begin
        entry_state[i] = path_state[i];
        entry_h1[i]    = path_h1[i];
        entry_h2[i]    = path_h2[i];
      end
    end

    for (int i = 1; i < M; i++) begin
      entry_metric[i] = start ? ((i < 8) ? '0 : METRIC_MAX) : path_metric[i];
    end
  end

  // Duplicates of a survivor ahead. The start state has none below M = 9,
  // so only held survivors are compared.
  logic [M-1:1] duplicate;

  always_comb begin
    for (int i = 1; i < M; i++) begin
      duplicate[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        duplicate[i] |= (path_state[i] == path_state[j]) &&
                        (path_h1[i] == path_h1[j]) &&
                        (path_h2[i] == path_h2[j]) &&
                        (path_h3[i] == path_h3[j]);
      end
      duplicate[i] &= s0_proc & !start;
    end
  end

  // The start state has no decisions, so the filter takes zero taps instead.
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        tap[k][pair]         = start ? '0 : TERM_W'(signed'(s0_taps[PAIRS*SAMPLE_W*k + SAMPLE_W*pair +: SAMPLE_W]));
        tap_negated[k][pair] = -tap[k][pair];
      end
    end
  end

  // Filter and slicer for each survivor and pair. The errors are formed in
  // 7 bits, and the clip limits are read on the corrected sample itself.
  always_comb begin
    logic signed [FILTER_W-1:0] corrected;
    logic                       a_negative;
    logic                       a_nonzero;
    logic                       b_negative;
    logic signed [ERROR_W-1:0]  offset_a;
    logic signed [ERROR_W-1:0]  offset_b;

    for (int i = 0; i < M; i++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        corrected = FILTER_W'(signed'(s0_data[SAMPLE_W*pair +: SAMPLE_W]))
                  + FILTER_W'(feedback_term(tap[0][pair], tap_negated[0][pair], path_h1[i][LEVEL_W*pair +: LEVEL_W]))
                  + FILTER_W'(feedback_term(tap[1][pair], tap_negated[1][pair], path_h2[i][LEVEL_W*pair +: LEVEL_W]))
                  + FILTER_W'(feedback_term(tap[2][pair], tap_negated[2][pair], path_h3[i][LEVEL_W*pair +: LEVEL_W]));

        a_negative = corrected < FILTER_W'(-LEVEL_STEP);
        a_nonzero  = a_negative | (corrected >= FILTER_W'(LEVEL_STEP));
        b_negative = corrected < 0;

        if (!a_nonzero) begin
          offset_a = '0;
        end else if (a_negative) begin
          offset_a = ERROR_W'(-2 * LEVEL_STEP);
        end else begin
          offset_a = ERROR_W'(2 * LEVEL_STEP);
        end
        offset_b = b_negative ? ERROR_W'(-LEVEL_STEP) : ERROR_W'(LEVEL_STEP);

        error_a[i][pair]      = limit_error(corrected > FILTER_W'(ERROR_MAX + 2 * LEVEL_STEP),
                                            corrected < FILTER_W'(-ERROR_MAX - 2 * LEVEL_STEP),
                                            ERROR_W'(corrected) - offset_a);
        error_b[i][pair]      = limit_error(corrected > FILTER_W'(ERROR_MAX + LEVEL_STEP),
                                            corrected < FILTER_W'(-ERROR_MAX - LEVEL_STEP),
                                            ERROR_W'(corrected) - offset_b);
        slice[i][3*pair +: 3] = {a_negative, a_nonzero, b_negative};
      end
    end
  end

  logic                                    s1_run;
  logic                                    s1_first;
  logic                                    s1_start;
  logic                                    s1_proc;
  logic [2:0]                              s1_slot;
  logic [M-1:0][STATE_W-1:0]               s1_state;
  logic [M-1:1][METRIC_W-1:0]              s1_metric;
  logic [M-1:0][DECISION_W-1:0]            s1_h1;
  logic [M-1:0][DECISION_W-1:0]            s1_h2;
  logic [M-1:0][SLICE_W-1:0]               s1_slice;
  logic [M-1:0][PAIRS-1:0][ERROR_W-1:0]    s1_error_a;
  logic [M-1:0][PAIRS-1:0][ERROR_W-1:0]    s1_error_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_run   <= 1'b0;
      s1_first <= 1'b0;
      s1_start <= 1'b0;
      s1_proc  <= 1'b0;
      s1_slot  <= '0;
    end else begin
      s1_run   <= s0_run;
      s1_first <= s0_first;
      s1_start <= start;
      s1_proc  <= s0_proc;
      s1_slot  <= s0_slot;
    end
  end

  // An idle slot has no use for the slicer, so its h3 rides in that field. A
  // removed duplicate takes the saturated metric, so its candidates saturate.
  always_ff @(posedge clk) begin
    s1_state   <= entry_state;
    for (int i = 1; i < M; i++) begin
      s1_metric[i] <= duplicate[i] ? METRIC_MAX : entry_metric[i];
    end
    s1_h1      <= entry_h1;
    s1_h2      <= entry_h2;
    s1_slice   <= s0_proc ? slice : path_h3;
    s1_error_a <= error_a;
    s1_error_b <= error_b;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: squared errors and 4D sums
  // ---------------------------------------------------------------------------

  function automatic logic [SQUARE_W-1:0] error_square(input logic signed [ERROR_W-1:0] error);
    logic signed [2*ERROR_W-1:0] product;

    product = (2 * ERROR_W)'(error) * (2 * ERROR_W)'(error);
    return SQUARE_W'(product >> 4);
  endfunction

  // Position g of survivor i holds subset D(2g + parity of the survivor's state).
  logic [M-1:0][BRANCHES-1:0][SUM_W-1:0]   pattern_sum;
  logic [M-1:0][BRANCHES-1:0][SUM_W-1:0]   complement_sum;

  always_comb begin
    logic [PAIRS-1:0][SQUARE_W-1:0] square_a;
    logic [PAIRS-1:0][SQUARE_W-1:0] square_b;
    logic [3:0][SUM_W-2:0]          front_sum;
    logic [3:0][SUM_W-2:0]          back_sum;
    logic [PAIRS-1:0]               pattern;

    for (int i = 0; i < M; i++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        square_a[pair] = error_square(s1_error_a[i][pair]);
        square_b[pair] = error_square(s1_error_b[i][pair]);
      end

      // Pairs A and B, and pairs C and D, index bit set for subset B
      for (int choice = 0; choice < 4; choice++) begin
        front_sum[choice] = (SUM_W - 1)'(choice[0] ? square_b[0] : square_a[0])
                          + (SUM_W - 1)'(choice[1] ? square_b[1] : square_a[1]);
        back_sum[choice]  = (SUM_W - 1)'(choice[0] ? square_b[2] : square_a[2])
                          + (SUM_W - 1)'(choice[1] ? square_b[3] : square_a[3]);
      end

      for (int g = 0; g < BRANCHES; g++) begin
        pattern              = subset_pattern({2'(g), s1_state[i][0]});
        pattern_sum[i][g]    = SUM_W'(front_sum[pattern[1:0]]) + SUM_W'(back_sum[pattern[3:2]]);
        complement_sum[i][g] = SUM_W'(front_sum[~pattern[1:0]]) + SUM_W'(back_sum[~pattern[3:2]]);
      end

      // An idle slot keeps its metric through a zero pattern sum at position 0.
      if (!s1_proc) begin
        pattern_sum[i][0] = '0;
      end
    end
  end

  logic [M-1:1][METRIC_W-1:0]              s2_metric;
  logic [M-1:0][BRANCHES-1:0][SUM_W-1:0]   s2_pattern_sum;
  logic [M-1:0][BRANCHES-1:0][SUM_W-1:0]   s2_complement_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_run   <= 1'b0;
      s2_first <= 1'b0;
      s2_start <= 1'b0;
      s2_proc  <= 1'b0;
      s2_slot  <= '0;
    end else begin
      s2_run   <= s1_run;
      s2_first <= s1_first;
      s2_start <= s1_start;
      s2_proc  <= s1_proc;
      s2_slot  <= s1_slot;
    end
  end

  always_ff @(posedge clk) begin
    s2_state          <= s1_state;
    s2_metric         <= s1_metric;
    s2_h1             <= s1_h1;
    s2_h2             <= s1_h2;
    s2_slice          <= s1_slice;
    s2_pattern_sum    <= pattern_sum;
    s2_complement_sum <= complement_sum;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: branch metrics and candidate keys
  // ---------------------------------------------------------------------------

  // Survivor 0 has metric 0, so its register is left out.
  logic [M-1:0][METRIC_W-1:0] base_metric;

  assign base_metric = {s2_metric, METRIC_W'(0)};

  // In an idle slot position 0 of survivor i carries metric i and parent i,
  // and the other positions carry all ones. The network then returns the
  // survivors in their own order, because they are sorted by metric already.
  logic [M-1:0][BRANCHES-1:0] pattern_wins;

  always_comb begin
    logic [METRIC_W:0]   pattern_total;
    logic [METRIC_W:0]   complement_total;
    logic [METRIC_W:0]   total;
    logic [METRIC_W-1:0] metric;
    logic [1:0]          branch;

    for (int i = 0; i < M; i++) begin
      for (int g = 0; g < BRANCHES; g++) begin
        pattern_wins[i][g] = s2_pattern_sum[i][g] <= s2_complement_sum[i][g];
        pattern_total      = (METRIC_W + 1)'(base_metric[i]) + (METRIC_W + 1)'(s2_pattern_sum[i][g]);
        complement_total   = (METRIC_W + 1)'(base_metric[i]) + (METRIC_W + 1)'(s2_complement_sum[i][g]);
        total              = pattern_wins[i][g] ? pattern_total : complement_total;
        metric             = total[METRIC_W] ? METRIC_MAX : total[METRIC_W-1:0];
        branch             = subset_branch(s2_state[i], {2'(g), s2_state[i][0]});

        if (g == 0 || s2_proc) begin
          cand_key[BRANCHES*i + g] = {metric, PARENT_W'(i), branch};
        end else begin
          cand_key[BRANCHES*i + g] = '1;
        end
      end
    end
  end

  // Complement choice by candidate index, for the gather at stage 8
  always_comb begin
    logic [1:0] position;

    for (int i = 0; i < M; i++) begin
      for (int branch = 0; branch < BRANCHES; branch++) begin
        position                             = 2'(branch_subset(s2_state[i], 2'(branch)) >> 1);
        cand_complement[BRANCHES*i + branch] = !pattern_wins[i][position];
      end
    end
  end

endmodule
