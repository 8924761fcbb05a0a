// =============================================================================
// dfse_coef_file.sv
// Feedback tap registers, clock-gated per port
// =============================================================================

module dfse_coef_file (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // Coefficient port
  input  logic        coef_valid,
  input  logic [2:0]  coef_port,
  input  logic [1:0]  coef_tap,
  input  logic [31:0] coef_data,

  // Read port
  input  logic [2:0]  tap_read_port,
  output logic [95:0] tap_read_data
);

  // ---------------------------------------------------------------------------
  // Edge registers
  // ---------------------------------------------------------------------------

  logic        update_valid;
  logic [2:0]  update_port;
  logic [1:0]  update_tap;
  logic [31:0] update_data;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_port <= coef_port;
    update_tap  <= coef_tap;
    update_data <= coef_data;
  end

  // ---------------------------------------------------------------------------
  // Write enables
  // ---------------------------------------------------------------------------

  logic [2:0]  tap_write [8];
  logic [7:0]  gate_enable;
  logic [7:0]  port_clock;
  logic [95:0] taps [8];

  // The reset opens every gate, so the synchronous clear reaches the taps
  for (genvar port = 0; port < 8; port++) begin : g_enable
    for (genvar tap = 0; tap < 3; tap++) begin : g_tap
      assign tap_write[port][tap] = update_valid && (update_port == port) && (update_tap == tap + 1);
    end

    assign gate_enable[port] = (|tap_write[port]) || !rst_core_n;
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  dfse_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (port_clock[0])
  );

  dfse_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (port_clock[1])
  );

  dfse_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (port_clock[2])
  );

  dfse_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (port_clock[3])
  );

  dfse_clock_gate u_gate4 (
    .clk         (clk),
    .enable      (gate_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (port_clock[4])
  );

  dfse_clock_gate u_gate5 (
    .clk         (clk),
    .enable      (gate_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (port_clock[5])
  );

  dfse_clock_gate u_gate6 (
    .clk         (clk),
    .enable      (gate_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (port_clock[6])
  );

  dfse_clock_gate u_gate7 (
    .clk         (clk),
    .enable      (gate_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (port_clock[7])
  );

  // ---------------------------------------------------------------------------
  // Tap registers
  // ---------------------------------------------------------------------------

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic [95:0] value;

    always_ff @(posedge port_clock[port]) begin
      if (!rst_core_n) begin
        value <= 96'd0;
      end else begin
        for (int tap = 0; tap < 3; tap++) begin
          if (tap_write[port][tap]) begin
            value[32*tap +: 32] <= update_data;
          end
        end
      end
    end

    assign taps[port] = value;
  end

  assign tap_read_data = taps[tap_read_port];

endmodule
