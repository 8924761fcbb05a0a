// =============================================================================
// dfse.sv
// Valparaiso-DFSE detector top level
// =============================================================================

module dfse
  import dfse_pkg::*;
#(
  parameter int M = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Samples
  input  logic        smp_valid,
  input  logic [2:0]  smp_port,
  input  logic [31:0] smp_data,

  // Coefficient updates
  input  logic        coef_valid,
  input  logic [2:0]  coef_port,
  input  logic [1:0]  coef_tap,
  input  logic [31:0] coef_data,

  // Tentative decisions
  output logic        tdec_valid,
  output logic [2:0]  tdec_port,
  output logic [11:0] tdec_data,

  // Final decisions
  output logic        dec_valid,
  output logic [2:0]  dec_port,
  output logic [11:0] dec_data,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Scan, stitched after placement
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int INDEX_W  = $clog2(BRANCHES * M);
  localparam int KEY_W    = METRIC_W + INDEX_W;
  localparam int ENTRY_W  = DECISION_W + $clog2(M);

  assign scan_out = 9'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_apb_n;

  dfse_reset_sync u_rst_core (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_core_n)
  );

  dfse_reset_sync u_rst_cfg (
    .clk         (clk),
    .rst_async_n (presetn),
    .rst_sync_n  (rst_cfg_n)
  );

  dfse_reset_sync u_rst_apb (
    .clk         (pclk),
    .rst_async_n (presetn),
    .rst_sync_n  (rst_apb_n)
  );

  // ---------------------------------------------------------------------------
  // Registers and crossings
  // ---------------------------------------------------------------------------

  logic       cfg_req;
  logic [7:0] cfg_port_enable;
  logic [7:0] cfg_restart;
  logic       cfg_done;
  logic [7:0] status_set;
  logic [7:0] port_enable;
  logic [7:0] restart;
  logic [7:0] tag_error;

  dfse_apb_regs #(
    .M (M)
  ) u_regs (
    .pclk            (pclk),
    .rst_apb_n       (rst_apb_n),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .cfg_req         (cfg_req),
    .cfg_port_enable (cfg_port_enable),
    .cfg_restart     (cfg_restart),
    .cfg_done        (cfg_done),
    .status_set      (status_set)
  );

  dfse_cdc u_cdc (
    .pclk            (pclk),
    .rst_apb_n       (rst_apb_n),
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .cfg_req         (cfg_req),
    .cfg_port_enable (cfg_port_enable),
    .cfg_restart     (cfg_restart),
    .cfg_done        (cfg_done),
    .port_enable     (port_enable),
    .restart         (restart),
    .tag_error       (tag_error),
    .status_set      (status_set)
  );

  // ---------------------------------------------------------------------------
  // Ingress and coefficient file
  // ---------------------------------------------------------------------------

  logic [2:0]  tap_read_port;
  logic [95:0] tap_read_data;
  logic [2:0]  s0_slot;
  logic        s0_run;
  logic        s0_first;
  logic        s0_proc;
  logic        s0_fresh;
  logic [31:0] s0_data;
  logic [95:0] s0_taps;
  logic        tent_valid;
  logic [2:0]  tent_port;
  logic [11:0] tent_data;

  dfse_ingress u_ingress (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .smp_valid     (smp_valid),
    .smp_port      (smp_port),
    .smp_data      (smp_data),
    .port_enable   (port_enable),
    .restart       (restart),
    .tag_error     (tag_error),
    .tap_read_port (tap_read_port),
    .tap_read_data (tap_read_data),
    .s0_slot       (s0_slot),
    .s0_run        (s0_run),
    .s0_first      (s0_first),
    .s0_proc       (s0_proc),
    .s0_fresh      (s0_fresh),
    .s0_data       (s0_data),
    .s0_taps       (s0_taps),
    .tent_valid    (tent_valid),
    .tent_port     (tent_port),
    .tent_data     (tent_data),
    .tdec_valid    (tdec_valid),
    .tdec_port     (tdec_port),
    .tdec_data     (tdec_data)
  );

  dfse_coef_file u_coef (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .coef_valid    (coef_valid),
    .coef_port     (coef_port),
    .coef_tap      (coef_tap),
    .coef_data     (coef_data),
    .tap_read_port (tap_read_port),
    .tap_read_data (tap_read_data)
  );

  // ---------------------------------------------------------------------------
  // Recursion
  // ---------------------------------------------------------------------------

  logic [M-1:0][STATE_W-1:0]          path_state;
  logic [M-1:1][METRIC_W-1:0]         path_metric;
  logic [M-1:0][DECISION_W-1:0]       path_h1;
  logic [M-1:0][DECISION_W-1:0]       path_h2;
  logic [M-1:0][DECISION_W-1:0]       path_h3;
  logic [BRANCHES*M-1:0][KEY_W-1:0]   cand_key;
  logic [BRANCHES*M-1:0]              cand_complement;
  logic [M-1:0][KEY_W-1:0]            best_key;
  logic                               s2_run;
  logic                               s2_first;
  logic                               s2_start;
  logic                               s2_proc;
  logic [2:0]                         s2_slot;
  logic [M-1:0][STATE_W-1:0]          s2_state;
  logic [M-1:0][DECISION_W-1:0]       s2_h1;
  logic [M-1:0][DECISION_W-1:0]       s2_h2;
  logic [M-1:0][SLICE_W-1:0]          s2_slice;
  logic                               row_valid;
  logic                               row_first;
  logic [2:0]                         row_port;
  logic [M*ENTRY_W-1:0]               row_data;

  dfse_extend #(
    .M (M)
  ) u_extend (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .s0_run          (s0_run),
    .s0_first        (s0_first),
    .s0_proc         (s0_proc),
    .s0_fresh        (s0_fresh),
    .s0_slot         (s0_slot),
    .s0_data         (s0_data),
    .s0_taps         (s0_taps),
    .path_state      (path_state),
    .path_metric     (path_metric),
    .path_h1         (path_h1),
    .path_h2         (path_h2),
    .path_h3         (path_h3),
    .cand_key        (cand_key),
    .cand_complement (cand_complement),
    .s2_run          (s2_run),
    .s2_first        (s2_first),
    .s2_start        (s2_start),
    .s2_proc         (s2_proc),
    .s2_slot         (s2_slot),
    .s2_state        (s2_state),
    .s2_h1           (s2_h1),
    .s2_h2           (s2_h2),
    .s2_slice        (s2_slice)
  );

  dfse_select #(
    .M (M)
  ) u_select (
    .clk      (clk),
    .cand_key (cand_key),
    .best_key (best_key)
  );

  dfse_path_state #(
    .M (M)
  ) u_path (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .s2_run          (s2_run),
    .s2_first        (s2_first),
    .s2_start        (s2_start),
    .s2_proc         (s2_proc),
    .s2_slot         (s2_slot),
    .s2_state        (s2_state),
    .s2_h1           (s2_h1),
    .s2_h2           (s2_h2),
    .s2_slice        (s2_slice),
    .cand_complement (cand_complement),
    .best_key        (best_key),
    .path_state      (path_state),
    .path_metric     (path_metric),
    .path_h1         (path_h1),
    .path_h2         (path_h2),
    .path_h3         (path_h3),
    .row_valid       (row_valid),
    .row_first       (row_first),
    .row_port        (row_port),
    .row_data        (row_data),
    .tent_valid      (tent_valid),
    .tent_port       (tent_port),
    .tent_data       (tent_data)
  );

  // ---------------------------------------------------------------------------
  // History, traceback and reorder
  // ---------------------------------------------------------------------------

  logic [7:0]  period_cycle;
  logic [1:0]  period_count;
  logic        merge_read;
  logic [7:0]  merge_address;
  logic        merge_load;
  logic        decode_read;
  logic        decode_late;
  logic [7:0]  decode_address;
  logic        decode_load;
  logic [2:0]  decode_start;
  logic [2:0]  merge_parent;
  logic [11:0] decode_decision;
  logic        order_write;
  logic        order_valid;
  logic [11:0] order_decision;

  dfse_history u_history (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .row_valid       (row_valid),
    .row_first       (row_first),
    .row_port        (row_port),
    .row_data        (row_data),
    .period_cycle    (period_cycle),
    .period_count    (period_count),
    .merge_read      (merge_read),
    .merge_address   (merge_address),
    .merge_load      (merge_load),
    .decode_read     (decode_read),
    .decode_late     (decode_late),
    .decode_address  (decode_address),
    .decode_load     (decode_load),
    .decode_start    (decode_start),
    .merge_parent    (merge_parent),
    .decode_decision (decode_decision)
  );

  dfse_traceback u_traceback (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .period_cycle    (period_cycle),
    .period_count    (period_count),
    .merge_read      (merge_read),
    .merge_address   (merge_address),
    .merge_load      (merge_load),
    .decode_read     (decode_read),
    .decode_late     (decode_late),
    .decode_address  (decode_address),
    .decode_load     (decode_load),
    .decode_start    (decode_start),
    .merge_parent    (merge_parent),
    .decode_decision (decode_decision),
    .order_write     (order_write),
    .order_valid     (order_valid),
    .order_decision  (order_decision)
  );

  dfse_reorder u_reorder (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .order_write    (order_write),
    .order_valid    (order_valid),
    .order_decision (order_decision),
    .dec_valid      (dec_valid),
    .dec_port       (dec_port),
    .dec_data       (dec_data)
  );

endmodule
