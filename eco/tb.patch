--- a/tb/fethiye_et_tb.sv
+++ b/tb/fethiye_et_tb.sv
@@ -76,7 +76,7 @@
   localparam bit [13:0] ADDR_ENV_BUFFER  = 14'h2000;
   localparam bit [13:0] ADDR_PWR_BUFFER  = 14'h2800;
 
-  localparam bit [31:0] ID_VALUE = 32'h4554_0101;
+  localparam bit [31:0] ID_VALUE = 32'h4554_0102;
 
   localparam bit [4:0] CMD_APPLY   = 5'b00001;
   localparam bit [4:0] CMD_SWAP    = 5'b00010;
@@ -94,9 +94,20 @@
   localparam int ST_ENABLED         = 7;
   localparam int ST_CAPTURED        = 8;
 
+  localparam bit [31:0] FLAG_RESET_SEEN      = 32'h001;
+  localparam bit [31:0] FLAG_CAPTURE_BUSY    = 32'h002;
+  localparam bit [31:0] FLAG_SWEEP_BUSY      = 32'h004;
+  localparam bit [31:0] FLAG_DONE            = 32'h008;
+  localparam bit [31:0] FLAG_CAPTURE_REFUSED = 32'h010;
+  localparam bit [31:0] FLAG_SWEEP_REFUSED   = 32'h020;
+  localparam bit [31:0] FLAG_BANK            = 32'h040;
+  localparam bit [31:0] FLAG_ENABLED         = 32'h080;
+  localparam bit [31:0] FLAG_CAPTURED        = 32'h100;
+
   // TIMING LIMITS
   localparam longint FOREVER        = 64'h7fff_ffff_ffff;
   localparam int     CAPTURE_SLACK  = 32;              // last word written after the last sample
+  localparam int     FIRST_LAST_WORD = 1025;          // first capture after a clk domain reset
   localparam int     SWEEP_MIN      = 4 * 1024;        // LAGS of at most 16
   localparam int     CROSSING_MIN_WAITS = 2;
   localparam int     CROSSING_MAX_WAITS = 12;
@@ -495,6 +506,8 @@
   bit     sweep_refused /*verilator public*/ = 0;
   bit     captured /*verilator public*/ = 0;
   longint capture_start /*verilator public*/ = -1;
+  bit     capture_exact /*verilator public*/ = 0;  // the capture's last word edge is known
+  bit     capture_since_reset /*verilator public*/ = 0;  // a capture started since a clk reset
   longint sweep_start /*verilator public*/ = -1;
   longint sweep_edge /*verilator public*/ = -1;  // command edge of the last sweep started
   et_capture sweep_source /*verilator public*/;  // buffer contents the sweep reads
@@ -530,12 +543,15 @@
     return count;
   endfunction
 
-  // 0 idle, 1 busy, 2 not decided by the specification at that edge
+  // 0 idle, 1 busy, 2 not decided by the specification at that edge. The first capture after a
+  // clk domain reset writes its last word at edge C + 1025 exactly, so it has no open window.
   function int capture_busy_at(longint at);
     longint age;
     if (capture_start < 0)
       return 0;
     age = at - capture_start;
+    if (capture_exact)
+      return (age <= FIRST_LAST_WORD) ? 1 : 0;
     if (age <= 1023)
       return 1;
     if (age > 1023 + CAPTURE_SLACK)
@@ -577,6 +593,8 @@
     sweep_refused = 0;
     captured = 0;
     capture_start = -1;
+    capture_exact = 0;
+    capture_since_reset = 0;
     sweep_start = -1;
     capture_record = null;
     buffer_image = null;
@@ -662,8 +680,9 @@
         start_decided = 0;
         fail("bench issued CAPTURE or SWEEP where its outcome is not fixed");
       end
-      capture_go = data[2] && capture_busy == 0 && sweep_busy == 0;
-      sweep_go = data[3] && capture_busy == 0 && sweep_busy == 0 && !capture_go;
+      // busy flags and CAPTURED as they stand in the cycle before edge A
+      capture_go = et_capture_starts(data[2], capture_busy != 0, sweep_busy != 0);
+      sweep_go = et_sweep_starts(data[3], data[2], capture_busy != 0, sweep_busy != 0, captured);
       start_error = (data[2] && !capture_go) || (data[3] && !sweep_go);
       if (data[0]) begin
         model_apply(at, staged_settings());
@@ -685,6 +704,8 @@
         sweep_refused = 1;
       if (capture_go) begin
         capture_start = at;
+        capture_exact = !capture_since_reset;
+        capture_since_reset = 1;
         capture_first = at;
         capture_record = new();
         buffer_image = null;
@@ -1083,12 +1104,16 @@
     check_crossing(write, address, data, error, waits);
   endtask
 
-  task command(bit [4:0] bits);
+  task send_command(input bit [4:0] bits, output bit error);
     bit [31:0] ignored;
-    bit error;
     crossing_access(1, ADDR_COMMAND, 32'(bits), ignored, error);
   endtask
 
+  task command(bit [4:0] bits);
+    bit error;
+    send_command(bits, error);
+  endtask
+
   task read_status(output bit [31:0] value);
     bit error;
     crossing_access(0, ADDR_STATUS, 0, value, error);
@@ -1171,12 +1196,11 @@
 
   // The time is copied to a variable first, because Verilator 5.046 takes whole nanoseconds for
   // $realtime inside a cast.
-  task read_at(bit [13:0] word, longint at);
-    bit [31:0] value;
-    bit error;
+  task aim_at(longint at, string what, output bit late);
     real now_ns;
     longint next_ps;
     longint lead_ps;
+    late = 0;
     wait (!agent_busy);
     forever begin
       @(posedge pins.pclk);
@@ -1186,12 +1210,22 @@
       if (lead_ps >= PCLK_PERIOD_PS)
         continue;
       if (lead_ps < 0 && clk_rise_ps(at - 2) < next_ps) begin
-        fail($sformatf("bench came too late to read %s at A=%0d", word_name(word), at));
+        fail($sformatf("bench came too late to %s at A=%0d", what, at));
+        late = 1;
         return;
       end
       pins.pclk_slip_ps = (lead_ps < 0) ? 0 : int'(lead_ps) + common_step() / 2;
       break;
     end
+  endtask
+
+  task read_at(bit [13:0] word, longint at);
+    bit [31:0] value;
+    bit error;
+    bit late;
+    aim_at(at, $sformatf("read %s", word_name(word)), late);
+    if (late)
+      return;
     crossing_access(0, word, 0, value, error);
     if (start_edge != at)
       fail($sformatf("read of %s started at A=%0d, planned for %0d", word_name(word), start_edge,
@@ -1447,6 +1481,11 @@
   endtask
 
   task pulse_preset_n(int low_cycles);
+    hold_preset_n(low_cycles);
+    first_read_after_preset();
+  endtask
+
+  task hold_preset_n(int low_cycles);
     @(posedge pins.pclk);
     #0.5;
     pins.preset_n = 1'b0;
@@ -1466,7 +1505,6 @@
     @(posedge pins.pclk);
     #0.5;
     pins.preset_n = 1'b1;
-    first_read_after_preset();
   endtask
 
   // A register access set up in the first cycle after the reset starts once
@@ -1546,7 +1584,8 @@
   // the interrupt off.
   bit started /*verilator public*/ = 0;
 
-  task start_up(bit with_tables);
+  // A nonzero first_command is written in the first pclk cycle after rst_n rises at power-up.
+  task start_up(bit with_tables, bit [4:0] first_command = 0);
     et_path first = new(1);
     if (started) begin
       traffic = TRAFFIC_IDLE;
@@ -1576,6 +1615,8 @@
     pins.preset_n = 1'b1;
     wait_pclk(4);
     release_rst_n(0, 80);
+    if (first_command != 0)
+      command(first_command);
 
     // the pclk domain may hold its reset until the clk side acknowledges
     apb_limit = 100;
@@ -2834,6 +2875,412 @@
     end
   endtask
 
+  // SWEEP WITHOUT A COMPLETE CAPTURE
+  // A refusal must leave DONE and every peak and neighbour word as they were. The words are read
+  // before the refused write and again after it, and the whole STATUS word is compared with what
+  // the test expects besides the bench's model.
+  localparam bit [13:0] RESULT_WORDS[7] = '{ADDR_PEAK_LAG, ADDR_PEAK_LOW, ADDR_PEAK_HIGH,
+                                            ADDR_BEFORE_LOW, ADDR_BEFORE_HIGH, ADDR_AFTER_LOW,
+                                            ADDR_AFTER_HIGH};
+  bit [31:0] kept_results[7] /*verilator public*/;  // words read before a refused write
+
+  task keep_results();
+    bit [31:0] value;
+    foreach (RESULT_WORDS[index]) begin
+      read_correlator(RESULT_WORDS[index], value);
+      kept_results[index] = value;
+    end
+  endtask
+
+  task results_unchanged(string when);
+    bit [31:0] value;
+    foreach (RESULT_WORDS[index]) begin
+      read_correlator(RESULT_WORDS[index], value);
+      if (value !== kept_results[index])
+        fail($sformatf("%s: %s reads 0x%08h, was 0x%08h", when, word_name(RESULT_WORDS[index]),
+                       value, kept_results[index]));
+    end
+  endtask
+
+  task expect_status(string when, bit [31:0] wanted);
+    bit [31:0] value;
+    bit error;
+    crossing_access(0, ADDR_STATUS, 0, value, error);
+    if (error) begin
+      fail($sformatf("%s: STATUS read ended in an error", when));
+      return;
+    end
+    check_status(value, start_edge);
+    if (value !== wanted)
+      fail($sformatf("%s: STATUS at A=%0d reads 0x%03h, expected 0x%03h", when, start_edge, value,
+                     wanted));
+  endtask
+
+  task refused_sweep(string when, bit [4:0] also = 0);
+    bit error;
+    send_command(CMD_SWEEP | also, error);
+    if (error !== 1'b1)
+      fail($sformatf("%s: COMMAND 0x%02h ended without an error", when, CMD_SWEEP | also));
+  endtask
+
+  task accepted_sweep(string when, bit [4:0] also = 0);
+    bit error;
+    send_command(CMD_SWEEP | also, error);
+    if (error !== 1'b0)
+      fail($sformatf("%s: COMMAND 0x%02h ended in an error", when, CMD_SWEEP | also));
+  endtask
+
+  // a refused SWEEP must not start a sweep that shows only at its end
+  task refusal_holds(string when, bit [31:0] wanted);
+    wait_cycles(int'(done_offset()) + 100);
+    expect_status(when, wanted);
+    results_unchanged(when);
+  endtask
+
+  task finish_sweep(string when);
+    wait_cycles(SWEEP_MIN);
+    wait_sweep();
+    read_peak();
+    read_neighbours();
+    if (peak_result == null || peak_result.peak_lag != echo_lag)
+      fail($sformatf("%s: model peak not at the echo lag %0d", when, echo_lag));
+  endtask
+
+  task clk_reset_alone();
+    assert_rst_n(2, 2);
+    wait_pclk(8);
+    release_rst_n(2, 2);
+  endtask
+
+  task command_at(bit [4:0] bits, longint at, output bit error);
+    bit late;
+    error = 1'b0;
+    aim_at(at, $sformatf("write COMMAND 0x%02h", bits), late);
+    if (late)
+      return;
+    send_command(bits, error);
+    if (start_edge != at)
+      fail($sformatf("COMMAND 0x%02h started at A=%0d, planned for %0d", bits, start_edge, at));
+  endtask
+
+  // A SWEEP set up in the first pclk cycle after preset_n rises waits for the internal reset and
+  // for the clk side to drop its acknowledgement, so its command edge is known only as a range.
+  // The bench takes the earliest edge, and the caller reads nothing of the sweep until a whole
+  // sweep length has passed.
+  task sweep_after_preset(string when, bit refused);
+    bit [31:0] value;
+    bit error;
+    int waits;
+    apb_limit = 40;
+    apb_transfer(1, ADDR_COMMAND, 32'(CMD_SWEEP), value, error, waits);
+    apb_limit = 64;
+    requests_sent++;
+    if (error !== refused || waits < 2)
+      fail($sformatf("%s: SWEEP after preset_n: slverr %b after %0d wait states, expected %b %s",
+                     when, error, waits, refused, "after 2 or more"));
+    if (start_error !== refused)
+      fail($sformatf("%s: bench model gives slverr %b", when, start_error));
+  endtask
+
+  task test_sweep_resets();
+    bit error;
+    bit [31:0] idle;
+
+    if (started)
+      fail("sweep_resets must run first, to see the power-up reset");
+
+    // power-up: the first write meets the clk domain in reset, a later one is refused
+    start_up(1, CMD_SWEEP);
+    register_read(ADDR_ID);
+    traffic = TRAFFIC_RANDOM;
+    echo_lag = random_range(5, 60);
+    feedback = FEEDBACK_ECHO;
+    expect_status("after power-up", FLAG_BANK);
+    keep_results();
+    refused_sweep("after power-up");
+    expect_status("after power-up and a SWEEP", FLAG_BANK | FLAG_SWEEP_REFUSED);
+    results_unchanged("after power-up and a SWEEP");
+    refusal_holds("a sweep length after power-up and a SWEEP", FLAG_BANK | FLAG_SWEEP_REFUSED);
+    command(CMD_CLEAR);
+
+    // clk domain reset alone, with a SWEEP in the first cycle after rst_n rises
+    clk_reset_alone();
+    send_command(CMD_SWEEP, error);
+    if (error !== 1'b1)
+      fail("SWEEP in the first cycle after rst_n ended without an error");
+    wait_clk_side();
+    idle = FLAG_RESET_SEEN | FLAG_ENABLED;
+    expect_status("after a clk domain reset", idle);
+    keep_results();
+    refused_sweep("after a clk domain reset");
+    expect_status("after a clk domain reset and a SWEEP", idle | FLAG_SWEEP_REFUSED);
+    results_unchanged("after a clk domain reset and a SWEEP");
+    refusal_holds("a sweep length after a clk domain reset and a SWEEP",
+                  idle | FLAG_SWEEP_REFUSED);
+    command(CMD_CLEAR);
+
+    // pclk domain reset alone before any capture, with a SWEEP in the first cycle after it
+    hold_preset_n(6);
+    sweep_after_preset("no capture", 1);
+    register_read(ADDR_ID);
+    expect_status("after a pclk domain reset and a SWEEP", idle | FLAG_SWEEP_REFUSED);
+    results_unchanged("after a pclk domain reset and a SWEEP");
+    command(CMD_CLEAR);
+    refused_sweep("after a pclk domain reset");
+    expect_status("after a pclk domain reset and a second SWEEP", idle | FLAG_SWEEP_REFUSED);
+    refusal_holds("a sweep length after a pclk domain reset and a SWEEP",
+                  idle | FLAG_SWEEP_REFUSED);
+    command(CMD_CLEAR);
+
+    // both domains, preset_n rising first as at power-up
+    assert_rst_n(2, 2);
+    hold_preset_n(6);
+    first_read_after_preset();
+    release_rst_n(2, 40);
+    send_command(CMD_SWEEP, error);
+    if (error !== 1'b1)
+      fail("SWEEP in the first cycle after both resets ended without an error");
+    wait_clk_side();
+    expect_status("after both resets", idle);
+    refused_sweep("after both resets");
+    expect_status("after both resets and a SWEEP", idle | FLAG_SWEEP_REFUSED);
+    results_unchanged("after both resets and a SWEEP");
+    refusal_holds("a sweep length after both resets and a SWEEP", idle | FLAG_SWEEP_REFUSED);
+    command(CMD_CLEAR);
+
+    // pclk domain reset alone after a completed capture: the SWEEP in its first cycle starts
+    wait_cycles(200);
+    command(CMD_CAPTURE);
+    wait_capture();
+    expect_status("after the capture", idle | FLAG_CAPTURED);
+    hold_preset_n(6);
+    sweep_after_preset("after a capture", 0);
+    register_read(ADDR_ID);
+    wait_cycles(int'(done_offset()) + 300);
+    expect_status("after the sweep that followed a pclk domain reset",
+                  idle | FLAG_CAPTURED | FLAG_DONE);
+    read_peak();
+    read_neighbours();
+    if (peak_result == null || peak_result.peak_lag != echo_lag)
+      fail($sformatf("sweep after a pclk domain reset: model peak not at the echo lag %0d",
+                     echo_lag));
+
+    // and a SWEEP some cycles after a pclk domain reset
+    pulse_preset_n(6);
+    accepted_sweep("after a second pclk domain reset");
+    expect_status("sweeping after a second pclk domain reset",
+                  idle | FLAG_CAPTURED | FLAG_SWEEP_BUSY);
+    finish_sweep("after a second pclk domain reset");
+    expect_status("after a sweep", idle | FLAG_CAPTURED | FLAG_DONE);
+  endtask
+
+  // The SWEEP is written at edges L - 1, L and L + 1 of the last word, each after its own clk
+  // domain reset, and two more rounds read STATUS at L and L + 1.
+  task test_sweep_edges();
+    bit error;
+    bit [31:0] idle = FLAG_RESET_SEEN | FLAG_ENABLED;
+    longint last_word;
+
+    start_up(1);
+    traffic = TRAFFIC_RANDOM;
+    enable_path(random_settings(0));
+    echo_lag = random_range(5, 60);
+    feedback = FEEDBACK_ECHO;
+
+    for (int round = 0; round < 5; round++) begin
+      int offset = (round < 3) ? round - 1 : round - 3;
+      string edge_name = (offset < 0) ? "L-1" : ((offset == 0) ? "L" : "L+1");
+      clk_reset_alone();
+      wait_clk_side();
+      wait_cycles(100);
+      command(CMD_CAPTURE);
+      last_word = start_edge + FIRST_LAST_WORD;
+      if (round >= 3) begin
+        read_at(ADDR_STATUS, last_word + offset);
+        wait_capture();
+        continue;
+      end
+
+      keep_results();
+      command_at(CMD_SWEEP, last_word + offset, error);
+      if (offset < 1) begin
+        if (error !== 1'b1)
+          fail($sformatf("SWEEP at %s ended without an error", edge_name));
+        expect_status($sformatf("after a SWEEP at %s", edge_name),
+                      idle | FLAG_CAPTURED | FLAG_SWEEP_REFUSED);
+        results_unchanged($sformatf("after a SWEEP at %s", edge_name));
+        refusal_holds($sformatf("a sweep length after a SWEEP at %s", edge_name),
+                      idle | FLAG_CAPTURED | FLAG_SWEEP_REFUSED);
+      end else begin
+        if (error !== 1'b0)
+          fail("SWEEP at L+1 ended in an error");
+        expect_status("after a SWEEP at L+1", idle | FLAG_CAPTURED | FLAG_SWEEP_BUSY);
+        finish_sweep("SWEEP at L+1");
+        expect_status("after the sweep from L+1", idle | FLAG_CAPTURED | FLAG_DONE);
+      end
+    end
+  endtask
+
+  task test_sweep_clk_reset();
+    bit [31:0] idle = FLAG_RESET_SEEN | FLAG_ENABLED;
+
+    start_up(1);
+    traffic = TRAFFIC_RANDOM;
+    enable_path(random_settings(0));
+    echo_lag = random_range(5, 60);
+    feedback = FEEDBACK_ECHO;
+    wait_cycles(200);
+    command(CMD_CAPTURE);
+    wait_capture();
+    accepted_sweep("after the first capture");
+    finish_sweep("after the first capture");
+
+    // clk domain reset after a completed capture
+    clk_reset_alone();
+    wait_clk_side();
+    expect_status("after a clk domain reset that followed a capture", idle);
+    keep_results();
+    refused_sweep("after a clk domain reset that followed a capture");
+    expect_status("after a clk domain reset that followed a capture, and a SWEEP",
+                  idle | FLAG_SWEEP_REFUSED);
+    results_unchanged("after a clk domain reset that followed a capture, and a SWEEP");
+    refusal_holds("a sweep length after a clk domain reset that followed a capture",
+                  idle | FLAG_SWEEP_REFUSED);
+
+    // the capture that follows refuses a SWEEP until its last word
+    command(CMD_CAPTURE);
+    refused_sweep("during the first capture after a clk domain reset");
+    expect_status("during the first capture after a clk domain reset",
+                  idle | FLAG_CAPTURE_BUSY | FLAG_SWEEP_REFUSED);
+    wait_capture();
+    expect_status("after the first capture after a clk domain reset",
+                  idle | FLAG_CAPTURED | FLAG_SWEEP_REFUSED);
+    accepted_sweep("after the first capture after a clk domain reset", CMD_CLEAR);
+    expect_status("sweeping after a clk domain reset", idle | FLAG_CAPTURED | FLAG_SWEEP_BUSY);
+    finish_sweep("after the first capture after a clk domain reset");
+
+    // clk domain reset in mid-capture
+    command(CMD_CAPTURE);
+    wait_cycles(500);
+    clk_reset_alone();
+    wait_clk_side();
+    expect_status("after a clk domain reset in mid-capture", idle);
+    keep_results();
+    for (int round = 0; round < 3; round++) begin
+      refused_sweep($sformatf("SWEEP %0d after a clk domain reset in mid-capture", round));
+      expect_status($sformatf("after SWEEP %0d after a clk domain reset in mid-capture", round),
+                    idle | FLAG_SWEEP_REFUSED);
+      wait_cycles(300);
+    end
+    results_unchanged("after SWEEPs after a clk domain reset in mid-capture");
+    refusal_holds("a sweep length after a clk domain reset in mid-capture",
+                  idle | FLAG_SWEEP_REFUSED);
+    command(CMD_CAPTURE);
+    wait_capture();
+    accepted_sweep("after a new capture");
+    expect_status("sweeping after a new capture",
+                  idle | FLAG_CAPTURED | FLAG_SWEEP_BUSY | FLAG_SWEEP_REFUSED);
+    finish_sweep("after a new capture");
+  endtask
+
+  task test_sweep_commands();
+    et_settings settings;
+    bit [31:0] value;
+    bit error;
+    int lane;
+    int entry;
+
+    start_up(1);
+    traffic = TRAFFIC_RANDOM;
+    enable_path(random_settings(0));
+    echo_lag = random_range(5, 60);
+    feedback = FEEDBACK_ECHO;
+    wait_cycles(100);
+    clk_reset_alone();
+    wait_clk_side();
+
+    // CLEAR with a SWEEP refused for want of a capture
+    keep_results();
+    refused_sweep("before any capture");
+    expect_status("after a SWEEP before any capture",
+                  FLAG_RESET_SEEN | FLAG_ENABLED | FLAG_SWEEP_REFUSED);
+    refused_sweep("with CLEAR before any capture", CMD_CLEAR);
+    expect_status("after CLEAR with a SWEEP before any capture",
+                  FLAG_RESET_SEEN | FLAG_ENABLED | FLAG_SWEEP_REFUSED);
+    results_unchanged("after CLEAR with a SWEEP before any capture");
+    command(CMD_CLEAR);
+
+    // APPLY with a refused SWEEP loads the shadow and clears RESET_SEEN
+    settings = random_settings(0);
+    settings.enable = 0;
+    stage_settings(settings);
+    refused_sweep("with APPLY after a clk domain reset", CMD_APPLY);
+    expect_status("after APPLY with a SWEEP", FLAG_SWEEP_REFUSED);
+    settings = random_settings(0);
+    settings.enable = 1;
+    stage_settings(settings);
+    refused_sweep("with APPLY enabling the path", CMD_APPLY);
+    strict = 1;
+    expect_status("after APPLY enabling the path with a SWEEP",
+                  FLAG_ENABLED | FLAG_SWEEP_REFUSED);
+
+    // SWAP with a refused SWEEP changes the bank
+    refused_sweep("with SWAP", CMD_SWAP);
+    expect_status("after SWAP with a SWEEP", FLAG_BANK | FLAG_ENABLED | FLAG_SWEEP_REFUSED);
+    lane = random_range(0, 1);
+    entry = random_range(0, 255);
+    crossing_access(0, ADDR_TABLE | 14'(lane << 11) | 14'(1 << 10) | 14'(entry << 2), 0, value,
+                    error);
+    if (error !== 1'b1)
+      fail("bank 1 answered after SWAP with a SWEEP");
+    table_read(lane, 0, entry);
+    keep_results();
+    refusal_holds("a sweep length after SWAP with a SWEEP",
+                  FLAG_BANK | FLAG_ENABLED | FLAG_SWEEP_REFUSED);
+    command(CMD_CLEAR);
+
+    // a result in the registers, then CAPTURE with SWEEP while CAPTURED is set
+    wait_cycles(200);
+    command(CMD_CAPTURE);
+    wait_capture();
+    accepted_sweep("after the first capture");
+    finish_sweep("after the first capture");
+    expect_status("after the first sweep", FLAG_BANK | FLAG_ENABLED | FLAG_CAPTURED | FLAG_DONE);
+    keep_results();
+    send_command(CMD_CAPTURE | CMD_SWEEP, error);
+    if (error !== 1'b1)
+      fail("CAPTURE with SWEEP ended without an error");
+    expect_status("after CAPTURE with SWEEP",
+                  FLAG_BANK | FLAG_ENABLED | FLAG_CAPTURED | FLAG_DONE | FLAG_CAPTURE_BUSY |
+                  FLAG_SWEEP_REFUSED);
+    results_unchanged("after CAPTURE with SWEEP");
+
+    // CLEAR with a refused SWEEP keeps only SWEEP_REFUSED
+    send_command(CMD_CAPTURE, error);
+    if (error !== 1'b1)
+      fail("CAPTURE during a capture ended without an error");
+    refused_sweep("with CLEAR during a capture", CMD_CLEAR);
+    expect_status("after CLEAR with a SWEEP during a capture",
+                  FLAG_BANK | FLAG_ENABLED | FLAG_CAPTURED | FLAG_CAPTURE_BUSY |
+                  FLAG_SWEEP_REFUSED);
+    results_unchanged("after CLEAR with a SWEEP during a capture");
+
+    // APPLY and SWAP with a SWEEP refused by the capture in progress
+    settings = random_settings(0);
+    settings.enable = 1;
+    stage_settings(settings);
+    refused_sweep("with APPLY and SWAP during a capture", CMD_APPLY | CMD_SWAP);
+    expect_status("after APPLY and SWAP with a SWEEP during a capture",
+                  FLAG_ENABLED | FLAG_CAPTURED | FLAG_CAPTURE_BUSY | FLAG_SWEEP_REFUSED);
+    wait_capture();
+    expect_status("after the second capture", FLAG_ENABLED | FLAG_CAPTURED | FLAG_SWEEP_REFUSED);
+    results_unchanged("after the second capture");
+    accepted_sweep("with CLEAR after the second capture", CMD_CLEAR);
+    expect_status("sweeping after the second capture",
+                  FLAG_ENABLED | FLAG_CAPTURED | FLAG_SWEEP_BUSY);
+    finish_sweep("after the second capture");
+  endtask
+
   // MAIN
   function new(virtual et_pins bus);
     pins = bus;
@@ -2877,6 +3324,10 @@
         "settings_delay": test_settings_delay();
         "burst_edges": test_burst_edges();
         "neighbours": test_neighbours();
+        "sweep_resets": test_sweep_resets();
+        "sweep_edges": test_sweep_edges();
+        "sweep_clk_reset": test_sweep_clk_reset();
+        "sweep_commands": test_sweep_commands();
         default:    fail($sformatf("unknown test %s", names[index]));
       endcase
     wait_cycles(40);
