// =============================================================================
// dfse_model_test.sv
// Self-checking test of the reference model
// =============================================================================

module dfse_model_test;

  import dfse_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Check record
  // ---------------------------------------------------------------------------

  class check_log;

    static int unsigned checks       = 0;
    static int unsigned failures     = 0;
    static int unsigned shown_limit  = 20;

    // Only the first failures are printed to keep a broken model's log short
    static function void check(bit condition, string message);
      checks++;
      if (!condition) begin
        failures++;
        if (failures <= shown_limit) begin
          $error("%s", message);
        end
      end
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  class stimulus;

    static function int random_between(int low, int high);
      return low + int'($urandom_range(high - low, 0));
    endfunction

    static function logic [31:0] sample_word(int a, int b, int c, int d);
      return {8'(d), 8'(c), 8'(b), 8'(a)};
    endfunction

    static function logic [95:0] tap_word(logic [31:0] tap1, logic [31:0] tap2, logic [31:0] tap3);
      return {tap3, tap2, tap1};
    endfunction

    static function logic [95:0] random_taps(int limit);
      logic [95:0] taps;

      for (int k = 0; k < 12; k++) begin
        taps[8*k +: 8] = 8'(random_between(-limit, limit));
      end
      return taps;
    endfunction

    static function int tap_value(logic [95:0] taps, int age, int pair);
      return int'($signed(taps[32*age + 8*pair +: 8]));
    endfunction

    // Sum of twelve uniform variables, close enough to normal for a noise test
    static function int gaussian(real sigma);
      real sum;

      if (sigma == 0.0) begin
        return 0;
      end
      sum = 0.0;
      for (int k = 0; k < 12; k++) begin
        sum = sum + real'($urandom) / 4294967296.0;
      end
      return int'(sigma * (sum - 6.0));
    endfunction

    static function int clamp_sample(int value);
      if (value > 127) begin
        return 127;
      end
      if (value < -128) begin
        return -128;
      end
      return value;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Checks at one survivor count
  // ---------------------------------------------------------------------------

  class model_check #(int M = 8);

    localparam int unsigned LIVE_METRIC_MAX = 1984;
    localparam int unsigned BRANCH_MAX      = 992;

    dfse_model #(M) model;

    // Transmitter of every port
    int unsigned    encoder_state [PORTS];
    int             sent_levels   [PORTS][3][PAIRS];
    logic [95:0]    port_taps     [PORTS];
    real            noise_sigma;

    // Survivors of one port before a slot
    int unsigned    held_states    [M];
    int unsigned    held_metrics   [M];
    logic [11:0]    held_decisions [M][3];

    // Every port is disabled after power-up
    function new();
      model = new();
      enable_all(model);
    endfunction

    static function void enable_all(dfse_model #(M) target);
      target.configure(8'hFF, 8'h00);
    endfunction

    function void run();
      check_start_distinct();
      check_hand_values();
      check_noiseless();
      check_noise();
      check_idle();
      check_restart();
      check_restart_decisions();
      check_duplicates();
      check_saturation();
      check_registers();
    endfunction

    // -------------------------------------------------------------------------
    // Traffic
    // -------------------------------------------------------------------------

    // The encoder starts in a state that a start survivor holds, so the sent
    // path stays among the survivors at M = 6 as well.
    function void start_traffic(int tap_limit, real sigma);
      model.reset();
      noise_sigma = sigma;
      for (int s = 0; s < PORTS; s++) begin
        encoder_state[s] = $urandom_range((M < 8) ? M - 1 : 7, 0);
        port_taps[s]     = stimulus::random_taps(tap_limit);
        for (int age = 0; age < 3; age++) begin
          for (int p = 0; p < PAIRS; p++) begin
            sent_levels[s][age][p] = 0;
          end
        end
      end
    endfunction

    function logic [31:0] next_sample(int unsigned port, output logic [11:0] symbol);
      int unsigned pick [4];
      int          level [4];
      int unsigned next;
      int          value;
      logic [31:0] z;

      for (int p = 0; p < PAIRS; p++) begin
        pick[p] = $urandom_range(5, 0);
      end
      encode(encoder_state[port], $urandom_range(3, 0), 1'($urandom_range(1, 0)), pick, level, next);
      encoder_state[port] = next;

      for (int p = 0; p < PAIRS; p++) begin
        value = 32 * level[p] + stimulus::gaussian(noise_sigma);
        for (int age = 0; age < 3; age++) begin
          value = value + stimulus::tap_value(port_taps[port], age, p) * sent_levels[port][age][p];
        end
        z[8*p +: 8] = 8'(stimulus::clamp_sample(value));
      end

      for (int p = 0; p < PAIRS; p++) begin
        sent_levels[port][2][p] = sent_levels[port][1][p];
        sent_levels[port][1][p] = sent_levels[port][0][p];
        sent_levels[port][0][p] = level[p];
      end

      symbol = pack_levels(level);
      return z;
    endfunction

    function void hold_survivors(int unsigned port);
      for (int j = 0; j < M; j++) begin
        held_states[j]  = model.survivor_state(port, j);
        held_metrics[j] = model.survivor_metric(port, j);
        for (int age = 0; age < 3; age++) begin
          held_decisions[j][age] = model.survivor_decision(port, j, age + 1);
        end
      end
    endfunction

    function void hold_start_state();
      for (int j = 0; j < M; j++) begin
        held_states[j]  = j % 8;
        held_metrics[j] = (j < 8) ? 0 : METRIC_MAX;
        for (int age = 0; age < 3; age++) begin
          held_decisions[j][age] = '0;
        end
      end
    endfunction

    function bit survivors_held(int unsigned port);
      bit same;

      same = 1'b1;
      for (int j = 0; j < M; j++) begin
        same &= model.survivor_state(port, j)  == held_states[j];
        same &= model.survivor_metric(port, j) == held_metrics[j];
        for (int age = 0; age < 3; age++) begin
          same &= model.survivor_decision(port, j, age + 1) == held_decisions[j][age];
        end
      end
      return same;
    endfunction

    // Idle slot of the current port: survivors held, identity row, no decision
    function void idle_slot();
      int unsigned     port;
      int unsigned     n;
      bit              tent_valid;
      logic [11:0]     tent_data;
      int unsigned     parent;
      logic [11:0]     decision;

      n    = model.slots_done();
      port = n % PORTS;
      hold_survivors(port);
      model.slot(1'b0, $urandom, {$urandom, $urandom, $urandom}, tent_valid, tent_data);

      check_log::check(!tent_valid && tent_data == '0,
                       $sformatf("M=%0d slot %0d: idle slot gave a tentative decision", M, n));
      check_log::check(survivors_held(port),
                       $sformatf("M=%0d slot %0d: idle slot changed the survivors of port %0d", M, n, port));
      for (int j = 0; j < M; j++) begin
        model.history_entry(64'(n), j, parent, decision);
        check_log::check(parent == j && decision == 12'b100_100_100_100,
                         $sformatf("M=%0d slot %0d: idle row entry %0d is %0d/%h", M, n, j, parent, decision));
      end
    endfunction

    function void run_traffic(input  int blocks,
                              input  int idle_percent,
                              input  int idle_port,
                              input  int idle_first,
                              input  int idle_last,
                              input  bit exact,
                              output int symbols,
                              output int tentative_errors,
                              output int final_errors,
                              output int finals_checked,
                              input  int restart_port  = -1,
                              input  int restart_slot  = -1,
                              input  int enable_port   = -1,
                              input  int enable_slot   = -1);
      int              total;
      logic [11:0]     sent       [];
      bit              sent_valid [];
      bit              tent_wrong [];
      longint unsigned next_final;
      int unsigned     port;
      bit              idle;
      logic [31:0]     z;
      logic [11:0]     symbol;
      bit              tent_valid;
      logic [11:0]     tent_data;
      bit              final_valid;
      logic [2:0]      final_port;
      logic [11:0]     final_data;

      total            = blocks * BLOCK_SLOTS;
      sent             = new[total];
      sent_valid       = new[total];
      tent_wrong       = new[total];
      next_final       = 0;
      symbols          = 0;
      tentative_errors = 0;
      final_errors     = 0;
      finals_checked   = 0;

      for (int n = 0; n < total; n++) begin
        port = n % PORTS;
        if (n == restart_slot) begin
          model.start_port(restart_port);
        end
        if (n == enable_slot) begin
          model.start_port(enable_port);
        end
        idle = $urandom_range(99, 0) < idle_percent;
        idle |= port == idle_port && n >= idle_first && n < idle_last;

        if (idle) begin
          idle_slot();
          sent_valid[n] = 1'b0;
          tent_wrong[n] = 1'b0;
        end else begin
          z = next_sample(port, symbol);
          model.slot(1'b1, z, port_taps[port], tent_valid, tent_data);
          sent[n]       = symbol;
          sent_valid[n] = 1'b1;
          tent_wrong[n] = tent_data != symbol;
          symbols++;
          check_log::check(tent_valid, $sformatf("M=%0d slot %0d: no tentative decision", M, n));
          check_log::check(!exact || !tent_wrong[n], $sformatf("M=%0d slot %0d: tentative %h, sent %h", M, n, tent_data, symbol));
        end

        // Final decisions as they become known, tentative errors counted on the same slots
        while (next_final < 64'(total) && model.final_ready(next_final)) begin
          model.final_decision(next_final, final_valid, final_port, final_data);
          if (sent_valid[next_final]) begin
            finals_checked++;
            if (tent_wrong[next_final]) begin
              tentative_errors++;
            end
            check_log::check(final_valid && final_port == 3'(next_final % 64'(PORTS)),
                             $sformatf("M=%0d slot %0d: final decision invalid or on port %0d", M, next_final, final_port));
            if (final_data != sent[next_final]) begin
              final_errors++;
              check_log::check(!exact, $sformatf("M=%0d slot %0d: final %h, sent %h", M, next_final, final_data, sent[next_final]));
            end
          end else begin
            check_log::check(!final_valid && final_port == '0 && final_data == '0,
                             $sformatf("M=%0d slot %0d: idle slot has a final decision", M, next_final));
          end
          next_final++;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Distinct survivors after the start state
    // -------------------------------------------------------------------------

    function void check_start_distinct();
      int unsigned port;
      logic [31:0] z;
      bit          tent_valid;
      logic [11:0] tent_data;
      int unsigned parent     [M];
      logic [11:0] decision   [M];
      int unsigned state      [M];
      int          saturated;

      saturated = 0;
      for (int trial = 0; trial < 32; trial++) begin
        model.reset();
        port = trial % PORTS;

        // All-zero samples tie every A pair, which is where twins would appear
        z = (trial < 8) ? 32'h0 : $urandom;
        for (int n = 0; n < port; n++) begin
          model.slot(1'b0, '0, '0, tent_valid, tent_data);
        end
        model.slot(1'b1, z, '0, tent_valid, tent_data);

        // One sample from the start state reaches each state with one subset
        // only, so equal state and decision would mean twins. The row of a
        // start sample points every entry at survivor 0 of the row before.
        for (int j = 0; j < M; j++) begin
          model.history_entry(64'(port), j, parent[j], decision[j]);
          state[j] = model.survivor_state(port, j);
          check_log::check(parent[j] == 0,
                           $sformatf("M=%0d trial %0d: start row entry %0d has parent %0d", M, trial, j, parent[j]));
          check_log::check(model.survivor_metric(port, j) <= BRANCH_MAX,
                           $sformatf("M=%0d trial %0d: survivor %0d has metric %0d", M, trial, j, model.survivor_metric(port, j)));
          check_log::check(decision[j] == model.survivor_decision(port, j, 1),
                           $sformatf("M=%0d trial %0d: row and survivor %0d disagree", M, trial, j));
          for (int k = 0; k < j; k++) begin
            check_log::check(state[j] != state[k] || decision[j] != decision[k],
                             $sformatf("M=%0d trial %0d: survivors %0d and %0d are twins", M, trial, k, j));
          end
        end

        // Candidates of the saturated start survivors stay at the limit
        for (int c = 32; c < 4 * M; c++) begin
          check_log::check(model.candidate_metric(c) == METRIC_MAX,
                           $sformatf("M=%0d trial %0d: candidate %0d has metric %0d", M, trial, c, model.candidate_metric(c)));
          saturated++;
        end
      end
      $display("M=%-2d start state:  32 trials, survivors distinct, %0d saturated candidates", M, saturated);
    endfunction

    // -------------------------------------------------------------------------
    // Values worked by hand
    // -------------------------------------------------------------------------

    // Survivor 0 of port 0 is led along states 0 to 4 to 0 to 1 with exact
    // samples, then extended once with taps. The expected figures were worked
    // out on paper from the function's formulas.
    function void check_hand_values();
      int unsigned pick [4];
      int          level [4];
      int unsigned next;
      bit          tent_valid;
      logic [11:0] tent_data;
      logic [95:0] taps;
      int          corrected;
      int          level_a;
      int          level_b;
      int unsigned square_a;
      int unsigned square_b;
      int          expected_corrected [4] = '{14, -33, 3, 120};
      int          expected_level_a   [4] = '{0, -2, 0, 2};
      int          expected_level_b   [4] = '{1, -1, 1, 1};
      int unsigned expected_square_a  [4] = '{12, 60, 0, 196};
      int unsigned expected_square_b  [4] = '{20, 0, 52, 248};
      int unsigned expected_branch    [4] = '{268, 268, 276, 208};
      logic [11:0] expected_decision  [4] = '{12'h479, 12'h239, 12'h431, 12'h438};
      int          expected_encoded   [4] = '{1, -1, 1, 2};
      int          expected_unpacked  [4] = '{1, -2, 2, -4};

      // Encoder and decision word
      pick = '{1, 0, 1, 2};
      encode(1, 0, 1'b1, pick, level, next);
      check_log::check(level == expected_encoded && next == 4,
                       $sformatf("M=%0d encode(1, 0, complement) gave %0d %0d %0d %0d, state %0d", M, level[0], level[1], level[2], level[3], next));
      check_log::check(pack_levels(level) == 12'h479,
                       $sformatf("M=%0d pack_levels gave %h", M, pack_levels(level)));
      unpack_levels(12'b100_010_110_001, level);
      check_log::check(level == expected_unpacked,
                       $sformatf("M=%0d unpack_levels gave %0d %0d %0d %0d", M, level[0], level[1], level[2], level[3]));

      // Three exact symbols from the start state
      model.reset();
      model.slot(1'b1, stimulus::sample_word(64, 0, -64, 32), '0, tent_valid, tent_data);
      check_log::check(tent_data == 12'h382 && model.survivor_state(0, 0) == 4,
                       $sformatf("M=%0d hand symbol 1: decision %h, state %0d", M, tent_data, model.survivor_state(0, 0)));
      repeat (7) model.slot(1'b0, '0, '0, tent_valid, tent_data);

      model.slot(1'b1, stimulus::sample_word(-64, 32, -32, 0), '0, tent_valid, tent_data);
      check_log::check(tent_data == 12'h1ce && model.survivor_state(0, 0) == 0,
                       $sformatf("M=%0d hand symbol 2: decision %h, state %0d", M, tent_data, model.survivor_state(0, 0)));
      repeat (7) model.slot(1'b0, '0, '0, tent_valid, tent_data);

      model.slot(1'b1, stimulus::sample_word(32, -32, 64, -64), '0, tent_valid, tent_data);
      check_log::check(model.survivor_state(0, 0) == 1 && model.survivor_metric(0, 0) == 0,
                       $sformatf("M=%0d hand symbol 3: state %0d", M, model.survivor_state(0, 0)));
      check_log::check(model.survivor_decision(0, 0, 1) == 12'hcb9 &&
                       model.survivor_decision(0, 0, 2) == 12'h1ce &&
                       model.survivor_decision(0, 0, 3) == 12'h382,
                       $sformatf("M=%0d hand history %h %h %h", M, model.survivor_decision(0, 0, 1),
                                 model.survivor_decision(0, 0, 2), model.survivor_decision(0, 0, 3)));
      repeat (7) model.slot(1'b0, '0, '0, tent_valid, tent_data);

      // Fourth symbol with taps
      taps = stimulus::tap_word(stimulus::sample_word(10, -6, 4, 3),
                                stimulus::sample_word(-5, 7, 2, -9),
                                stimulus::sample_word(8, 3, -4, 6));
      model.slot(1'b1, stimulus::sample_word(50, -20, 17, 120), taps, tent_valid, tent_data);

      for (int p = 0; p < PAIRS; p++) begin
        model.extension_detail(0, p, corrected, level_a, level_b, square_a, square_b);
        check_log::check(corrected == expected_corrected[p],
                         $sformatf("M=%0d hand pair %0d: corrected sample %0d, expected %0d", M, p, corrected, expected_corrected[p]));
        check_log::check(level_a == expected_level_a[p] && level_b == expected_level_b[p],
                         $sformatf("M=%0d hand pair %0d: levels %0d %0d", M, p, level_a, level_b));
        check_log::check(square_a == expected_square_a[p] && square_b == expected_square_b[p],
                         $sformatf("M=%0d hand pair %0d: squared errors %0d %0d", M, p, square_a, square_b));
      end
      for (int b = 0; b < 4; b++) begin
        check_log::check(model.branch_metric(0, b) == expected_branch[b] && model.candidate_metric(b) == expected_branch[b],
                         $sformatf("M=%0d hand branch %0d: metric %0d", M, b, model.branch_metric(0, b)));
        check_log::check(model.candidate_decision(b) == expected_decision[b],
                         $sformatf("M=%0d hand branch %0d: decision %h", M, b, model.candidate_decision(b)));
      end
      $display("M=%-2d hand values:   feedback, slicing, squares and 4 branches as worked", M);
    endfunction

    // -------------------------------------------------------------------------
    // Decoding
    // -------------------------------------------------------------------------

    // Taps of at most 10 keep every sample inside 8 bits, so the feedback of
    // the sent path cancels the post-cursors exactly.
    function void check_noiseless();
      int symbols;
      int tentative_errors;
      int final_errors;
      int finals_checked;

      start_traffic(10, 0.0);
      run_traffic(16, 0, -1, 0, 0, 1'b1, symbols, tentative_errors, final_errors, finals_checked);
      check_log::check(finals_checked > 3000, $sformatf("M=%0d noiseless: only %0d finals", M, finals_checked));
      $display("M=%-2d noiseless:     %0d symbols, %0d finals checked, errors: tentative %0d, final %0d",
               M, symbols, finals_checked, tentative_errors, final_errors);
    endfunction

    function void check_noise();
      int symbols;
      int tentative_errors;
      int final_errors;
      int finals_checked;

      start_traffic(10, 7.5);
      run_traffic(16, 0, -1, 0, 0, 1'b0, symbols, tentative_errors, final_errors, finals_checked);
      check_log::check(final_errors < tentative_errors,
                       $sformatf("M=%0d noise: final errors %0d, tentative errors %0d", M, final_errors, tentative_errors));
      $display("M=%-2d noise:         %0d symbols, %0d finals checked, errors: tentative %0d, final %0d",
               M, symbols, finals_checked, tentative_errors, final_errors);
    endfunction

    // -------------------------------------------------------------------------
    // Idle slots
    // -------------------------------------------------------------------------

    // Random idle slots on every port, and port 2 idle from block 3 to block 6
    function void check_idle();
      int symbols;
      int tentative_errors;
      int final_errors;
      int finals_checked;

      start_traffic(10, 0.0);
      run_traffic(12, 20, 2, 3 * BLOCK_SLOTS, 7 * BLOCK_SLOTS, 1'b1, symbols, tentative_errors, final_errors, finals_checked);
      $display("M=%-2d idle slots:    %0d of %0d slots processed, %0d finals checked, final errors %0d",
               M, symbols, 12 * BLOCK_SLOTS, finals_checked, final_errors);
    endfunction

    // -------------------------------------------------------------------------
    // Restart of one port
    // -------------------------------------------------------------------------

    function void check_restart();
      dfse_model #(M)  fresh;
      logic [11:0]     symbol;
      logic [31:0]     z;
      bit              tent_valid;
      logic [11:0]     tent_data;
      bit              fresh_valid;
      logic [11:0]     fresh_data;
      int unsigned     n;
      int unsigned     parent;
      int unsigned     fresh_parent;
      logic [11:0]     decision;
      logic [11:0]     fresh_decision;
      bit              same;

      start_traffic(10, 0.0);
      for (int k = 0; k < 600; k++) begin
        z = next_sample(k % PORTS, symbol);
        model.slot(1'b1, z, port_taps[k % PORTS], tent_valid, tent_data);
      end

      // The request alone changes nothing
      hold_survivors(3);
      model.start_port(3);
      check_log::check(survivors_held(3), $sformatf("M=%0d restart: request changed the survivors", M));

      // Port 3 idle once, then two processed samples
      fresh = new();
      for (int k = 600; k < 620; k++) begin
        if (k == 603) begin
          idle_slot();
          continue;
        end
        z = next_sample(k % PORTS, symbol);
        model.slot(1'b1, z, port_taps[k % PORTS], tent_valid, tent_data);
        if (k % PORTS != 3) begin
          continue;
        end

        // A fresh model sees the same sample as its first (slot 3) or second (slot 11)
        n = fresh.slots_done();
        while (n % PORTS != 3) begin
          fresh.slot(1'b0, '0, '0, fresh_valid, fresh_data);
          n = fresh.slots_done();
        end
        fresh.slot(1'b1, z, port_taps[3], fresh_valid, fresh_data);

        same = tent_data == fresh_data;
        for (int j = 0; j < M; j++) begin
          model.history_entry(64'(k), j, parent, decision);
          fresh.history_entry(64'(n), j, fresh_parent, fresh_decision);
          same &= parent == fresh_parent && decision == fresh_decision;
          same &= model.survivor_state(3, j)  == fresh.survivor_state(3, j);
          same &= model.survivor_metric(3, j) == fresh.survivor_metric(3, j);
          for (int age = 1; age <= 3; age++) begin
            same &= model.survivor_decision(3, j, age) == fresh.survivor_decision(3, j, age);
          end
        end
        check_log::check(same, $sformatf("M=%0d restart: slot %0d differs from a fresh start", M, k));
      end
      $display("M=%-2d restart:       port 3 extends from the start state after an idle slot", M);
    endfunction

    // -------------------------------------------------------------------------
    // Decisions across a restart
    // -------------------------------------------------------------------------

    // Port 3 restarts and port 5 is idle for 20 of its slots and then restarts,
    // both in mid-block. Every final decision, before and after, must be the
    // sent symbol. Taps of at most 2 keep the post-cursors that the start state
    // leaves uncancelled below half a level step.
    function void check_restart_decisions();
      int symbols;
      int tentative_errors;
      int final_errors;
      int finals_checked;

      start_traffic(2, 0.0);
      run_traffic(12, 0, 5, 1637, 1637 + 8 * 20, 1'b1, symbols, tentative_errors, final_errors, finals_checked,
                  3, 1203, 5, 1637 + 8 * 20);
      check_log::check(finals_checked > 2000, $sformatf("M=%0d restart decisions: only %0d finals", M, finals_checked));
      $display("M=%-2d restarts:      %0d finals checked across two restarts, final errors %0d",
               M, finals_checked, final_errors);
    endfunction

    // -------------------------------------------------------------------------
    // Duplicate survivors
    // -------------------------------------------------------------------------

    // All survivors of port 0 hold state 0 and the same decisions, with metrics
    // 0, 5, 10 and so on. The first sample sends level 0 on every pair, with
    // pairs C and D pushed to 24, which makes the wrong branch D2 (8) cheaper
    // than the sent D0 (72). Clean zeros follow. With duplicates removed the
    // sent branch of survivor 0 is kept and wins later. Without, the copies
    // fill every place with D2 and the burst symbol is decided wrong.
    function void check_duplicates();
      bit          tent_valid;
      logic [11:0] tent_data;
      bit          final_valid;
      logic [2:0]  final_port;
      logic [11:0] final_data [2];
      longint      removed    [2];
      logic [31:0] z;

      for (int rule = 1; rule >= 0; rule--) begin
        model.reset();
        model.merge_duplicates   = 1'(rule);
        model.duplicates_removed = 0;
        model.start_pending[0]   = 1'b0;
        for (int i = 0; i < M; i++) begin
          model.survivor_states[0][i]  = 0;
          model.survivor_metrics[0][i] = 5 * i;
          for (int age = 0; age < 3; age++) begin
            model.survivor_decisions[0][i][age] = 12'h0;
          end
        end

        for (int n = 0; n < 2 * BLOCK_SLOTS + PORTS; n++) begin
          if (n % PORTS != 0) begin
            model.slot(1'b0, '0, '0, tent_valid, tent_data);
            continue;
          end
          z = (n == 0) ? stimulus::sample_word(0, 0, 24, 24) : 32'h0;
          model.slot(1'b1, z, '0, tent_valid, tent_data);
          if (n == 0) begin
            removed[rule] = longint'(model.duplicates_removed);
            check_log::check(tent_data == 12'h240,
                             $sformatf("M=%0d duplicates: burst tentative %h, expected the D2 decision 240", M, tent_data));
          end
        end

        model.final_decision(0, final_valid, final_port, final_data[rule]);
        for (int n = PORTS; n < BLOCK_SLOTS; n += PORTS) begin
          model.final_decision(64'(n), final_valid, final_port, tent_data);
          check_log::check(rule == 0 || (final_valid && tent_data == 12'h0),
                           $sformatf("M=%0d duplicates: final decision of slot %0d is %h", M, n, tent_data));
        end
      end

      model.merge_duplicates = 1'b1;
      check_log::check(removed[1] == longint'(M) - 1 && removed[0] == 0,
                       $sformatf("M=%0d duplicates: %0d removed with the rule, %0d without", M, removed[1], removed[0]));
      check_log::check(final_data[1] == 12'h0,
                       $sformatf("M=%0d duplicates: burst decided %h with the rule, sent 000", M, final_data[1]));
      check_log::check(final_data[0] != 12'h0,
                       $sformatf("M=%0d duplicates: burst decided right without the rule, so the case shows nothing", M));
      $display("M=%-2d duplicates:    burst decided %h with %0d removed, %h without the rule (sent 000)",
               M, final_data[1], removed[1], final_data[0]);
    endfunction

    // -------------------------------------------------------------------------
    // Samples far outside the constellation
    // -------------------------------------------------------------------------

    // Full-range taps and samples clip most errors. Every slot is checked
    // against a selection done here, and ports restart at random so that the
    // saturated start survivors take part.
    function void check_saturation();
      bit              restart_pending [PORTS];
      bit              from_start;
      int unsigned     port;
      logic [31:0]     z;
      bit              tent_valid;
      logic [11:0]     tent_data;
      int unsigned     metric_peak;
      int              saturated;
      int              clipped;

      start_traffic(127, 0.0);
      for (int s = 0; s < PORTS; s++) begin
        restart_pending[s] = 1'b1;
      end
      metric_peak = 0;
      saturated   = 0;
      clipped     = 0;

      for (int n = 0; n < 4 * BLOCK_SLOTS; n++) begin
        port = n % PORTS;
        if ($urandom_range(9, 0) == 0) begin
          model.start_port(port);
          restart_pending[port] = 1'b1;
        end
        from_start = restart_pending[port];
        if (from_start) begin
          hold_start_state();
        end else begin
          hold_survivors(port);
        end
        restart_pending[port] = 1'b0;

        for (int p = 0; p < PAIRS; p++) begin
          z[8*p +: 8] = 8'(($urandom_range(1, 0) != 0) ? stimulus::random_between(96, 127)
                                                : stimulus::random_between(-128, -96));
        end
        model.slot(1'b1, z, port_taps[port], tent_valid, tent_data);

        check_extension(n, clipped);
        check_selection(n, port, from_start, tent_data, saturated, metric_peak);
      end

      check_log::check(clipped > 0, $sformatf("M=%0d saturation: no error was clipped", M));
      check_log::check(M <= 8 || saturated > 0, $sformatf("M=%0d saturation: no candidate saturated", M));
      $display("M=%-2d far samples:   %0d clipped errors, %0d saturated candidates, survivor metric peak %0d",
               M, clipped, saturated, metric_peak);
    endfunction

    function void check_extension(int n, inout int clipped);
      int          corrected;
      int          level_a;
      int          level_b;
      int unsigned square_a;
      int unsigned square_b;
      int          error_a;
      int          error_b;

      for (int i = 0; i < M; i++) begin
        for (int p = 0; p < PAIRS; p++) begin
          model.extension_detail(i, p, corrected, level_a, level_b, square_a, square_b);
          error_a = corrected - 32 * level_a;
          error_b = corrected - 32 * level_b;
          check_log::check(corrected >= -896 && corrected <= 895,
                           $sformatf("M=%0d slot %0d: corrected sample %0d out of range", M, n, corrected));
          if (error_a > 63 || error_a < -63) begin
            clipped++;
            check_log::check(square_a == 248, $sformatf("M=%0d slot %0d: clipped A square %0d", M, n, square_a));
          end
          if (error_b > 63 || error_b < -63) begin
            clipped++;
            check_log::check(square_b == 248, $sformatf("M=%0d slot %0d: clipped B square %0d", M, n, square_b));
          end
        end
      end
    endfunction

    // Duplicates and candidate metrics from the held survivors, then best M by
    // metric and index, compared with the new survivors and the history row.
    // While survivors 1 and 2 are not removed, a survivor of a kept parent never
    // exceeds 2 x 992, because survivors 0 to 2 each offer four candidates
    // within 992 of their own metric.
    function void check_selection(input    int          n,
                                  input    int unsigned port,
                                  input    bit          from_start,
                                  input    logic [11:0] tent_data,
                                  inout    int          saturated,
                                  inout    int unsigned metric_peak);
      int unsigned metric  [4*M];
      bit          taken   [4*M];
      bit          removed [M];
      bit          bounded;
      int          order  [M];
      int          best;
      int unsigned candidate;
      int unsigned parent;
      int unsigned row_parent;
      logic [11:0] row_decision;

      for (int i = 0; i < M; i++) begin
        removed[i] = 1'b0;
        for (int j = 0; j < i; j++) begin
          removed[i] |= held_states[i] == held_states[j] && held_decisions[i][0] == held_decisions[j][0] &&
                        held_decisions[i][1] == held_decisions[j][1] && held_decisions[i][2] == held_decisions[j][2];
        end
        check_log::check(model.removed(i) == removed[i],
                         $sformatf("M=%0d slot %0d: survivor %0d removed %0d, expected %0d", M, n, i, model.removed(i), removed[i]));
      end
      bounded = !removed[1] && !removed[2];

      for (int c = 0; c < 4 * M; c++) begin
        check_log::check(model.branch_metric(c / 4, c % 4) <= BRANCH_MAX,
                         $sformatf("M=%0d slot %0d: branch metric %0d", M, n, model.branch_metric(c / 4, c % 4)));
        metric[c] = removed[c / 4] ? METRIC_MAX + 1 : held_metrics[c / 4] + model.branch_metric(c / 4, c % 4);
        if (metric[c] > METRIC_MAX) begin
          metric[c] = METRIC_MAX;
          saturated++;
        end
        check_log::check(model.candidate_metric(c) == metric[c],
                         $sformatf("M=%0d slot %0d: candidate %0d metric %0d, expected %0d", M, n, c, model.candidate_metric(c), metric[c]));
        taken[c] = 1'b0;
      end

      for (int j = 0; j < M; j++) begin
        best = -1;
        for (int c = 0; c < 4 * M; c++) begin
          if (!taken[c] && (best < 0 || metric[c] < metric[best])) begin
            best = c;
          end
        end
        taken[best] = 1'b1;
        order[j]    = best;
      end

      check_log::check(tent_data == model.candidate_decision(order[0]),
                       $sformatf("M=%0d slot %0d: tentative decision %h", M, n, tent_data));
      for (int j = 0; j < M; j++) begin
        candidate = order[j];
        parent    = candidate / 4;
        model.history_entry(64'(n), j, row_parent, row_decision);
        check_log::check(row_parent == (from_start ? 0 : parent) && row_decision == model.candidate_decision(candidate),
                         $sformatf("M=%0d slot %0d: row entry %0d is %0d/%h, expected candidate %0d", M, n, j, row_parent, row_decision, candidate));
        check_log::check(model.survivor_state(port, j) == next_state(held_states[parent], candidate % 4),
                         $sformatf("M=%0d slot %0d: survivor %0d state %0d", M, n, j, model.survivor_state(port, j)));
        check_log::check(model.survivor_metric(port, j) == metric[candidate] - metric[order[0]],
                         $sformatf("M=%0d slot %0d: survivor %0d metric %0d", M, n, j, model.survivor_metric(port, j)));
        check_log::check(model.survivor_decision(port, j, 1) == model.candidate_decision(candidate) &&
                         model.survivor_decision(port, j, 2) == held_decisions[parent][0] &&
                         model.survivor_decision(port, j, 3) == held_decisions[parent][1],
                         $sformatf("M=%0d slot %0d: survivor %0d decisions", M, n, j));
        check_log::check(!bounded || removed[parent] || model.survivor_metric(port, j) <= LIVE_METRIC_MAX,
                         $sformatf("M=%0d slot %0d: survivor %0d metric %0d above %0d", M, n, j, model.survivor_metric(port, j), LIVE_METRIC_MAX));
        if (j > 0) begin
          check_log::check(model.survivor_metric(port, j) >= model.survivor_metric(port, j - 1),
                           $sformatf("M=%0d slot %0d: survivors %0d and %0d out of order", M, n, j - 1, j));
        end
        if (!removed[parent] && model.survivor_metric(port, j) > metric_peak) begin
          metric_peak = model.survivor_metric(port, j);
        end
      end
      check_log::check(model.survivor_metric(port, 0) == 0,
                       $sformatf("M=%0d slot %0d: survivor 0 metric %0d", M, n, model.survivor_metric(port, 0)));
    endfunction

    // -------------------------------------------------------------------------
    // Configuration at a clk edge
    // -------------------------------------------------------------------------

    function bit same_survivors(dfse_model #(M) other, int unsigned port);
      bit same;

      same = 1'b1;
      for (int j = 0; j < M; j++) begin
        same &= model.survivor_state(port, j)  == other.survivor_state(port, j);
        same &= model.survivor_metric(port, j) == other.survivor_metric(port, j);
        for (int age = 1; age <= 3; age++) begin
          same &= model.survivor_decision(port, j, age) == other.survivor_decision(port, j, age);
        end
      end
      return same;
    endfunction

    // Slots up to the next slot of port, processed where their port is
    // enabled
    function void run_until(int unsigned port);
      logic [11:0] symbol;
      logic [31:0] z;
      bit          tent_valid;
      logic [11:0] tent_data;

      while (model.slots_done() % PORTS != port) begin
        if (model.accepts(model.slots_done() % PORTS)) begin
          z = next_sample(model.slots_done() % PORTS, symbol);
          model.slot(1'b1, z, port_taps[model.slots_done() % PORTS], tent_valid, tent_data);
        end else begin
          idle_slot();
        end
      end
    endfunction

    // The next two samples of port 3 against a fresh model that sees them as
    // its first and second. The first must extend the start state and the
    // second its survivors, so the port starts once.
    function void check_fresh_start(string change);
      dfse_model #(M) fresh;
      logic [11:0]    symbol;
      logic [31:0]    z;
      bit             tent_valid;
      logic [11:0]    tent_data;
      bit             fresh_valid;
      logic [11:0]    fresh_data;

      fresh = new();
      enable_all(fresh);
      for (int sample = 0; sample < 2; sample++) begin
        run_until(3);
        check_log::check(model.start_pending[3] == (sample == 0),
                         $sformatf("M=%0d configure, %0s: start state %0s due at sample %0d of port 3", M, change,
                                   model.start_pending[3] ? "still" : "not", sample));
        z = next_sample(3, symbol);
        model.slot(1'b1, z, port_taps[3], tent_valid, tent_data);
        while (fresh.slots_done() % PORTS != 3) begin
          fresh.slot(1'b0, '0, '0, fresh_valid, fresh_data);
        end
        fresh.slot(1'b1, z, port_taps[3], fresh_valid, fresh_data);
        check_log::check(tent_valid && tent_data == fresh_data && same_survivors(fresh, 3),
                         $sformatf("M=%0d configure, %0s: sample %0d of port 3 differs from a fresh start", M, change, sample));
      end
    endfunction

    // Port 3 is enabled, or restarted, at clk edge k with its own slot at k
    // to k+7. The slots before k run as before. A restart of the disabled
    // port and its enable, between two of its samples, give one start state
    // in either order. The core reset keeps the enables, and the APB reset
    // clears them.
    function void check_configure();
      logic [11:0] symbol;
      logic [31:0] z;
      bit          tent_valid;
      logic [11:0] tent_data;
      string       change;

      start_traffic(10, 0.0);
      for (int k = 0; k < 300; k++) begin
        z = next_sample(k % PORTS, symbol);
        model.slot(1'b1, z, port_taps[k % PORTS], tent_valid, tent_data);
      end

      // Port 3 disabled for one of its slots
      model.configure(8'hF7, 8'h00);
      check_log::check(!model.accepts(3) && model.accepts(2), $sformatf("M=%0d configure: enables %02h", M, model.enabled));
      run_until(3);
      idle_slot();
      check_log::check(!model.start_pending[3], $sformatf("M=%0d configure: start state due after a disable", M));

      // Each phase of k against the port's slot
      for (int phase = 0; phase < PORTS; phase++) begin
        for (int step = 0; step < 2; step++) begin
          change = $sformatf("%0s at phase %0d", step == 0 ? "enable" : "restart", phase);
          if (step == 0) begin
            model.configure(8'hF7, 8'h00);
            run_until(3);
            idle_slot();
          end
          run_until((3 + PORTS - phase) % PORTS);
          model.configure(8'hFF, step == 0 ? 8'h00 : 8'h08);
          check_fresh_start(change);
        end
      end

      // Restart of the disabled port, then its enable, and the reverse
      model.configure(8'hF7, 8'h00);
      run_until(3);
      idle_slot();
      model.configure(8'hF7, 8'h08);
      run_until(3);
      idle_slot();
      run_until(0);
      model.configure(8'hFF, 8'h00);
      check_fresh_start("restart while disabled, then enable");
      model.configure(8'hF7, 8'h00);
      run_until(3);
      idle_slot();
      run_until(1);
      model.configure(8'hFF, 8'h00);
      run_until(2);
      model.configure(8'hFF, 8'h08);
      check_fresh_start("enable, then restart");

      // Resets of each domain
      model.configure(8'h5A, 8'h00);
      model.reset();
      check_log::check(model.enabled == 8'h5A, $sformatf("M=%0d configure: core reset changed the enables to %02h", M, model.enabled));
      model.configuration_reset();
      check_log::check(model.enabled == 8'h00, $sformatf("M=%0d configure: APB reset left enables %02h", M, model.enabled));
      enable_all(model);
      $display("M=%-2d configure:     enable and restart at 8 phases start at the port's first sample from k, once", M);
    endfunction

    // -------------------------------------------------------------------------
    // APB registers
    // -------------------------------------------------------------------------

    function void check_register_read(dfse_registers #(M) registers, logic [11:0] address,
                                      logic [31:0] expected, bit expect_error, string step);
      logic [31:0] data;

      data = registers.read(address);
      check_log::check(data == expected && registers.error(address, 1'b0) == expect_error,
                       $sformatf("M=%0d registers, %s: read %03h gave %08h error %0b, expected %08h error %0b",
                                 M, step, address, data, registers.error(address, 1'b0), expected, expect_error));
    endfunction

    function void check_registers();
      localparam logic [11:0] ADDR_ID      = 12'h000;
      localparam logic [11:0] ADDR_CTRL    = 12'h004;
      localparam logic [11:0] ADDR_RESTART = 12'h008;
      localparam logic [11:0] ADDR_STATUS  = 12'h00C;

      // Every combination of old bit, clear and event, one per STATUS bit
      localparam logic [7:0]  OLD_BITS     = 8'b1111_0000;
      localparam logic [7:0]  CLEAR_BITS   = 8'b1100_1100;
      localparam logic [7:0]  EVENT_BITS   = 8'b1010_1010;
      localparam logic [7:0]  AFTER_BITS   = 8'b1011_1010;

      dfse_registers #(M) registers;
      logic [31:0]        id;

      registers = new();
      id        = {16'hDF5E, 8'(M), 8'h05};

      // Reset values and decode
      check_register_read(registers, ADDR_ID, id, 1'b0, "reset");
      check_register_read(registers, ADDR_ID | 12'h003, id, 1'b0, "byte offset");
      check_register_read(registers, ADDR_CTRL, 32'h0000_0000, 1'b0, "reset");
      check_register_read(registers, ADDR_RESTART, 32'h0, 1'b0, "reset");
      check_register_read(registers, ADDR_STATUS, 32'h0, 1'b0, "reset");
      check_register_read(registers, 12'h010, 32'h0, 1'b1, "unmapped");
      check_register_read(registers, 12'hFFC, 32'h0, 1'b1, "unmapped");
      check_log::check(registers.error(ADDR_ID, 1'b1) && !registers.error(ADDR_STATUS, 1'b1) && registers.error(12'h40C, 1'b1),
                       $sformatf("M=%0d registers: write error responses", M));
      check_log::check(registers.handshake(ADDR_CTRL, 1'b1) && registers.handshake(ADDR_RESTART, 1'b1) &&
                       !registers.handshake(ADDR_CTRL, 1'b0) && !registers.handshake(ADDR_STATUS, 1'b1) &&
                       !registers.handshake(ADDR_ID, 1'b1),
                       $sformatf("M=%0d registers: writes with wait states", M));

      // CTRL keeps its 8 bits, ID ignores writes
      registers.write(ADDR_CTRL, 32'hFFFF_FF3C);
      check_register_read(registers, ADDR_CTRL, 32'h0000_003C, 1'b0, "CTRL write");
      registers.write(ADDR_ID, 32'h1234_5678);
      check_register_read(registers, ADDR_ID, id, 1'b0, "ID write");

      // STATUS write of 1 clears, of 0 and to unused bits nothing
      registers.raise(8'hA5);
      registers.write(ADDR_STATUS, 32'hFFFF_FF00);
      check_register_read(registers, ADDR_STATUS, 32'h0000_00A5, 1'b0, "STATUS write of 0");
      registers.write(ADDR_STATUS, 32'h0000_000F);
      check_register_read(registers, ADDR_STATUS, 32'h0000_00A0, 1'b0, "STATUS write");

      // RESTART clears the bits written 1 and reads zero
      registers.raise(8'hFF);
      registers.write(ADDR_RESTART, 32'h0000_0000);
      check_register_read(registers, ADDR_STATUS, 32'h0000_00FF, 1'b0, "RESTART of 0");
      registers.write(ADDR_RESTART, 32'hFFFF_FF81);
      check_register_read(registers, ADDR_STATUS, 32'h0000_007E, 1'b0, "RESTART of 81");
      check_register_read(registers, ADDR_RESTART, 32'h0, 1'b0, "RESTART");
      check_register_read(registers, ADDR_CTRL, 32'h0000_003C, 1'b0, "CTRL after RESTART");

      // An event wins over a clear at the same edge
      registers.status = OLD_BITS;
      registers.setup(ADDR_RESTART, 1'b1, {24'd0, CLEAR_BITS}, EVENT_BITS);
      check_register_read(registers, ADDR_STATUS, {24'd0, AFTER_BITS}, 1'b0, "RESTART meets events");
      registers.status = OLD_BITS;
      registers.complete(ADDR_STATUS, 1'b1, {24'd0, CLEAR_BITS}, EVENT_BITS);
      check_register_read(registers, ADDR_STATUS, {24'd0, AFTER_BITS}, 1'b0, "STATUS write meets events");

      // RESTART clears at its setup edge, STATUS at its completing edge
      registers.status = 8'h18;
      registers.setup(ADDR_RESTART, 1'b1, 32'h18);
      check_register_read(registers, ADDR_STATUS, 32'h0, 1'b0, "RESTART setup");
      registers.raise(8'h08);
      registers.complete(ADDR_RESTART, 1'b1, 32'h18);
      check_register_read(registers, ADDR_STATUS, 32'h0000_0008, 1'b0, "RESTART completion");
      registers.setup(ADDR_STATUS, 1'b1, 32'h08);
      check_register_read(registers, ADDR_STATUS, 32'h0000_0008, 1'b0, "STATUS setup");
      registers.setup(ADDR_RESTART, 1'b0, 32'h08);
      registers.complete(ADDR_STATUS, 1'b0, 32'h08);
      check_register_read(registers, ADDR_STATUS, 32'h0000_0008, 1'b0, "reads");
      registers.complete(ADDR_STATUS, 1'b1, 32'h08);
      check_register_read(registers, ADDR_STATUS, 32'h0, 1'b0, "STATUS completion");

      // Events against a clear at 1000 ns, pclk at 10 ns
      check_log::check(registers.outcome(1000.0, 1000.0, 10.0) == EVENT_KEPT &&
                       registers.outcome(1004.5, 1000.0, 10.0) == EVENT_KEPT &&
                       registers.outcome(999.5, 1000.0, 10.0) == EVENT_EITHER &&
                       registers.outcome(880.0, 1000.0, 10.0) == EVENT_EITHER &&
                       registers.outcome(879.5, 1000.0, 10.0) == EVENT_CLEARED,
                       $sformatf("M=%0d registers: event outcomes against a clear", M));

      registers.reset();
      check_register_read(registers, ADDR_CTRL, 32'h0000_0000, 1'b0, "reset again");
      check_register_read(registers, ADDR_STATUS, 32'h0, 1'b0, "reset again");
      $display("M=%-2d registers:     ID %08h, CTRL, RESTART clear at setup, STATUS events win", M, id);
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Run at M = 6, 8 and 12
  // ---------------------------------------------------------------------------

  model_check #(6)  check_6;
  model_check #(8)  check_8;
  model_check #(12) check_12;

  initial begin
    check_6  = new();
    check_8  = new();
    check_12 = new();

    check_6.run();
    check_8.run();
    check_12.run();

    // Last, so that the other checks draw the same numbers as before
    check_6.check_configure();
    check_8.check_configure();
    check_12.check_configure();

    $display("%0d checks, %0d failed", check_log::checks, check_log::failures);
    if (check_log::failures == 0 && check_log::checks > 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL");
    end
  end

endmodule
