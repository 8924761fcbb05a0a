diff -ru a/dfse_apb_regs.sv b/dfse_apb_regs.sv
--- a/rtl/dfse_apb_regs.sv	2026-12-21 03:06:19.140056529 +0000
+++ b/rtl/dfse_apb_regs.sv	2026-12-21 03:06:19.149595546 +0000
@@ -32,7 +32,7 @@
 );
 
   localparam logic [15:0] ID_PART     = 16'hDF5E;
-  localparam logic [7:0]  ID_REVISION = 8'h03;
+  localparam logic [7:0]  ID_REVISION = 8'h04;
   localparam logic [31:0] ID_VALUE    = {ID_PART, 8'(M), ID_REVISION};
 
   // ---------------------------------------------------------------------------
@@ -79,7 +79,7 @@
 
   always_ff @(posedge pclk) begin
     if (!rst_apb_n) begin
-      ctrl   <= 8'hFF;
+      ctrl   <= 8'h00;
       status <= 8'd0;
     end else begin
       if (complete && pwrite && select_ctrl) begin
diff -ru a/dfse_cdc.sv b/dfse_cdc.sv
--- a/rtl/dfse_cdc.sv	2026-12-21 03:06:19.140153371 +0000
+++ b/rtl/dfse_cdc.sv	2026-12-21 03:06:19.153370715 +0000
@@ -79,7 +79,7 @@
   always_ff @(posedge clk) begin
     if (!rst_cfg_n) begin
       config_acknowledge <= 1'b0;
-      port_enable        <= 8'hFF;
+      port_enable        <= 8'h00;
       restart            <= 8'd0;
     end else begin
       config_acknowledge <= config_request_seen;
