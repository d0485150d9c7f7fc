--- a/rtl/top/dfe_cfg_port.sv
+++ b/rtl/top/dfe_cfg_port.sv
@@ -27,6 +27,8 @@
 
   localparam logic [7:0] COMMIT_ADDR = 8'h50;
   localparam logic [7:0] STATUS_ADDR = 8'h51;
+  localparam logic [7:0] ID_ADDR = 8'h52;
+  localparam logic [15:0] ID_VALUE = 16'hd521;
   localparam logic [3:0] THRESHOLD_PAGE = 4'h4;
 
   logic                                               request;
@@ -202,6 +204,8 @@
       end
     end else if (cfg_addr == STATUS_ADDR) begin
       read_value[0] = status;
+    end else if (cfg_addr == ID_ADDR) begin
+      read_value = ID_VALUE;
     end
   end
 
