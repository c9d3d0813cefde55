--- a/rtl/et_apb_regs.sv
+++ b/rtl/et_apb_regs.sv
@@ -39,7 +39,7 @@
 );
 
   localparam logic [23:0]     ID_FIXED = 24'h4554_01;  // block and interface version
-  localparam logic [7:0]      REVISION = 8'h01;        // function revision of this base
+  localparam logic [7:0]      REVISION = 8'h02;        // function revision of this base
   localparam logic [8*18-1:0] COEF_DEFAULT = {
     18'sd82424, -18'sd24902, 18'sd12213, -18'sd6357,
     18'sd3143,  -18'sd1365,  18'sd463,   -18'sd83
--- a/rtl/et_command.sv
+++ b/rtl/et_command.sv
@@ -134,7 +134,8 @@
 
   assign capture_start  = capture_wanted && !align_busy;
   assign capture_refuse = capture_wanted && align_busy;
-  assign sweep_start    = sweep_wanted && !align_busy && !capture_wanted;
+  // A sweep needs a complete capture in the buffers, which CAPTURED tells.
+  assign sweep_start    = sweep_wanted && !align_busy && !capture_wanted && captured;
   assign sweep_refuse   = sweep_wanted && !sweep_start;
   assign clear_done     = clear || sweep_start;
 
