`timescale 1ns/1ps

import et_model_pkg::*;

interface et_pins;
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        preset_n = 1'b0;
  logic        iq_valid = 1'b0;
  logic [15:0] iq_i = '0;
  logic [15:0] iq_q = '0;
  logic        fb_valid = 1'b0;
  logic [15:0] fb_power = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [13:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic        env_valid;
  logic [11:0] env_sample0;
  logic [11:0] env_sample1;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;
  logic [15:0] scan_out;
endinterface

// Every data member carries a public pragma. Without it Verilator 5.046 drops a
// member write made before a for or while loop whose calls read that member.
class et_bench;

  virtual et_pins pins;

  // REGISTER MAP
  localparam bit [13:0] ADDR_ID          = 14'h0000;
  localparam bit [13:0] ADDR_ENABLE      = 14'h0004;
  localparam bit [13:0] ADDR_GAIN        = 14'h0008;
  localparam bit [13:0] ADDR_FLOOR       = 14'h000C;
  localparam bit [13:0] ADDR_SLEW_RISE   = 14'h0010;
  localparam bit [13:0] ADDR_SLEW_FALL   = 14'h0014;
  localparam bit [13:0] ADDR_DELAY       = 14'h0018;
  localparam bit [13:0] ADDR_FRACTION    = 14'h001C;
  localparam bit [13:0] ADDR_HB_COEF     = 14'h0020;
  localparam bit [13:0] ADDR_COMMAND     = 14'h0040;
  localparam bit [13:0] ADDR_STATUS      = 14'h0044;
  localparam bit [13:0] ADDR_PEAK_LAG    = 14'h0048;
  localparam bit [13:0] ADDR_PEAK_LOW    = 14'h004C;
  localparam bit [13:0] ADDR_PEAK_HIGH   = 14'h0050;
  localparam bit [13:0] ADDR_IRQ_ENABLE  = 14'h0054;
  localparam bit [13:0] ADDR_TABLE       = 14'h1000;
  localparam bit [13:0] ADDR_ENV_BUFFER  = 14'h2000;
  localparam bit [13:0] ADDR_PWR_BUFFER  = 14'h2800;

  localparam bit [31:0] ID_VALUE = 32'h4554_0100;

  localparam bit [4:0] CMD_APPLY   = 5'b00001;
  localparam bit [4:0] CMD_SWAP    = 5'b00010;
  localparam bit [4:0] CMD_CAPTURE = 5'b00100;
  localparam bit [4:0] CMD_SWEEP   = 5'b01000;
  localparam bit [4:0] CMD_CLEAR   = 5'b10000;

  localparam int ST_RESET_SEEN      = 0;
  localparam int ST_CAPTURE_BUSY    = 1;
  localparam int ST_SWEEP_BUSY      = 2;
  localparam int ST_DONE            = 3;
  localparam int ST_CAPTURE_REFUSED = 4;
  localparam int ST_SWEEP_REFUSED   = 5;
  localparam int ST_BANK            = 6;
  localparam int ST_ENABLED         = 7;
  localparam int ST_CAPTURED        = 8;

  // TIMING LIMITS
  localparam longint FOREVER        = 64'h7fff_ffff_ffff;
  localparam int     CAPTURE_SLACK  = 32;              // last word written after the last sample
  localparam int     SWEEP_MIN      = 4 * 1024;        // LAGS of at most 16
  localparam int     SWEEP_MAX      = 16 * 1024 + 64;  // LAGS of at least 4
  localparam int     CROSSING_MIN_WAITS = 2;
  localparam int     CROSSING_MAX_WAITS = 12;

  // RANDOM NUMBERS
  // The bench keeps its own generator so that every simulator draws the same stimulus.
  longint unsigned random_state /*verilator public*/ = 64'h2545_f491_4f6c_dd1d;

  function int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function int random_range(int low, int high);
    int unsigned span = high - low + 1;
    return low + int'(random32() % span);
  endfunction

  function bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // BENCH STATE
  string  test_name /*verilator public*/ = "workload";
  int     errors /*verilator public*/ = 0;
  int     mismatches /*verilator public*/ = 0;
  longint cycle /*verilator public*/ = 0;
  bit     checking /*verilator public*/ = 0;
  bit     strict /*verilator public*/ = 0;  // every sample must have a prediction
  bit     verbose /*verilator public*/ = 0;

  et_path     candidates[$] /*verilator public*/;
  longint     candidate_clear[$] /*verilator public*/;    // first edge of a clk domain reset
  longint     candidate_release[$] /*verilator public*/;  // first edge after it, 0 if open
  et_output_t predicted[$] /*verilator public*/;

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %.3f ns, clk edge %0d: %s", $realtime, cycle, message);
  endfunction

  // CLOCKS
  int  clk_period_ps /*verilator public*/;
  real period_ns /*verilator public*/ = 0.9042;

  // STIMULUS
  typedef enum int {TRAFFIC_IDLE, TRAFFIC_RANDOM, TRAFFIC_CONSTANT, TRAFFIC_ALTERNATE,
                    TRAFFIC_IMPULSE, TRAFFIC_EXTREME} traffic_t;
  typedef enum int {FEEDBACK_OFF, FEEDBACK_RANDOM, FEEDBACK_ECHO} feedback_t;

  traffic_t    traffic /*verilator public*/ = TRAFFIC_IDLE;
  feedback_t   feedback /*verilator public*/ = FEEDBACK_RANDOM;
  int          amplitude /*verilator public*/ = 32768;
  int          valid_percent /*verilator public*/ = 100;
  int          constant_i /*verilator public*/ = 0;
  int          constant_q /*verilator public*/ = 0;
  bit          alternate_phase /*verilator public*/ = 0;
  bit          impulse_pending /*verilator public*/ = 0;
  longint      impulse_cycle /*verilator public*/ = -1;
  int          echo_lag /*verilator public*/ = 23;
  bit [3:0]    echo_fill /*verilator public*/ = 4'b0000;  // low bits of the echoed power
  logic [11:0] env_history[128] /*verilator public*/;

  function int random_sample();
    if (amplitude >= 32768)
      return int'($signed(16'(random32())));
    return random_range(-amplitude, amplitude - 1);
  endfunction

  function int extreme_sample();
    case (random_range(0, 5))
      0: return -32768;
      1: return 32767;
      2: return 0;
      3: return -32767;
      4: return random_range(-4, 4);
      default: return random_sample();
    endcase
  endfunction

  // inputs change at the falling edge, away from the capturing edge
  function void drive_inputs();
    bit valid = 0;
    int sample_i = 0;
    int sample_q = 0;

    case (traffic)
      TRAFFIC_IDLE: begin
        valid = 0;
        sample_i = random_sample();
        sample_q = random_sample();
      end
      TRAFFIC_RANDOM: begin
        valid = chance(valid_percent);
        sample_i = random_sample();
        sample_q = random_sample();
      end
      TRAFFIC_CONSTANT: begin
        valid = 1;
        sample_i = constant_i;
        sample_q = constant_q;
      end
      TRAFFIC_ALTERNATE: begin
        valid = 1;
        alternate_phase = !alternate_phase;
        sample_i = alternate_phase ? constant_i : 0;
        sample_q = alternate_phase ? constant_q : 0;
      end
      TRAFFIC_IMPULSE: begin
        valid = 1;
        if (impulse_pending) begin
          sample_i = constant_i;
          sample_q = constant_q;
          impulse_pending = 0;
          impulse_cycle = cycle + 1;
        end
      end
      TRAFFIC_EXTREME: begin
        valid = chance(valid_percent);
        sample_i = extreme_sample();
        sample_q = extreme_sample();
      end
      default: ;
    endcase
    pins.iq_valid = valid;
    pins.iq_i = 16'(sample_i);
    pins.iq_q = 16'(sample_q);

    case (feedback)
      FEEDBACK_OFF: begin
        pins.fb_valid = 0;
        pins.fb_power = 16'(random32());
      end
      FEEDBACK_RANDOM: begin
        pins.fb_valid = chance(90);
        pins.fb_power = 16'(random32());
      end
      FEEDBACK_ECHO: begin
        pins.fb_valid = 1;
        pins.fb_power = {env_history[int'((cycle + 1 - echo_lag) & 127)], echo_fill};
      end
      default: ;
    endcase
  endfunction

  // MODEL SCHEDULING
  function void model_apply(longint at, et_settings settings);
    foreach (candidates[index])
      candidates[index].apply(at, settings);
  endfunction

  function void model_swap(longint at);
    foreach (candidates[index])
      candidates[index].swap(at);
  endfunction

  function void model_write(longint at, int lane, int bank, int entry, bit [31:0] value);
    foreach (candidates[index])
      candidates[index].write(at, lane, bank, entry, value);
  endfunction

  // a crossing answered at edge at shows that the clk domain was out of reset there
  function void clk_domain_running_at(longint at);
    for (int index = candidates.size() - 1; index >= 0 && candidates.size() > 1; index--)
      if (candidate_release[index] > at) begin
        candidates.delete(index);
        candidate_clear.delete(index);
        candidate_release.delete(index);
      end
  endfunction

  // CAPTURE RECORDING
  et_capture capture_record /*verilator public*/;  // samples of the capture in progress
  et_capture buffer_image /*verilator public*/;  // what the buffers hold, null if unknown
  longint    capture_first /*verilator public*/ = -1;
  logic [15:0] feedback_register /*verilator public*/;

  // EDGE PROCESS
  function void clock_rise();
    cycle++;
    predicted.delete();
    foreach (candidates[index])
      predicted.push_back(candidates[index].step(cycle, pins.iq_valid === 1'b1,
                                                 int'($signed(pins.iq_i)),
                                                 int'($signed(pins.iq_q))));
    feedback_register = (pins.fb_valid === 1'b1) ? pins.fb_power : 16'h0000;
    if (capture_record != null && candidates.size() > 0 && cycle >= capture_first &&
        cycle < capture_first + 1024)
      capture_record.add(predicted[0].sample0, predicted[0].known0, int'(feedback_register));
  endfunction

  // OUTPUT CHECK
  function bit output_matches(et_output_t expected);
    if (pins.env_valid !== expected.valid)
      return 0;
    if (expected.known0 && pins.env_sample0 !== 12'(expected.sample0))
      return 0;
    if (expected.known1 && pins.env_sample1 !== 12'(expected.sample1))
      return 0;
    return 1;
  endfunction

  function void compare_outputs();
    int matching[$];

    foreach (predicted[index])
      if (output_matches(predicted[index]))
        matching.push_back(index);

    if (matching.size() == 0) begin
      string sample0 = predicted[0].known0 ? $sformatf("%0d", predicted[0].sample0) : "any";
      string sample1 = predicted[0].known1 ? $sformatf("%0d", predicted[0].sample1) : "any";
      mismatches++;
      if (mismatches <= 10)
        fail($sformatf("envelope: expected valid %0d samples %s %s, got valid %b samples %0d %0d",
                       predicted[0].valid, sample0, sample1, pins.env_valid, pins.env_sample0,
                       pins.env_sample1));
      else
        errors++;
      while (candidates.size() > 1) begin
        void'(candidates.pop_back());
        void'(candidate_clear.pop_back());
        void'(candidate_release.pop_back());
      end
    end else if (matching.size() < candidates.size()) begin
      for (int index = candidates.size() - 1; index >= 0; index--) begin
        bit keep = 0;
        foreach (matching[position])
          if (matching[position] == index)
            keep = 1;
        if (!keep) begin
          candidates.delete(index);
          candidate_clear.delete(index);
          candidate_release.delete(index);
        end
      end
      if (verbose && candidates.size() == 1 && candidate_release[0] != 0)
        $display("clk domain reset from edge %0d to edge %0d", candidate_clear[0],
                 candidate_release[0] - 1);
      else if (verbose && candidates.size() == 1 && candidate_clear[0] != 0)
        $display("clk domain reset from edge %0d", candidate_clear[0]);
    end

    if (strict && (!predicted[0].known0 || !predicted[0].known1))
      fail("the model has no prediction for this sample (table entry never written)");
  endfunction

  // Candidates that agree on all state after a clear are the same path, so one is kept.
  function void merge_candidates();
    et_path first;
    if (candidates.size() < 2)
      return;
    first = candidates[0];
    foreach (candidates[index]) begin
      et_path other = candidates[index];
      if (other.last_clear != other.cycle || other.in_reset(other.cycle + 1) ||
          first.last_clear != first.cycle || first.in_reset(first.cycle + 1) ||
          !other.shadow.same(first.shadow) || other.tables.active != first.tables.active)
        return;
    end
    while (candidates.size() > 1) begin
      void'(candidates.pop_back());
      void'(candidate_clear.pop_back());
      void'(candidate_release.pop_back());
    end
  endfunction

  // throughput window
  bit     rate_window /*verilator public*/ = 0;
  longint rate_cycles /*verilator public*/ = 0;
  longint rate_valid /*verilator public*/ = 0;

  // Outputs are judged only once the reset held from time zero has reached them.
  function void clock_fall();
    if (cycle >= 12)
      checking = 1;
    if (checking && predicted.size() == candidates.size() && candidates.size() > 0)
      compare_outputs();
    merge_candidates();
    env_history[int'(cycle & 127)] = pins.env_sample0;
    if (rate_window) begin
      rate_cycles++;
      if (pins.env_valid === 1'b1)
        rate_valid++;
    end
    drive_inputs();
  endfunction

  // REGISTER IMAGE
  bit [31:0] staged[bit [13:0]] /*verilator public*/;

  function bit [31:0] register_mask(bit [13:0] address);
    case (address)
      ADDR_ENABLE, ADDR_IRQ_ENABLE: return 32'h0000_0001;
      ADDR_GAIN, ADDR_FLOOR, ADDR_SLEW_RISE, ADDR_SLEW_FALL, ADDR_FRACTION: return 32'h0000_ffff;
      ADDR_DELAY: return 32'h0000_011f;
      default: return (address >= ADDR_HB_COEF && address < ADDR_COMMAND) ? 32'h0003_ffff : '0;
    endcase
  endfunction

  function void staged_defaults();
    et_settings defaults = new();
    staged[ADDR_ENABLE] = 1;
    staged[ADDR_GAIN] = defaults.gain;
    staged[ADDR_FLOOR] = 0;
    staged[ADDR_SLEW_RISE] = 65535;
    staged[ADDR_SLEW_FALL] = 65535;
    staged[ADDR_DELAY] = 0;
    staged[ADDR_FRACTION] = 0;
    for (int j = 0; j < 8; j++)
      staged[ADDR_HB_COEF + 14'(4 * j)] = 32'(defaults.hb_coef[j]) & 32'h0003_ffff;
    staged[ADDR_IRQ_ENABLE] = 0;
  endfunction

  function et_settings staged_settings();
    et_settings settings = new();
    settings.enable = staged[ADDR_ENABLE][0];
    settings.gain = int'(staged[ADDR_GAIN][15:0]);
    settings.trough = int'(staged[ADDR_FLOOR][15:0]);
    settings.slew_rise = int'(staged[ADDR_SLEW_RISE][15:0]);
    settings.slew_fall = int'(staged[ADDR_SLEW_FALL][15:0]);
    settings.tap = int'(staged[ADDR_DELAY][4:0]);
    settings.shift = int'(staged[ADDR_DELAY][8]);
    settings.fraction = int'(staged[ADDR_FRACTION][15:0]);
    for (int j = 0; j < 8; j++)
      settings.hb_coef[j] = int'($signed(staged[ADDR_HB_COEF + 14'(4 * j)][17:0]));
    return settings;
  endfunction

  function bit [31:0] settings_register(et_settings settings, bit [13:0] address);
    case (address)
      ADDR_ENABLE:    return 32'(settings.enable);
      ADDR_GAIN:      return 32'(settings.gain);
      ADDR_FLOOR:     return 32'(settings.trough);
      ADDR_SLEW_RISE: return 32'(settings.slew_rise);
      ADDR_SLEW_FALL: return 32'(settings.slew_fall);
      ADDR_DELAY:     return {23'b0, 1'(settings.shift), 3'b000, 5'(settings.tap)};
      ADDR_FRACTION:  return 32'(settings.fraction);
      default:        return 32'(settings.hb_coef[(address - ADDR_HB_COEF) / 4]) & 32'h0003_ffff;
    endcase
  endfunction

  // CLK SIDE STATUS
  bit     clk_side_up /*verilator public*/ = 0;  // the pclk side sees the clk domain out of reset
  bit     reset_seen /*verilator public*/ = 1;
  bit     applied_enable /*verilator public*/ = 1;
  bit     active_bank /*verilator public*/ = 0;
  bit     done_flag /*verilator public*/ = 0;
  bit     capture_refused /*verilator public*/ = 0;
  bit     sweep_refused /*verilator public*/ = 0;
  bit     captured /*verilator public*/ = 0;
  longint capture_start /*verilator public*/ = -1;
  longint sweep_start /*verilator public*/ = -1;
  et_capture sweep_source /*verilator public*/;  // buffer contents the sweep reads
  et_correlator peak_result /*verilator public*/;  // result the peak registers hold, null for zero
  bit [31:0] table_image[2][2][256] /*verilator public*/;
  bit        table_written[2][2][256] /*verilator public*/;

  // 0 idle, 1 busy, 2 not decided by the specification at that edge
  function int capture_busy_at(longint at);
    longint age;
    if (capture_start < 0)
      return 0;
    age = at - capture_start;
    if (age <= 1023)
      return 1;
    if (age > 1023 + CAPTURE_SLACK)
      return 0;
    return 2;
  endfunction

  function int sweep_busy_at(longint at);
    longint age;
    if (sweep_start < 0)
      return 0;
    age = at - sweep_start;
    if (age < SWEEP_MIN)
      return 1;
    if (age > SWEEP_MAX)
      return 0;
    return 2;
  endfunction

  // a capture or sweep whose end is certain by this edge is closed
  function void settle_status(longint at);
    if (capture_start >= 0 && capture_busy_at(at) == 0) begin
      capture_start = -1;
      captured = 1;
      buffer_image = capture_record;
    end
    if (sweep_start >= 0 && sweep_busy_at(at) == 0) begin
      sweep_start = -1;
      done_flag = 1;
      peak_result = new();
      peak_result.run(sweep_source);
    end
  endfunction

  function void clk_domain_reset();
    clk_side_up = 0;
    reset_seen = 1;
    applied_enable = 1;
    active_bank = 0;
    done_flag = 0;
    capture_refused = 0;
    sweep_refused = 0;
    captured = 0;
    capture_start = -1;
    sweep_start = -1;
    capture_record = null;
    buffer_image = null;
    peak_result = null;
  endfunction

  // CROSSING START
  // Called at the pclk edge that starts a transfer: schedules what the clk side
  // does at the command edge and says whether the transfer must end in an error.
  bit     polling /*verilator public*/ = 0;  // crossing accesses may find the clk domain in reset
  bit     start_error /*verilator public*/;
  bit     start_crossing /*verilator public*/;
  bit     start_decided /*verilator public*/;
  longint start_edge /*verilator public*/;

  function bit crossing_address(bit [13:0] address, bit write);
    bit [13:0] word = {address[13:2], 2'b00};
    if (word == ADDR_COMMAND)
      return write;
    if (word == ADDR_STATUS || word == ADDR_PEAK_LAG || word == ADDR_PEAK_LOW ||
        word == ADDR_PEAK_HIGH)
      return !write;
    if (word >= ADDR_TABLE && word < ADDR_ENV_BUFFER)
      return 1;
    if (word >= ADDR_ENV_BUFFER && word < 14'h3000)
      return !write;
    return 0;
  endfunction

  function bit register_error(bit [13:0] address, bit write, bit [31:0] data);
    bit [13:0] word = {address[13:2], 2'b00};
    if (word >= 14'h0058 && word < ADDR_TABLE)
      return 1;
    if (word >= 14'h3000)
      return 1;
    if (word >= ADDR_ENV_BUFFER && word < 14'h3000)
      return write;
    if (write && (word == ADDR_ID || word == ADDR_STATUS || word == ADDR_PEAK_LAG ||
                  word == ADDR_PEAK_LOW || word == ADDR_PEAK_HIGH))
      return 1;
    if (!write && word == ADDR_COMMAND)
      return 1;
    if (write && word == ADDR_DELAY && data[4:0] > 16)
      return 1;
    return 0;
  endfunction

  function void transfer_started(bit write, bit [13:0] address, bit [31:0] data,
                                           longint at);
    bit [13:0] word = {address[13:2], 2'b00};
    int capture_busy;
    int sweep_busy;
    bit capture_go;
    bit sweep_go;

    start_edge = at;
    start_crossing = crossing_address(address, write) && !register_error(address, write, data);
    start_error = register_error(address, write, data);
    start_decided = 1;
    if (!start_crossing)
      return;
    if (!clk_side_up) begin
      start_error = 1;
      start_decided = !polling;
      return;
    end

    settle_status(at);
    capture_busy = capture_busy_at(at);
    sweep_busy = sweep_busy_at(at);

    if (word == ADDR_COMMAND) begin
      if (verbose && data[0])
        $display("command 0x%02h at A=%0d %s", data[4:0], at, staged_settings().image());
      else if (verbose)
        $display("command 0x%02h at A=%0d", data[4:0], at);
      if ((data[2] || data[3]) && (capture_busy == 2 || sweep_busy == 2)) begin
        start_decided = 0;
        fail("bench issued CAPTURE or SWEEP where its outcome is not fixed");
      end
      capture_go = data[2] && capture_busy == 0 && sweep_busy == 0;
      sweep_go = data[3] && capture_busy == 0 && sweep_busy == 0 && !capture_go;
      start_error = (data[2] && !capture_go) || (data[3] && !sweep_go);
      if (data[0]) begin
        model_apply(at, staged_settings());
        applied_enable = staged[ADDR_ENABLE][0];
        reset_seen = 0;
      end
      if (data[1]) begin
        model_swap(at);
        active_bank = !active_bank;
      end
      if (data[4]) begin
        done_flag = 0;
        capture_refused = 0;
        sweep_refused = 0;
      end
      if (data[2] && !capture_go)
        capture_refused = 1;
      if (data[3] && !sweep_go)
        sweep_refused = 1;
      if (capture_go) begin
        capture_start = at;
        capture_first = at;
        capture_record = new();
        buffer_image = null;
      end
      if (sweep_go) begin
        sweep_start = at;
        done_flag = 0;
        sweep_source = buffer_image;
        if (sweep_source == null)
          fail("bench started a sweep on buffers of unknown contents");
      end
    end else if (word >= ADDR_TABLE && word < ADDR_ENV_BUFFER) begin
      start_error = (address[10] == active_bank);
      if (write && !start_error) begin
        model_write(at, int'(address[11]), int'(address[10]), int'(address[9:2]), data);
        table_image[address[11]][address[10]][address[9:2]] = data;
        table_written[address[11]][address[10]][address[9:2]] = 1;
      end
    end else if (word >= ADDR_ENV_BUFFER && word < 14'h3000) begin
      if (capture_busy == 2 || sweep_busy == 2) begin
        start_decided = 0;
        fail("bench read a buffer where its outcome is not fixed");
      end
      start_error = (capture_busy != 0 || sweep_busy != 0);
    end
  endfunction

  // APB AGENT
  // One process drives every transfer. Inputs change at the falling edge of
  // pclk, a transfer starts at the next rising edge, and A is the third rising
  // clk edge after that one. Callers only post a request and wait, because a
  // timed task is copied into each of its callers when the bench is compiled.
  int        apb_limit /*verilator public*/ = 64;
  bit        agent_busy /*verilator public*/ = 0;
  bit        request_write /*verilator public*/;
  bit [13:0] request_address /*verilator public*/;
  bit [31:0] request_data /*verilator public*/;
  bit [31:0] reply_data /*verilator public*/;
  bit        reply_error /*verilator public*/;
  int        reply_waits /*verilator public*/;
  bit        access_phase /*verilator public*/ = 0;  // apb_enable driven high

  task agent();
    forever begin
      wait (agent_busy);
      @(negedge pins.pclk);
      if (pins.preset_n === 1'b1 && pins.apb_ready !== 1'b0)
        fail($sformatf("apb_ready is %b outside a transfer", pins.apb_ready));
      pins.apb_sel = 1'b1;
      pins.apb_enable = 1'b0;
      pins.apb_write = request_write;
      pins.apb_addr = request_address;
      pins.apb_wdata = request_data;

      @(posedge pins.pclk);
      transfer_started(request_write, request_address, request_data, cycle + 3);

      @(negedge pins.pclk);
      pins.apb_enable = 1'b1;
      access_phase = 1;
      reply_waits = 0;
      while (pins.apb_ready !== 1'b1) begin
        if (pins.apb_ready !== 1'b0 && pins.preset_n === 1'b1)
          fail($sformatf("apb_ready is %b in a transfer", pins.apb_ready));
        reply_waits++;
        if (reply_waits > apb_limit) begin
          fail($sformatf("transfer at 0x%04h never ended", request_address));
          break;
        end
        @(negedge pins.pclk);
      end
      reply_data = pins.apb_rdata;
      reply_error = pins.apb_slverr;
      if (pins.apb_slverr !== 1'b0 && pins.apb_slverr !== 1'b1)
        fail("apb_slverr unknown at the end of a transfer");

      @(posedge pins.pclk);
      #0.5;
      pins.apb_sel = 1'b0;
      pins.apb_enable = 1'b0;
      access_phase = 0;
      if (pins.apb_ready !== 1'b0)
        fail("apb_ready high for more than one cycle");
      agent_busy = 0;
    end
  endtask

  // Ready and error are looked at in every pclk cycle once the pclk domain has
  // first left reset. The sample is taken just after the falling edge, when the
  // agent has set up that cycle and the outputs are settled.
  task apb_monitor();
    wait (pins.preset_n === 1'b1);
    forever begin
      @(negedge pins.pclk);
      #0.2;
      if (pins.apb_ready !== 1'b0 && pins.apb_ready !== 1'b1)
        fail($sformatf("apb_ready is %b", pins.apb_ready));
      else if (pins.apb_ready === 1'b1 && !access_phase)
        fail("apb_ready high outside the access phase of a transfer");
      else if (pins.apb_ready === 1'b0 && pins.apb_slverr !== 1'b0)
        fail($sformatf("apb_slverr is %b outside the last cycle of a transfer",
                       pins.apb_slverr));
    end
  endtask

  task apb_transfer(input bit write, input bit [13:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error, output int waits);
    request_write = write;
    request_address = address;
    request_data = data;
    agent_busy = 1;
    wait (!agent_busy);
    read_data = reply_data;
    error = reply_error;
    waits = reply_waits;
  endtask

  // ACCESS CHECKS
  // register access, or an error that needs no answer: no wait state
  function void check_register(bit write, bit [13:0] address, bit [31:0] data,
                                         bit [31:0] read_data, bit error, int waits);
    bit expect_error = register_error(address, write, data);
    bit [13:0] word = {address[13:2], 2'b00};
    string direction = write ? "write" : "read";

    if (error !== expect_error)
      fail($sformatf("%s 0x%04h: slverr %b, expected %b", direction, address, error,
                     expect_error));
    if (waits != 0)
      fail($sformatf("%s 0x%04h: %0d wait states, expected none", direction, address, waits));
    if (write && !error && staged.exists(word))
      staged[word] = data & register_mask(word);
    if (!write && !error) begin
      if (word == ADDR_ID && read_data !== ID_VALUE)
        fail($sformatf("ID reads 0x%08h", read_data));
      if (staged.exists(word) && read_data !== staged[word])
        fail($sformatf("0x%04h reads 0x%08h, expected 0x%08h", word, read_data, staged[word]));
    end
  endfunction

  // crossing access: the wait states and the error predicted at its start
  function void check_crossing(bit write, bit [13:0] address, bit [31:0] data,
                                         bit error, int waits);
    bit at_once = register_error(address, write, data) || (!clk_side_up && !polling);
    bit answered = waits >= CROSSING_MIN_WAITS && waits <= CROSSING_MAX_WAITS;
    bit [13:0] word = {address[13:2], 2'b00};
    string direction = write ? "write" : "read";

    // while polling, an access may also have started before the reset was seen
    if (polling && !clk_side_up)
      at_once = error && waits == 0;
    if (polling && !clk_side_up && error && answered)
      return;
    if (start_decided && error !== start_error)
      fail($sformatf("%s 0x%04h (A=%0d): slverr %b, expected %b", direction, address,
                     start_edge, error, start_error));
    // a buffer read refused while busy may be decided on the pclk side
    if (word >= ADDR_ENV_BUFFER && !write && error && (waits == 0 || answered))
      return;
    if (at_once && waits != 0)
      fail($sformatf("%s 0x%04h: %0d wait states on an error needing no answer", direction,
                     address, waits));
    if (!at_once && !answered)
      fail($sformatf("%s 0x%04h: %0d wait states on a crossing access", direction, address,
                     waits));
    if (!at_once)
      clk_domain_running_at(start_edge);
  endfunction

  // STATUS against the clk side state at the edge it was read
  function void check_status(bit [31:0] value, longint at);
    bit [31:0] expected = '0;
    bit [31:0] care = '1;
    int capture_busy;
    int sweep_busy;

    if (polling)
      clk_side_up = 1;
    settle_status(at);
    capture_busy = capture_busy_at(at);
    sweep_busy = sweep_busy_at(at);
    expected[ST_RESET_SEEN] = reset_seen;
    expected[ST_CAPTURE_REFUSED] = capture_refused;
    expected[ST_SWEEP_REFUSED] = sweep_refused;
    expected[ST_BANK] = active_bank;
    expected[ST_ENABLED] = applied_enable;
    expected[ST_CAPTURE_BUSY] = (capture_busy == 1);
    expected[ST_CAPTURED] = captured;
    if (capture_busy == 2) begin
      care[ST_CAPTURE_BUSY] = 0;
      care[ST_CAPTURED] = 0;
    end
    expected[ST_SWEEP_BUSY] = (sweep_busy == 1);
    expected[ST_DONE] = done_flag && sweep_busy == 0;
    if (sweep_busy == 2) begin
      care[ST_SWEEP_BUSY] = 0;
      care[ST_DONE] = 0;
    end
    if ((value & care) !== (expected & care))
      fail($sformatf("STATUS at A=%0d reads 0x%03h, expected 0x%03h (mask 0x%03h)", at, value,
                     expected, care));

    // an end that the specification leaves open is taken from what was read
    if (capture_busy == 2 && value[ST_CAPTURE_BUSY] == 0) begin
      if (!value[ST_CAPTURED])
        fail("capture ended without CAPTURED");
      capture_start = -1;
      captured = 1;
      buffer_image = capture_record;
    end
    if (sweep_busy == 2) begin
      if (value[ST_SWEEP_BUSY] == value[ST_DONE])
        fail($sformatf("STATUS at A=%0d: SWEEP_BUSY %b with DONE %b", at, value[ST_SWEEP_BUSY],
                       value[ST_DONE]));
      if (value[ST_SWEEP_BUSY] == 0) begin
        sweep_start = -1;
        done_flag = 1;
        peak_result = new();
        peak_result.run(sweep_source);
      end
    end
  endfunction

  function void check_table(int lane, int bank, int entry, bit [31:0] value);
    if (table_written[lane][bank][entry] && value !== table_image[lane][bank][entry])
      fail($sformatf("table lane %0d bank %0d entry %0d reads 0x%08h, expected 0x%08h", lane,
                     bank, entry, value, table_image[lane][bank][entry]));
  endfunction

  function void check_buffer(int buffer, int word, int half, bit [31:0] value);
    if (buffer_image != null && buffer_image.known_half(buffer, word, half) &&
        value !== buffer_image.read_half(buffer, word, half))
      fail($sformatf("%s buffer word %0d half %0d reads 0x%08h, expected 0x%08h",
                     (buffer == 0) ? "envelope" : "power", word, half, value,
                     buffer_image.read_half(buffer, word, half)));
  endfunction

  function void check_peak(bit [31:0] lag, bit [31:0] low, bit [31:0] high);
    longint expected_sum = 0;
    int expected_lag = 0;
    if (peak_result != null) begin
      expected_sum = peak_result.peak;
      expected_lag = peak_result.peak_lag;
    end
    if (lag !== 32'(expected_lag) || low !== expected_sum[31:0] ||
        high !== {26'b0, expected_sum[37:32]})
      fail($sformatf("peak reads lag %0d sum 0x%0h_%08h, expected lag %0d sum 0x%0h_%08h",
                     lag, high, low, expected_lag, expected_sum[37:32], expected_sum[31:0]));
  endfunction

  // ACCESSES
  task register_access(input bit write, input bit [13:0] address, input bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    int waits;
    apb_transfer(write, address, data, read_data, error, waits);
    check_register(write, address, data, read_data, error, waits);
  endtask

  task register_write(bit [13:0] address, bit [31:0] data);
    register_access(1, address, data);
  endtask

  task register_read(bit [13:0] address);
    register_access(0, address, 0);
  endtask

  task crossing_access(input bit write, input bit [13:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, output bit error);
    int waits;
    apb_transfer(write, address, data, read_data, error, waits);
    check_crossing(write, address, data, error, waits);
  endtask

  task command(bit [4:0] bits);
    bit [31:0] ignored;
    bit error;
    crossing_access(1, ADDR_COMMAND, 32'(bits), ignored, error);
  endtask

  task read_status(output bit [31:0] value);
    bit error;
    crossing_access(0, ADDR_STATUS, 0, value, error);
    if (!error)
      check_status(value, start_edge);
  endtask

  task table_write(int lane, int bank, int entry, bit [31:0] value);
    bit [31:0] ignored;
    bit error;
    crossing_access(1, ADDR_TABLE | 14'(lane << 11) | 14'(bank << 10) | 14'(entry << 2), value,
                    ignored, error);
  endtask

  task table_read(int lane, int bank, int entry);
    bit [31:0] value;
    bit error;
    crossing_access(0, ADDR_TABLE | 14'(lane << 11) | 14'(bank << 10) | 14'(entry << 2), 0,
                    value, error);
    if (!error)
      check_table(lane, bank, entry, value);
  endtask

  task buffer_read(int buffer, int word, int half);
    bit [31:0] value;
    bit error;
    crossing_access(0, ((buffer == 0) ? ADDR_ENV_BUFFER : ADDR_PWR_BUFFER) | 14'(word << 3) |
                    14'(half << 2), 0, value, error);
    if (!error)
      check_buffer(buffer, word, half, value);
  endtask

  task read_peak();
    bit [31:0] lag;
    bit [31:0] low;
    bit [31:0] high;
    bit error;
    crossing_access(0, ADDR_PEAK_LAG, 0, lag, error);
    crossing_access(0, ADDR_PEAK_LOW, 0, low, error);
    crossing_access(0, ADDR_PEAK_HIGH, 0, high, error);
    check_peak(lag, low, high);
  endtask

  // SEQUENCE HELPERS
  task wait_cycles(int count);
    repeat (count) @(negedge pins.clk);
  endtask

  task wait_pclk(int count);
    repeat (count) @(negedge pins.pclk);
  endtask

  // STATUS is polled until the bench has seen the capture or the sweep end
  task wait_capture();
    bit [31:0] status;
    for (int poll = 0; poll < 40 && capture_start >= 0; poll++) begin
      wait_pclk(30);
      read_status(status);
    end
    if (capture_start >= 0)
      fail("capture still busy");
  endtask

  task wait_sweep();
    bit [31:0] status;
    for (int poll = 0; poll < 100 && sweep_start >= 0; poll++) begin
      wait_pclk(50);
      read_status(status);
    end
    if (sweep_start >= 0)
      fail("sweep still busy");
  endtask

  // writes the registers that differ, then APPLY with any other command bits
  task apply_settings(et_settings settings, bit [4:0] also = 0);
    bit [13:0] addresses[$] = '{ADDR_ENABLE, ADDR_GAIN, ADDR_FLOOR, ADDR_SLEW_RISE,
                                ADDR_SLEW_FALL, ADDR_DELAY, ADDR_FRACTION};
    for (int j = 0; j < 8; j++)
      addresses.push_back(ADDR_HB_COEF + 14'(4 * j));
    foreach (addresses[index])
      if (staged[addresses[index]] != settings_register(settings, addresses[index]))
        register_write(addresses[index], settings_register(settings, addresses[index]));
    command(CMD_APPLY | also);
  endtask

  function et_settings random_settings(bit wide);
    et_settings settings = new();
    settings.gain = wide ? random_range(0, 65535) : random_range(24000, 50000);
    settings.trough = wide ? (chance(50) ? random_range(0, 65535) : 0) : random_range(0, 3000);
    settings.slew_rise = wide ? random_range(0, 65535) : random_range(3000, 65535);
    settings.slew_fall = wide ? random_range(0, 65535) : random_range(3000, 65535);
    settings.tap = random_range(0, 16);
    settings.shift = random_range(0, 1);
    settings.fraction = random_range(0, 65535);
    for (int j = 0; j < 8; j++)
      settings.hb_coef[j] = wide ? random_range(-131072, 131071)
                                 : settings.hb_coef[j] + random_range(-300, 300);
    return settings;
  endfunction

  // smooth tables in bank 0, random words in bank 1
  function bit [31:0] table_word(int lane, int bank, int entry);
    int level;
    int next;
    if (bank == 1) begin
      case (random_range(0, 7))
        0: return {16'hffff, 16'(random_range(0, 32767))};
        1: return {16'(random_range(0, 255)), 16'(random_range(-32768, -1))};
        default: return random32();
      endcase
    end
    level = (lane == 0) ? (65535 * entry * (512 - entry)) / 65536 : (65535 * entry * entry) / 65025;
    next = (lane == 0) ? (65535 * (entry + 1) * (511 - entry)) / 65536
                       : (65535 * (entry + 1) * (entry + 1)) / 65025;
    return {16'(level), 16'(next - level + random_range(-8, 8))};
  endfunction

  // Tables have no reset value: the inactive bank is written, swapped in, and
  // then the other bank is written.
  task load_tables();
    for (int lane = 0; lane < 2; lane++)
      for (int entry = 0; entry < 256; entry++)
        table_write(lane, 1, entry, table_word(lane, 1, entry));
    command(CMD_SWAP);
    for (int lane = 0; lane < 2; lane++)
      for (int entry = 0; entry < 256; entry++)
        table_write(lane, 0, entry, table_word(lane, 0, entry));
  endtask

  // FARROW ROUNDING CASES
  function longint farrow_out(longint h0);
    return et_clamp(et_rhe(h0 * 43691, 22), 0, 4095);
  endfunction

  function void horner(longint p0, longint p1, longint p2, longint p3, int fraction,
                       output longint h1, output longint h0);
    longint c3 = -p0 + 3 * p1 - 3 * p2 + p3;
    longint c2 = 3 * p0 - 6 * p1 + 3 * p2;
    longint c1 = -2 * p0 - 3 * p1 + 6 * p2 - p3;
    longint h2 = et_rhe(c3 * fraction, 16) + c2;
    h1 = et_rhe(h2 * fraction, 16) + c1;
    h0 = et_rhe(h1 * fraction, 16) + 6 * p1;
  endfunction

  // Lane 0 holds level A and lane 1 alternates between P and Q, so one lane's
  // four points are P, A, Q, A or A, P, A, Q. The draw puts h1 * M within 32 of
  // a rounding tie, on the side given by below, and h0 on a step of the output,
  // so that a small error in the last product changes the sample at the pins.
  function bit rounding_case(bit points_first, bit below, output int level_a, output int level_p,
                             output int level_q, output int fraction);
    longint h1;
    longint h0;
    longint remainder;
    for (int draw = 0; draw < 4_000_000; draw++) begin
      level_a = random_range(0, 65535);
      level_p = random_range(0, 65535);
      level_q = random_range(0, 65535);
      fraction = random_range(1, 65535);
      if (points_first)
        horner(level_p, level_a, level_q, level_a, fraction, h1, h0);
      else
        horner(level_a, level_p, level_a, level_q, fraction, h1, h0);
      remainder = (h1 * fraction) & 65535;
      if (below ? (remainder < 32736 || remainder > 32767)
                : (remainder < 32769 || remainder > 32799))
        continue;
      if (farrow_out(h0) == 0 || farrow_out(h0) == 4095)
        continue;
      if (farrow_out(below ? h0 + 1 : h0 - 1) != farrow_out(h0))
        return 1;
    end
    return 0;
  endfunction

  // RESETS
  // The pins pass two synchronizer flip-flops, so the clk domain clears at the
  // third edge after rst_n falls and captures again from the third edge after
  // it rises, once the pclk side has acknowledged. Where the edge is not fixed
  // (the first reset, from an unknown state), the bench follows one model per
  // possible edge and keeps those that match the outputs.
  // earliest and latest count from the first clk edge after the pin changes
  task assert_rst_n(int earliest, int latest);
    et_path splits[$];
    longint clears[$];
    longint releases[$];
    @(negedge pins.clk);
    #0.1;
    pins.rst_n = 1'b0;
    if (verbose)
      $display("rst_n falls after edge %0d", cycle);
    clk_domain_reset();
    foreach (candidates[index])
      for (longint first = cycle + 1 + earliest; first <= cycle + 1 + latest; first++) begin
        et_path split = candidates[index].copy();
        split.reset(first, FOREVER);
        splits.push_back(split);
        clears.push_back(first);
        releases.push_back(0);
      end
    candidates = splits;
    candidate_clear = clears;
    candidate_release = releases;
  endtask

  // aligned, the pin rises early in a pclk cycle so that an access can start in it
  task release_rst_n(int earliest, int latest, bit aligned = 1);
    et_path base = candidates[0];
    longint cleared = candidate_clear[0];
    if (aligned)
      @(posedge pins.pclk);
    @(negedge pins.clk);
    #0.1;
    pins.rst_n = 1'b1;
    if (verbose)
      $display("rst_n rises after edge %0d", cycle);
    candidates.delete();
    candidate_clear.delete();
    candidate_release.delete();
    for (longint restart = cycle + 1 + earliest; restart <= cycle + 1 + latest; restart++) begin
      et_path split = base.copy();
      split.release_reset(restart - 1);
      candidates.push_back(split);
      candidate_clear.push_back(cleared);
      candidate_release.push_back(restart);
    end
  endtask

  // polls STATUS until the pclk side sees the clk domain out of reset
  task wait_clk_side();
    bit [31:0] value;
    int tries = 0;
    polling = 1;
    clk_side_up = 0;
    while (!clk_side_up && tries < 40) begin
      read_status(value);
      tries++;
    end
    polling = 0;
    if (!clk_side_up) begin
      fail("the clk domain never came out of reset");
      clk_side_up = 1;
    end
  endtask

  task pulse_preset_n(int low_cycles);
    bit [31:0] value;
    bit error;
    int waits;
    @(posedge pins.pclk);
    #0.5;
    pins.preset_n = 1'b0;
    staged_defaults();
    repeat (low_cycles) begin
      @(negedge pins.pclk);
      if (pins.apb_ready !== 1'b0)
        fail("apb_ready not low in a pclk domain reset");
      if (pins.apb_irq !== 1'b0)
        fail("apb_irq not low in a pclk domain reset");
    end
    @(posedge pins.pclk);
    #0.5;
    pins.preset_n = 1'b1;
    // A register access set up in the first cycle after the reset starts once
    // the internal reset is released, at the third pclk edge after the pin rises.
    apb_limit = 40;
    apb_transfer(0, ADDR_ID, 0, value, error, waits);
    apb_limit = 64;
    if (error || value !== ID_VALUE || waits < 2)
      fail($sformatf("first read after preset_n: slverr %b ID 0x%08h after %0d wait states",
                     error, value, waits));
  endtask

  // START-UP
  task start_up(bit with_tables);
    et_path first = new(1);
    first.name = "reset";
    first.reset(1, FOREVER);
    candidates.push_back(first);
    candidate_clear.push_back(1);
    candidate_release.push_back(0);
    staged_defaults();
    traffic = TRAFFIC_IDLE;
    feedback = FEEDBACK_RANDOM;

    wait_pclk(6);
    @(posedge pins.pclk);
    #0.5;
    pins.preset_n = 1'b1;
    wait_pclk(4);
    release_rst_n(0, 80);

    // the pclk domain may hold its reset until the clk side acknowledges
    apb_limit = 100;
    register_read(ADDR_ID);
    apb_limit = 64;
    register_write(ADDR_ENABLE, 0);
    wait_clk_side();
    command(CMD_APPLY);
    wait_cycles(4);
    if (candidates.size() != 1)
      fail($sformatf("%0d start-up candidates left after the path was disabled",
                     candidates.size()));
    if (with_tables)
      load_tables();
  endtask

  task run_traffic(traffic_t kind, int count);
    traffic = kind;
    wait_cycles(count);
  endtask

  task enable_path(et_settings settings);
    settings.enable = 1;
    apply_settings(settings);
    strict = 1;
  endtask

  // TESTS
  task test_workload();
    et_settings settings;
    bit [31:0] status;
    real msps;
    longint first_change;

    start_up(1);
    amplitude = 32768;
    valid_percent = 100;
    traffic = TRAFFIC_RANDOM;
    enable_path(random_settings(0));
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    wait_cycles(60);
    rate_window = 1;

    for (int segment = 0; segment < 8; segment++) begin
      amplitude = (segment % 3 == 2) ? random_range(2000, 12000) : 32768;
      wait_cycles(random_range(150, 300));
      settings = random_settings(segment % 4 == 3);
      settings.enable = 1;
      if (segment == 3)
        apply_settings(settings, CMD_SWAP);
      else
        apply_settings(settings);
      if (segment == 5)
        command(CMD_SWAP);
    end
    wait_cycles(200);
    rate_window = 0;
    read_status(status);

    msps = 2.0 * rate_valid / (rate_cycles * clk_period_ps / 1.0e6);
    $display("FIGURE env_msps %.2f", msps);
    if (rate_valid != rate_cycles)
      fail($sformatf("%0d of %0d cycles of sustained traffic had no valid output",
                     rate_cycles - rate_valid, rate_cycles));

    // latency: one sample into a quiet path through the newest tap
    if (active_bank != 0)
      command(CMD_SWAP);
    settings = new();
    foreach (settings.hb_coef[j])
      settings.hb_coef[j] = 0;
    settings.hb_coef[0] = 65536;
    constant_i = 0;
    constant_q = 0;
    traffic = TRAFFIC_CONSTANT;
    apply_settings(settings);
    wait_cycles(80);
    constant_i = 20000;
    constant_q = -3000;
    impulse_pending = 1;
    traffic = TRAFFIC_IMPULSE;
    first_change = -1;
    for (int count = 0; count < 60; count++) begin
      @(negedge pins.clk);
      if (impulse_cycle > 0 && first_change < 0 &&
          (pins.env_sample0 !== 0 || pins.env_sample1 !== 0))
        first_change = cycle;
    end
    $display("FIGURE latency_cycles %0d", first_change - impulse_cycle);
    if (first_change - impulse_cycle != LATENCY)
      fail($sformatf("latency %0d cycles, expected %0d", first_change - impulse_cycle, LATENCY));

    traffic = TRAFFIC_RANDOM;
    enable_path(random_settings(0));
    wait_cycles(300);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
  endtask

  task test_corners();
    et_settings settings;
    int fractions[10] = '{16'h0000, 16'h5555, 16'haaaa, 16'h6666, 16'h9999, 16'h3333, 16'hcccc,
                          16'hffff, 16'h8000, 16'h7fff};
    int patterns[6][2] = '{'{-32768, -32768}, '{32767, 32767}, '{-32768, 0}, '{0, -32768},
                           '{32767, -32768}, '{0, 0}};

    start_up(1);
    settings = new();
    enable_path(settings);

    // full scale and zero input
    foreach (patterns[index]) begin
      constant_i = patterns[index][0];
      constant_q = patterns[index][1];
      run_traffic(TRAFFIC_CONSTANT, 50);
    end
    run_traffic(TRAFFIC_IDLE, 50);

    // largest steps through each slew corner
    for (int corner = 0; corner < 6; corner++) begin
      settings = new();
      case (corner)
        0: ;
        1: begin settings.slew_rise = 0; settings.slew_fall = 0; end
        2: begin settings.slew_rise = 1; settings.slew_fall = 1; end
        3: begin settings.slew_rise = 65535; settings.slew_fall = 0; end
        4: begin settings.slew_rise = 0; settings.slew_fall = 65535; end
        default: begin settings.slew_rise = 4000; settings.slew_fall = 250; end
      endcase
      constant_i = -32768;
      constant_q = -32768;
      traffic = TRAFFIC_ALTERNATE;
      apply_settings(settings);
      wait_cycles(60);
      run_traffic(TRAFFIC_EXTREME, 60);
    end

    // delay and Farrow corners, changed in the stream
    for (int corner = 0; corner < 8; corner++) begin
      settings = new();
      settings.tap = (corner % 2 == 0) ? 16 : 0;
      settings.shift = (corner / 2) % 2;
      settings.fraction = (corner < 4) ? ((corner < 2) ? 65535 : 0) : ((corner < 6) ? 32768 : 1);
      traffic = TRAFFIC_EXTREME;
      valid_percent = 70;
      apply_settings(settings);
      wait_cycles(50);
    end
    valid_percent = 100;

    // gain, floor and coefficient extremes
    for (int corner = 0; corner < 9; corner++) begin
      settings = new();
      case (corner)
        0: settings.gain = 0;
        1: settings.gain = 65535;
        2: settings.trough = 65535;
        3: settings.trough = 30000;
        4: foreach (settings.hb_coef[j]) settings.hb_coef[j] = 131071;
        5: foreach (settings.hb_coef[j]) settings.hb_coef[j] = -131072;
        6: foreach (settings.hb_coef[j]) settings.hb_coef[j] = (j % 2) ? 131071 : -131072;
        7: begin
          foreach (settings.hb_coef[j]) settings.hb_coef[j] = 0;
          settings.hb_coef[7] = 131071;
        end
        default: begin
          settings = random_settings(1);
          settings.fraction = 65535;
        end
      endcase
      traffic = (corner % 2) ? TRAFFIC_EXTREME : TRAFFIC_RANDOM;
      apply_settings(settings);
      wait_cycles(50);
    end

    // full scale through random wide settings
    for (int round = 0; round < 4; round++) begin
      traffic = TRAFFIC_EXTREME;
      apply_settings(random_settings(1));
      wait_cycles(60);
    end
    run_traffic(TRAFFIC_IDLE, 60);

    // fractions whose radix-4 digits take every value in every row
    foreach (fractions[index]) begin
      settings = new();
      settings.fraction = fractions[index];
      settings.shift = index % 2;
      settings.tap = random_range(0, 16);
      traffic = TRAFFIC_EXTREME;
      apply_settings(settings);
      wait_cycles(60);
    end

    // Farrow products next to a rounding tie
    constant_i = 20000;
    constant_q = -9000;
    traffic = TRAFFIC_ALTERNATE;
    for (int round = 0; round < 16; round++) begin
      int lane = round % 2;
      int shift = (round / 4) % 2;
      bit below = (round / 2) % 2;
      int level_a;
      int level_p;
      int level_q;
      int entry;
      settings = new();
      foreach (settings.hb_coef[j])
        settings.hb_coef[j] = 0;
      settings.shift = shift;
      if (!rounding_case(lane != shift, below, level_a, level_p, level_q, settings.fraction)) begin
        fail("no Farrow operands found next to a rounding tie");
        break;
      end
      entry = int'(et_gain(et_cordic(constant_i, constant_q), settings.gain) >> 8);
      table_write(0, !active_bank, 0, {16'(level_a), 16'h0000});
      table_write(1, !active_bank, 0, {16'(level_q), 16'h0000});
      table_write(1, !active_bank, entry, {16'(level_p), 16'h0000});
      apply_settings(settings, CMD_SWAP);
      wait_cycles(60);
    end
    run_traffic(TRAFFIC_IDLE, 60);
  endtask

  task test_resets();
    et_settings settings;
    bit [31:0] status;
    bit [31:0] value;
    bit error;

    start_up(1);
    settings = random_settings(0);
    traffic = TRAFFIC_RANDOM;
    enable_path(settings);
    wait_cycles(200);
    command(CMD_SWAP);
    wait_cycles(100);

    // clk domain reset alone, in traffic
    register_write(ADDR_GAIN, 12345);
    assert_rst_n(2, 2);
    wait_pclk(6);
    register_read(ADDR_GAIN);
    crossing_access(0, ADDR_STATUS, 0, value, error);
    command(CMD_APPLY | CMD_SWAP);
    wait_pclk(10);
    release_rst_n(2, 2);
    register_read(ADDR_GAIN);
    wait_clk_side();
    wait_cycles(100);
    read_peak();
    apply_settings(settings);
    read_status(status);
    wait_cycles(150);

    // pclk domain reset alone, during a capture
    register_write(ADDR_IRQ_ENABLE, 1);
    feedback = FEEDBACK_RANDOM;
    command(CMD_CAPTURE);
    wait_pclk(20);
    pulse_preset_n(6);
    foreach (staged[address])
      register_read(address);
    wait_clk_side();
    wait_capture();
    for (int word = 0; word < 256; word += 37)
      for (int half = 0; half < 2; half++) begin
        buffer_read(0, word, half);
        buffer_read(1, word, half);
      end

    // clk domain reset stops a sweep
    command(CMD_SWEEP);
    wait_cycles(400);
    read_status(status);
    assert_rst_n(2, 2);
    wait_pclk(8);
    release_rst_n(2, 2);
    crossing_access(0, ADDR_STATUS, 0, value, error);
    wait_clk_side();
    read_peak();
    wait_cycles(120);
    apply_settings(random_settings(0));
    wait_cycles(200);

    // pulses shorter than the other domain takes to see them
    assert_rst_n(2, 2);
    wait_cycles(1);
    release_rst_n(2, 40, 0);
    wait_clk_side();
    apply_settings(random_settings(0));
    wait_cycles(100);
    pulse_preset_n(3);
    register_read(ADDR_GAIN);
    wait_clk_side();
    wait_cycles(100);
  endtask

  task test_apb();
    bit [31:0] status;
    bit [13:0] bad[9] = '{14'h0058, 14'h005c, 14'h0080, 14'h00fc, 14'h0100, 14'h0ffc, 14'h3000,
                          14'h3abc, 14'h3ffc};
    bit [13:0] read_only[4] = '{ADDR_STATUS, ADDR_PEAK_LAG, ADDR_PEAK_LOW, ADDR_PEAK_HIGH};

    start_up(0);

    // identification and reset values, with the byte offset ignored
    register_read(ADDR_ID);
    register_read(ADDR_ID | 14'h3);
    register_write(ADDR_ID, 32'h1234_5678);
    register_read(ADDR_ID);
    foreach (staged[address])
      register_read(address);

    // every field all ones, then a random pattern
    foreach (staged[address]) begin
      register_write(address, 32'hffff_ffff & ~((address == ADDR_DELAY) ? 32'h0000_000f : 0));
      register_read(address);
      register_write(address | 14'h2, random32() & ((address == ADDR_DELAY) ? 32'hffff_ffef : '1));
      register_read(address);
    end

    // DELAY.TAP above 16 is refused and changes nothing
    register_write(ADDR_DELAY, 32'h0000_0110);
    register_write(ADDR_DELAY, 32'h0000_0011);
    register_read(ADDR_DELAY);
    register_write(ADDR_DELAY, 32'h0000_001f);
    register_write(ADDR_DELAY, 32'hffff_ffe0 | 32'd17);
    register_read(ADDR_DELAY);

    // read-only and write-only registers, holes
    foreach (read_only[index])
      register_write(read_only[index], '1);
    register_read(ADDR_COMMAND);
    foreach (bad[index]) begin
      register_read(bad[index]);
      register_write(bad[index], random32());
    end
    register_write(ADDR_ENV_BUFFER, random32());
    register_write(ADDR_PWR_BUFFER | 14'h7fc, random32());
    foreach (staged[address])
      register_read(address);

    // crossing registers
    read_status(status);
    read_peak();
    command(5'b00000);
    read_status(status);

    // tables: only the inactive bank answers
    for (int lane = 0; lane < 2; lane++)
      for (int index = 0; index < 6; index++) begin
        int entry = (index < 2) ? index * 255 : random_range(0, 255);
        table_write(lane, 1, entry, random32());
        table_write(lane, 0, entry, random32());
        table_read(lane, 1, entry);
        table_read(lane, 0, entry);
      end
    // a write issued just before a SWAP lands in the bank inactive at its own edge
    table_write(0, 1, 17, 32'hcafe_0001);
    command(CMD_SWAP);
    table_write(0, 1, 17, 32'hdead_0002);
    table_read(0, 0, 18);
    command(CMD_SWAP);
    table_read(0, 1, 17);
    read_status(status);

    // buffers: any write is refused, and reads before a capture answer
    register_write(ADDR_ENV_BUFFER | 14'h0008, 0);
    buffer_read(0, 3, 1);
    buffer_read(1, 255, 0);

    // commands, interrupt enable, and the path left disabled
    register_write(ADDR_ENABLE, 0);
    register_write(ADDR_IRQ_ENABLE, 1);
    command(CMD_CLEAR);
    read_status(status);
    if (pins.apb_irq !== 1'b0)
      fail("apb_irq high with DONE clear");
    command(CMD_APPLY | CMD_CLEAR);
    read_status(status);
    foreach (staged[address])
      register_read(address);
  endtask

  task test_capture();
    bit [31:0] status;
    int peak_lags[4] = '{2, 32, 46, 63};

    start_up(1);
    traffic = TRAFFIC_RANDOM;
    enable_path(random_settings(0));
    echo_lag = random_range(5, 60);
    feedback = FEEDBACK_ECHO;
    register_write(ADDR_IRQ_ENABLE, 1);
    wait_cycles(200);

    // CAPTURE with SWEEP starts the capture and refuses the sweep
    command(CMD_CAPTURE | CMD_SWEEP);
    read_status(status);
    command(CMD_CAPTURE);
    command(CMD_SWEEP | CMD_APPLY);
    buffer_read(0, 0, 0);
    register_write(ADDR_PWR_BUFFER, 1);
    read_status(status);
    wait_capture();
    if (buffer_image == null || !buffer_image.all_known())
      fail("capture holds samples the model could not predict");
    for (int word = 0; word < 256; word += 13)
      for (int half = 0; half < 2; half++) begin
        buffer_read(0, word, half);
        buffer_read(1, word, half);
      end
    buffer_read(0, 255, 1);
    buffer_read(1, 255, 1);

    // sweep, with the refusal flags cleared in the same write
    command(CMD_SWEEP | CMD_CLEAR);
    read_status(status);
    if (pins.apb_irq !== 1'b0)
      fail("apb_irq high during a sweep");
    command(CMD_CAPTURE);
    command(CMD_SWEEP);
    buffer_read(1, 9, 0);
    read_status(status);
    command(CMD_CLEAR);
    wait_cycles(SWEEP_MIN);
    wait_sweep();
    wait_pclk(4);
    if (pins.apb_irq !== 1'b1)
      fail("apb_irq low after DONE with IRQ_ENABLE set");
    read_peak();
    if (peak_result == null || peak_result.peak_lag != echo_lag)
      fail($sformatf("model peak not at the echo lag %0d", echo_lag));
    else
      $display("correlator peak at lag %0d, sum %0d", peak_result.peak_lag, peak_result.peak);

    register_write(ADDR_IRQ_ENABLE, 0);
    wait_pclk(4);
    if (pins.apb_irq !== 1'b0)
      fail("apb_irq high with IRQ_ENABLE clear");
    register_write(ADDR_IRQ_ENABLE, 1);
    wait_pclk(4);
    if (pins.apb_irq !== 1'b1)
      fail("apb_irq low with DONE and IRQ_ENABLE set");

    // a new sweep clears DONE and finds the same peak
    command(CMD_SWEEP);
    read_status(status);
    wait_pclk(4);
    if (pins.apb_irq !== 1'b0)
      fail("apb_irq high after a new sweep started");
    wait_cycles(SWEEP_MIN);
    wait_sweep();
    read_peak();
    command(CMD_CLEAR);
    read_status(status);
    wait_pclk(4);
    if (pins.apb_irq !== 1'b0)
      fail("apb_irq high after CLEAR");
    buffer_read(0, 100, 0);
    buffer_read(1, 100, 1);

    // full-scale sweeps, peaks early, mid-range and at the last lag
    traffic = TRAFFIC_EXTREME;
    valid_percent = 100;
    echo_fill = 4'hf;
    foreach (peak_lags[index]) begin
      echo_lag = peak_lags[index];
      wait_cycles(140);
      command(CMD_CAPTURE);
      wait_capture();
      if (buffer_image == null || !buffer_image.all_known())
        fail("capture holds samples the model could not predict");
      command(CMD_SWEEP);
      wait_cycles(SWEEP_MIN);
      wait_sweep();
      read_peak();
      if (peak_result == null || peak_result.peak_lag != echo_lag)
        fail($sformatf("model peak not at the echo lag %0d", echo_lag));
      else
        $display("correlator peak at lag %0d, sum %0d", peak_result.peak_lag, peak_result.peak);
    end
  endtask

  task test_enable();
    et_settings settings;
    bit [31:0] status;

    start_up(1);
    traffic = TRAFFIC_RANDOM;
    valid_percent = 90;
    enable_path(random_settings(0));
    wait_cycles(250);

    // disable in the stream, with other settings changed at the same edge
    settings = random_settings(0);
    settings.enable = 0;
    apply_settings(settings);
    read_status(status);
    wait_cycles(100);

    // capture and correlator go on with the path disabled
    command(CMD_CAPTURE);
    wait_capture();
    for (int word = 0; word < 256; word += 51) begin
      buffer_read(0, word, 0);
      buffer_read(1, word, 1);
    end

    enable_path(random_settings(0));
    read_status(status);
    wait_cycles(200);

    // disable and enable back to back
    for (int round = 0; round < 3; round++) begin
      settings = random_settings(0);
      settings.enable = 0;
      apply_settings(settings);
      if (round == 1)
        wait_cycles(7);
      enable_path((round == 0) ? settings : random_settings(0));
      wait_cycles(120 + 40 * round);
    end

    // enable while enabled, and disable while disabled, change only settings
    enable_path(random_settings(1));
    wait_cycles(100);
    settings = random_settings(0);
    settings.enable = 0;
    apply_settings(settings);
    settings = random_settings(0);
    settings.enable = 0;
    traffic = TRAFFIC_EXTREME;
    apply_settings(settings);
    wait_cycles(60);
    read_status(status);
    enable_path(random_settings(0));
    wait_cycles(200);
  endtask

  task test_tables();
    bit [31:0] status;

    start_up(1);
    traffic = TRAFFIC_RANDOM;
    enable_path(random_settings(0));
    wait_cycles(100);

    // the inactive bank rewritten in traffic, then swapped in
    for (int round = 0; round < 3; round++) begin
      for (int count = 0; count < 40; count++) begin
        int lane = random_range(0, 1);
        int entry = random_range(0, 255);
        table_write(lane, !active_bank, entry, random32());
        if (count % 5 == 0)
          table_read(lane, !active_bank, entry);
        if (count % 9 == 0) begin
          table_read(lane, active_bank, entry);
          table_write(lane, active_bank, entry, random32());
        end
      end
      if (round == 1)
        apply_settings(random_settings(0), CMD_SWAP);
      else
        command(CMD_SWAP);
      read_status(status);
      wait_cycles(150);
    end

    // a write issued just before the SWAP lands in the bank now active
    for (int entry = 0; entry < 256; entry += 16)
      table_write(entry % 2, !active_bank, entry, table_word(entry % 2, 1, entry));
    command(CMD_SWAP);
    wait_cycles(200);
    for (int entry = 0; entry < 256; entry += 29) begin
      table_read(0, !active_bank, entry);
      table_read(1, !active_bank, entry);
    end
  endtask

  task test_random();
    bit [31:0] status;

    start_up(1);
    traffic = TRAFFIC_RANDOM;
    enable_path(random_settings(0));
    for (int step = 0; step < 24; step++) begin
      case (random_range(0, 9))
        0, 1, 2: apply_settings(random_settings(chance(30)));
        3: command(CMD_SWAP);
        4: begin
          et_settings settings = random_settings(0);
          settings.enable = 0;
          apply_settings(settings);
          wait_cycles(random_range(0, 60));
          enable_path(random_settings(0));
        end
        5: table_write(random_range(0, 1), !active_bank, random_range(0, 255), random32());
        6: read_status(status);
        7: begin
          amplitude = chance(50) ? 32768 : random_range(500, 20000);
          valid_percent = random_range(40, 100);
        end
        8: traffic = chance(50) ? TRAFFIC_EXTREME : TRAFFIC_RANDOM;
        default: apply_settings(random_settings(0), CMD_SWAP);
      endcase
      wait_cycles(random_range(20, 200));
    end
  endtask

  // MAIN
  function new(virtual et_pins bus);
    pins = bus;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
  endfunction

  task run();
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    void'(random32());

    case (test_name)
      "workload": test_workload();
      "corners":  test_corners();
      "resets":   test_resets();
      "apb":      test_apb();
      "capture":  test_capture();
      "enable":   test_enable();
      "tables":   test_tables();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(40);

    $display("%s: %0d cycles, %0d errors, %0d envelope mismatches, %0t", test_name, cycle,
             errors, mismatches, $realtime);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask
endclass

module fethiye_et_tb;
  import et_model_pkg::*;

  localparam int  PCLK_PERIOD_PS = 4000;
  localparam real WATCHDOG_NS = 400_000.0;

  et_pins  pins ();
  et_bench bench;

  // INPUT DRIVE
  // A write through the virtual interface can leave combinational logic stale in
  // the open simulator that builds this bench, so the inputs reach the design
  // through module variables, copied from the interface every 100 ps.
  logic rst_n_drive;
  logic iq_valid_drive;
  logic [15:0] iq_i_drive;
  logic [15:0] iq_q_drive;
  logic fb_valid_drive;
  logic [15:0] fb_power_drive;
  logic preset_n_drive;
  logic apb_sel_drive;
  logic apb_enable_drive;
  logic apb_write_drive;
  logic [13:0] apb_addr_drive;
  logic [31:0] apb_wdata_drive;
  logic scan_en_drive;
  logic test_mode_drive;
  logic [15:0] scan_in_drive;

  initial begin
    forever begin
      rst_n_drive = pins.rst_n;
      iq_valid_drive = pins.iq_valid;
      iq_i_drive = pins.iq_i;
      iq_q_drive = pins.iq_q;
      fb_valid_drive = pins.fb_valid;
      fb_power_drive = pins.fb_power;
      preset_n_drive = pins.preset_n;
      apb_sel_drive = pins.apb_sel;
      apb_enable_drive = pins.apb_enable;
      apb_write_drive = pins.apb_write;
      apb_addr_drive = pins.apb_addr;
      apb_wdata_drive = pins.apb_wdata;
      scan_en_drive = pins.scan_en;
      test_mode_drive = pins.test_mode;
      scan_in_drive = pins.scan_in;
      #0.1;
    end
  end

  fethiye_et dut (
    .clk         (pins.clk),
    .rst_n       (rst_n_drive),
    .iq_valid    (iq_valid_drive),
    .iq_i        (iq_i_drive),
    .iq_q        (iq_q_drive),
    .env_valid   (pins.env_valid),
    .env_sample0 (pins.env_sample0),
    .env_sample1 (pins.env_sample1),
    .fb_valid    (fb_valid_drive),
    .fb_power    (fb_power_drive),
    .pclk        (pins.pclk),
    .preset_n    (preset_n_drive),
    .apb_sel     (apb_sel_drive),
    .apb_enable  (apb_enable_drive),
    .apb_write   (apb_write_drive),
    .apb_addr    (apb_addr_drive),
    .apb_wdata   (apb_wdata_drive),
    .apb_rdata   (pins.apb_rdata),
    .apb_ready   (pins.apb_ready),
    .apb_slverr  (pins.apb_slverr),
    .apb_irq     (pins.apb_irq),
    .scan_en     (scan_en_drive),
    .test_mode   (test_mode_drive),
    .scan_in     (scan_in_drive),
    .scan_out    (pins.scan_out)
  );

  // CLOCKS
  function automatic int greatest_divisor(int a, int b);
    while (b != 0) begin
      int rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // The clk period is the plusarg rounded to 1 ps. The pclk phase puts every
  // pclk rising edge half a common step away from the clk rising edges, so
  // the command edge A can be counted exactly.
  initial begin : clocks
    real period_ns;
    int  period_ps;
    int  high_ps;
    int  low_ps;
    int  common;
    int  offset_ps;
    period_ns = 0.9042;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    common = greatest_divisor(PCLK_PERIOD_PS, period_ps);
    offset_ps = 1000 - 1000 % common + (low_ps + common / 2) % common;
    if (common < 2)
      $display("WARNING: clk period %0d ps leaves no gap to pclk edges", period_ps);
    fork
      forever begin
        #(low_ps / 1000.0);
        pins.clk = 1'b1;
        #(high_ps / 1000.0);
        pins.clk = 1'b0;
      end
      begin
        #(offset_ps / 1000.0);
        forever begin
          pins.pclk = 1'b1;
          #(PCLK_PERIOD_PS / 2000.0);
          pins.pclk = 1'b0;
          #(PCLK_PERIOD_PS / 2000.0);
        end
      end
    join_none
  end

  // BENCH
  initial begin
    bench = new(pins);
    fork
      bench.agent();
      bench.apb_monitor();
    join_none
    bench.run();
  end

  always @(posedge pins.clk)
    if (bench != null)
      bench.clock_rise();

  always @(negedge pins.clk)
    if (bench != null)
      bench.clock_fall();

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: still running at %0t", $realtime);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

endmodule
