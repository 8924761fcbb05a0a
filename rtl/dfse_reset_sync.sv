// =============================================================================
// dfse_reset_sync.sv
// Reset synchronizer, both edges taken at a clock edge
// =============================================================================

module dfse_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;
  logic fourth_stage;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The asynchronous assertion would reach the synchronous resets and clock
  // gate enables at any time, so two plain flops take it at a clock edge.
  always_ff @(posedge clk) begin
    third_stage  <= second_stage;
    fourth_stage <= third_stage;
  end

  assign rst_sync_n = fourth_stage;

endmodule
