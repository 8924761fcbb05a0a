// =============================================================================
// duplicate_search.sv
// Search for a noise burst that needs duplicate removal
// =============================================================================

module duplicate_search;

  import dfse_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int SURVIVORS    = 8;
  localparam int SYMBOLS      = 160;
  localparam int TRIAL_LIMIT  = 20000;
  localparam int SLOTS        = SYMBOLS * PORTS;
  localparam int FLUSH_SLOTS  = (SLOTS / BLOCK_SLOTS + 2) * BLOCK_SLOTS;

  // ---------------------------------------------------------------------------
  // One trial's traffic
  // ---------------------------------------------------------------------------

  int unsigned random_state;
  string       output_path;
  string       command;

  logic [31:0] tap_words  [3];
  logic [31:0] samples    [SYMBOLS];
  logic [11:0] symbols    [SYMBOLS];
  int          noise;
  int          burst_noise;
  int          burst_start;
  int          burst_length;

  dfse_model #(SURVIVORS) with_rule;
  dfse_model #(SURVIVORS) without_rule;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic logic [7:0] clip_sample(int value);
    if (value > 127) begin
      return 8'sd127;
    end
    if (value < -128) begin
      return 8'h80;
    end
    return 8'(value);
  endfunction

  // Coded symbols through three post-cursors, with uniform noise and one
  // burst of stronger noise
  function automatic void make_traffic(int trial);
    int          tap [3][4];
    int          history [3][4];
    int unsigned state;
    int unsigned pick [4];
    int          level [4];
    int unsigned next;
    int          value;
    int          amplitude;

    random_state = 32'h6A09_E667 ^ (32'(trial) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end

    for (int p = 0; p < 4; p++) begin
      tap[0][p] = random_range(-12, 12);
      tap[1][p] = random_range(-8, 8);
      tap[2][p] = random_range(-4, 4);
    end
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < 4; p++) begin
        tap_words[k][8*p +: 8] = 8'(tap[k][p]);
        history[k][p]          = 0;
      end
    end

    noise        = random_range(6, 16);
    burst_noise  = random_range(24, 48);
    burst_length = random_range(1, 3);
    burst_start  = random_range(48, SYMBOLS - 48);
    state        = next_random() % 8;

    for (int i = 0; i < SYMBOLS; i++) begin
      for (int p = 0; p < 4; p++) begin
        pick[p] = next_random();
      end
      encode(state, next_random() % 4, next_random() % 2 == 1, pick, level, next);
      state      = next;
      symbols[i] = pack_levels(level);

      amplitude = (i >= burst_start && i < burst_start + burst_length) ? burst_noise : noise;
      for (int p = 0; p < 4; p++) begin
        value = 32 * level[p] + random_range(-amplitude, amplitude);
        for (int k = 0; k < 3; k++) begin
          value = value + tap[k][p] * history[k][p];
        end
        samples[i][8*p +: 8] = clip_sample(value);
      end

      for (int p = 0; p < 4; p++) begin
        history[2][p] = history[1][p];
        history[1][p] = history[0][p];
        history[0][p] = level[p];
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Replay on port 0, the other slots idle
  // ---------------------------------------------------------------------------

  // Returns the number of final decisions that differ from the sent symbols
  function automatic int wrong_finals(dfse_model #(SURVIVORS) model);
    bit          tent_valid;
    logic [11:0] tent_data;
    bit          valid;
    logic [2:0]  port;
    logic [11:0] data;
    int          wrong;

    model.reset();
    model.duplicates_removed = 0;
    for (int n = 0; n < FLUSH_SLOTS; n++) begin
      if (n % PORTS == 0 && n < SLOTS) begin
        model.slot(1'b1, samples[n / PORTS], {tap_words[2], tap_words[1], tap_words[0]}, tent_valid, tent_data);
      end else begin
        model.slot(1'b0, '0, '0, tent_valid, tent_data);
      end
    end

    wrong = 0;
    for (int i = 0; i < SYMBOLS; i++) begin
      model.final_decision(64'(PORTS * i), valid, port, data);
      if (!valid || data != symbols[i]) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  // ---------------------------------------------------------------------------
  // Case file
  // ---------------------------------------------------------------------------

  task automatic write_case(int trial, int wrong);
    int file;

    file = $fopen(output_path, "w");
    if (file == 0) begin
      $fatal(1, "duplicate_search: cannot write %s", output_path);
    end
    $fwrite(file, "# Generated by %s, do not edit\n", command);
    $fwrite(file, "# Noise burst that loses the sent path unless duplicate survivors are removed.\n");
    $fwrite(file, "# It was found on one port, with the other ports idle, from the port's start\n");
    $fwrite(file, "# state at position 0 of a block, and must be replayed there.\n");
    $fwrite(file, "# Trial %0d: uniform noise of up to %0d LSBs, and a burst of %0s from symbol %0d at up to %0d LSBs.\n",
            trial, noise, burst_length == 1 ? "one symbol" : $sformatf("%0d symbols", burst_length), burst_start, burst_noise);
    $fwrite(file, "# With removal every final decision is right (%0d survivors removed), without it %0d are wrong.\n",
            with_rule.duplicates_removed, wrong);
    $fwrite(file, "taps %08h %08h %08h\n", tap_words[0], tap_words[1], tap_words[2]);
    $fwrite(file, "symbols %0d\n", SYMBOLS);
    $fwrite(file, "# sample   symbol\n");
    for (int i = 0; i < SYMBOLS; i++) begin
      $fwrite(file, "%08h %03h\n", samples[i], symbols[i]);
    end
    $fclose(file);
  endtask

  // ---------------------------------------------------------------------------
  // Search
  // ---------------------------------------------------------------------------

  initial begin
    int wrong;
    int found;

    if (!$value$plusargs("out=%s", output_path)) begin
      $fatal(1, "duplicate_search: no +out=FILE");
    end
    if (!$value$plusargs("command=%s", command)) begin
      command = "tb/duplicate_search.sh";
    end

    with_rule                     = new();
    without_rule                  = new();
    without_rule.merge_duplicates = 1'b0;

    // The first trial that shows the fault is kept, so the file only
    // changes with this program or the model.
    found = 0;
    for (int trial = 1; trial <= TRIAL_LIMIT && found == 0; trial++) begin
      make_traffic(trial);
      if (wrong_finals(with_rule) != 0) begin
        continue;
      end
      wrong = wrong_finals(without_rule);
      if (wrong == 0) begin
        continue;
      end
      found = trial;
      write_case(trial, wrong);
      $display("duplicate_search: trial %0d, %0d survivors removed, %0d final decisions wrong without removal",
               trial, with_rule.duplicates_removed, wrong);
    end

    if (found == 0) begin
      $fatal(1, "duplicate_search: no case in %0d trials", TRIAL_LIMIT);
    end
    $finish;
  end

endmodule
