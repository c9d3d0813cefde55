diff --git a/rtl/et_align.sv b/rtl/et_align.sv
index 57c7894..d224564 100644
--- a/rtl/et_align.sv
+++ b/rtl/et_align.sv
@@ -16,6 +16,8 @@ module et_align #(
   output logic        done,
   output logic [5:0]  peak_lag,
   output logic [37:0] peak_value,
+  output logic [37:0] before_value,
+  output logic [37:0] after_value,
   input  logic        buffer_req,
   input  logic        buffer_select,   // 0 envelope, 1 power
   input  logic [7:0]  buffer_word,
@@ -75,6 +77,8 @@ module et_align #(
     .done          (done),
     .peak_lag      (peak_lag),
     .peak_value    (peak_value),
+    .before_value  (before_value),
+    .after_value   (after_value),
     .env_read      (sweep_env_read),
     .env_address   (sweep_env_address),
     .env_data      ({env_rd[59:48], env_rd[43:32], env_rd[27:16], env_rd[11:0]}),
diff --git a/rtl/et_apb_regs.sv b/rtl/et_apb_regs.sv
index 37c8eef..b7ee4d0 100644
--- a/rtl/et_apb_regs.sv
+++ b/rtl/et_apb_regs.sv
@@ -38,7 +38,7 @@ module et_apb_regs (
   input  logic              done
 );
 
-  localparam logic [31:0]     ID_VALUE = 32'h4554_0100;
+  localparam logic [31:0]     ID_VALUE = 32'h4554_0101;
   localparam logic [8*18-1:0] COEF_DEFAULT = {
     18'sd82424, -18'sd24902, 18'sd12213, -18'sd6357,
     18'sd3143,  -18'sd1365,  18'sd463,   -18'sd83
@@ -58,6 +58,8 @@ module et_apb_regs (
   localparam int W_STATUS     = 17;
   localparam int W_PEAK_HIGH  = 20;
   localparam int W_IRQ_ENABLE = 21;
+  localparam int W_BEFORE_LOW = 22;
+  localparam int W_AFTER_HIGH = 25;
 
   logic        busy_q;
   logic        ready_q;
@@ -80,23 +82,26 @@ module et_apb_regs (
   logic        is_staged;
   logic        is_command;
   logic        is_readback;   // STATUS and the peak registers
+  logic        is_neighbour;  // BEFORE and AFTER words
   logic        tap_too_large;
   logic        crossing;
   logic        local_ok;
 
   assign word         = apb_addr[13:2];
   assign index        = word[4:0];
-  assign mapped       = (word[11:5] == 7'd0) && (index <= 5'(W_IRQ_ENABLE));
+  assign mapped       = (word[11:5] == 7'd0) && (index <= 5'(W_AFTER_HIGH));
   assign in_tables    = apb_addr[13:12] == 2'b01;
   assign in_buffers   = apb_addr[13:12] == 2'b10;
 
   assign is_staged     = mapped && (index >= 5'(W_ENABLE)) && (index < 5'(W_COMMAND));
   assign is_command    = mapped && (index == 5'(W_COMMAND));
   assign is_readback   = mapped && (index >= 5'(W_STATUS)) && (index <= 5'(W_PEAK_HIGH));
+  assign is_neighbour  = mapped && (index >= 5'(W_BEFORE_LOW));
   assign tap_too_large = apb_wdata[4:0] > 5'd16;
 
   assign crossing = (is_command && apb_write)
                   || (is_readback && !apb_write)
+                  || (is_neighbour && !apb_write)
                   || in_tables
                   || (in_buffers && !apb_write);
 
diff --git a/rtl/et_command.sv b/rtl/et_command.sv
index 551f8b7..f1e5881 100644
--- a/rtl/et_command.sv
+++ b/rtl/et_command.sv
@@ -55,6 +55,8 @@ module et_command (
   input  logic              done,
   input  logic [5:0]        peak_lag,
   input  logic [37:0]       peak_value,
+  input  logic [37:0]       before_value,
+  input  logic [37:0]       after_value,
   input  logic [63:0]       buffer_rdata
 );
 
@@ -251,11 +253,17 @@ module et_command (
   assign status = {23'd0, captured, path_enable, bank_q, sweep_refused_q,
                    capture_refused_q, done, sweep_busy, capture_busy, reset_seen_q};
 
+  // Crossing reads are words 0x11 to 0x19, so four address bits are needed to keep the neighbour
+  // words off STATUS and the peak words.
   always_comb begin
-    case (request_address[2:0])
-      3'd1:    register_rdata = status;
-      3'd2:    register_rdata = {26'd0, peak_lag};
-      3'd3:    register_rdata = peak_value[31:0];
+    case (request_address[3:0])
+      4'd1:    register_rdata = status;
+      4'd2:    register_rdata = {26'd0, peak_lag};
+      4'd3:    register_rdata = peak_value[31:0];
+      4'd6:    register_rdata = before_value[31:0];
+      4'd7:    register_rdata = {26'd0, before_value[37:32]};
+      4'd8:    register_rdata = after_value[31:0];
+      4'd9:    register_rdata = {26'd0, after_value[37:32]};
       default: register_rdata = {26'd0, peak_value[37:32]};
     endcase
   end
diff --git a/rtl/et_correlator.sv b/rtl/et_correlator.sv
index cba3ad2..1383a5e 100644
--- a/rtl/et_correlator.sv
+++ b/rtl/et_correlator.sv
@@ -11,6 +11,8 @@ module et_correlator #(
   output logic        done,
   output logic [5:0]  peak_lag,
   output logic [37:0] peak_value,
+  output logic [37:0] before_value,   // sum of the lag below the peak
+  output logic [37:0] after_value,    // sum of the lag above the peak
   output logic        env_read,
   output logic [7:0]  env_address,
   input  logic [47:0] env_data,       // four u12 samples
@@ -65,6 +67,14 @@ module et_correlator #(
   logic        peak_update;
   logic        clk_peak;
 
+  logic        valid_shift;
+  logic        after_load;
+  logic        after_pending;                           // peak moved, its next lag not yet compared
+  logic [37:0] previous_sum;                            // sum of the last lag compared
+  logic        clk_previous;
+  logic        clk_before;
+  logic        clk_after;
+
   // PASS SEQUENCE
   assign base = 6'(pass * LAGS_CODE);
   assign next_word = 4'((base + LAGS_CODE) >> 2);
@@ -284,4 +294,65 @@ module et_correlator #(
     end
   end
 
+  // NEIGHBOURS
+  // The previous sum holds over the gap between passes, so it is always the sum one lag below
+  // accumulator 0. It clears at the sweep start, which gives a peak at lag 0 a zero BEFORE.
+  assign valid_shift = shifting && lag_valid;
+  assign after_load = valid_shift && after_pending;
+
+  // Previous lag
+  et_clock_gate u_previous_gate (
+    .clk         (clk),
+    .enable      (valid_shift | sweep_start | reset),
+    .test_enable (scan_en),
+    .clk_gated   (clk_previous)
+  );
+
+  always_ff @(posedge clk_previous) begin
+    if (reset || sweep_start) begin
+      previous_sum <= 38'd0;
+    end else begin
+      previous_sum <= accumulator[0];
+    end
+  end
+
+  // Before the peak
+  et_clock_gate u_before_gate (
+    .clk         (clk),
+    .enable      (peak_update | sweep_start | reset),
+    .test_enable (scan_en),
+    .clk_gated   (clk_before)
+  );
+
+  always_ff @(posedge clk_before) begin
+    if (reset || sweep_start) begin
+      before_value <= 38'd0;
+    end else begin
+      before_value <= previous_sum;
+    end
+  end
+
+  // After the peak
+  // A new peak clears AFTER and waits for the next valid lag. A peak at lag 63 never sees one, so
+  // its AFTER stays zero.
+  et_clock_gate u_after_gate (
+    .clk         (clk),
+    .enable      (peak_update | after_load | sweep_start | reset),
+    .test_enable (scan_en),
+    .clk_gated   (clk_after)
+  );
+
+  always_ff @(posedge clk_after) begin
+    if (reset || sweep_start) begin
+      after_value <= 38'd0;
+      after_pending <= 1'b0;
+    end else if (peak_update) begin
+      after_value <= 38'd0;
+      after_pending <= 1'b1;
+    end else begin
+      after_value <= accumulator[0];
+      after_pending <= 1'b0;
+    end
+  end
+
 endmodule
diff --git a/rtl/fethiye_et.sv b/rtl/fethiye_et.sv
index be3540f..e4b2c73 100644
--- a/rtl/fethiye_et.sv
+++ b/rtl/fethiye_et.sv
@@ -140,6 +140,8 @@ module fethiye_et (
   logic              captured;
   logic [5:0]        peak_lag;
   logic [37:0]       peak_value;
+  logic [37:0]       before_value;
+  logic [37:0]       after_value;
   logic [63:0]       buffer_rdata;
 
   et_command u_command (
@@ -193,6 +195,8 @@ module fethiye_et (
     .done            (done),
     .peak_lag        (peak_lag),
     .peak_value      (peak_value),
+    .before_value    (before_value),
+    .after_value     (after_value),
     .buffer_rdata    (buffer_rdata)
   );
 
@@ -314,6 +318,8 @@ module fethiye_et (
     .done          (done),
     .peak_lag      (peak_lag),
     .peak_value    (peak_value),
+    .before_value  (before_value),
+    .after_value   (after_value),
     .buffer_req    (buffer_req),
     .buffer_select (buffer_select),
     .buffer_word   (buffer_word),
