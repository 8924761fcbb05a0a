// =============================================================================
// dfse_scan_tb.sv
// Shift test through the nine stitched scan chains
// =============================================================================

`timescale 1ns/1ps

module dfse_scan_tb;

  localparam int  CHAINS       = 9;
  localparam real PERIOD       = 10.0;
  localparam int  PATTERN_BITS = 160;
  localparam int  RESET_CYCLES = 4;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        tdec_valid;
  logic [2:0]  tdec_port;
  logic [11:0] tdec_data;
  logic        dec_valid;
  logic [2:0]  dec_port;
  logic [11:0] dec_data;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  dfse dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .smp_valid  (1'b0),
    .smp_port   (3'd0),
    .smp_data   (32'd0),
    .coef_valid (1'b0),
    .coef_port  (3'd0),
    .coef_tap   (2'd0),
    .coef_data  (32'd0),
    .tdec_valid (tdec_valid),
    .tdec_port  (tdec_port),
    .tdec_data  (tdec_data),
    .dec_valid  (dec_valid),
    .dec_port   (dec_port),
    .dec_data   (dec_data),
    .paddr      (12'd0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (32'd0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chain figures from the netlist
  // ---------------------------------------------------------------------------

  int unsigned length    [CHAINS];
  bit          inverted  [CHAINS];
  int unsigned longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value) || value <= 0) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $error("chain length missing");
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no polarity given for chain %0d", chain);
        $error("chain polarity missing");
        $finish;
      end
      inverted[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clocks, both at the shift period and in phase
  // ---------------------------------------------------------------------------

  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // Each chain takes its own pseudo-random sequence, so that a chain wired to
  // the wrong port or a flop dropped or added shows as a mismatch.
  logic [31:0] lfsr     [CHAINS];
  bit          sent     [CHAINS][$];
  int unsigned compared [CHAINS];
  int unsigned wrong    [CHAINS];
  int unsigned unknown  [CHAINS];
  int unsigned edges;
  bit          failed;

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    rst_n   = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    edges   = 0;
    failed  = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]     = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      compared[chain] = 0;
      wrong[chain]    = 0;
      unknown[chain]  = 0;
    end

    // Both resets pulsed, then released for the shift
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;

    forever begin
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain] && edges < length[chain] + PATTERN_BITS) begin
          logic expected;
          expected = sent[chain][edges - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
        end
      end

      if (edges >= longest + PATTERN_BITS) begin
        break;
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain]          = lfsr_next(lfsr[chain]);
        scan_in[chain]       = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end

      @(posedge clk);
      edges++;
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = compared[chain] == PATTERN_BITS && wrong[chain] == 0 && unknown[chain] == 0;
      failed |= !good;
      $display("SCAN chain %0d length %0d inverted %0d compared %0d mismatches %0d unknown %0d %s",
               chain, length[chain], inverted[chain], compared[chain], wrong[chain], unknown[chain],
               good ? "ok" : "BAD");
    end
    if (failed) begin
      $display("SCAN FAIL");
      $error("scan shift mismatch");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #(PERIOD * 20);
    #(PERIOD * (longest + PATTERN_BITS + RESET_CYCLES + 20));
    $display("SCAN FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
