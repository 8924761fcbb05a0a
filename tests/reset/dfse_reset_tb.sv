// =============================================================================
// dfse_reset_tb.sv
// Four-state test of the outputs after each reset
// =============================================================================

`timescale 1ns/1ps

module dfse_reset_tb;

  localparam real         CLK_PERIOD    = 1.0;
  localparam real         PCLK_PERIOD   = 10.0;
  localparam real         PCLK_OFFSET   = 0.37;
  localparam int          FINAL_DELAY   = 896;
  localparam int          SETTLE_CYCLES = 3;
  localparam int          APB_WAIT_MAX  = 20;
  localparam logic [31:0] LEVEL_TWO     = 32'h4040_4040;
  localparam logic [31:0] TAP_VALUE     = 32'h2020_2020;
  localparam logic [11:0] ALL_TWO       = 12'b010_010_010_010;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        smp_valid;
  logic [2:0]  smp_port;
  logic [31:0] smp_data;
  logic        coef_valid;
  logic [2:0]  coef_port;
  logic [1:0]  coef_tap;
  logic [31:0] coef_data;
  logic        tdec_valid;
  logic [2:0]  tdec_port;
  logic [11:0] tdec_data;
  logic        dec_valid;
  logic [2:0]  dec_port;
  logic [11:0] dec_data;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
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
    .smp_valid  (smp_valid),
    .smp_port   (smp_port),
    .smp_data   (smp_data),
    .coef_valid (coef_valid),
    .coef_port  (coef_port),
    .coef_tap   (coef_tap),
    .coef_data  (coef_data),
    .tdec_valid (tdec_valid),
    .tdec_port  (tdec_port),
    .tdec_data  (tdec_data),
    .dec_valid  (dec_valid),
    .dec_port   (dec_port),
    .dec_data   (dec_data),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Output monitors
  // ---------------------------------------------------------------------------

  // Outputs are sampled at the falling edge of their clock, half a cycle after
  // they were driven. Data outputs count only while their valid is low.
  bit          watch_core;
  bit          watch_apb;
  int unsigned unknown_tdec;
  int unsigned unknown_dec;
  int unsigned unknown_apb;
  int unsigned unknown_read;
  int unsigned unknown_scan;
  int unsigned tdec_seen;
  int unsigned dec_seen;
  int unsigned reads_seen;
  bit          after_core_reset;
  int unsigned taps_checked;
  int unsigned taps_wrong;
  int unsigned reported;

  function automatic void note(string text);
    if (reported < 10) begin
      $display("RESET note %0t ps: %s", $time, text);
    end
    reported++;
  endfunction

  always @(negedge clk) begin
    if (watch_core) begin
      if ($isunknown(tdec_valid) || (tdec_valid !== 1'b1 && $isunknown({tdec_port, tdec_data}))) begin
        unknown_tdec++;
        note($sformatf("tdec_valid %b tdec_port %b tdec_data %b", tdec_valid, tdec_port, tdec_data));
      end
      if ($isunknown(dec_valid) || (dec_valid !== 1'b1 && $isunknown({dec_port, dec_data}))) begin
        unknown_dec++;
        note($sformatf("dec_valid %b dec_port %b dec_data %b", dec_valid, dec_port, dec_data));
      end
      if ($isunknown(scan_out)) begin
        unknown_scan++;
        note($sformatf("scan_out %b", scan_out));
      end
      if (tdec_valid === 1'b1) begin
        tdec_seen++;
        if (after_core_reset) begin
          taps_checked++;
          if (tdec_data !== ALL_TWO) begin
            taps_wrong++;
            note($sformatf("tentative decision %b of port %0d, not %b", tdec_data, tdec_port, ALL_TWO));
          end
        end
      end
      if (dec_valid === 1'b1) begin
        dec_seen++;
      end
    end
  end

  always @(negedge pclk) begin
    if (watch_apb) begin
      if ($isunknown({pready, pslverr})) begin
        unknown_apb++;
        note($sformatf("pready %b pslverr %b", pready, pslverr));
      end
      if (psel && penable && pready === 1'b1 && !pwrite) begin
        reads_seen++;
        if ($isunknown(prdata)) begin
          unknown_read++;
          note($sformatf("prdata %h in a completing read of %03h", prdata, paddr));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Samples: every slot valid, in slot order, level +2 on every pair
  // ---------------------------------------------------------------------------

  bit       traffic;
  bit [2:0] slot;

  always @(negedge clk) begin
    if (traffic) begin
      smp_valid = 1'b1;
      smp_port  = slot;
      smp_data  = LEVEL_TWO;
      slot      = slot + 3'd1;
    end else begin
      smp_valid = 1'b0;
      smp_port  = 3'd0;
      smp_data  = 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus tasks
  // ---------------------------------------------------------------------------

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] value);
    int waits;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = value;
    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    while (pready !== 1'b1 && waits < APB_WAIT_MAX) begin
      @(negedge pclk);
      waits++;
    end
    if (pready !== 1'b1) begin
      unknown_apb++;
      note($sformatf("%s of %03h did not complete, pready %b", write ? "write" : "read", address, pready));
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = 32'd0;
  endtask

  task automatic apb_read(logic [11:0] address);
    apb_transfer(1'b0, address, 32'd0);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    apb_transfer(1'b1, address, value);
  endtask

  task automatic coefficient_write(int port, int tap, logic [31:0] value);
    @(negedge clk);
    coef_valid = 1'b1;
    coef_port  = 3'(port);
    coef_tap   = 2'(tap);
    coef_data  = value;
    @(negedge clk);
    coef_valid = 1'b0;
    coef_port  = 3'd0;
    coef_tap   = 2'd0;
    coef_data  = 32'd0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    rst_n            = 1'b0;
    presetn          = 1'b0;
    smp_valid        = 1'b0;
    smp_port         = 3'd0;
    smp_data         = 32'd0;
    coef_valid       = 1'b0;
    coef_port        = 3'd0;
    coef_tap         = 2'd0;
    coef_data        = 32'd0;
    paddr            = 12'd0;
    psel             = 1'b0;
    penable          = 1'b0;
    pwrite           = 1'b0;
    pwdata           = 32'd0;
    scan_en          = 1'b0;
    scan_in          = 9'd0;
    traffic          = 1'b0;
    slot             = 3'd0;
    watch_core       = 1'b0;
    watch_apb        = 1'b0;
    after_core_reset = 1'b0;
    unknown_tdec     = 0;
    unknown_dec      = 0;
    unknown_apb      = 0;
    unknown_read     = 0;
    unknown_scan     = 0;
    tdec_seen        = 0;
    dec_seen         = 0;
    reads_seen       = 0;
    taps_checked     = 0;
    taps_wrong       = 0;
    reported         = 0;

    // Both resets from power-up, released in turn
    pclk_cycles(3);
    @(negedge pclk);
    presetn = 1'b1;
    clk_cycles(5);
    rst_n = 1'b1;
    clk_cycles(SETTLE_CYCLES);
    watch_core = 1'b1;
    pclk_cycles(SETTLE_CYCLES);
    watch_apb = 1'b1;

    // Idle, then registers read
    clk_cycles(40);
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h00C);
    apb_read(12'h100);

    // Ports come up disabled, so software enables them
    apb_write(12'h004, 32'h0000_00FF);
    clk_cycles(20);

    // Traffic with the taps as reset, past the first final decisions. Every
    // tentative decision is +2 on each pair only if no tap survived as unknown.
    traffic          = 1'b1;
    after_core_reset = 1'b1;
    clk_cycles(FINAL_DELAY + 120);
    after_core_reset = 1'b0;

    // Taps written, then the core reset alone with no write after it
    for (int port = 0; port < 8; port++) begin
      for (int tap = 1; tap <= 3; tap++) begin
        coefficient_write(port, tap, TAP_VALUE);
      end
    end
    clk_cycles(40);
    rst_n = 1'b0;
    clk_cycles(10);
    rst_n = 1'b1;
    clk_cycles(2);
    after_core_reset = 1'b1;
    clk_cycles(200);
    after_core_reset = 1'b0;

    // The APB reset alone in traffic
    @(negedge pclk);
    presetn = 1'b0;
    pclk_cycles(3);
    presetn = 1'b1;
    pclk_cycles(SETTLE_CYCLES);
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h00C);
    clk_cycles(100);
    traffic = 1'b0;
    clk_cycles(20);

    // Verdict
    $display("RESET unknown tdec %0d dec %0d apb %0d read %0d scan %0d", unknown_tdec, unknown_dec,
             unknown_apb, unknown_read, unknown_scan);
    $display("RESET seen tentative %0d final %0d reads %0d", tdec_seen, dec_seen, reads_seen);
    $display("RESET taps checked %0d wrong %0d", taps_checked, taps_wrong);
    if (unknown_tdec + unknown_dec + unknown_apb + unknown_read + unknown_scan + taps_wrong == 0
        && taps_checked >= 64 && dec_seen > 0 && reads_seen >= 7) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $error("reset states");
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #(CLK_PERIOD * 4000);
    $display("RESET FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
