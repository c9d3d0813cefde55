diff --git a/model/et_model_pkg.sv b/model/et_model_pkg.sv
index 22452a0..94ea818 100644
--- a/model/et_model_pkg.sv
+++ b/model/et_model_pkg.sv
@@ -594,17 +594,34 @@ package et_model_pkg;
     longint sum[CORRELATION_LAGS];
     int     peak_lag;
     longint peak;
+    longint before_sum;                         // R[peak_lag - 1], 0 at lag 0
+    longint after_sum;                          // R[peak_lag + 1], 0 at lag 63
 
     function void run(et_capture capture);
-      peak_lag = 0;
-      peak = -1;
       for (int lag = 0; lag < CORRELATION_LAGS; lag++) begin
         sum[lag] = 0;
         for (int n = 0; n < CORRELATION_TERMS; n++)
           sum[lag] += longint'(capture.env[n]) * longint'(capture.pwr[n + lag]);
-        if (sum[lag] > peak) begin
-          peak = sum[lag];
-          peak_lag = lag;
+      end
+      state_after(CORRELATION_LAGS, peak_lag, peak, before_sum, after_sum);
+    endfunction
+
+    // Register values once lags 0 to compared - 1 have been compared. Only a strictly larger sum
+    // moves the peak, and AFTER loads when the lag above the peak leaves it in place.
+    function void state_after(int compared, output int lag, output longint value,
+                              output longint before_value, output longint after_value);
+      lag = 0;
+      value = 0;
+      before_value = 0;
+      after_value = 0;
+      for (int next = 0; next < compared && next < CORRELATION_LAGS; next++) begin
+        if (sum[next] > value) begin
+          lag = next;
+          value = sum[next];
+          before_value = (next > 0) ? sum[next - 1] : 0;
+          after_value = 0;
+        end else if (next == lag + 1) begin
+          after_value = sum[next];
         end
       end
     endfunction
