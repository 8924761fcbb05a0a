// =============================================================================
// dfse_ingress.sv
// Sample edge registers, slot alignment and tentative output
// =============================================================================

module dfse_ingress (
  input  logic        clk,
  input  logic        rst_core_n,

  // Sample port
  input  logic        smp_valid,
  input  logic [2:0]  smp_port,
  input  logic [31:0] smp_data,

  // Configuration and events
  input  logic [7:0]  port_enable,
  input  logic [7:0]  restart,
  output logic [7:0]  tag_error,

  // Coefficient read
  output logic [2:0]  tap_read_port,
  input  logic [95:0] tap_read_data,

  // Stage 0
  output logic [2:0]  s0_slot,
  output logic        s0_run,
  output logic        s0_first,
  output logic        s0_proc,
  output logic        s0_fresh,
  output logic [31:0] s0_data,
  output logic [95:0] s0_taps,

  // Tentative decision from stage 8
  input  logic        tent_valid,
  input  logic [2:0]  tent_port,
  input  logic [11:0] tent_data,

  // Tentative decision port
  output logic        tdec_valid,
  output logic [2:0]  tdec_port,
  output logic [11:0] tdec_data
);

  typedef enum logic [1:0] {
    SEARCH  = 2'd0,
    CONFIRM = 2'd1,
    WAIT    = 2'd2,
    RUN     = 2'd3
  } align_state_t;

  // ---------------------------------------------------------------------------
  // Edge registers
  // ---------------------------------------------------------------------------

  logic        sample_valid;
  logic [2:0]  sample_port;
  logic [31:0] sample_data;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_port <= smp_port;
    sample_data <= smp_data;
  end

  // ---------------------------------------------------------------------------
  // Slot counter and alignment
  // ---------------------------------------------------------------------------

  align_state_t align_state;
  logic [2:0]   slot;
  logic         running;
  logic         schedule_start;
  logic         tag_match;
  logic         realign;
  logic         processed;
  logic         mismatch;

  assign schedule_start = (align_state == WAIT) && (slot == 3'd0);
  assign running        = (align_state == RUN) || schedule_start;
  assign tag_match      = sample_port == slot;
  assign processed      = running && sample_valid && tag_match && port_enable[slot];
  assign mismatch       = running && sample_valid && !tag_match;

  // Until confirmation every valid sample sets the counter to its tag, so the next slot is tag + 1
  assign realign = sample_valid && ((align_state == SEARCH) || (align_state == CONFIRM));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      align_state <= SEARCH;
      slot        <= 3'd0;
    end else begin
      slot <= realign ? sample_port + 3'd1 : slot + 3'd1;

      case (align_state)
        SEARCH:  if (sample_valid) align_state <= CONFIRM;
        CONFIRM: if (sample_valid && tag_match) align_state <= WAIT;
        WAIT:    if (schedule_start) align_state <= RUN;
        default: align_state <= RUN;
      endcase
    end
  end

  assign tap_read_port = slot;

  // ---------------------------------------------------------------------------
  // Fresh flags
  // ---------------------------------------------------------------------------

  logic [7:0] enable_previous;
  logic [7:0] fresh;
  logic [7:0] fresh_set;
  logic [7:0] fresh_clear;

  always_ff @(posedge clk) begin
    enable_previous <= port_enable;
  end

  // An enable or restart that arrives with the port's own sample applies to
  // that sample, so the sample takes the start state and clears the flag
  assign fresh_set   = restart | (port_enable & ~enable_previous);
  assign fresh_clear = processed ? (8'd1 << slot) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      fresh <= 8'hFF;
    end else begin
      fresh <= (fresh | fresh_set) & ~fresh_clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0 and tag errors
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      s0_run    <= 1'b0;
      s0_first  <= 1'b0;
      s0_proc   <= 1'b0;
      tag_error <= 8'd0;
    end else begin
      s0_run    <= running;
      s0_first  <= schedule_start;
      s0_proc   <= processed;
      tag_error <= mismatch ? (8'd1 << slot) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    s0_slot  <= slot;
    s0_fresh <= fresh[slot] | fresh_set[slot];
    s0_data  <= sample_data;
    s0_taps  <= tap_read_data;
  end

  // ---------------------------------------------------------------------------
  // Tentative decision output
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tdec_valid <= 1'b0;
      tdec_port  <= 3'd0;
      tdec_data  <= 12'd0;
    end else begin
      tdec_valid <= tent_valid;
      tdec_port  <= tent_valid ? tent_port : 3'd0;
      tdec_data  <= tent_valid ? tent_data : 12'd0;
    end
  end

endmodule
