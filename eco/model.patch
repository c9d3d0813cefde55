--- a/model/et_model_pkg.sv
+++ b/model/et_model_pkg.sv
@@ -590,6 +590,20 @@
     endfunction
   endclass
 
+  // COMMAND OUTCOMES
+  // A COMMAND write acts at its command edge A on the state of the cycle before A. A CAPTURE
+  // starts when neither a capture nor a sweep runs. A SWEEP starts when neither runs, no CAPTURE
+  // is in the same write and CAPTURED is set, so that the buffers hold a complete capture (the
+  // CAPTURED term is new in release 1.4). A start that is not made is refused.
+  function automatic bit et_capture_starts(bit capture, bit capture_busy, bit sweep_busy);
+    return capture && !capture_busy && !sweep_busy;
+  endfunction
+
+  function automatic bit et_sweep_starts(bit sweep, bit capture, bit capture_busy, bit sweep_busy,
+                                         bit captured);
+    return sweep && !capture && !capture_busy && !sweep_busy && captured;
+  endfunction
+
   class et_correlator;
     longint sum[CORRELATION_LAGS];
     int     peak_lag;
