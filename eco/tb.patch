diff --git a/tb/fethiye_et_tb.sv b/tb/fethiye_et_tb.sv
index ea7a04b..4b510f8 100644
--- a/tb/fethiye_et_tb.sv
+++ b/tb/fethiye_et_tb.sv
@@ -52,11 +52,16 @@ class et_bench;
   localparam bit [13:0] ADDR_PEAK_LOW    = 14'h004C;
   localparam bit [13:0] ADDR_PEAK_HIGH   = 14'h0050;
   localparam bit [13:0] ADDR_IRQ_ENABLE  = 14'h0054;
+  localparam bit [13:0] ADDR_BEFORE_LOW  = 14'h0058;
+  localparam bit [13:0] ADDR_BEFORE_HIGH = 14'h005C;
+  localparam bit [13:0] ADDR_AFTER_LOW   = 14'h0060;
+  localparam bit [13:0] ADDR_AFTER_HIGH  = 14'h0064;
+  localparam bit [13:0] ADDR_HOLE        = 14'h0068;  // first word of the error range
   localparam bit [13:0] ADDR_TABLE       = 14'h1000;
   localparam bit [13:0] ADDR_ENV_BUFFER  = 14'h2000;
   localparam bit [13:0] ADDR_PWR_BUFFER  = 14'h2800;
 
-  localparam bit [31:0] ID_VALUE = 32'h4554_0100;
+  localparam bit [31:0] ID_VALUE = 32'h4554_0101;
 
   localparam bit [4:0] CMD_APPLY   = 5'b00001;
   localparam bit [4:0] CMD_SWAP    = 5'b00010;
@@ -132,7 +137,7 @@ class et_bench;
   // STIMULUS
   typedef enum int {TRAFFIC_IDLE, TRAFFIC_RANDOM, TRAFFIC_CONSTANT, TRAFFIC_ALTERNATE,
                     TRAFFIC_IMPULSE, TRAFFIC_EXTREME, TRAFFIC_SCRIPT} traffic_t;
-  typedef enum int {FEEDBACK_OFF, FEEDBACK_RANDOM, FEEDBACK_ECHO} feedback_t;
+  typedef enum int {FEEDBACK_OFF, FEEDBACK_RANDOM, FEEDBACK_ECHO, FEEDBACK_SCRIPT} feedback_t;
 
   traffic_t    traffic /*verilator public*/ = TRAFFIC_IDLE;
   feedback_t   feedback /*verilator public*/ = FEEDBACK_RANDOM;
@@ -147,6 +152,7 @@ class et_bench;
   bit [3:0]    echo_fill /*verilator public*/ = 4'b0000;  // low bits of the echoed power
   logic [11:0] env_history[128] /*verilator public*/;
   bit          valid_script[$] /*verilator public*/;  // iq_valid of the next edges
+  int          power_script[1024] /*verilator public*/;  // fb_power of each capture sample
 
   function int random_sample();
     if (amplitude >= 32768)
@@ -231,6 +237,11 @@ class et_bench;
         pins.fb_valid = 1;
         pins.fb_power = {env_history[int'((cycle + 1 - echo_lag) & 127)], echo_fill};
       end
+      FEEDBACK_SCRIPT: begin
+        longint sample = cycle + 1 - capture_first;
+        pins.fb_valid = capture_start >= 0 && sample >= 0 && sample < 1024;
+        pins.fb_power = pins.fb_valid ? 16'(power_script[int'(sample)]) : 16'(random32());
+      end
       default: ;
     endcase
   endfunction
@@ -471,6 +482,8 @@ class et_bench;
   longint sweep_start /*verilator public*/ = -1;
   et_capture sweep_source /*verilator public*/;  // buffer contents the sweep reads
   et_correlator peak_result /*verilator public*/;  // result the peak registers hold, null for zero
+  bit [64:0] compared_set /*verilator public*/ = 65'd1 << 64;  // lags compared, each possible count
+  longint    compared_edge /*verilator public*/ = 0;            // edge that compared_set belongs to
   bit [31:0] table_image[2][2][256] /*verilator public*/;
   bit        table_written[2][2][256] /*verilator public*/;
 
@@ -511,6 +524,7 @@ class et_bench;
       done_flag = 1;
       peak_result = new();
       peak_result.run(sweep_source);
+      compared_set = 65'd1 << 64;
     end
   endfunction
 
@@ -540,12 +554,17 @@ class et_bench;
   bit     start_decided /*verilator public*/;
   longint start_edge /*verilator public*/;
 
+  function bit neighbour_word(bit [13:0] word);
+    return word == ADDR_BEFORE_LOW || word == ADDR_BEFORE_HIGH || word == ADDR_AFTER_LOW ||
+           word == ADDR_AFTER_HIGH;
+  endfunction
+
   function bit crossing_address(bit [13:0] address, bit write);
     bit [13:0] word = {address[13:2], 2'b00};
     if (word == ADDR_COMMAND)
       return write;
     if (word == ADDR_STATUS || word == ADDR_PEAK_LAG || word == ADDR_PEAK_LOW ||
-        word == ADDR_PEAK_HIGH)
+        word == ADDR_PEAK_HIGH || neighbour_word(word))
       return !write;
     if (word >= ADDR_TABLE && word < ADDR_ENV_BUFFER)
       return 1;
@@ -556,14 +575,14 @@ class et_bench;
 
   function bit register_error(bit [13:0] address, bit write, bit [31:0] data);
     bit [13:0] word = {address[13:2], 2'b00};
-    if (word >= 14'h0058 && word < ADDR_TABLE)
+    if (word >= ADDR_HOLE && word < ADDR_TABLE)
       return 1;
     if (word >= 14'h3000)
       return 1;
     if (word >= ADDR_ENV_BUFFER && word < 14'h3000)
       return write;
     if (write && (word == ADDR_ID || word == ADDR_STATUS || word == ADDR_PEAK_LAG ||
-                  word == ADDR_PEAK_LOW || word == ADDR_PEAK_HIGH))
+                  word == ADDR_PEAK_LOW || word == ADDR_PEAK_HIGH || neighbour_word(word)))
       return 1;
     if (!write && word == ADDR_COMMAND)
       return 1;
@@ -636,8 +655,15 @@ class et_bench;
         sweep_start = at;
         done_flag = 0;
         sweep_source = buffer_image;
-        if (sweep_source == null)
+        peak_result = null;
+        if (sweep_source == null) begin
           fail("bench started a sweep on buffers of unknown contents");
+        end else begin
+          peak_result = new();
+          peak_result.run(sweep_source);
+        end
+        compared_set = 65'd1;
+        compared_edge = at;
       end
     end else if (word >= ADDR_TABLE && word < ADDR_ENV_BUFFER) begin
       start_error = (address[10] == active_bank);
@@ -669,6 +695,10 @@ class et_bench;
   bit        reply_error /*verilator public*/;
   int        reply_waits /*verilator public*/;
   bit        access_phase /*verilator public*/ = 0;  // apb_enable driven high
+  bit        drop_in_reset /*verilator public*/ = 0;  // give up a transfer when preset_n falls
+  bit        dropped /*verilator public*/ = 0;
+  int        drop_count /*verilator public*/ = 0;
+  real       ready_grace_ns /*verilator public*/ = -1.0;  // a dropped transfer may end until then
 
   task agent();
     forever begin
@@ -689,7 +719,12 @@ class et_bench;
       pins.apb_enable = 1'b1;
       access_phase = 1;
       reply_waits = 0;
+      dropped = 0;
       while (pins.apb_ready !== 1'b1) begin
+        if (drop_in_reset && pins.preset_n === 1'b0) begin
+          dropped = 1;
+          break;
+        end
         if (pins.apb_ready !== 1'b0 && pins.preset_n === 1'b1)
           fail($sformatf("apb_ready is %b in a transfer", pins.apb_ready));
         reply_waits++;
@@ -699,6 +734,15 @@ class et_bench;
         end
         @(negedge pins.pclk);
       end
+      // a master on the same reset lets go of the bus
+      if (dropped) begin
+        drop_count++;
+        pins.apb_sel = 1'b0;
+        pins.apb_enable = 1'b0;
+        access_phase = 0;
+        agent_busy = 0;
+        continue;
+      end
       reply_data = pins.apb_rdata;
       reply_error = pins.apb_slverr;
       if (pins.apb_slverr !== 1'b0 && pins.apb_slverr !== 1'b1)
@@ -725,7 +769,7 @@ class et_bench;
       #0.2;
       if (pins.apb_ready !== 1'b0 && pins.apb_ready !== 1'b1)
         fail($sformatf("apb_ready is %b", pins.apb_ready));
-      else if (pins.apb_ready === 1'b1 && !access_phase)
+      else if (pins.apb_ready === 1'b1 && !access_phase && $realtime > ready_grace_ns)
         fail("apb_ready high outside the access phase of a transfer");
       else if (pins.apb_ready === 1'b0 && pins.apb_slverr !== 1'b0)
         fail($sformatf("apb_slverr is %b outside the last cycle of a transfer",
@@ -847,6 +891,7 @@ class et_bench;
         done_flag = 1;
         peak_result = new();
         peak_result.run(sweep_source);
+        compared_set = 65'd1 << 64;
       end
     end
   endfunction
@@ -865,17 +910,73 @@ class et_bench;
                      buffer_image.read_half(buffer, word, half)));
   endfunction
 
-  function void check_peak(bit [31:0] lag, bit [31:0] low, bit [31:0] high);
-    longint expected_sum = 0;
-    int expected_lag = 0;
-    if (peak_result != null) begin
-      expected_sum = peak_result.peak;
-      expected_lag = peak_result.peak_lag;
+  // CORRELATOR REGISTERS
+  // During a sweep the registers step through the model's states in lag order, at most one lag
+  // a clock. Every read narrows the set of lag counts that fit all reads so far.
+  function bit [31:0] correlator_word(bit [13:0] word, int compared);
+    int lag;
+    longint value;
+    longint before_sum;
+    longint after_sum;
+    if (peak_result == null)
+      return '0;
+    peak_result.state_after(compared, lag, value, before_sum, after_sum);
+    case (word)
+      ADDR_PEAK_LAG:    return 32'(lag);
+      ADDR_PEAK_LOW:    return value[31:0];
+      ADDR_PEAK_HIGH:   return {26'b0, value[37:32]};
+      ADDR_BEFORE_LOW:  return before_sum[31:0];
+      ADDR_BEFORE_HIGH: return {26'b0, before_sum[37:32]};
+      ADDR_AFTER_LOW:   return after_sum[31:0];
+      default:          return {26'b0, after_sum[37:32]};
+    endcase
+  endfunction
+
+  function string word_name(bit [13:0] word);
+    case (word)
+      ADDR_STATUS:      return "STATUS";
+      ADDR_PEAK_LAG:    return "PEAK_LAG";
+      ADDR_PEAK_LOW:    return "PEAK_LOW";
+      ADDR_PEAK_HIGH:   return "PEAK_HIGH";
+      ADDR_BEFORE_LOW:  return "BEFORE_LOW";
+      ADDR_BEFORE_HIGH: return "BEFORE_HIGH";
+      ADDR_AFTER_LOW:   return "AFTER_LOW";
+      ADDR_AFTER_HIGH:  return "AFTER_HIGH";
+      default:          return $sformatf("0x%04h", word);
+    endcase
+  endfunction
+
+  // the read answered with the value after edge at - 1
+  function void check_correlator(bit [13:0] word, bit [31:0] value, longint at);
+    bit [64:0] fits = '0;
+    int first = 0;
+    settle_status(at);
+    if (peak_result == null) begin
+      if (value !== '0)
+        fail($sformatf("%s at A=%0d reads 0x%08h, expected zero", word_name(word), at, value));
+      return;
     end
-    if (lag !== 32'(expected_lag) || low !== expected_sum[31:0] ||
-        high !== {26'b0, expected_sum[37:32]})
-      fail($sformatf("peak reads lag %0d sum 0x%0h_%08h, expected lag %0d sum 0x%0h_%08h",
-                     lag, high, low, expected_lag, expected_sum[37:32], expected_sum[31:0]));
+    for (longint step = compared_edge; step < at - 1 && step < compared_edge + 64; step++)
+      compared_set |= compared_set << 1;
+    compared_edge = at - 1;
+    while (first < 64 && !compared_set[first])
+      first++;
+    for (int count = 0; count <= 64; count++)
+      if (compared_set[count] && value === correlator_word(word, count))
+        fits[count] = 1;
+    if (fits == '0)
+      fail($sformatf("%s at A=%0d reads 0x%08h, expected 0x%08h (%0d lags compared%s)",
+                     word_name(word), at, value, correlator_word(word, first), first,
+                     (compared_set == (65'd1 << first)) ? "" : " or more"));
+    else
+      compared_set = fits;
+  endfunction
+
+  function void check_peak(bit [31:0] lag, bit [31:0] low, bit [31:0] high, longint lag_at,
+                           longint low_at, longint high_at);
+    check_correlator(ADDR_PEAK_LAG, lag, lag_at);
+    check_correlator(ADDR_PEAK_LOW, low, low_at);
+    check_correlator(ADDR_PEAK_HIGH, high, high_at);
   endfunction
 
   // ACCESSES
@@ -946,11 +1047,29 @@ class et_bench;
     bit [31:0] lag;
     bit [31:0] low;
     bit [31:0] high;
+    longint lag_at;
+    longint low_at;
     bit error;
     crossing_access(0, ADDR_PEAK_LAG, 0, lag, error);
+    lag_at = start_edge;
     crossing_access(0, ADDR_PEAK_LOW, 0, low, error);
+    low_at = start_edge;
     crossing_access(0, ADDR_PEAK_HIGH, 0, high, error);
-    check_peak(lag, low, high);
+    check_peak(lag, low, high, lag_at, low_at, start_edge);
+  endtask
+
+  task read_correlator(bit [13:0] word, output bit [31:0] value);
+    bit error;
+    crossing_access(0, word, 0, value, error);
+    if (!error)
+      check_correlator(word, value, start_edge);
+  endtask
+
+  task read_neighbours();
+    bit [31:0] value;
+    bit [13:0] words[4] = '{ADDR_BEFORE_LOW, ADDR_BEFORE_HIGH, ADDR_AFTER_LOW, ADDR_AFTER_HIGH};
+    foreach (words[index])
+      read_correlator(words[index], value);
   endtask
 
   // SEQUENCE HELPERS
@@ -1170,9 +1289,13 @@ class et_bench;
     pins.preset_n = 1'b0;
     staged_defaults();
     requests_sent = 0;
+    // The pin passes two synchronizer flip-flops, so a transfer given up as it falls can still
+    // end in the next three pclk cycles.
+    if (drop_in_reset)
+      ready_grace_ns = $realtime + 11.5;
     repeat (low_cycles) begin
       @(negedge pins.pclk);
-      if (pins.apb_ready !== 1'b0)
+      if (pins.apb_ready !== 1'b0 && $realtime > ready_grace_ns)
         fail("apb_ready not low in a pclk domain reset");
       if (pins.apb_irq !== 1'b0)
         fail("apb_irq not low in a pclk domain reset");
@@ -1256,8 +1379,25 @@ class et_bench;
   endtask
 
   // START-UP
+  // A test that follows another in the same run starts from the path disabled, bank 0 active and
+  // the interrupt off.
+  bit started /*verilator public*/ = 0;
+
   task start_up(bit with_tables);
     et_path first = new(1);
+    if (started) begin
+      traffic = TRAFFIC_IDLE;
+      feedback = FEEDBACK_RANDOM;
+      strict = 0;
+      register_write(ADDR_IRQ_ENABLE, 0);
+      register_write(ADDR_ENABLE, 0);
+      command((active_bank != 0) ? (CMD_APPLY | CMD_SWAP) : CMD_APPLY);
+      wait_cycles(4);
+      if (with_tables)
+        load_tables();
+      return;
+    end
+    started = 1;
     first.name = "reset";
     first.reset(1, FOREVER);
     candidates.push_back(first);
@@ -1523,6 +1663,7 @@ class et_bench;
     wait_clk_side();
     wait_cycles(100);
     read_peak();
+    read_neighbours();
     apply_settings(settings);
     read_status(status);
     wait_cycles(150);
@@ -1553,6 +1694,7 @@ class et_bench;
     crossing_access(0, ADDR_STATUS, 0, value, error);
     wait_clk_side();
     read_peak();
+    read_neighbours();
     wait_cycles(120);
     apply_settings(random_settings(0));
     wait_cycles(200);
@@ -1572,9 +1714,11 @@ class et_bench;
 
   task test_apb();
     bit [31:0] status;
-    bit [13:0] bad[9] = '{14'h0058, 14'h005c, 14'h0080, 14'h00fc, 14'h0100, 14'h0ffc, 14'h3000,
+    bit [13:0] bad[9] = '{14'h0068, 14'h006c, 14'h0080, 14'h00fc, 14'h0100, 14'h0ffc, 14'h3000,
                           14'h3abc, 14'h3ffc};
-    bit [13:0] read_only[4] = '{ADDR_STATUS, ADDR_PEAK_LAG, ADDR_PEAK_LOW, ADDR_PEAK_HIGH};
+    bit [13:0] read_only[8] = '{ADDR_STATUS, ADDR_PEAK_LAG, ADDR_PEAK_LOW, ADDR_PEAK_HIGH,
+                                ADDR_BEFORE_LOW, ADDR_BEFORE_HIGH, ADDR_AFTER_LOW,
+                                ADDR_AFTER_HIGH};
 
     start_up(0);
 
@@ -1618,6 +1762,7 @@ class et_bench;
     // crossing registers
     read_status(status);
     read_peak();
+    read_neighbours();
     command(5'b00000);
     read_status(status);
 
@@ -1704,6 +1849,7 @@ class et_bench;
     if (pins.apb_irq !== 1'b1)
       fail("apb_irq low after DONE with IRQ_ENABLE set");
     read_peak();
+    read_neighbours();
     if (peak_result == null || peak_result.peak_lag != echo_lag)
       fail($sformatf("model peak not at the echo lag %0d", echo_lag));
     else
@@ -1727,6 +1873,7 @@ class et_bench;
     wait_cycles(SWEEP_MIN);
     wait_sweep();
     read_peak();
+    read_neighbours();
     command(CMD_CLEAR);
     read_status(status);
     wait_pclk(4);
@@ -1750,6 +1897,7 @@ class et_bench;
       wait_cycles(SWEEP_MIN);
       wait_sweep();
       read_peak();
+      read_neighbours();
       if (peak_result == null || peak_result.peak_lag != echo_lag)
         fail($sformatf("model peak not at the echo lag %0d", echo_lag));
       else
@@ -2189,6 +2337,303 @@ class et_bench;
         end
   endtask
 
+  // NEIGHBOUR REGISTERS
+  // The idle input reads table entry 0 of both lanes, so with that entry flat the envelope is
+  // constant and R[l] is the level times the sum of the power samples under lag l's window. The
+  // power samples of each case are derived from the wanted window sums.
+  int     lags /*verilator public*/ = 10;  // accumulators of the design
+  longint sums[64] /*verilator public*/;   // power sums under each lag's window
+  int     flat_level /*verilator public*/ = 0;
+  bit [31:0] readback[2][8] /*verilator public*/;  // values of the readback cases
+
+  localparam bit [13:0] READBACK_WORDS[8] = '{ADDR_STATUS, ADDR_PEAK_LAG, ADDR_PEAK_LOW,
+                                              ADDR_PEAK_HIGH, ADDR_BEFORE_LOW, ADDR_BEFORE_HIGH,
+                                              ADDR_AFTER_LOW, ADDR_AFTER_HIGH};
+
+  function void fall_away(int from_lag, int direction);
+    for (int lag = from_lag + direction; lag >= 0 && lag < 64; lag += direction)
+      sums[lag] = sums[lag - direction] - random_range(2000, 60000);
+  endfunction
+
+  // strictly rising to peak, level for plateau more lags, then strictly falling
+  function void build_hill(int peak, int plateau, longint top);
+    sums[peak] = top;
+    fall_away(peak, -1);
+    for (int lag = peak + 1; lag <= peak + plateau && lag < 64; lag++)
+      sums[lag] = top;
+    if (peak + plateau < 63)
+      fall_away(peak + plateau, 1);
+  endfunction
+
+  // A lower hill first, then a dip and a slow climb that stays below its top until second.
+  function void build_two_hills(int first, int second, longint top);
+    build_hill(first, 0, top);
+    sums[first + 1] = top - 50000;
+    for (int lag = first + 2; lag < second; lag++)
+      sums[lag] = top - 50000 + (30000 * longint'(lag - first - 1)) / (second - first - 2);
+    sums[second] = top + 30000;
+    fall_away(second, 1);
+  endfunction
+
+  // Each odd lag takes the peak and each even lag loads AFTER, so every lag compared changes a
+  // register. A peak on the last accumulator of a pass keeps AFTER clear over the next pass.
+  function void build_zigzag(longint bottom);
+    foreach (sums[lag])
+      sums[lag] = bottom + 40000 * ((lag + 1) / 2) -
+                  ((lag % 2) ? 0 : random_range(10000, 20000));
+  endfunction
+
+  // Peak and both neighbours either side of the sum high * 2^32, so the HIGH words differ.
+  function void build_boundary(int peak, int high, bit after_above);
+    longint threshold = ((longint'(high) << 32) + flat_level - 1) / flat_level;
+    sums[peak] = threshold + 3000;
+    sums[peak - 1] = threshold - 2000;
+    sums[peak + 1] = after_above ? threshold + 1000 : threshold - 1000;
+    fall_away(peak - 1, -1);
+    fall_away(peak + 1, 1);
+  endfunction
+
+  // Lag l sums samples l to l + 960: samples 0 to 62 and 961 to 1023 make the steps between
+  // lags, and the samples between them carry the rest of the first sum.
+  function void script_power();
+    longint middle = sums[0];
+    longint step;
+    for (int lag = 0; lag < 63; lag++) begin
+      step = sums[lag + 1] - sums[lag];
+      if (step < -65535 || step > 65535)
+        fail($sformatf("sums step by %0d at lag %0d, beyond one power sample", step, lag));
+      power_script[lag] = (step < 0) ? int'(-step) : 0;
+      power_script[lag + 961] = (step > 0) ? int'(step) : 0;
+      middle -= power_script[lag];
+    end
+    if (middle < 0 || middle > 898 * 65535)
+      fail($sformatf("first sum %0d cannot be made from the middle samples", sums[0]));
+    for (int n = 63; n <= 960; n++)
+      power_script[n] = int'(middle / 898 + ((n - 63 < middle % 898) ? 1 : 0));
+  endfunction
+
+  task capture_case(string name, bit silent);
+    if (!silent)
+      script_power();
+    feedback = silent ? FEEDBACK_OFF : FEEDBACK_SCRIPT;
+    command(CMD_CAPTURE);
+    wait_capture();
+    feedback = FEEDBACK_OFF;
+    if (buffer_image == null || !buffer_image.all_known()) begin
+      fail($sformatf("%s: capture holds samples the model could not predict", name));
+      return;
+    end
+    for (int n = 0; n < 1024; n++)
+      if (buffer_image.env[n] != flat_level) begin
+        fail($sformatf("%s: envelope sample %0d is %0d, not the flat level %0d", name, n,
+                       buffer_image.env[n], flat_level));
+        break;
+      end
+  endtask
+
+  task check_case(string name, int wanted_lag);
+    if (peak_result == null)
+      return;
+    $display("neighbours: %s: peak lag %0d sum %0d, before %0d, after %0d", name,
+             peak_result.peak_lag, peak_result.peak, peak_result.before_sum,
+             peak_result.after_sum);
+    if (peak_result.peak_lag != wanted_lag)
+      fail($sformatf("%s: model peak at lag %0d, case was built for %0d", name,
+                     peak_result.peak_lag, wanted_lag));
+  endtask
+
+  task sweep_case(string name, int wanted_lag);
+    command(CMD_SWEEP);
+    wait_cycles(SWEEP_MIN);
+    wait_sweep();
+    read_peak();
+    read_neighbours();
+    check_case(name, wanted_lag);
+  endtask
+
+  task hill_case(string name, int peak, int plateau);
+    build_hill(peak, plateau, 64'd30_000_000 + random_range(0, 4_000_000));
+    capture_case(name, 0);
+    sweep_case(name, peak);
+  endtask
+
+  task readback_case(int round, int peak, int high);
+    bit [31:0] value;
+    build_boundary(peak, high, round[0]);
+    capture_case($sformatf("readback %0d", round), 0);
+    sweep_case($sformatf("readback %0d", round), peak);
+    foreach (READBACK_WORDS[index]) begin
+      if (index == 0) begin
+        read_status(value);
+        readback[round][index] = value;
+      end else begin
+        read_correlator(READBACK_WORDS[index], value);
+        readback[round][index] = correlator_word(READBACK_WORDS[index], 64);
+      end
+    end
+  endtask
+
+  task poll_correlator(bit [13:0] word);
+    bit [31:0] value;
+    bit error;
+    int tries = 0;
+    polling = 1;
+    clk_side_up = 0;
+    while (!clk_side_up && tries < 40) begin
+      crossing_access(0, word, 0, value, error);
+      if (!error) begin
+        clk_side_up = 1;
+        check_correlator(word, value, start_edge);
+      end
+      tries++;
+    end
+    polling = 0;
+    if (!clk_side_up) begin
+      fail("the clk domain never came out of reset");
+      clk_side_up = 1;
+    end
+  endtask
+
+  task test_neighbours();
+    bit [13:0] words[4] = '{ADDR_BEFORE_LOW, ADDR_BEFORE_HIGH, ADDR_AFTER_LOW, ADDR_AFTER_HIGH};
+    et_settings settings;
+    bit [31:0] value;
+    bit [31:0] status;
+    int high;
+
+    void'($value$plusargs("lags=%d", lags));
+    start_up(0);
+    read_neighbours();
+
+    // flat envelope in both banks, so that a clk domain reset keeps it
+    table_write(0, 1, 0, {16'hffff, 16'h0000});
+    table_write(1, 1, 0, {16'hffff, 16'h0000});
+    command(CMD_SWAP);
+    table_write(0, 0, 0, {16'hffff, 16'h0000});
+    table_write(1, 0, 0, {16'hffff, 16'h0000});
+    settings = new();
+    enable_path(settings);
+    wait_cycles(80);
+    flat_level = history_predicted[history_index(cycle)].sample0;
+    $display("neighbours: flat envelope %0d, LAGS %0d", flat_level, lags);
+    if (flat_level < 1000) begin
+      fail($sformatf("flat envelope %0d too low to build the cases", flat_level));
+      return;
+    end
+
+    // peak inside a pass, at its first and last accumulator, and ties
+    hill_case("middle of a pass", 2 * lags + lags / 2, 0);
+    hill_case("first accumulator of a pass", 3 * lags, 0);
+    hill_case("last accumulator of a pass", 4 * lags - 1, 0);
+    hill_case("tie with the lag after, across passes", 2 * lags - 1, 1);
+    hill_case("tie over three lags", 44, 2);
+
+    // ends of the lag range and the final pass
+    hill_case("lag 0", 0, 0);
+    for (int peak = 60; peak < 64; peak++)
+      hill_case($sformatf("lag %0d", peak), peak, 0);
+
+    // every sum zero, then sums that start at lag 21 and stay level
+    capture_case("all zero", 1);
+    sweep_case("all zero", 0);
+    foreach (sums[lag])
+      sums[lag] = (lag < 21) ? 0 : 40000;
+    capture_case("zero start", 0);
+    sweep_case("zero start", 21);
+
+    // Each word reads its own value. No two words hold the same value in both cases, so a
+    // decode that answers one word with another fails.
+    high = int'((64'd30_000_000 * flat_level) >> 32);
+    readback_case(0, 34, high);
+    readback_case(1, 52, high);
+    for (int first = 0; first < 8; first++)
+      for (int second = first + 1; second < 8; second++)
+        if (readback[0][first] == readback[0][second] &&
+            readback[1][first] == readback[1][second])
+          fail($sformatf("readback cases leave %s and %s equal",
+                         word_name(READBACK_WORDS[first]), word_name(READBACK_WORDS[second])));
+
+    // writes end in an error and change nothing
+    foreach (words[index])
+      register_write(words[index], random32());
+    read_neighbours();
+
+    // a sweep refused during a capture leaves the last result
+    build_zigzag(64'd26_000_000);
+    script_power();
+    feedback = FEEDBACK_SCRIPT;
+    command(CMD_CAPTURE);
+    command(CMD_SWEEP);
+    read_neighbours();
+    wait_capture();
+    feedback = FEEDBACK_OFF;
+
+    // reads through a sweep, with a refused start after two passes
+    command(CMD_SWEEP | CMD_CLEAR);
+    read_neighbours();
+    read_peak();
+    wait_cycles(2 * 1024 + 400);
+    read_neighbours();
+    command(CMD_SWEEP);
+    read_neighbours();
+    read_peak();
+    while (sweep_start >= 0) begin
+      read_correlator(ADDR_PEAK_LAG, value);
+      read_correlator(ADDR_BEFORE_LOW, value);
+      read_correlator(ADDR_PEAK_LAG, value);
+      read_correlator(ADDR_AFTER_LOW, value);
+      read_correlator(ADDR_PEAK_LAG, value);
+      read_correlator(ADDR_BEFORE_HIGH, value);
+      read_correlator(ADDR_AFTER_HIGH, value);
+      read_correlator(ADDR_PEAK_LOW, value);
+      if (sweep_busy_at(cycle) != 1)
+        read_status(status);
+      wait_cycles(random_range(0, 7));
+    end
+    read_peak();
+    read_neighbours();
+    check_case("zigzag", 63);
+
+    // the peak moves past a lower hill, whose top is not the new BEFORE
+    build_two_hills(5, 47, 64'd28_000_000);
+    capture_case("two hills", 0);
+    sweep_case("two hills", 47);
+
+    // pclk domain reset during a read of each word
+    foreach (words[index]) begin
+      int drops = drop_count;
+      request_write = 0;
+      request_address = words[index];
+      request_data = 0;
+      drop_in_reset = 1;
+      agent_busy = 1;
+      wait (access_phase);
+      pulse_preset_n(4);
+      drop_in_reset = 0;
+      if (drop_count == drops)
+        fail($sformatf("read of %s ended before the pclk domain reset",
+                       word_name(words[index])));
+      wait_clk_side();
+      read_neighbours();
+    end
+
+    // clk domain reset in mid-sweep, then the first read of each word
+    foreach (words[index]) begin
+      build_hill(3, 0, 64'd30_000_000);
+      capture_case("reset", 0);
+      command(CMD_SWEEP);
+      wait_cycles(3 * 1024);
+      read_neighbours();
+      assert_rst_n(2, 2);
+      wait_pclk(8);
+      release_rst_n(2, 2);
+      poll_correlator(words[index]);
+      read_neighbours();
+      read_peak();
+      wait_cycles(120);
+    end
+  endtask
+
   // MAIN
   function new(virtual et_pins bus);
     pins = bus;
@@ -2198,26 +2643,37 @@ class et_bench;
 
   task run();
     int seed = 1;
+    string names[$];
+    int first = 0;
     void'($value$plusargs("test=%s", test_name));
     verbose = $test$plusargs("verbose");
     if ($value$plusargs("seed=%d", seed))
       random_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
     void'(random32());
 
-    case (test_name)
-      "workload": test_workload();
-      "corners":  test_corners();
-      "resets":   test_resets();
-      "apb":      test_apb();
-      "capture":  test_capture();
-      "enable":   test_enable();
-      "tables":   test_tables();
-      "random":   test_random();
-      "replay":   test_replay();
-      "settings_delay": test_settings_delay();
-      "burst_edges": test_burst_edges();
-      default:    fail($sformatf("unknown test %s", test_name));
-    endcase
+    // +test takes several names with commas between them, run one after another
+    for (int index = 0; index <= test_name.len(); index++)
+      if (index == test_name.len() || test_name[index] == ",") begin
+        names.push_back(test_name.substr(first, index - 1));
+        first = index + 1;
+      end
+
+    foreach (names[index])
+      case (names[index])
+        "workload": test_workload();
+        "corners":  test_corners();
+        "resets":   test_resets();
+        "apb":      test_apb();
+        "capture":  test_capture();
+        "enable":   test_enable();
+        "tables":   test_tables();
+        "random":   test_random();
+        "replay":   test_replay();
+        "settings_delay": test_settings_delay();
+        "burst_edges": test_burst_edges();
+        "neighbours": test_neighbours();
+        default:    fail($sformatf("unknown test %s", names[index]));
+      endcase
     wait_cycles(40);
 
     $display("%s: %0d cycles, %0d errors, %0d envelope mismatches, %0t", test_name, cycle,
diff --git a/tests/align/et_align_tb.sv b/tests/align/et_align_tb.sv
index cc1cbe3..048f250 100644
--- a/tests/align/et_align_tb.sv
+++ b/tests/align/et_align_tb.sv
@@ -6,6 +6,7 @@ module et_align_tb #(
   localparam int WINDOW = 961;
   localparam int LAG_COUNT = 64;
   localparam int PASSES = (LAG_COUNT + LAGS - 1) / LAGS;
+  localparam int LAST_BASE = LAGS * (PASSES - 1);   // first lag of the final pass
   localparam int DONE_LIMIT = PASSES * 1024 + 64;
   localparam int CAPTURE_GUARD = 2 * SAMPLES;     // hang guard, not a limit
   localparam int EDGE_BUDGET = 40 * DONE_LIMIT + 200_000;
@@ -32,6 +33,8 @@ module et_align_tb #(
   logic        done;
   logic [5:0]  peak_lag;
   logic [37:0] peak_value;
+  logic [37:0] before_value;
+  logic [37:0] after_value;
   logic [63:0] buffer_rdata;
 
   et_align #(.LAGS(LAGS)) dut (
@@ -49,6 +52,8 @@ module et_align_tb #(
     .done          (done),
     .peak_lag      (peak_lag),
     .peak_value    (peak_value),
+    .before_value  (before_value),
+    .after_value   (after_value),
     .buffer_req    (buffer_req),
     .buffer_select (buffer_select),
     .buffer_word   (buffer_word),
@@ -64,6 +69,16 @@ module et_align_tb #(
   longint unsigned correlation [LAG_COUNT];
   int              expected_lag;
   longint unsigned expected_value;
+  longint unsigned expected_before;
+  longint unsigned expected_after;
+  int              state_lag [LAG_COUNT + 1];     // registers once that many lags are compared
+  longint unsigned state_value [LAG_COUNT + 1];
+  longint unsigned state_before [LAG_COUNT + 1];
+  longint unsigned state_after [LAG_COUNT + 1];
+  bit [LAG_COUNT:0] compared;                     // lag counts that fit every cycle of the sweep
+  bit              running_failed;
+  bit              check_buffer_reads = 1'b1;
+  longint          sums [LAG_COUNT];
   bit              expect_captured = 1'b0;
   bit              expect_done = 1'b0;
   int              errors = 0;
@@ -117,6 +132,8 @@ module et_align_tb #(
     check_flags(step, 1'b0, 1'b0);
     if (peak_lag !== 6'd0 || peak_value !== 38'd0)
       report($sformatf("%s: peak lag %0d value %0d, expected zero", step, peak_lag, peak_value));
+    if (before_value !== 38'd0 || after_value !== 38'd0)
+      report($sformatf("%s: before %0d after %0d, expected zero", step, before_value, after_value));
   endtask
 
   // REFERENCE
@@ -138,8 +155,60 @@ module et_align_tb #(
         expected_value = sum;
       end
     end
+
+    // running registers, lag by lag
+    state_lag[0] = 0;
+    state_value[0] = 0;
+    state_before[0] = 0;
+    state_after[0] = 0;
+    for (int lag = 0; lag < LAG_COUNT; lag++) begin
+      state_lag[lag + 1] = state_lag[lag];
+      state_value[lag + 1] = state_value[lag];
+      state_before[lag + 1] = state_before[lag];
+      state_after[lag + 1] = state_after[lag];
+      if (correlation[lag] > state_value[lag]) begin
+        state_lag[lag + 1] = lag;
+        state_value[lag + 1] = correlation[lag];
+        state_before[lag + 1] = (lag > 0) ? correlation[lag - 1] : 0;
+        state_after[lag + 1] = 0;
+      end else if (lag == state_lag[lag] + 1) begin
+        state_after[lag + 1] = correlation[lag];
+      end
+    end
+    expected_before = state_before[LAG_COUNT];
+    expected_after = state_after[LAG_COUNT];
+    if (state_lag[LAG_COUNT] != expected_lag || state_value[LAG_COUNT] != expected_value)
+      report("running registers end away from the peak");
   endtask
 
+  // The outputs must show the registers after some count of lags compared, no lower than the
+  // count that fitted the cycle before and at most steps higher.
+  task automatic check_running(string step, int steps);
+    bit [LAG_COUNT:0] fits = '0;
+    repeat (steps) compared |= compared << 1;
+    for (int count = 0; count <= LAG_COUNT; count++)
+      if (compared[count] && peak_lag === 6'(state_lag[count]) &&
+          peak_value === 38'(state_value[count]) && before_value === 38'(state_before[count]) &&
+          after_value === 38'(state_after[count]))
+        fits[count] = 1'b1;
+    if (fits != '0) begin
+      compared = fits;
+      return;
+    end
+    if (!running_failed)
+      report($sformatf("%s: lag %0d value %0d before %0d after %0d fit no state from %0d lags on",
+                       step, peak_lag, peak_value, before_value, after_value,
+                       lowest_compared()));
+    running_failed = 1'b1;
+  endtask
+
+  function automatic int lowest_compared();
+    for (int count = 0; count <= LAG_COUNT; count++)
+      if (compared[count])
+        return count;
+    return LAG_COUNT;
+  endfunction
+
   // CASE BUILDERS
   task automatic fill_random();
     for (int n = 0; n < SAMPLES; n++) begin
@@ -206,6 +275,78 @@ module et_align_tb #(
       power_data[100 + lag] = 16'hFFFF;
   endtask
 
+  // Envelope at full scale across the window makes R[l] 4095 times the power summed over samples
+  // l to l + 960. Samples 0 to 62 and 961 to 1023 give the steps between lags and the samples
+  // between them the rest of the first sum.
+  task automatic fill_sums();
+    longint middle = sums[0];
+    longint step;
+    for (int n = 0; n < SAMPLES; n++) begin
+      env_data[n] = (n < WINDOW) ? 12'hFFF : 12'(next_random());
+      power_data[n] = 16'd0;
+    end
+    for (int lag = 0; lag < LAG_COUNT - 1; lag++) begin
+      step = sums[lag + 1] - sums[lag];
+      if (step < -65535 || step > 65535)
+        report($sformatf("sums step by %0d at lag %0d", step, lag));
+      power_data[lag] = (step < 0) ? 16'(-step) : 16'd0;
+      power_data[lag + WINDOW] = (step > 0) ? 16'(step) : 16'd0;
+      middle -= longint'(power_data[lag]);
+    end
+    if (middle < 0 || middle > 898 * 65535)
+      report($sformatf("first sum %0d cannot be made from the middle samples", sums[0]));
+    for (int n = LAG_COUNT - 1; n < WINDOW; n++)
+      power_data[n] = 16'(middle / 898 + ((n - 63 < middle % 898) ? 1 : 0));
+  endtask
+
+  task automatic fall_away(int from_lag, int direction);
+    for (int lag = from_lag + direction; lag >= 0 && lag < LAG_COUNT; lag += direction)
+      sums[lag] = sums[lag - direction] - 2000 - random_below(58000);
+  endtask
+
+  task automatic fill_hill(int peak, int plateau);
+    sums[peak] = 30_000_000 + random_below(20_000_000);
+    fall_away(peak, -1);
+    for (int lag = peak + 1; lag <= peak + plateau && lag < LAG_COUNT; lag++)
+      sums[lag] = sums[peak];
+    if (peak + plateau < LAG_COUNT - 1)
+      fall_away(peak + plateau, 1);
+    fill_sums();
+  endtask
+
+  // every odd lag takes the peak and every even lag loads AFTER
+  task automatic fill_zigzag();
+    for (int lag = 0; lag < LAG_COUNT; lag++)
+      sums[lag] = 26_000_000 + 40000 * ((lag + 1) / 2) -
+                  ((lag % 2) ? 0 : 10000 + random_below(10000));
+    fill_sums();
+  endtask
+
+  // a lower hill, then a climb that stays below its top until second
+  task automatic fill_two_hills(int first, int second);
+    sums[first] = 28_000_000;
+    fall_away(first, -1);
+    sums[first + 1] = sums[first] - 50000;
+    for (int lag = first + 2; lag < second; lag++)
+      sums[lag] = sums[first] - 50000 + (30000 * longint'(lag - first - 1)) / (second - first - 2);
+    sums[second] = sums[first] + 30000;
+    fall_away(second, 1);
+    fill_sums();
+  endtask
+
+  task automatic fill_level_from(int first);
+    for (int lag = 0; lag < LAG_COUNT; lag++)
+      sums[lag] = (lag < first) ? 0 : 40000;
+    fill_sums();
+  endtask
+
+  task automatic fill_zero();
+    for (int n = 0; n < SAMPLES; n++) begin
+      env_data[n] = 12'd0;
+      power_data[n] = 16'(next_random());
+    end
+  endtask
+
   // CAPTURE
   task automatic start_capture();
     env_sample = 12'(next_random());
@@ -282,6 +423,8 @@ module et_align_tb #(
     sweep_start = 1'b0;
     clear_done = 1'b0;
     expect_done = 1'b0;
+    compared = 1;
+    running_failed = 1'b0;
   endtask
 
   task automatic sweep(string name);
@@ -291,10 +434,12 @@ module et_align_tb #(
     start_sweep();
     start_edge = edge_number;
     if (done !== 1'b0) report($sformatf("%s: done still high after the sweep start edge", name));
+    check_running($sformatf("%s sweep start", name), 0);
 
     while (done !== 1'b1 && edge_number - start_edge < 4 * DONE_LIMIT) begin
       check_flags($sformatf("%s sweep", name), 1'b0, 1'b1);
       idle(1);
+      check_running($sformatf("%s sweep", name), 1);
     end
     latency = edge_number - start_edge;
     $display("%s: done rose %0d clocks after the start edge (limit %0d)", name, latency, DONE_LIMIT);
@@ -311,19 +456,30 @@ module et_align_tb #(
     if (peak_lag !== 6'(expected_lag) || peak_value !== 38'(expected_value))
       report($sformatf("%s: peak lag %0d value %0d, expected lag %0d value %0d", name, peak_lag,
                        peak_value, expected_lag, expected_value));
+    if (before_value !== 38'(expected_before) || after_value !== 38'(expected_after))
+      report($sformatf("%s: before %0d after %0d, expected %0d and %0d", name, before_value,
+                       after_value, expected_before, expected_after));
+    if (!compared[LAG_COUNT])
+      report($sformatf("%s: done with at most %0d lags compared", name, lowest_compared()));
   endtask
 
   task automatic hold_result(string name, bit clear_after);
     logic [5:0]  lag_seen;
     logic [37:0] value_seen;
+    logic [37:0] before_seen;
+    logic [37:0] after_seen;
 
     lag_seen = peak_lag;
     value_seen = peak_value;
+    before_seen = before_value;
+    after_seen = after_value;
     repeat (16) begin
       idle(1);
       check_flags($sformatf("%s after done", name), 1'b0, 1'b0);
       if (peak_lag !== lag_seen || peak_value !== value_seen)
         report($sformatf("%s: peak moved after done", name));
+      if (before_value !== before_seen || after_value !== after_seen)
+        report($sformatf("%s: neighbours moved after done", name));
     end
     if (!clear_after) return;
 
@@ -334,6 +490,8 @@ module et_align_tb #(
     check_flags($sformatf("%s after clear", name), 1'b0, 1'b0);
     if (peak_lag !== lag_seen || peak_value !== value_seen)
       report($sformatf("%s: peak changed by a clear", name));
+    if (before_value !== before_seen || after_value !== after_seen)
+      report($sformatf("%s: neighbours changed by a clear", name));
   endtask
 
   task automatic run_case(string name, int wanted_lag, int tie_lag, bit clear_after);
@@ -350,9 +508,11 @@ module et_align_tb #(
       $display("%s: expected peak value raised by one (+break)", name);
     end
 
-    $display("%s: expect lag %0d value %0d", name, expected_lag, expected_value);
+    $display("%s: expect lag %0d value %0d, before %0d, after %0d", name, expected_lag,
+             expected_value, expected_before, expected_after);
     capture(name);
-    check_buffers(name);
+    if (check_buffer_reads)
+      check_buffers(name);
     sweep(name);
     hold_result(name, clear_after);
   endtask
@@ -419,6 +579,39 @@ module et_align_tb #(
     fill_overrun();
     run_case("overrun", -1, -1, 1'b0);
 
+    // neighbours: the peak inside a pass, at its first and last accumulator, ties, the ends of
+    // the lag range and the final pass
+    check_buffer_reads = 1'b0;
+    fill_hill(LAGS + LAGS / 2, 0);
+    run_case("middle of a pass", LAGS + LAGS / 2, -1, 1'b1);
+    fill_hill(2 * LAGS, 0);
+    run_case("first accumulator of a pass", 2 * LAGS, -1, 1'b0);
+    fill_hill(2 * LAGS - 1, 0);
+    run_case("last accumulator of a pass", 2 * LAGS - 1, -1, 1'b1);
+    fill_hill(3 * LAGS - 1, 1);
+    run_case("tie with the lag after, across passes", 3 * LAGS - 1, 3 * LAGS, 1'b0);
+    fill_hill(40, 2);
+    run_case("tie over three lags", 40, 42, 1'b1);
+    fill_hill(0, 0);
+    run_case("hill at lag 0", 0, -1, 1'b0);
+    if (LAST_BASE < 60) begin
+      fill_hill(LAST_BASE, 0);
+      run_case($sformatf("hill at lag %0d", LAST_BASE), LAST_BASE, -1, 1'b1);
+    end
+    for (int peak = 60; peak < LAG_COUNT; peak++) begin
+      fill_hill(peak, 0);
+      run_case($sformatf("hill at lag %0d", peak), peak, -1, 1'(peak % 2));
+    end
+    fill_zigzag();
+    run_case("zigzag", 63, -1, 1'b0);
+    fill_two_hills(5, 47);
+    run_case("two hills", 47, -1, 1'b1);
+    fill_zero();
+    run_case("all zero", 0, 63, 1'b0);
+    fill_level_from(21);
+    run_case("level from lag 21", 21, 63, 1'b1);
+    check_buffer_reads = 1'b1;
+
     // reset with done set and a result held
     apply_reset("reset idle", 4);
     watch_cleared("reset idle", 64);
@@ -437,9 +630,11 @@ module et_align_tb #(
     compute_reference();
     capture("reset sweep");
     start_sweep();
+    check_running("reset sweep start", 0);
     repeat (DONE_LIMIT / 2) begin
       check_flags("reset sweep", 1'b0, 1'b1);
       idle(1);
+      check_running("reset sweep", 1);
     end
     apply_reset("reset sweep", 4);
     watch_cleared("reset sweep", DONE_LIMIT + 128);
