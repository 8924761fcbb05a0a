// =============================================================================
// dfse_select.sv
// Best-M survivor select network
// =============================================================================

module dfse_select
  import dfse_pkg::*;
#(
  parameter int M = 8
) (
  input  logic                                                    clk,
  input  logic [BRANCHES*M-1:0][METRIC_W+$clog2(BRANCHES*M)-1:0]  cand_key,
  output logic [M-1:0][METRIC_W+$clog2(BRANCHES*M)-1:0]           best_key
);

  localparam int KEY_W  = METRIC_W + $clog2(BRANCHES * M);
  localparam int GROUPS = BRANCHES;

  if (M != 8) begin : g_only_m8
    $fatal(1, "dfse_select: only M = 8 is built, any other M is an architecture change");
  end

  typedef logic [M-1:0][KEY_W-1:0] group_t;

  // One compare-exchange level of a bitonic sort within a group. Pairs
  // (i, i xor distance) put the lower key first where i and span share no bit.
  function automatic group_t sort_level(input group_t keys,
                                        input int     span,
                                        input int     distance);
    group_t           sorted;
    int               partner;
    logic             less;
    logic [KEY_W-1:0] low;
    logic [KEY_W-1:0] high;

    sorted = keys;
    for (int i = 0; i < M; i++) begin
      partner = i ^ distance;
      if (partner > i) begin
        less = keys[partner] < keys[i];
        low  = less ? keys[partner] : keys[i];
        high = less ? keys[i] : keys[partner];
        if ((i & span) == 0) begin
          sorted[i]       = low;
          sorted[partner] = high;
        end else begin
          sorted[i]       = high;
          sorted[partner] = low;
        end
      end
    end
    return sorted;
  endfunction

  // Lower half of two ascending groups, as one bitonic group
  function automatic group_t lower_half(input group_t first,
                                        input group_t second);
    group_t lower;

    for (int i = 0; i < M; i++) begin
      lower[i] = (second[M-1-i] < first[i]) ? second[M-1-i] : first[i];
    end
    return lower;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 3: level 1
  // ---------------------------------------------------------------------------

  group_t [GROUPS-1:0] s3_group;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      s3_group[group] <= sort_level(cand_key[M*group +: M], 2, 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: levels 2 to 4
  // ---------------------------------------------------------------------------

  group_t [GROUPS-1:0] s4_group;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      s4_group[group] <= sort_level(sort_level(sort_level(s3_group[group], 4, 2), 4, 1), M, 4);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: levels 5 to 7, groups sorted and first merge
  // ---------------------------------------------------------------------------

  group_t [GROUPS-1:0] sorted_group;
  group_t [1:0]        s5_group;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      sorted_group[group] = sort_level(sort_level(s4_group[group], M, 2), M, 1);
    end
  end

  always_ff @(posedge clk) begin
    s5_group[0] <= lower_half(sorted_group[0], sorted_group[1]);
    s5_group[1] <= lower_half(sorted_group[2], sorted_group[3]);
  end

  // ---------------------------------------------------------------------------
  // Stage 6: levels 8 to 10
  // ---------------------------------------------------------------------------

  group_t [1:0] s6_group;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
      s6_group[group] <= sort_level(sort_level(sort_level(s5_group[group], M, 4), M, 2), M, 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 7: levels 11 to 13, second merge
  // ---------------------------------------------------------------------------

  group_t s7_group;

  always_ff @(posedge clk) begin
    s7_group <= sort_level(sort_level(lower_half(s6_group[0], s6_group[1]), M, 4), M, 2);
  end

  // ---------------------------------------------------------------------------
  // Stage 8: level 14
  // ---------------------------------------------------------------------------

  assign best_key = sort_level(s7_group, M, 1);

endmodule
