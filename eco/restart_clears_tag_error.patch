Release 1.2: a RESTART write of 1 also clears that port's STATUS.TAG_ERR, and ID reads revision 3.

diff --git a/rtl/dfse_apb_regs.sv b/rtl/dfse_apb_regs.sv
index e3e0da8..34c3575 100644
--- a/rtl/dfse_apb_regs.sv
+++ b/rtl/dfse_apb_regs.sv
@@ -32,7 +32,7 @@ module dfse_apb_regs #(
 );
 
   localparam logic [15:0] ID_PART     = 16'hDF5E;
-  localparam logic [7:0]  ID_REVISION = 8'h02;
+  localparam logic [7:0]  ID_REVISION = 8'h03;
   localparam logic [31:0] ID_VALUE    = {ID_PART, 8'(M), ID_REVISION};
 
   // ---------------------------------------------------------------------------
@@ -68,7 +68,14 @@ module dfse_apb_regs #(
   logic [7:0] status;
   logic [7:0] status_clear;
 
-  assign status_clear = (complete && pwrite && select_status) ? pwdata[7:0] : 8'd0;
+  logic status_write;
+  logic restart_setup;
+
+  // A RESTART write clears its ports' tag errors at its setup edge, before
+  // the restart reaches clk, so that no event raised after the restart is lost
+  assign status_write  = complete && pwrite && select_status;
+  assign restart_setup = setup && pwrite && select_restart;
+  assign status_clear  = (status_write || restart_setup) ? pwdata[7:0] : 8'd0;
 
   always_ff @(posedge pclk) begin
     if (!rst_apb_n) begin
