// =============================================================================
// dfse_cdc.sv
// Configuration and event handshakes between pclk and clk
// =============================================================================

module dfse_cdc (
  input  logic       pclk,
  input  logic       rst_apb_n,
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,

  // Configuration write, pclk side
  input  logic       cfg_req,
  input  logic [7:0] cfg_port_enable,
  input  logic [7:0] cfg_restart,
  output logic       cfg_done,

  // Configuration, clk side
  output logic [7:0] port_enable,
  output logic [7:0] restart,

  // Events
  input  logic [7:0] tag_error,
  output logic [7:0] status_set
);

  // ---------------------------------------------------------------------------
  // Configuration request, pclk side
  // ---------------------------------------------------------------------------

  logic       config_request;
  logic       config_request_seen;
  logic       config_acknowledge;
  logic       config_acknowledge_seen;
  logic       config_launch;
  logic [7:0] held_port_enable;
  logic [7:0] held_restart;

  // A new request waits until the previous acknowledge has returned to zero.
  // The synchronized acknowledge stays high for two pclk edges after the
  // request drops, so the completing cycle of the write cannot launch again.
  assign config_launch = cfg_req && !config_request && !config_acknowledge_seen;
  assign cfg_done      = config_request && config_acknowledge_seen;

  always_ff @(posedge pclk) begin
    if (!rst_apb_n) begin
      config_request <= 1'b0;
    end else if (config_launch) begin
      config_request <= 1'b1;
    end else if (config_acknowledge_seen) begin
      config_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (config_launch) begin
      held_port_enable <= cfg_port_enable;
      held_restart     <= cfg_restart;
    end
  end

  dfse_sync u_config_acknowledge_sync (
    .clk (pclk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_seen)
  );

  // ---------------------------------------------------------------------------
  // Configuration copy, clk side
  // ---------------------------------------------------------------------------

  dfse_sync u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_seen)
  );

  // The acknowledge rises only where the copy takes a value, and falls with
  // the request rather than with the copy's reset, so that the pclk side
  // learns of every value taken before an APB reset
  always_ff @(posedge clk) begin
    config_acknowledge <= config_request_seen && (config_acknowledge || rst_cfg_n);
  end

  always_ff @(posedge clk) begin
    if (!rst_cfg_n) begin
      port_enable <= 8'h00;
      restart     <= 8'd0;
    end else begin
      restart <= 8'd0;

      if (config_request_seen && !config_acknowledge) begin
        port_enable <= held_port_enable;
        restart     <= held_restart;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event request, clk side
  // ---------------------------------------------------------------------------

  logic       event_request;
  logic       event_request_seen;
  logic       event_acknowledge;
  logic       event_acknowledge_seen;
  logic       event_launch;
  logic [7:0] event_pending;
  logic [7:0] held_events;

  // Events that arrive while a transfer is in flight wait in the pending bits
  assign event_launch = (|event_pending) && !event_request && !event_acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      event_request <= 1'b0;
      event_pending <= 8'd0;
    end else begin
      event_pending <= (event_launch ? 8'd0 : event_pending) | tag_error;

      if (event_launch) begin
        event_request <= 1'b1;
      end else if (event_acknowledge_seen) begin
        event_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_launch) begin
      held_events <= event_pending;
    end
  end

  dfse_sync u_event_acknowledge_sync (
    .clk (clk),
    .d   (event_acknowledge),
    .q   (event_acknowledge_seen)
  );

  // ---------------------------------------------------------------------------
  // Event delivery, pclk side
  // ---------------------------------------------------------------------------

  dfse_sync u_event_request_sync (
    .clk (pclk),
    .d   (event_request),
    .q   (event_request_seen)
  );

  always_ff @(posedge pclk) begin
    if (!rst_apb_n) begin
      event_acknowledge <= 1'b0;
    end else begin
      event_acknowledge <= event_request_seen;
    end
  end

  assign status_set = (event_request_seen && !event_acknowledge) ? held_events : 8'd0;

endmodule
