// =============================================================================
// dfse_apb_regs.sv
// APB3 register slave
// =============================================================================

module dfse_apb_regs #(
  parameter int M = 8
) (
  input  logic        pclk,
  input  logic        rst_apb_n,

  // APB, with the byte offset and the unused data bits ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Configuration handshake
  output logic        cfg_req,
  output logic [7:0]  cfg_port_enable,
  output logic [7:0]  cfg_restart,
  input  logic        cfg_done,

  // Events
  input  logic [7:0]  status_set
);

  localparam logic [15:0] ID_PART     = 16'hDF5E;
  localparam logic [7:0]  ID_REVISION = 8'h05;
  localparam logic [31:0] ID_VALUE    = {ID_PART, 8'(M), ID_REVISION};

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [9:0] word;
  logic       select_id;
  logic       select_ctrl;
  logic       select_restart;
  logic       select_status;
  logic       mapped;
  logic       setup;
  logic       access;
  logic       complete;

  assign word           = paddr[11:2];
  assign select_id      = word == 10'd0;
  assign select_ctrl    = word == 10'd1;
  assign select_restart = word == 10'd2;
  assign select_status  = word == 10'd3;
  assign mapped         = select_id || select_ctrl || select_restart || select_status;

  assign setup    = psel && !penable;
  assign access   = psel && penable;
  assign complete = access && pready;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [7:0] ctrl;
  logic [7:0] status;
  logic [7:0] status_clear;

  logic status_write;
  logic restart_setup;

  // A RESTART write clears its ports' tag errors at its setup edge, before
  // the restart reaches clk, so that no event raised after the restart is lost
  assign status_write  = complete && pwrite && select_status;
  assign restart_setup = setup && pwrite && select_restart;
  assign status_clear  = (status_write || restart_setup) ? pwdata[7:0] : 8'd0;

  always_ff @(posedge pclk) begin
    if (!rst_apb_n) begin
      ctrl   <= 8'h00;
      status <= 8'd0;
    end else begin
      if (complete && config_write && select_ctrl) begin
        ctrl <= pwdata[7:0];
      end

      status <= (status & ~status_clear) | status_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer response
  // ---------------------------------------------------------------------------

  logic        ready;
  logic        config_write;
  logic        transfer_error;
  logic [31:0] read_data;

  // These load in the setup phase even while the reset is held, so that a
  // transfer set up at the first edge after the release completes at the next.
  // A configuration write that the clk domain took before an APB reset is
  // dropped by the reset, and then completes with no second handshake and no
  // write to CTRL, so that it takes effect once.
  always_ff @(posedge pclk) begin
    if (setup) begin
      ready          <= !(pwrite && (select_ctrl || select_restart));
      config_write   <= pwrite && (select_ctrl || select_restart);
      transfer_error <= !mapped || (pwrite && select_id);
    end else if (access && !complete) begin
      ready          <= ready || (config_write && cfg_done);
      config_write   <= config_write && (rst_apb_n || !ready);
    end else begin
      ready          <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (setup) begin
      case (1'b1)
        pwrite:        read_data <= 32'd0;
        select_id:     read_data <= ID_VALUE;
        select_ctrl:   read_data <= {24'd0, ctrl};
        select_status: read_data <= {24'd0, status};
        default:       read_data <= 32'd0;
      endcase
    end
  end

  assign pready  = rst_apb_n && ready;
  assign pslverr = pready && transfer_error;
  assign prdata  = read_data;

  // ---------------------------------------------------------------------------
  // Configuration handshake
  // ---------------------------------------------------------------------------

  assign cfg_req         = access && config_write;
  assign cfg_port_enable = select_restart ? ctrl : pwdata[7:0];
  assign cfg_restart     = select_restart ? pwdata[7:0] : 8'd0;

endmodule
