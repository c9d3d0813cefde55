module et_align_tb #(
  parameter int LAGS = 8
);

  localparam int SAMPLES = 1024;
  localparam int WINDOW = 961;
  localparam int LAG_COUNT = 64;
  localparam int PASSES = (LAG_COUNT + LAGS - 1) / LAGS;
  localparam int LAST_BASE = LAGS * (PASSES - 1);   // first lag of the final pass
  localparam int DONE_LIMIT = PASSES * 1024 + 64;
  localparam int CAPTURE_GUARD = 2 * SAMPLES;     // hang guard, not a limit
  localparam int EDGE_BUDGET = 40 * DONE_LIMIT + 200_000;

  // Leave through libc so that the verdict stays the last line and sets the exit code.
  import "DPI-C" function void exit(int status);

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #0.452 clk = ~clk;

  logic        reset = 1'b1;
  logic [11:0] env_sample = '0;
  logic [15:0] power_sample = '0;
  logic        capture_start = 1'b0;
  logic        sweep_start = 1'b0;
  logic        clear_done = 1'b0;
  logic        buffer_req = 1'b0;
  logic        buffer_select = 1'b0;
  logic [7:0]  buffer_word = '0;
  logic        capture_busy;
  logic        sweep_busy;
  logic        captured;
  logic        done;
  logic [5:0]  peak_lag;
  logic [37:0] peak_value;
  logic [37:0] before_value;
  logic [37:0] after_value;
  logic [63:0] buffer_rdata;

  et_align #(.LAGS(LAGS)) dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .env_sample    (env_sample),
    .power_sample  (power_sample),
    .capture_start (capture_start),
    .sweep_start   (sweep_start),
    .clear_done    (clear_done),
    .capture_busy  (capture_busy),
    .sweep_busy    (sweep_busy),
    .captured      (captured),
    .done          (done),
    .peak_lag      (peak_lag),
    .peak_value    (peak_value),
    .before_value  (before_value),
    .after_value   (after_value),
    .buffer_req    (buffer_req),
    .buffer_select (buffer_select),
    .buffer_word   (buffer_word),
    .buffer_rdata  (buffer_rdata)
  );

  int unsigned edge_number = 0;                   // edges seen, read in the middle of a cycle
  always @(posedge clk) edge_number <= edge_number + 1;

  // STATE
  logic [11:0]     env_data [SAMPLES];
  logic [15:0]     power_data [SAMPLES];
  longint unsigned correlation [LAG_COUNT];
  int              expected_lag;
  longint unsigned expected_value;
  longint unsigned expected_before;
  longint unsigned expected_after;
  int              state_lag [LAG_COUNT + 1];     // registers once that many lags are compared
  longint unsigned state_value [LAG_COUNT + 1];
  longint unsigned state_before [LAG_COUNT + 1];
  longint unsigned state_after [LAG_COUNT + 1];
  bit [LAG_COUNT:0] compared;                     // lag counts that fit every cycle of the sweep
  bit              running_failed;
  bit              check_buffer_reads = 1'b1;
  longint          sums [LAG_COUNT];
  bit              expect_captured = 1'b0;
  bit              expect_done = 1'b0;
  int              errors = 0;
  int              break_mode = 0;
  bit              broken = 1'b0;
  int              seed = 1;
  int              last_pass_lag;
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= 40) $display("ERROR edge %0d: %s", edge_number, message);
  endtask

  // One clock edge. Inputs change and outputs are read in the middle of the cycle.
  task automatic tick();
    @(negedge clk);
  endtask

  task automatic idle(int count);
    repeat (count) begin
      env_sample = 12'(next_random());
      power_sample = 16'(next_random());
      tick();
    end
  endtask

  task automatic check_flags(string step, bit capture_busy_expected, bit sweep_busy_expected);
    if (capture_busy !== capture_busy_expected)
      report($sformatf("%s: capture_busy %b, expected %b", step, capture_busy, capture_busy_expected));
    if (sweep_busy !== sweep_busy_expected)
      report($sformatf("%s: sweep_busy %b, expected %b", step, sweep_busy, sweep_busy_expected));
    if (captured !== expect_captured)
      report($sformatf("%s: captured %b, expected %b", step, captured, expect_captured));
    if (done !== expect_done)
      report($sformatf("%s: done %b, expected %b", step, done, expect_done));
  endtask

  task automatic check_cleared(string step);
    check_flags(step, 1'b0, 1'b0);
    if (peak_lag !== 6'd0 || peak_value !== 38'd0)
      report($sformatf("%s: peak lag %0d value %0d, expected zero", step, peak_lag, peak_value));
    if (before_value !== 38'd0 || after_value !== 38'd0)
      report($sformatf("%s: before %0d after %0d, expected zero", step, before_value, after_value));
  endtask

  // REFERENCE
  task automatic compute_reference();
    longint unsigned sum;
    longint unsigned product;
    expected_lag = 0;
    expected_value = 0;
    for (int lag = 0; lag < LAG_COUNT; lag++) begin
      sum = 0;
      for (int n = 0; n < WINDOW; n++) begin
        product = 64'(env_data[n]);
        product = product * 64'(power_data[n + lag]);
        sum += product;
      end
      correlation[lag] = sum;
      if (lag == 0 || sum > expected_value) begin
        expected_lag = lag;
        expected_value = sum;
      end
    end

    // running registers, lag by lag
    state_lag[0] = 0;
    state_value[0] = 0;
    state_before[0] = 0;
    state_after[0] = 0;
    for (int lag = 0; lag < LAG_COUNT; lag++) begin
      state_lag[lag + 1] = state_lag[lag];
      state_value[lag + 1] = state_value[lag];
      state_before[lag + 1] = state_before[lag];
      state_after[lag + 1] = state_after[lag];
      if (correlation[lag] > state_value[lag]) begin
        state_lag[lag + 1] = lag;
        state_value[lag + 1] = correlation[lag];
        state_before[lag + 1] = (lag > 0) ? correlation[lag - 1] : 0;
        state_after[lag + 1] = 0;
      end else if (lag == state_lag[lag] + 1) begin
        state_after[lag + 1] = correlation[lag];
      end
    end
    expected_before = state_before[LAG_COUNT];
    expected_after = state_after[LAG_COUNT];
    if (state_lag[LAG_COUNT] != expected_lag || state_value[LAG_COUNT] != expected_value)
      report("running registers end away from the peak");
  endtask

  // The outputs must show the registers after some count of lags compared, no lower than the
  // count that fitted the cycle before and at most steps higher.
  task automatic check_running(string step, int steps);
    bit [LAG_COUNT:0] fits = '0;
    repeat (steps) compared |= compared << 1;
    for (int count = 0; count <= LAG_COUNT; count++)
      if (compared[count] && peak_lag === 6'(state_lag[count]) &&
          peak_value === 38'(state_value[count]) && before_value === 38'(state_before[count]) &&
          after_value === 38'(state_after[count]))
        fits[count] = 1'b1;
    if (fits != '0) begin
      compared = fits;
      return;
    end
    if (!running_failed)
      report($sformatf("%s: lag %0d value %0d before %0d after %0d fit no state from %0d lags on",
                       step, peak_lag, peak_value, before_value, after_value,
                       lowest_compared()));
    running_failed = 1'b1;
  endtask

  function automatic int lowest_compared();
    for (int count = 0; count <= LAG_COUNT; count++)
      if (compared[count])
        return count;
    return LAG_COUNT;
  endfunction

  // CASE BUILDERS
  task automatic fill_random();
    for (int n = 0; n < SAMPLES; n++) begin
      env_data[n] = 12'(next_random());
      power_data[n] = 16'(next_random());
    end
  endtask

  // Power follows the envelope by delay samples, with a little noise.
  task automatic fill_echo(int delay);
    int value;
    for (int n = 0; n < SAMPLES; n++)
      env_data[n] = 12'(next_random());
    for (int n = 0; n < SAMPLES; n++) begin
      if (n < delay) begin
        power_data[n] = 16'(next_random());
      end else begin
        value = 16 * int'(env_data[n - delay]) + random_below(256);
        power_data[n] = (value > 65535) ? 16'hFFFF : 16'(value);
      end
    end
  endtask

  // A single envelope sample inside the window makes R[l] follow the power samples, so two equal
  // power peaks give an exact tie. Envelope samples past the window are noise and must not count.
  task automatic fill_tie(int position, int first_lag, int second_lag);
    for (int n = 0; n < SAMPLES; n++) begin
      env_data[n] = (n < WINDOW) ? 12'd0 : 12'(next_random());
      power_data[n] = 16'(random_below(50000));
    end
    env_data[position] = 12'd4095;
    power_data[position + first_lag] = 16'hFFFF;
    power_data[position + second_lag] = 16'hFFFF;
  endtask

  task automatic fill_full_scale();
    for (int n = 0; n < SAMPLES; n++) begin
      env_data[n] = 12'hFFF;
      power_data[n] = 16'hFFFF;
    end
  endtask

  // Large power samples sit at the start of the buffer and the envelope only at the end of the
  // window. An accumulator past lag 63 that wraps around the buffer picks up the large samples and
  // wins the peak.
  task automatic fill_overrun();
    for (int n = 0; n < SAMPLES; n++) begin
      if (n < WINDOW - 64) env_data[n] = 12'd0;
      else if (n < WINDOW) env_data[n] = 12'hFFF;
      else env_data[n] = 12'(next_random());
      power_data[n] = (n < 16) ? 16'hFFFF : 16'(random_below(1000));
    end
  endtask

  // A single envelope sample puts the largest power samples at lags 64 to 75. Accumulators of the
  // last pass that lie past lag 63 must not win, whatever they read.
  task automatic fill_past_range();
    for (int n = 0; n < SAMPLES; n++) begin
      env_data[n] = (n < WINDOW) ? 12'd0 : 12'(next_random());
      power_data[n] = 16'(random_below(50000));
    end
    env_data[100] = 12'd4095;
    for (int lag = 64; lag < 76; lag++)
      power_data[100 + lag] = 16'hFFFF;
  endtask

  // Envelope at full scale across the window makes R[l] 4095 times the power summed over samples
  // l to l + 960. Samples 0 to 62 and 961 to 1023 give the steps between lags and the samples
  // between them the rest of the first sum.
  task automatic fill_sums();
    longint middle = sums[0];
    longint step;
    for (int n = 0; n < SAMPLES; n++) begin
      env_data[n] = (n < WINDOW) ? 12'hFFF : 12'(next_random());
      power_data[n] = 16'd0;
    end
    for (int lag = 0; lag < LAG_COUNT - 1; lag++) begin
      step = sums[lag + 1] - sums[lag];
      if (step < -65535 || step > 65535)
        report($sformatf("sums step by %0d at lag %0d", step, lag));
      power_data[lag] = (step < 0) ? 16'(-step) : 16'd0;
      power_data[lag + WINDOW] = (step > 0) ? 16'(step) : 16'd0;
      middle -= longint'(power_data[lag]);
    end
    if (middle < 0 || middle > 898 * 65535)
      report($sformatf("first sum %0d cannot be made from the middle samples", sums[0]));
    for (int n = LAG_COUNT - 1; n < WINDOW; n++)
      power_data[n] = 16'(middle / 898 + ((n - 63 < middle % 898) ? 1 : 0));
  endtask

  task automatic fall_away(int from_lag, int direction);
    for (int lag = from_lag + direction; lag >= 0 && lag < LAG_COUNT; lag += direction)
      sums[lag] = sums[lag - direction] - 2000 - random_below(58000);
  endtask

  task automatic fill_hill(int peak, int plateau);
    sums[peak] = 30_000_000 + random_below(20_000_000);
    fall_away(peak, -1);
    for (int lag = peak + 1; lag <= peak + plateau && lag < LAG_COUNT; lag++)
      sums[lag] = sums[peak];
    if (peak + plateau < LAG_COUNT - 1)
      fall_away(peak + plateau, 1);
    fill_sums();
  endtask

  // every odd lag takes the peak and every even lag loads AFTER
  task automatic fill_zigzag();
    for (int lag = 0; lag < LAG_COUNT; lag++)
      sums[lag] = 26_000_000 + 40000 * ((lag + 1) / 2) -
                  ((lag % 2) ? 0 : 10000 + random_below(10000));
    fill_sums();
  endtask

  // a lower hill, then a climb that stays below its top until second
  task automatic fill_two_hills(int first, int second);
    sums[first] = 28_000_000;
    fall_away(first, -1);
    sums[first + 1] = sums[first] - 50000;
    for (int lag = first + 2; lag < second; lag++)
      sums[lag] = sums[first] - 50000 + (30000 * longint'(lag - first - 1)) / (second - first - 2);
    sums[second] = sums[first] + 30000;
    fall_away(second, 1);
    fill_sums();
  endtask

  task automatic fill_level_from(int first);
    for (int lag = 0; lag < LAG_COUNT; lag++)
      sums[lag] = (lag < first) ? 0 : 40000;
    fill_sums();
  endtask

  task automatic fill_zero();
    for (int n = 0; n < SAMPLES; n++) begin
      env_data[n] = 12'd0;
      power_data[n] = 16'(next_random());
    end
  endtask

  // CAPTURE
  task automatic start_capture();
    env_sample = 12'(next_random());
    power_sample = 16'(next_random());
    capture_start = 1'b1;
    tick();
    capture_start = 1'b0;
  endtask

  task automatic capture(string name);
    int start_edge;

    check_flags($sformatf("%s before capture", name), 1'b0, 1'b0);
    start_capture();
    start_edge = edge_number;

    for (int k = 0; k < SAMPLES; k++) begin
      check_flags($sformatf("%s capture sample %0d", name, k), 1'b1, 1'b0);
      env_sample = env_data[k];
      power_sample = power_data[k];
      tick();
    end

    while (capture_busy === 1'b1 && edge_number - start_edge < CAPTURE_GUARD) begin
      check_flags($sformatf("%s capture tail", name), 1'b1, 1'b0);
      idle(1);
    end
    if (capture_busy !== 1'b0)
      report($sformatf("%s: capture_busy still high %0d clocks after the start edge", name,
                       edge_number - start_edge));
    expect_captured = 1'b1;
    check_flags($sformatf("%s capture end", name), 1'b0, 1'b0);
    $display("%s: capture_busy fell %0d clocks after the start edge", name,
             edge_number - start_edge);
  endtask

  // BUFFER READ PORT
  task automatic read_word(bit select, int word, output logic [63:0] data);
    buffer_req = 1'b1;
    buffer_select = select;
    buffer_word = 8'(word);
    idle(1);
    buffer_req = 1'b0;
    buffer_select = ~select;
    buffer_word = ~8'(word);
    idle(2);
    data = buffer_rdata;
    idle(1);
    if (buffer_rdata !== data)
      report($sformatf("buffer %0d word %0d: read data changed from %h to %h before the next request",
                       select, word, data, buffer_rdata));
  endtask

  task automatic check_buffers(string name);
    logic [63:0] expected;
    logic [63:0] got;
    for (int select = 0; select < 2; select++) begin
      for (int word = 0; word < SAMPLES / 4; word++) begin
        for (int i = 0; i < 4; i++)
          expected[16*i +: 16] = (select == 1) ? power_data[4*word + i] : {4'd0, env_data[4*word + i]};
        read_word(select[0], word, got);
        if (got !== expected)
          report($sformatf("%s: %s buffer word %0d read %h, expected %h", name,
                           (select == 1) ? "power" : "envelope", word, got, expected));
      end
    end
  endtask

  // SWEEP
  task automatic start_sweep();
    sweep_start = 1'b1;
    clear_done = 1'b1;
    idle(1);
    sweep_start = 1'b0;
    clear_done = 1'b0;
    expect_done = 1'b0;
    compared = 1;
    running_failed = 1'b0;
  endtask

  task automatic sweep(string name);
    int start_edge;
    int latency;

    start_sweep();
    start_edge = edge_number;
    if (done !== 1'b0) report($sformatf("%s: done still high after the sweep start edge", name));
    check_running($sformatf("%s sweep start", name), 0);

    while (done !== 1'b1 && edge_number - start_edge < 4 * DONE_LIMIT) begin
      check_flags($sformatf("%s sweep", name), 1'b0, 1'b1);
      idle(1);
      check_running($sformatf("%s sweep", name), 1);
    end
    latency = edge_number - start_edge;
    $display("%s: done rose %0d clocks after the start edge (limit %0d)", name, latency, DONE_LIMIT);

    if (done !== 1'b1) begin
      report($sformatf("%s: done never rose", name));
      return;
    end
    if (latency > DONE_LIMIT)
      report($sformatf("%s: done rose %0d clocks after the start edge, limit %0d", name, latency,
                       DONE_LIMIT));
    expect_done = 1'b1;
    check_flags($sformatf("%s first done cycle", name), 1'b0, 1'b0);
    if (peak_lag !== 6'(expected_lag) || peak_value !== 38'(expected_value))
      report($sformatf("%s: peak lag %0d value %0d, expected lag %0d value %0d", name, peak_lag,
                       peak_value, expected_lag, expected_value));
    if (before_value !== 38'(expected_before) || after_value !== 38'(expected_after))
      report($sformatf("%s: before %0d after %0d, expected %0d and %0d", name, before_value,
                       after_value, expected_before, expected_after));
    if (!compared[LAG_COUNT])
      report($sformatf("%s: done with at most %0d lags compared", name, lowest_compared()));
  endtask

  task automatic hold_result(string name, bit clear_after);
    logic [5:0]  lag_seen;
    logic [37:0] value_seen;
    logic [37:0] before_seen;
    logic [37:0] after_seen;

    lag_seen = peak_lag;
    value_seen = peak_value;
    before_seen = before_value;
    after_seen = after_value;
    repeat (16) begin
      idle(1);
      check_flags($sformatf("%s after done", name), 1'b0, 1'b0);
      if (peak_lag !== lag_seen || peak_value !== value_seen)
        report($sformatf("%s: peak moved after done", name));
      if (before_value !== before_seen || after_value !== after_seen)
        report($sformatf("%s: neighbours moved after done", name));
    end
    if (!clear_after) return;

    clear_done = 1'b1;
    idle(1);
    clear_done = 1'b0;
    expect_done = 1'b0;
    check_flags($sformatf("%s after clear", name), 1'b0, 1'b0);
    if (peak_lag !== lag_seen || peak_value !== value_seen)
      report($sformatf("%s: peak changed by a clear", name));
    if (before_value !== before_seen || after_value !== after_seen)
      report($sformatf("%s: neighbours changed by a clear", name));
  endtask

  task automatic run_case(string name, int wanted_lag, int tie_lag, bit clear_after);
    compute_reference();
    if (wanted_lag >= 0 && expected_lag != wanted_lag)
      report($sformatf("%s: reference peak at lag %0d, case was built for %0d", name, expected_lag,
                       wanted_lag));
    if (tie_lag >= 0 && correlation[tie_lag] != expected_value)
      report($sformatf("%s: reference has no tie at lag %0d", name, tie_lag));

    if (break_mode != 0 && !broken) begin
      expected_value++;
      broken = 1'b1;
      $display("%s: expected peak value raised by one (+break)", name);
    end

    $display("%s: expect lag %0d value %0d, before %0d, after %0d", name, expected_lag,
             expected_value, expected_before, expected_after);
    capture(name);
    if (check_buffer_reads)
      check_buffers(name);
    sweep(name);
    hold_result(name, clear_after);
  endtask

  // RESET
  task automatic apply_reset(string name, int cycles);
    reset = 1'b1;
    expect_captured = 1'b0;
    expect_done = 1'b0;
    repeat (cycles) begin
      idle(1);
      check_cleared($sformatf("%s in reset", name));
    end
    reset = 1'b0;
  endtask

  task automatic watch_cleared(string name, int cycles);
    repeat (cycles) begin
      idle(1);
      check_cleared($sformatf("%s after reset", name));
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("break=%d", break_mode));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    $display("et_align LAGS=%0d, %0d passes, done limit %0d clocks, seed %0d", LAGS, PASSES,
             DONE_LIMIT, seed);

    repeat (2) tick();
    apply_reset("power-up", 8);
    watch_cleared("power-up", 16);

    fill_random();
    run_case("random", -1, -1, 1'b1);

    fill_echo(37);
    run_case("echo 37", 37, -1, 1'b0);

    fill_echo(0);
    run_case("lag 0", 0, -1, 1'b1);

    fill_echo(63);
    run_case("lag 63", 63, -1, 1'b0);

    fill_tie(500, 3, 60);
    run_case("tie 3/60", 3, 60, 1'b1);

    fill_tie(960, 2 * LAGS, 3 * LAGS - 1);
    run_case($sformatf("tie %0d/%0d", 2 * LAGS, 3 * LAGS - 1), 2 * LAGS, 3 * LAGS - 1, 1'b0);

    last_pass_lag = (LAGS * (PASSES - 1) < 63) ? LAGS * (PASSES - 1) : 62;
    fill_tie(0, last_pass_lag, 63);
    run_case($sformatf("tie %0d/63", last_pass_lag), last_pass_lag, 63, 1'b1);

    fill_full_scale();
    run_case("full scale", 0, 63, 1'b0);

    fill_past_range();
    run_case("past lag 63", -1, -1, 1'b1);

    fill_overrun();
    run_case("overrun", -1, -1, 1'b0);

    // neighbours: the peak inside a pass, at its first and last accumulator, ties, the ends of
    // the lag range and the final pass
    check_buffer_reads = 1'b0;
    fill_hill(LAGS + LAGS / 2, 0);
    run_case("middle of a pass", LAGS + LAGS / 2, -1, 1'b1);
    fill_hill(2 * LAGS, 0);
    run_case("first accumulator of a pass", 2 * LAGS, -1, 1'b0);
    fill_hill(2 * LAGS - 1, 0);
    run_case("last accumulator of a pass", 2 * LAGS - 1, -1, 1'b1);
    fill_hill(3 * LAGS - 1, 1);
    run_case("tie with the lag after, across passes", 3 * LAGS - 1, 3 * LAGS, 1'b0);
    fill_hill(40, 2);
    run_case("tie over three lags", 40, 42, 1'b1);
    fill_hill(0, 0);
    run_case("hill at lag 0", 0, -1, 1'b0);
    if (LAST_BASE < 60) begin
      fill_hill(LAST_BASE, 0);
      run_case($sformatf("hill at lag %0d", LAST_BASE), LAST_BASE, -1, 1'b1);
    end
    for (int peak = 60; peak < LAG_COUNT; peak++) begin
      fill_hill(peak, 0);
      run_case($sformatf("hill at lag %0d", peak), peak, -1, 1'(peak % 2));
    end
    fill_zigzag();
    run_case("zigzag", 63, -1, 1'b0);
    fill_two_hills(5, 47);
    run_case("two hills", 47, -1, 1'b1);
    fill_zero();
    run_case("all zero", 0, 63, 1'b0);
    fill_level_from(21);
    run_case("level from lag 21", 21, 63, 1'b1);
    check_buffer_reads = 1'b1;

    // reset with done set and a result held
    apply_reset("reset idle", 4);
    watch_cleared("reset idle", 64);

    // reset during a capture
    start_capture();
    repeat (500) begin
      check_flags("reset capture", 1'b1, 1'b0);
      idle(1);
    end
    apply_reset("reset capture", 4);
    watch_cleared("reset capture", SAMPLES + 64);

    // reset halfway through a sweep
    fill_random();
    compute_reference();
    capture("reset sweep");
    start_sweep();
    check_running("reset sweep start", 0);
    repeat (DONE_LIMIT / 2) begin
      check_flags("reset sweep", 1'b0, 1'b1);
      idle(1);
      check_running("reset sweep", 1);
    end
    apply_reset("reset sweep", 4);
    watch_cleared("reset sweep", DONE_LIMIT + 128);

    fill_random();
    run_case("after reset", -1, -1, 1'b1);

    if (errors == 0) $display("PASS et_align LAGS=%0d", LAGS);
    else $display("FAIL et_align LAGS=%0d: %0d errors", LAGS, errors);
    $fflush();
    exit(int'(errors != 0));
  end

  always @(posedge clk) begin
    if (edge_number > EDGE_BUDGET) begin
      $display("FAIL et_align LAGS=%0d: no verdict after %0d clocks", LAGS, EDGE_BUDGET);
      $fflush();
      exit(1);
    end
  end

endmodule
