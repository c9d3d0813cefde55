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
  int          pclk_slip_ps = 0;  // added once to the next low phase of pclk
endinterface

// CLOCK GATE WATCH
// The bench marks the windows in which every clock gate must stay closed. The monitors that count
// the edges passed sit on the library's clock gate cells and are bound in by
// tests/gates/et_gate_monitor.sv, outside the sign-off bench, which may not reach into the design.
package et_gate_watch;
  int    gates = 0;             // clock gate cells watched
  bit    counting = 0;          // the bench expects every gate closed
  int    passed = 0;            // edges passed while counting
  string first_passed = "";
  int    forced = 0;            // edges passed with the test enable high
  string first_forced = "";
  real   first_forced_ns = 0.0;
endpackage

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
  localparam bit [13:0] ADDR_BEFORE_LOW  = 14'h0058;
  localparam bit [13:0] ADDR_BEFORE_HIGH = 14'h005C;
  localparam bit [13:0] ADDR_AFTER_LOW   = 14'h0060;
  localparam bit [13:0] ADDR_AFTER_HIGH  = 14'h0064;
  localparam bit [13:0] ADDR_HOLE        = 14'h0068;  // first word of the error range
  localparam bit [13:0] ADDR_TABLE       = 14'h1000;
  localparam bit [13:0] ADDR_ENV_BUFFER  = 14'h2000;
  localparam bit [13:0] ADDR_PWR_BUFFER  = 14'h2800;

  localparam bit [31:0] ID_VALUE = 32'h4554_0102;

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

  localparam bit [31:0] FLAG_RESET_SEEN      = 32'h001;
  localparam bit [31:0] FLAG_CAPTURE_BUSY    = 32'h002;
  localparam bit [31:0] FLAG_SWEEP_BUSY      = 32'h004;
  localparam bit [31:0] FLAG_DONE            = 32'h008;
  localparam bit [31:0] FLAG_CAPTURE_REFUSED = 32'h010;
  localparam bit [31:0] FLAG_SWEEP_REFUSED   = 32'h020;
  localparam bit [31:0] FLAG_BANK            = 32'h040;
  localparam bit [31:0] FLAG_ENABLED         = 32'h080;
  localparam bit [31:0] FLAG_CAPTURED        = 32'h100;

  // TIMING LIMITS
  localparam longint FOREVER        = 64'h7fff_ffff_ffff;
  localparam int     CAPTURE_SLACK  = 32;              // last word written after the last sample
  localparam int     FIRST_LAST_WORD = 1025;          // first capture after a clk domain reset
  localparam int     SWEEP_MIN      = 4 * 1024;        // LAGS of at most 16
  localparam int     CROSSING_MIN_WAITS = 2;
  localparam int     CROSSING_MAX_WAITS = 12;
  localparam int     PCLK_PERIOD_PS = 4000;
  localparam int     REST_EDGES     = 40;              // clk edges of a clock gate check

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
  int         requests_sent /*verilator public*/ = 0;  // crossing requests since a channel reset
  int         valid_mismatches /*verilator public*/ = 0;  // mismatches in env_valid alone
  int         early_reads /*verilator public*/ = 0;  // first reads after preset_n that did not wait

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
                    TRAFFIC_IMPULSE, TRAFFIC_EXTREME, TRAFFIC_SCRIPT} traffic_t;
  typedef enum int {FEEDBACK_OFF, FEEDBACK_RANDOM, FEEDBACK_ECHO, FEEDBACK_SCRIPT} feedback_t;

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
  bit          valid_script[$] /*verilator public*/;  // iq_valid of the next edges
  int          power_script[1024] /*verilator public*/;  // fb_power of each capture sample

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
      TRAFFIC_SCRIPT: begin
        valid = (valid_script.size() > 0) ? valid_script.pop_front() : 0;
        sample_i = random_sample();
        sample_q = random_sample();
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
      FEEDBACK_SCRIPT: begin
        longint sample = cycle + 1 - capture_first;
        pins.fb_valid = capture_start >= 0 && sample >= 0 && sample < 1024;
        pins.fb_power = pins.fb_valid ? 16'(power_script[int'(sample)]) : 16'(random32());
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

  // EDGE HISTORY
  localparam int HISTORY = 1024;
  bit         history_valid[HISTORY] /*verilator public*/;      // iq_valid captured at the edge
  int         history_i[HISTORY] /*verilator public*/;
  int         history_q[HISTORY] /*verilator public*/;
  et_output_t history_predicted[HISTORY] /*verilator public*/;  // first candidate
  bit         history_env_valid[HISTORY] /*verilator public*/;  // env_valid after the edge
  real        last_rise_ns /*verilator public*/ = 0;

  function int history_index(longint k);
    return int'(k & (HISTORY - 1));
  endfunction

  // EDGE PROCESS
  function void clock_rise();
    int index;
    cycle++;
    last_rise_ns = $realtime;
    predicted.delete();
    foreach (candidates[index])
      predicted.push_back(candidates[index].step(cycle, pins.iq_valid === 1'b1,
                                                 int'($signed(pins.iq_i)),
                                                 int'($signed(pins.iq_q))));
    index = history_index(cycle);
    history_valid[index] = pins.iq_valid === 1'b1;
    history_i[index] = int'($signed(pins.iq_i));
    history_q[index] = int'($signed(pins.iq_q));
    if (predicted.size() > 0)
      history_predicted[index] = predicted[0];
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
      et_output_t samples_only = predicted[0];
      samples_only.valid = pins.env_valid;
      if (output_matches(samples_only))
        valid_mismatches++;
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
    history_env_valid[history_index(cycle)] = pins.env_valid === 1'b1;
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
  bit     capture_exact /*verilator public*/ = 0;  // the capture's last word edge is known
  bit     capture_since_reset /*verilator public*/ = 0;  // a capture started since a clk reset
  longint sweep_start /*verilator public*/ = -1;
  longint sweep_edge /*verilator public*/ = -1;  // command edge of the last sweep started
  et_capture sweep_source /*verilator public*/;  // buffer contents the sweep reads
  et_correlator peak_result /*verilator public*/;  // result the peak registers hold, null for zero
  bit [64:0] compared_set /*verilator public*/ = 65'd1 << 64;  // lags compared, each possible count
  longint    compared_edge /*verilator public*/ = 0;            // edge that compared_set belongs to
  bit [31:0] table_image[2][2][256] /*verilator public*/;
  bit        table_written[2][2][256] /*verilator public*/;

  // CORRELATOR TIMING
  // Lag l of pass n = l / lags, whose first lag is b = n lags, is compared at edge
  // A + 1024 n + lags + 965 + (b mod 4) + (l - b).
  int lags /*verilator public*/ = 10;  // accumulators of the design

  function longint compare_offset(int lag);
    int pass = lag / lags;
    int base = pass * lags;
    return 1024 * longint'(pass) + lags + 965 + base % 4 + (lag - base);
  endfunction

  function longint done_offset();
    int base = lags * ((64 + lags - 1) / lags - 1);
    return compare_offset(base) + lags - 1;
  endfunction

  // lags whose outcome a read with command edge at returns
  function int lags_compared(longint at);
    int count = 0;
    if (sweep_start < 0)
      return 64;
    while (count < 64 && sweep_start + compare_offset(count) < at)
      count++;
    return count;
  endfunction

  // 0 idle, 1 busy, 2 not decided by the specification at that edge. The first capture after a
  // clk domain reset writes its last word at edge C + 1025 exactly, so it has no open window.
  function int capture_busy_at(longint at);
    longint age;
    if (capture_start < 0)
      return 0;
    age = at - capture_start;
    if (capture_exact)
      return (age <= FIRST_LAST_WORD) ? 1 : 0;
    if (age <= 1023)
      return 1;
    if (age > 1023 + CAPTURE_SLACK)
      return 0;
    return 2;
  endfunction

  // SWEEP_BUSY falls and DONE rises at the edge of the last accumulator of the final pass
  function int sweep_busy_at(longint at);
    if (sweep_start < 0)
      return 0;
    return (at - sweep_start <= done_offset()) ? 1 : 0;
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
      compared_set = 65'd1 << 64;
    end
  endfunction

  function void clk_domain_reset();
    clk_side_up = 0;
    requests_sent = 0;
    reset_seen = 1;
    applied_enable = 1;
    active_bank = 0;
    done_flag = 0;
    capture_refused = 0;
    sweep_refused = 0;
    captured = 0;
    capture_start = -1;
    capture_exact = 0;
    capture_since_reset = 0;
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

  function bit neighbour_word(bit [13:0] word);
    return word == ADDR_BEFORE_LOW || word == ADDR_BEFORE_HIGH || word == ADDR_AFTER_LOW ||
           word == ADDR_AFTER_HIGH;
  endfunction

  function bit crossing_address(bit [13:0] address, bit write);
    bit [13:0] word = {address[13:2], 2'b00};
    if (word == ADDR_COMMAND)
      return write;
    if (word == ADDR_STATUS || word == ADDR_PEAK_LAG || word == ADDR_PEAK_LOW ||
        word == ADDR_PEAK_HIGH || neighbour_word(word))
      return !write;
    if (word >= ADDR_TABLE && word < ADDR_ENV_BUFFER)
      return 1;
    if (word >= ADDR_ENV_BUFFER && word < 14'h3000)
      return !write;
    return 0;
  endfunction

  function bit register_error(bit [13:0] address, bit write, bit [31:0] data);
    bit [13:0] word = {address[13:2], 2'b00};
    if (word >= ADDR_HOLE && word < ADDR_TABLE)
      return 1;
    if (word >= 14'h3000)
      return 1;
    if (word >= ADDR_ENV_BUFFER && word < 14'h3000)
      return write;
    if (write && (word == ADDR_ID || word == ADDR_STATUS || word == ADDR_PEAK_LAG ||
                  word == ADDR_PEAK_LOW || word == ADDR_PEAK_HIGH || neighbour_word(word)))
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
      // busy flags and CAPTURED as they stand in the cycle before edge A
      capture_go = et_capture_starts(data[2], capture_busy != 0, sweep_busy != 0);
      sweep_go = et_sweep_starts(data[3], data[2], capture_busy != 0, sweep_busy != 0, captured);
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
        capture_exact = !capture_since_reset;
        capture_since_reset = 1;
        capture_first = at;
        capture_record = new();
        buffer_image = null;
      end
      if (sweep_go) begin
        sweep_start = at;
        sweep_edge = at;
        done_flag = 0;
        sweep_source = buffer_image;
        peak_result = null;
        if (sweep_source == null) begin
          fail("bench started a sweep on buffers of unknown contents");
        end else begin
          peak_result = new();
          peak_result.run(sweep_source);
        end
        compared_set = 65'd1;
        compared_edge = at;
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
  bit        drop_in_reset /*verilator public*/ = 0;  // give up a transfer when preset_n falls
  bit        dropped /*verilator public*/ = 0;
  int        drop_count /*verilator public*/ = 0;
  real       ready_grace_ns /*verilator public*/ = -1.0;  // a dropped transfer may end until then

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
      dropped = 0;
      while (pins.apb_ready !== 1'b1) begin
        if (drop_in_reset && pins.preset_n === 1'b0) begin
          dropped = 1;
          break;
        end
        if (pins.apb_ready !== 1'b0 && pins.preset_n === 1'b1)
          fail($sformatf("apb_ready is %b in a transfer", pins.apb_ready));
        reply_waits++;
        if (reply_waits > apb_limit) begin
          fail($sformatf("transfer at 0x%04h never ended", request_address));
          break;
        end
        @(negedge pins.pclk);
      end
      // a master on the same reset lets go of the bus
      if (dropped) begin
        drop_count++;
        pins.apb_sel = 1'b0;
        pins.apb_enable = 1'b0;
        access_phase = 0;
        agent_busy = 0;
        continue;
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
      else if (pins.apb_ready === 1'b1 && !access_phase && $realtime > ready_grace_ns)
        fail("apb_ready high outside the access phase of a transfer");
      else if (pins.apb_ready === 1'b0 && pins.apb_slverr !== 1'b0)
        fail($sformatf("apb_slverr is %b outside the last cycle of a transfer",
                       pins.apb_slverr));
    end
  endtask

  // PCLK DOMAIN RESET WINDOW
  // An access in progress when preset_n falls may still end in the cycles after the first and the
  // second rising pclk edge. From the third edge until the pin rises, ready, error and interrupt
  // are low. With no access in progress ready and error stay low throughout. Each cycle is looked
  // at on its falling edge.
  bit reset_watch /*verilator public*/ = 0;  // set once the first reset is over
  int reset_rises /*verilator public*/ = 0;  // rising pclk edges since preset_n fell
  bit reset_in_transfer /*verilator public*/ = 0;
  bit busy_before_reset /*verilator public*/ = 0;  // at the last edge with the pin high
  int drops_before_reset /*verilator public*/ = 0;

  // the agent may have given up its transfer before the first edge in reset
  function void pclk_rise();
    if (pins.preset_n === 1'b1) begin
      reset_watch = 1;
      reset_rises = 0;
      busy_before_reset = agent_busy;
      drops_before_reset = drop_count;
    end else if (reset_watch) begin
      if (reset_rises == 0)
        reset_in_transfer = busy_before_reset || agent_busy || drop_count != drops_before_reset;
      reset_rises++;
    end
  endfunction

  function void pclk_fall();
    if (reset_rises == 0)
      return;
    if (reset_rises >= 3 || !reset_in_transfer) begin
      if (pins.apb_ready !== 1'b0)
        fail($sformatf("apb_ready is %b after rising pclk edge %0d of a pclk domain reset%s",
                       pins.apb_ready, reset_rises, reset_in_transfer ? "" : " with no access"));
      if (pins.apb_slverr !== 1'b0)
        fail($sformatf("apb_slverr is %b after rising pclk edge %0d of a pclk domain reset",
                       pins.apb_slverr, reset_rises));
    end else if (pins.apb_ready !== 1'b0 && pins.apb_ready !== 1'b1) begin
      fail($sformatf("apb_ready is %b after rising pclk edge %0d of a pclk domain reset",
                     pins.apb_ready, reset_rises));
    end else if (verbose && pins.apb_ready === 1'b1) begin
      $display("abandoned access ends after rising pclk edge %0d of a pclk domain reset",
               reset_rises);
    end
    if (reset_rises >= 3 && pins.apb_irq !== 1'b0)
      fail($sformatf("apb_irq is %b after rising pclk edge %0d of a pclk domain reset",
                     pins.apb_irq, reset_rises));
  endfunction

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
    if ((value & care) !== (expected & care))
      fail($sformatf("STATUS at A=%0d%s reads 0x%03h, expected 0x%03h (mask 0x%03h)", at,
                     (sweep_edge < 0) ? "" : $sformatf(", sweep edge +%0d,", at - sweep_edge),
                     value, expected, care));

    // an end that the specification leaves open is taken from what was read
    if (capture_busy == 2 && value[ST_CAPTURE_BUSY] == 0) begin
      if (!value[ST_CAPTURED])
        fail("capture ended without CAPTURED");
      capture_start = -1;
      captured = 1;
      buffer_image = capture_record;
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

  // CORRELATOR REGISTERS
  // During a sweep the registers step through the model's states in lag order, at most one lag
  // a clock. Every read narrows the set of lag counts that fit all reads so far, and must also
  // return exactly the state after the lags compared before its own command edge.
  function bit [31:0] correlator_word(bit [13:0] word, int compared);
    int lag;
    longint value;
    longint before_sum;
    longint after_sum;
    if (peak_result == null)
      return '0;
    peak_result.state_after(compared, lag, value, before_sum, after_sum);
    case (word)
      ADDR_PEAK_LAG:    return 32'(lag);
      ADDR_PEAK_LOW:    return value[31:0];
      ADDR_PEAK_HIGH:   return {26'b0, value[37:32]};
      ADDR_BEFORE_LOW:  return before_sum[31:0];
      ADDR_BEFORE_HIGH: return {26'b0, before_sum[37:32]};
      ADDR_AFTER_LOW:   return after_sum[31:0];
      default:          return {26'b0, after_sum[37:32]};
    endcase
  endfunction

  function string word_name(bit [13:0] word);
    case (word)
      ADDR_STATUS:      return "STATUS";
      ADDR_PEAK_LAG:    return "PEAK_LAG";
      ADDR_PEAK_LOW:    return "PEAK_LOW";
      ADDR_PEAK_HIGH:   return "PEAK_HIGH";
      ADDR_BEFORE_LOW:  return "BEFORE_LOW";
      ADDR_BEFORE_HIGH: return "BEFORE_HIGH";
      ADDR_AFTER_LOW:   return "AFTER_LOW";
      ADDR_AFTER_HIGH:  return "AFTER_HIGH";
      default:          return $sformatf("0x%04h", word);
    endcase
  endfunction

  // the read answered with the value after edge at - 1
  function void check_correlator(bit [13:0] word, bit [31:0] value, longint at);
    bit [64:0] fits = '0;
    int first = 0;
    int compared;
    settle_status(at);
    if (peak_result == null) begin
      if (value !== '0)
        fail($sformatf("%s at A=%0d reads 0x%08h, expected zero", word_name(word), at, value));
      return;
    end
    compared = lags_compared(at);
    if (value !== correlator_word(word, compared))
      fail($sformatf("%s at A=%0d, sweep edge +%0d, reads 0x%08h, expected 0x%08h after %0d lags",
                     word_name(word), at, at - sweep_edge, value, correlator_word(word, compared),
                     compared));
    for (longint step = compared_edge; step < at - 1 && step < compared_edge + 64; step++)
      compared_set |= compared_set << 1;
    compared_edge = at - 1;
    while (first < 64 && !compared_set[first])
      first++;
    for (int count = 0; count <= 64; count++)
      if (compared_set[count] && value === correlator_word(word, count))
        fits[count] = 1;
    if (fits == '0)
      fail($sformatf("%s at A=%0d reads 0x%08h, expected 0x%08h (%0d lags compared%s)",
                     word_name(word), at, value, correlator_word(word, first), first,
                     (compared_set == (65'd1 << first)) ? "" : " or more"));
    else
      compared_set = fits;
  endfunction

  function void check_peak(bit [31:0] lag, bit [31:0] low, bit [31:0] high, longint lag_at,
                           longint low_at, longint high_at);
    check_correlator(ADDR_PEAK_LAG, lag, lag_at);
    check_correlator(ADDR_PEAK_LOW, low, low_at);
    check_correlator(ADDR_PEAK_HIGH, high, high_at);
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
    if (waits > 0)
      requests_sent++;
    check_crossing(write, address, data, error, waits);
  endtask

  task send_command(input bit [4:0] bits, output bit error);
    bit [31:0] ignored;
    crossing_access(1, ADDR_COMMAND, 32'(bits), ignored, error);
  endtask

  task command(bit [4:0] bits);
    bit error;
    send_command(bits, error);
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
    longint lag_at;
    longint low_at;
    bit error;
    crossing_access(0, ADDR_PEAK_LAG, 0, lag, error);
    lag_at = start_edge;
    crossing_access(0, ADDR_PEAK_LOW, 0, low, error);
    low_at = start_edge;
    crossing_access(0, ADDR_PEAK_HIGH, 0, high, error);
    check_peak(lag, low, high, lag_at, low_at, start_edge);
  endtask

  task read_correlator(bit [13:0] word, output bit [31:0] value);
    bit error;
    crossing_access(0, word, 0, value, error);
    if (!error)
      check_correlator(word, value, start_edge);
  endtask

  task read_neighbours();
    bit [31:0] value;
    bit [13:0] words[4] = '{ADDR_BEFORE_LOW, ADDR_BEFORE_HIGH, ADDR_AFTER_LOW, ADDR_AFTER_HIGH};
    foreach (words[index])
      read_correlator(words[index], value);
  endtask

  // TIMED READS
  // The pclk edge that starts the read is slipped so that it falls just after clk edge at - 3,
  // which makes at its command edge. The slip is a whole number of common steps of the two
  // periods, so every later pclk edge keeps its distance from the clk edges.
  function int common_step();
    int a = PCLK_PERIOD_PS;
    int b = clk_period_ps;
    while (b != 0) begin
      int rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  function longint clk_rise_ps(longint at);
    return longint'(last_rise_ns * 1000.0) + (at - cycle) * clk_period_ps;
  endfunction

  // The time is copied to a variable first, because Verilator 5.046 takes whole nanoseconds for
  // $realtime inside a cast.
  task aim_at(longint at, string what, output bit late);
    real now_ns;
    longint next_ps;
    longint lead_ps;
    late = 0;
    wait (!agent_busy);
    forever begin
      @(posedge pins.pclk);
      now_ns = $realtime;
      next_ps = longint'(now_ns * 1000.0) + PCLK_PERIOD_PS;
      lead_ps = clk_rise_ps(at - 3) - next_ps;
      if (lead_ps >= PCLK_PERIOD_PS)
        continue;
      if (lead_ps < 0 && clk_rise_ps(at - 2) < next_ps) begin
        fail($sformatf("bench came too late to %s at A=%0d", what, at));
        late = 1;
        return;
      end
      pins.pclk_slip_ps = (lead_ps < 0) ? 0 : int'(lead_ps) + common_step() / 2;
      break;
    end
  endtask

  task read_at(bit [13:0] word, longint at);
    bit [31:0] value;
    bit error;
    bit late;
    aim_at(at, $sformatf("read %s", word_name(word)), late);
    if (late)
      return;
    crossing_access(0, word, 0, value, error);
    if (start_edge != at)
      fail($sformatf("read of %s started at A=%0d, planned for %0d", word_name(word), start_edge,
                     at));
    if (error)
      fail($sformatf("read of %s at A=%0d ended in an error", word_name(word), start_edge));
    else if (word == ADDR_STATUS)
      check_status(value, start_edge);
    else
      check_correlator(word, value, start_edge);
    if (verbose)
      $display("timed read %s at sweep edge +%0d: 0x%08h", word_name(word),
               start_edge - sweep_edge, value);
  endtask

  // CLOCK GATES AT REST
  // With the path disabled, no capture or sweep and the APB idle, no register has anything to
  // load, so no clock gate may pass an edge. The edges are counted only where the gate monitors
  // are bound in (+gate_watch), and the window is kept in every run so that the stimulus is the
  // same with and without them.
  bit gate_watch /*verilator public*/ = 0;
  int rest_windows /*verilator public*/ = 0;

  task check_gates_closed(string when);
    wait (!agent_busy);
    settle_status(cycle);
    if (applied_enable || capture_busy_at(cycle) != 0 || sweep_busy_at(cycle) != 0 ||
        !clk_side_up || pins.rst_n !== 1'b1 || pins.preset_n !== 1'b1) begin
      fail($sformatf("clock gates %s: the design is not at rest", when));
      return;
    end
    wait_pclk(2);
    et_gate_watch::passed = 0;
    et_gate_watch::first_passed = "";
    et_gate_watch::counting = 1;
    wait_cycles(REST_EDGES);
    et_gate_watch::counting = 0;
    rest_windows++;
    if (et_gate_watch::gates > 0 && et_gate_watch::passed != 0)
      fail($sformatf("clock gates %s: %0d gated edges in %0d clk periods at rest, first from %s",
                     when, et_gate_watch::passed, REST_EDGES, et_gate_watch::first_passed));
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

  // writes the registers that differ
  task stage_settings(et_settings settings);
    bit [13:0] addresses[$] = '{ADDR_ENABLE, ADDR_GAIN, ADDR_FLOOR, ADDR_SLEW_RISE,
                                ADDR_SLEW_FALL, ADDR_DELAY, ADDR_FRACTION};
    for (int j = 0; j < 8; j++)
      addresses.push_back(ADDR_HB_COEF + 14'(4 * j));
    foreach (addresses[index])
      if (staged[addresses[index]] != settings_register(settings, addresses[index]))
        register_write(addresses[index], settings_register(settings, addresses[index]));
  endtask

  // APPLY with any other command bits
  task apply_settings(et_settings settings, bit [4:0] also = 0);
    stage_settings(settings);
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
    @(negedge pins.clk);
    #0.1;
    pins.rst_n = 1'b0;
    if (verbose)
      $display("rst_n falls after edge %0d", cycle);
    clk_domain_reset();
    reset_candidates(earliest, latest);
  endtask

  // called with rst_n just driven low, before the next clk edge
  function void reset_candidates(int earliest, int latest);
    et_path splits[$];
    longint clears[$];
    longint releases[$];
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
  endfunction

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
    hold_preset_n(low_cycles);
    first_read_after_preset();
  endtask

  task hold_preset_n(int low_cycles);
    @(posedge pins.pclk);
    #0.5;
    pins.preset_n = 1'b0;
    staged_defaults();
    requests_sent = 0;
    // The pin passes two synchronizer flip-flops, so a transfer given up as it falls can still
    // end in the next three pclk cycles.
    if (drop_in_reset)
      ready_grace_ns = $realtime + 11.5;
    repeat (low_cycles) begin
      @(negedge pins.pclk);
      if (pins.apb_ready !== 1'b0 && $realtime > ready_grace_ns)
        fail("apb_ready not low in a pclk domain reset");
      if (pins.apb_irq !== 1'b0)
        fail("apb_irq not low in a pclk domain reset");
    end
    @(posedge pins.pclk);
    #0.5;
    pins.preset_n = 1'b1;
  endtask

  // A register access set up in the first cycle after the reset starts once
  // the internal reset is released, at the third pclk edge after the pin rises.
  // The bench sets up a transfer on a falling edge, so a pin that rises after the
  // falling edge of its cycle leaves one wait state fewer.
  task first_read_after_preset(int least_waits = 2);
    bit [31:0] value;
    bit error;
    int waits;
    apb_limit = 40;
    apb_transfer(0, ADDR_ID, 0, value, error, waits);
    apb_limit = 64;
    if (waits < least_waits)
      early_reads++;
    if (error || value !== ID_VALUE || waits < least_waits)
      fail($sformatf("first read after preset_n: slverr %b ID 0x%08h after %0d wait states",
                     error, value, waits));
  endtask

  // PHASED RESET PULSES
  // Waits for the pclk cycle in which phase_ps after the rising edge lies at least
  // 100 ps from every clk rising edge. The design sees a pin on the next 100 ps
  // step of the input copy, so that step is kept clear as well.
  task reach_phase(int phase_ps);
    for (int tries = 0; tries < 40; tries++) begin
      longint pin_ps;
      longint seen_ps;
      longint rise_ps;
      @(posedge pins.pclk);
      pin_ps = longint'($realtime * 1000.0 + 0.5) + phase_ps;
      seen_ps = (pin_ps % 100 == 0) ? pin_ps + 100 : pin_ps + 100 - pin_ps % 100;
      rise_ps = longint'(last_rise_ns * 1000.0 + 0.5);
      while (rise_ps < pin_ps - 100)
        rise_ps += clk_period_ps;
      if (rise_ps > seen_ps + 100) begin
        #(phase_ps / 1000.0);
        return;
      end
    end
    fail($sformatf("no pclk cycle puts %0d ps clear of the clk edges", phase_ps));
  endtask

  // rst_n low over low_cycles clk rising edges, falling at phase_ps after a pclk edge
  task pulse_rst_n_at(int phase_ps, int low_cycles);
    reach_phase(phase_ps);
    pins.rst_n = 1'b0;
    if (verbose)
      $display("rst_n falls after edge %0d, %0d ps after a pclk edge", cycle, phase_ps);
    clk_domain_reset();
    reset_candidates(2, 2);
    @(posedge pins.clk);
    wait_cycles(low_cycles - 1);
    release_rst_n(2, 40, 0);
  endtask

  // preset_n low for low_periods pclk periods, falling and rising at phase_ps.
  // Below three periods the synchronizer may take the pulse only after the pin
  // has risen, so a transfer set up at once can end before the reset acts and
  // no wait state is promised.
  task pulse_preset_n_at(int phase_ps, int low_periods);
    reach_phase(phase_ps);
    pins.preset_n = 1'b0;
    staged_defaults();
    requests_sent = 0;
    repeat (low_periods) @(posedge pins.pclk);
    #(phase_ps / 1000.0);
    pins.preset_n = 1'b1;
    if (low_periods < 3)
      first_read_after_preset(0);
    else
      first_read_after_preset((phase_ps < 2000) ? 2 : 1);
  endtask

  // START-UP
  // A test that follows another in the same run starts from the path disabled, bank 0 active and
  // the interrupt off.
  bit started /*verilator public*/ = 0;

  // A nonzero first_command is written in the first pclk cycle after rst_n rises at power-up.
  task start_up(bit with_tables, bit [4:0] first_command = 0);
    et_path first = new(1);
    if (started) begin
      traffic = TRAFFIC_IDLE;
      feedback = FEEDBACK_RANDOM;
      strict = 0;
      register_write(ADDR_IRQ_ENABLE, 0);
      register_write(ADDR_ENABLE, 0);
      command((active_bank != 0) ? (CMD_APPLY | CMD_SWAP) : CMD_APPLY);
      wait_cycles(4);
      if (with_tables)
        load_tables();
      return;
    end
    started = 1;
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
    if (first_command != 0)
      command(first_command);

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
    check_gates_closed("after start-up");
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
    read_neighbours();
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
    read_neighbours();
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
    bit [13:0] bad[9] = '{14'h0068, 14'h006c, 14'h0080, 14'h00fc, 14'h0100, 14'h0ffc, 14'h3000,
                          14'h3abc, 14'h3ffc};
    bit [13:0] read_only[8] = '{ADDR_STATUS, ADDR_PEAK_LAG, ADDR_PEAK_LOW, ADDR_PEAK_HIGH,
                                ADDR_BEFORE_LOW, ADDR_BEFORE_HIGH, ADDR_AFTER_LOW,
                                ADDR_AFTER_HIGH};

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
    read_neighbours();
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
    read_neighbours();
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
    read_neighbours();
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
      read_neighbours();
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
    check_gates_closed("with the path disabled in traffic");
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

  // REPLAY AFTER RESET
  // The last access before the reset leaves the request toggle at 1, so one more
  // STATUS read goes first when the access would make the count even.
  task last_access(int kind, int round, output string name, output int lane,
                   output int entry);
    bit [31:0] status;
    et_settings settings;
    lane = random_range(0, 1);
    entry = random_range(0, 255);
    if (requests_sent % 2 == 1)
      read_status(status);
    case (kind)
      0: begin
        settings = random_settings(0);
        settings.shift = 1;
        apply_settings(settings);
        name = "APPLY";
      end
      1: begin
        command(CMD_SWAP);
        name = "SWAP";
      end
      2: begin
        table_write(lane, !active_bank, entry, table_word(lane, !active_bank, entry));
        name = "table write";
      end
      default: begin
        if (round % 2) begin
          read_status(status);
          name = "STATUS read";
        end else begin
          table_read(lane, !active_bank, entry);
          name = "table read";
        end
      end
    endcase
    if (requests_sent % 2 == 0)
      fail($sformatf("%0d crossing requests since the reset, expected an odd count",
                     requests_sent));
  endtask

  task test_replay();
    et_settings settings;
    bit [31:0] status;
    string name;
    int lane;
    int entry;
    int written_bank;
    int phase_ps;
    int low;
    int failed_resets;
    int errors_before;
    int valid_before;
    int early_before;
    string pin;
    string unit;

    start_up(1);
    traffic = TRAFFIC_RANDOM;
    settings = random_settings(0);
    settings.shift = 1;
    enable_path(settings);
    wait_cycles(100);

    for (int domain = 0; domain < 2; domain++) begin
      failed_resets = 0;
      pin = (domain == 0) ? "preset_n" : "rst_n";
      unit = (domain == 0) ? "pclk" : "clk";
      // A clk domain reset restores shift 0, under which every gap in the input
      // moves env_valid at the next burst start (burst_edges). The rst_n sweep
      // runs on valid inputs so that this shows only once after each restart.
      valid_percent = (domain == 0) ? 90 : 100;
      for (int width = 0; width < 2; width++)
        for (int phase = 0; phase < 16; phase++)
          for (int kind = 0; kind < 4; kind++) begin
            errors_before = errors;
            valid_before = valid_mismatches;
            early_before = early_reads;
            phase_ps = 250 * phase + 30;
            last_access(kind, phase, name, lane, entry);
            written_bank = !active_bank;

            if (domain == 0) begin
              low = (width == 0) ? 1 : 3;
              pulse_preset_n_at(phase_ps, low);
            end else begin
              low = (width == 0) ? 1 : 40;
              pulse_rst_n_at(phase_ps, low);
              // polls wait until the pclk side has seen the reset, so that the count holds
              wait_pclk(6);
            end
            wait_clk_side();

            // the channel in step
            if (kind != 2 || written_bank == active_bank) begin
              lane = random_range(0, 1);
              entry = random_range(0, 255);
            end
            read_status(status);
            if (domain == 1 && status[ST_RESET_SEEN] !== 1'b1)
              fail($sformatf("RESET_SEEN clear after a clk domain reset that followed %s", name));
            table_read(lane, !active_bank, entry);
            wait_cycles(60);

            if (candidates.size() != 1)
              fail($sformatf("%0d reset candidates left", candidates.size()));
            if (errors != errors_before) begin
              failed_resets++;
              $display("replay: %s low %0d %s, %0d ps, after %s: %0d errors, %0d %s, %0d %s",
                       pin, low, unit, phase_ps, name, errors - errors_before,
                       valid_mismatches - valid_before, "env_valid alone",
                       early_reads - early_before, "early reads");
            end
          end
      $display("replay: %s, 128 resets, %0d with errors", pin, failed_resets);
    end
  endtask

  // SETTINGS BY EDGE
  // Steps a replica of the model from edge start with the pairs captured at edges
  // A + 1 - d to A slew-limited with the new steps, and counts the samples of
  // the d output pairs from edge A + 27 that differ from the model.
  function int window_differences(et_path replica, longint start, longint at,
                                  et_settings changed);
    et_settings mixed = replica.shadow.copy();
    longint first = at + 1 - changed.tap;
    int differences = 0;
    int index;
    int count;
    et_output_t result;

    mixed.slew_rise = changed.slew_rise;
    mixed.slew_fall = changed.slew_fall;
    if (first + 13 <= start)
      fail($sformatf("model replica from edge %0d is too late for a window from edge %0d",
                     start, first));
    replica.apply(at, changed);
    for (longint k = first; k <= at && k <= start; k++)
      replica.slot[int'(k & (RING - 1))].settings = mixed;

    for (longint k = start + 1; k < at + 27 + changed.tap; k++) begin
      index = history_index(k);
      result = replica.step(k, history_valid[index], history_i[index], history_q[index]);
      count = int'(result.sample0 != history_predicted[index].sample0) +
              int'(result.sample1 != history_predicted[index].sample1);
      if (k >= first && k <= at)
        replica.slot[int'(k & (RING - 1))].settings = mixed;
      if (k < at + 27 && (count != 0 || result.valid != history_predicted[index].valid))
        fail($sformatf("model replica differs at edge %0d, before the window", k));
      if (k >= at + 27)
        differences += count;
    end
    return differences;
  endfunction

  task test_settings_delay();
    et_settings settings;
    et_settings changed;
    et_path replica;
    longint start;
    int differences;
    int taps[7][2] = '{'{16, 16}, '{16, 16}, '{0, 0}, '{0, 0}, '{7, 7}, '{7, 7}, '{16, 3}};

    start_up(1);
    traffic = TRAFFIC_RANDOM;
    valid_percent = 100;
    settings = random_settings(0);
    settings.shift = 1;
    enable_path(settings);
    wait_cycles(100);

    foreach (taps[round]) begin
      settings = random_settings(0);
      settings.tap = taps[round][0];
      settings.slew_rise = (round % 2) ? random_range(2000, 5000) : random_range(300, 1200);
      settings.slew_fall = (round % 2) ? random_range(2000, 5000) : random_range(300, 1200);
      apply_settings(settings);
      wait_cycles(60);

      // steps and fraction, with the shift in odd rounds and the last one
      changed = settings.copy();
      changed.tap = taps[round][1];
      changed.slew_rise = (round % 2) ? random_range(300, 1200) : random_range(2000, 5000);
      changed.slew_fall = (round % 2) ? random_range(300, 1200) : random_range(2000, 5000);
      changed.fraction = (settings.fraction + random_range(8192, 57344)) % 65536;
      if (round % 2 == 1 || round == 6)
        changed.shift = !settings.shift;
      stage_settings(changed);
      replica = candidates[0].copy();
      start = cycle;
      command(CMD_APPLY);
      wait_cycles(changed.tap + 10);

      differences = window_differences(replica, start, start_edge, changed);
      $display("settings_delay: d %0d-%0d s %0d-%0d steps %0d/%0d-%0d/%0d: %0d of %0d samples move",
               settings.tap, changed.tap, settings.shift, changed.shift, settings.slew_rise,
               settings.slew_fall, changed.slew_rise, changed.slew_fall, differences,
               2 * changed.tap);
      if (changed.tap > 0 && differences == 0)
        fail($sformatf("no sample after the apply at A=%0d depends on the old slew steps",
                       start_edge));
    end
    run_traffic(TRAFFIC_RANDOM, 60);
  endtask

  // BURST EDGES
  // env_valid after edge k + 34 + d against the iq_valid captured at edge k
  // (s = 1), or at edges k and k + 1 (s = 0)
  function int check_valid_rule(longint first, longint last, int shift, int tap);
    int wrong = 0;
    bit expected;
    bit seen;
    for (longint k = first; k <= last; k++) begin
      expected = history_valid[history_index(k)] ||
                 (shift == 0 && history_valid[history_index(k + 1)]);
      seen = history_env_valid[history_index(k + 34 + tap)];
      if (seen != expected) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("env_valid after edge %0d is %0d, edge %0d gives %0d (s=%0d d=%0d)",
                         k + 34 + tap, seen, k, expected, shift, tap));
        else
          errors++;
      end
    end
    return wrong;
  endfunction

  task test_burst_edges();
    int lengths[4] = '{1, 2, 3, 10};
    int gaps[4] = '{1, 2, 5, 20};
    et_settings settings;
    longint starts[$];
    int sizes[$];
    int gap_before[$];
    int gap_after[$];
    int previous_gap;
    longint first;
    int length;
    int wrong;
    int count;
    int miscounted;
    int mismatches_before;

    start_up(1);
    traffic = TRAFFIC_SCRIPT;

    for (int shift = 1; shift >= 0; shift--)
      for (int fraction = 0; fraction < 2; fraction++)
        for (int tap = 0; tap < 2; tap++) begin
          starts.delete();
          sizes.delete();
          gap_before.delete();
          gap_after.delete();
          previous_gap = 60;
          length = 0;
          miscounted = 0;
          mismatches_before = mismatches;

          settings = random_settings(0);
          settings.shift = shift;
          settings.fraction = fraction * 32768;
          settings.tap = tap * 5;
          enable_path(settings);
          wait_cycles(60);

          // the first script entry is captured at the next edge
          @(posedge pins.clk);
          #0.1;
          first = cycle + 1;
          foreach (gaps[g])
            foreach (lengths[b]) begin
              starts.push_back(first + length);
              sizes.push_back(lengths[b]);
              gap_before.push_back(previous_gap);
              gap_after.push_back(gaps[g]);
              repeat (lengths[b]) valid_script.push_back(1);
              repeat (gaps[g]) valid_script.push_back(0);
              length += lengths[b] + gaps[g];
              previous_gap = gaps[g];
            end
          wait_cycles(length + 34 + settings.tap + 8);

          wrong = check_valid_rule(first - 4, first + length - 1, settings.shift, settings.tap);

          // isolated bursts: B valid pairs at s = 1, B + 1 at s = 0
          foreach (starts[index]) begin
            if (gap_before[index] < 2 || gap_after[index] < 2)
              continue;
            count = 0;
            for (longint k = starts[index] + 32 + settings.tap;
                 k <= starts[index] + sizes[index] + 34 + settings.tap; k++)
              count += int'(history_env_valid[history_index(k)]);
            if (count != sizes[index] + (settings.shift == 0)) begin
              miscounted++;
              fail($sformatf("burst of %0d from edge %0d gave %0d valid pairs (s=%0d d=%0d)",
                             sizes[index], starts[index], count, settings.shift,
                             settings.tap));
            end
          end
          $display("burst_edges: s=%0d M=%0d d=%0d: %0d mismatches, %0d by rule, %0d of 11 counts",
                   settings.shift, settings.fraction, settings.tap,
                   mismatches - mismatches_before, wrong, miscounted);
        end
  endtask

  // NEIGHBOUR REGISTERS
  // The idle input reads table entry 0 of both lanes, so with that entry flat the envelope is
  // constant and R[l] is the level times the sum of the power samples under lag l's window. The
  // power samples of each case are derived from the wanted window sums.
  longint sums[64] /*verilator public*/;   // power sums under each lag's window
  int     flat_level /*verilator public*/ = 0;
  bit [31:0] readback[2][8] /*verilator public*/;  // values of the readback cases

  localparam bit [13:0] READBACK_WORDS[8] = '{ADDR_STATUS, ADDR_PEAK_LAG, ADDR_PEAK_LOW,
                                              ADDR_PEAK_HIGH, ADDR_BEFORE_LOW, ADDR_BEFORE_HIGH,
                                              ADDR_AFTER_LOW, ADDR_AFTER_HIGH};

  function void fall_away(int from_lag, int direction);
    for (int lag = from_lag + direction; lag >= 0 && lag < 64; lag += direction)
      sums[lag] = sums[lag - direction] - random_range(2000, 60000);
  endfunction

  // strictly rising to peak, level for plateau more lags, then strictly falling
  function void build_hill(int peak, int plateau, longint top);
    sums[peak] = top;
    fall_away(peak, -1);
    for (int lag = peak + 1; lag <= peak + plateau && lag < 64; lag++)
      sums[lag] = top;
    if (peak + plateau < 63)
      fall_away(peak + plateau, 1);
  endfunction

  // A lower hill first, then a dip and a slow climb that stays below its top until second.
  function void build_two_hills(int first, int second, longint top);
    build_hill(first, 0, top);
    sums[first + 1] = top - 50000;
    for (int lag = first + 2; lag < second; lag++)
      sums[lag] = top - 50000 + (30000 * longint'(lag - first - 1)) / (second - first - 2);
    sums[second] = top + 30000;
    fall_away(second, 1);
  endfunction

  // Each odd lag takes the peak and each even lag loads AFTER, so every lag compared changes a
  // register. A peak on the last accumulator of a pass keeps AFTER clear over the next pass.
  function void build_zigzag(longint bottom);
    foreach (sums[lag])
      sums[lag] = bottom + 40000 * ((lag + 1) / 2) -
                  ((lag % 2) ? 0 : random_range(10000, 20000));
  endfunction

  // Peak and both neighbours either side of the sum high * 2^32, so the HIGH words differ.
  function void build_boundary(int peak, int high, bit after_above);
    longint threshold = ((longint'(high) << 32) + flat_level - 1) / flat_level;
    sums[peak] = threshold + 3000;
    sums[peak - 1] = threshold - 2000;
    sums[peak + 1] = after_above ? threshold + 1000 : threshold - 1000;
    fall_away(peak - 1, -1);
    fall_away(peak + 1, 1);
  endfunction

  // Lag l sums samples l to l + 960: samples 0 to 62 and 961 to 1023 make the steps between
  // lags, and the samples between them carry the rest of the first sum.
  function void script_power();
    longint middle = sums[0];
    longint step;
    for (int lag = 0; lag < 63; lag++) begin
      step = sums[lag + 1] - sums[lag];
      if (step < -65535 || step > 65535)
        fail($sformatf("sums step by %0d at lag %0d, beyond one power sample", step, lag));
      power_script[lag] = (step < 0) ? int'(-step) : 0;
      power_script[lag + 961] = (step > 0) ? int'(step) : 0;
      middle -= power_script[lag];
    end
    if (middle < 0 || middle > 898 * 65535)
      fail($sformatf("first sum %0d cannot be made from the middle samples", sums[0]));
    for (int n = 63; n <= 960; n++)
      power_script[n] = int'(middle / 898 + ((n - 63 < middle % 898) ? 1 : 0));
  endfunction

  task capture_case(string name, bit silent);
    if (!silent)
      script_power();
    feedback = silent ? FEEDBACK_OFF : FEEDBACK_SCRIPT;
    command(CMD_CAPTURE);
    wait_capture();
    feedback = FEEDBACK_OFF;
    if (buffer_image == null || !buffer_image.all_known()) begin
      fail($sformatf("%s: capture holds samples the model could not predict", name));
      return;
    end
    for (int n = 0; n < 1024; n++)
      if (buffer_image.env[n] != flat_level) begin
        fail($sformatf("%s: envelope sample %0d is %0d, not the flat level %0d", name, n,
                       buffer_image.env[n], flat_level));
        break;
      end
  endtask

  task check_case(string name, int wanted_lag);
    if (peak_result == null)
      return;
    $display("neighbours: %s: peak lag %0d sum %0d, before %0d, after %0d", name,
             peak_result.peak_lag, peak_result.peak, peak_result.before_sum,
             peak_result.after_sum);
    if (peak_result.peak_lag != wanted_lag)
      fail($sformatf("%s: model peak at lag %0d, case was built for %0d", name,
                     peak_result.peak_lag, wanted_lag));
  endtask

  task sweep_case(string name, int wanted_lag);
    command(CMD_SWEEP);
    wait_cycles(SWEEP_MIN);
    wait_sweep();
    read_peak();
    read_neighbours();
    check_case(name, wanted_lag);
  endtask

  task hill_case(string name, int peak, int plateau);
    build_hill(peak, plateau, 64'd30_000_000 + random_range(0, 4_000_000));
    capture_case(name, 0);
    sweep_case(name, peak);
  endtask

  task readback_case(int round, int peak, int high);
    bit [31:0] value;
    build_boundary(peak, high, round[0]);
    capture_case($sformatf("readback %0d", round), 0);
    sweep_case($sformatf("readback %0d", round), peak);
    foreach (READBACK_WORDS[index]) begin
      if (index == 0) begin
        read_status(value);
        readback[round][index] = value;
      end else begin
        read_correlator(READBACK_WORDS[index], value);
        readback[round][index] = correlator_word(READBACK_WORDS[index], 64);
      end
    end
  endtask

  task poll_correlator(bit [13:0] word);
    bit [31:0] value;
    bit error;
    int tries = 0;
    polling = 1;
    clk_side_up = 0;
    while (!clk_side_up && tries < 40) begin
      crossing_access(0, word, 0, value, error);
      if (!error) begin
        clk_side_up = 1;
        check_correlator(word, value, start_edge);
      end
      tries++;
    end
    polling = 0;
    if (!clk_side_up) begin
      fail("the clk domain never came out of reset");
      clk_side_up = 1;
    end
  endtask

  // A word that the lag compared at its edge changes, taken in turn from the list
  function bit [13:0] changed_word(int lag, int turn);
    bit [13:0] words[7] = '{ADDR_PEAK_LAG, ADDR_PEAK_LOW, ADDR_PEAK_HIGH, ADDR_BEFORE_LOW,
                            ADDR_BEFORE_HIGH, ADDR_AFTER_LOW, ADDR_AFTER_HIGH};
    for (int index = 0; index < 7; index++) begin
      bit [13:0] word = words[(turn + index) % 7];
      if (correlator_word(word, lag) != correlator_word(word, lag + 1))
        return word;
    end
    fail($sformatf("no correlator word changes at lag %0d", lag));
    return ADDR_PEAK_LAG;
  endfunction

  // Four sweeps read once in each pass: at the compare edge of a lag and one edge later, of
  // the first lag of the pass in two sweeps and of a later one in the other two. The final pass
  // is read at the edge of lag 63 and at the edge that sets DONE.
  task edge_sweeps();
    int passes = (64 + lags - 1) / lags;
    for (int round = 0; round < 4; round++) begin
      command(CMD_SWEEP);
      for (int pass = 0; pass < passes; pass++) begin
        int first = pass * lags;
        int lag = (round < 2) ? first : ((pass % 2) ? first + lags / 2 : first + lags - 1);
        if (pass == passes - 1 && round >= 2)
          read_at(ADDR_STATUS, sweep_edge + done_offset() + round % 2);
        else if (pass == passes - 1)
          read_at(changed_word(63, pass + round), sweep_edge + compare_offset(63) + round % 2);
        else
          read_at(changed_word(lag, pass + round), sweep_edge + compare_offset(lag) + round % 2);
      end
      wait_sweep();
    end
  endtask

  task test_neighbours();
    bit [13:0] words[4] = '{ADDR_BEFORE_LOW, ADDR_BEFORE_HIGH, ADDR_AFTER_LOW, ADDR_AFTER_HIGH};
    et_settings settings;
    bit [31:0] value;
    bit [31:0] status;
    int high;

    start_up(0);
    read_neighbours();

    // flat envelope in both banks, so that a clk domain reset keeps it
    table_write(0, 1, 0, {16'hffff, 16'h0000});
    table_write(1, 1, 0, {16'hffff, 16'h0000});
    command(CMD_SWAP);
    table_write(0, 0, 0, {16'hffff, 16'h0000});
    table_write(1, 0, 0, {16'hffff, 16'h0000});
    settings = new();
    enable_path(settings);
    wait_cycles(80);
    flat_level = history_predicted[history_index(cycle)].sample0;
    $display("neighbours: flat envelope %0d, LAGS %0d", flat_level, lags);
    if (flat_level < 1000) begin
      fail($sformatf("flat envelope %0d too low to build the cases", flat_level));
      return;
    end

    // peak inside a pass, at its first and last accumulator, and ties
    hill_case("middle of a pass", 2 * lags + lags / 2, 0);
    hill_case("first accumulator of a pass", 3 * lags, 0);
    hill_case("last accumulator of a pass", 4 * lags - 1, 0);
    hill_case("tie with the lag after, across passes", 2 * lags - 1, 1);
    hill_case("tie over three lags", 44, 2);

    // ends of the lag range and the final pass
    hill_case("lag 0", 0, 0);
    for (int peak = 60; peak < 64; peak++)
      hill_case($sformatf("lag %0d", peak), peak, 0);

    // every sum zero, then sums that start at lag 21 and stay level
    capture_case("all zero", 1);
    sweep_case("all zero", 0);
    foreach (sums[lag])
      sums[lag] = (lag < 21) ? 0 : 40000;
    capture_case("zero start", 0);
    sweep_case("zero start", 21);

    // Each word reads its own value. No two words hold the same value in both cases, so a
    // decode that answers one word with another fails.
    high = int'((64'd30_000_000 * flat_level) >> 32);
    readback_case(0, 34, high);
    readback_case(1, 52, high);
    for (int first = 0; first < 8; first++)
      for (int second = first + 1; second < 8; second++)
        if (readback[0][first] == readback[0][second] &&
            readback[1][first] == readback[1][second])
          fail($sformatf("readback cases leave %s and %s equal",
                         word_name(READBACK_WORDS[first]), word_name(READBACK_WORDS[second])));

    // writes end in an error and change nothing
    foreach (words[index])
      register_write(words[index], random32());
    read_neighbours();

    // a sweep refused during a capture leaves the last result
    build_zigzag(64'd26_000_000);
    script_power();
    feedback = FEEDBACK_SCRIPT;
    command(CMD_CAPTURE);
    command(CMD_SWEEP);
    read_neighbours();
    wait_capture();
    feedback = FEEDBACK_OFF;

    // reads through a sweep, with a refused start after two passes
    command(CMD_SWEEP | CMD_CLEAR);
    read_neighbours();
    read_peak();
    wait_cycles(2 * 1024 + 400);
    read_neighbours();
    command(CMD_SWEEP);
    read_neighbours();
    read_peak();
    while (sweep_start >= 0) begin
      read_correlator(ADDR_PEAK_LAG, value);
      read_correlator(ADDR_BEFORE_LOW, value);
      read_correlator(ADDR_PEAK_LAG, value);
      read_correlator(ADDR_AFTER_LOW, value);
      read_correlator(ADDR_PEAK_LAG, value);
      read_correlator(ADDR_BEFORE_HIGH, value);
      read_correlator(ADDR_AFTER_HIGH, value);
      read_correlator(ADDR_PEAK_LOW, value);
      if (sweep_busy_at(cycle) != 1)
        read_status(status);
      wait_cycles(random_range(0, 7));
    end
    read_peak();
    read_neighbours();
    check_case("zigzag", 63);

    // reads right at and right after the compare edges
    edge_sweeps();

    // the peak moves past a lower hill, whose top is not the new BEFORE
    build_two_hills(5, 47, 64'd28_000_000);
    capture_case("two hills", 0);
    sweep_case("two hills", 47);

    // pclk domain reset during a read of each word
    foreach (words[index]) begin
      int drops = drop_count;
      request_write = 0;
      request_address = words[index];
      request_data = 0;
      drop_in_reset = 1;
      agent_busy = 1;
      wait (access_phase);
      pulse_preset_n(4);
      drop_in_reset = 0;
      if (drop_count == drops)
        fail($sformatf("read of %s ended before the pclk domain reset",
                       word_name(words[index])));
      wait_clk_side();
      read_neighbours();
    end

    // clk domain reset in mid-sweep, then the first read of each word
    foreach (words[index]) begin
      build_hill(3, 0, 64'd30_000_000);
      capture_case("reset", 0);
      command(CMD_SWEEP);
      wait_cycles(3 * 1024);
      read_neighbours();
      assert_rst_n(2, 2);
      wait_pclk(8);
      release_rst_n(2, 2);
      poll_correlator(words[index]);
      read_neighbours();
      read_peak();
      wait_cycles(120);
    end
  endtask

  // SWEEP WITHOUT A COMPLETE CAPTURE
  // A refusal must leave DONE and every peak and neighbour word as they were. The words are read
  // before the refused write and again after it, and the whole STATUS word is compared with what
  // the test expects besides the bench's model.
  localparam bit [13:0] RESULT_WORDS[7] = '{ADDR_PEAK_LAG, ADDR_PEAK_LOW, ADDR_PEAK_HIGH,
                                            ADDR_BEFORE_LOW, ADDR_BEFORE_HIGH, ADDR_AFTER_LOW,
                                            ADDR_AFTER_HIGH};
  bit [31:0] kept_results[7] /*verilator public*/;  // words read before a refused write

  task keep_results();
    bit [31:0] value;
    foreach (RESULT_WORDS[index]) begin
      read_correlator(RESULT_WORDS[index], value);
      kept_results[index] = value;
    end
  endtask

  task results_unchanged(string when);
    bit [31:0] value;
    foreach (RESULT_WORDS[index]) begin
      read_correlator(RESULT_WORDS[index], value);
      if (value !== kept_results[index])
        fail($sformatf("%s: %s reads 0x%08h, was 0x%08h", when, word_name(RESULT_WORDS[index]),
                       value, kept_results[index]));
    end
  endtask

  task expect_status(string when, bit [31:0] wanted);
    bit [31:0] value;
    bit error;
    crossing_access(0, ADDR_STATUS, 0, value, error);
    if (error) begin
      fail($sformatf("%s: STATUS read ended in an error", when));
      return;
    end
    check_status(value, start_edge);
    if (value !== wanted)
      fail($sformatf("%s: STATUS at A=%0d reads 0x%03h, expected 0x%03h", when, start_edge, value,
                     wanted));
  endtask

  task refused_sweep(string when, bit [4:0] also = 0);
    bit error;
    send_command(CMD_SWEEP | also, error);
    if (error !== 1'b1)
      fail($sformatf("%s: COMMAND 0x%02h ended without an error", when, CMD_SWEEP | also));
  endtask

  task accepted_sweep(string when, bit [4:0] also = 0);
    bit error;
    send_command(CMD_SWEEP | also, error);
    if (error !== 1'b0)
      fail($sformatf("%s: COMMAND 0x%02h ended in an error", when, CMD_SWEEP | also));
  endtask

  // a refused SWEEP must not start a sweep that shows only at its end
  task refusal_holds(string when, bit [31:0] wanted);
    wait_cycles(int'(done_offset()) + 100);
    expect_status(when, wanted);
    results_unchanged(when);
  endtask

  task finish_sweep(string when);
    wait_cycles(SWEEP_MIN);
    wait_sweep();
    read_peak();
    read_neighbours();
    if (peak_result == null || peak_result.peak_lag != echo_lag)
      fail($sformatf("%s: model peak not at the echo lag %0d", when, echo_lag));
  endtask

  task clk_reset_alone();
    assert_rst_n(2, 2);
    wait_pclk(8);
    release_rst_n(2, 2);
  endtask

  task command_at(bit [4:0] bits, longint at, output bit error);
    bit late;
    error = 1'b0;
    aim_at(at, $sformatf("write COMMAND 0x%02h", bits), late);
    if (late)
      return;
    send_command(bits, error);
    if (start_edge != at)
      fail($sformatf("COMMAND 0x%02h started at A=%0d, planned for %0d", bits, start_edge, at));
  endtask

  // A SWEEP set up in the first pclk cycle after preset_n rises waits for the internal reset and
  // for the clk side to drop its acknowledgement, so its command edge is known only as a range.
  // The bench takes the earliest edge, and the caller reads nothing of the sweep until a whole
  // sweep length has passed.
  task sweep_after_preset(string when, bit refused);
    bit [31:0] value;
    bit error;
    int waits;
    apb_limit = 40;
    apb_transfer(1, ADDR_COMMAND, 32'(CMD_SWEEP), value, error, waits);
    apb_limit = 64;
    requests_sent++;
    if (error !== refused || waits < 2)
      fail($sformatf("%s: SWEEP after preset_n: slverr %b after %0d wait states, expected %b %s",
                     when, error, waits, refused, "after 2 or more"));
    if (start_error !== refused)
      fail($sformatf("%s: bench model gives slverr %b", when, start_error));
  endtask

  task test_sweep_resets();
    bit error;
    bit [31:0] idle;

    if (started)
      fail("sweep_resets must run first, to see the power-up reset");

    // power-up: the first write meets the clk domain in reset, a later one is refused
    start_up(1, CMD_SWEEP);
    register_read(ADDR_ID);
    traffic = TRAFFIC_RANDOM;
    echo_lag = random_range(5, 60);
    feedback = FEEDBACK_ECHO;
    expect_status("after power-up", FLAG_BANK);
    keep_results();
    refused_sweep("after power-up");
    expect_status("after power-up and a SWEEP", FLAG_BANK | FLAG_SWEEP_REFUSED);
    results_unchanged("after power-up and a SWEEP");
    refusal_holds("a sweep length after power-up and a SWEEP", FLAG_BANK | FLAG_SWEEP_REFUSED);
    command(CMD_CLEAR);

    // clk domain reset alone, with a SWEEP in the first cycle after rst_n rises
    clk_reset_alone();
    send_command(CMD_SWEEP, error);
    if (error !== 1'b1)
      fail("SWEEP in the first cycle after rst_n ended without an error");
    wait_clk_side();
    idle = FLAG_RESET_SEEN | FLAG_ENABLED;
    expect_status("after a clk domain reset", idle);
    keep_results();
    refused_sweep("after a clk domain reset");
    expect_status("after a clk domain reset and a SWEEP", idle | FLAG_SWEEP_REFUSED);
    results_unchanged("after a clk domain reset and a SWEEP");
    refusal_holds("a sweep length after a clk domain reset and a SWEEP",
                  idle | FLAG_SWEEP_REFUSED);
    command(CMD_CLEAR);

    // pclk domain reset alone before any capture, with a SWEEP in the first cycle after it
    hold_preset_n(6);
    sweep_after_preset("no capture", 1);
    register_read(ADDR_ID);
    expect_status("after a pclk domain reset and a SWEEP", idle | FLAG_SWEEP_REFUSED);
    results_unchanged("after a pclk domain reset and a SWEEP");
    command(CMD_CLEAR);
    refused_sweep("after a pclk domain reset");
    expect_status("after a pclk domain reset and a second SWEEP", idle | FLAG_SWEEP_REFUSED);
    refusal_holds("a sweep length after a pclk domain reset and a SWEEP",
                  idle | FLAG_SWEEP_REFUSED);
    command(CMD_CLEAR);

    // both domains, preset_n rising first as at power-up
    assert_rst_n(2, 2);
    hold_preset_n(6);
    first_read_after_preset();
    release_rst_n(2, 40);
    send_command(CMD_SWEEP, error);
    if (error !== 1'b1)
      fail("SWEEP in the first cycle after both resets ended without an error");
    wait_clk_side();
    expect_status("after both resets", idle);
    refused_sweep("after both resets");
    expect_status("after both resets and a SWEEP", idle | FLAG_SWEEP_REFUSED);
    results_unchanged("after both resets and a SWEEP");
    refusal_holds("a sweep length after both resets and a SWEEP", idle | FLAG_SWEEP_REFUSED);
    command(CMD_CLEAR);

    // pclk domain reset alone after a completed capture: the SWEEP in its first cycle starts
    wait_cycles(200);
    command(CMD_CAPTURE);
    wait_capture();
    expect_status("after the capture", idle | FLAG_CAPTURED);
    hold_preset_n(6);
    sweep_after_preset("after a capture", 0);
    register_read(ADDR_ID);
    wait_cycles(int'(done_offset()) + 300);
    expect_status("after the sweep that followed a pclk domain reset",
                  idle | FLAG_CAPTURED | FLAG_DONE);
    read_peak();
    read_neighbours();
    if (peak_result == null || peak_result.peak_lag != echo_lag)
      fail($sformatf("sweep after a pclk domain reset: model peak not at the echo lag %0d",
                     echo_lag));

    // and a SWEEP some cycles after a pclk domain reset
    pulse_preset_n(6);
    accepted_sweep("after a second pclk domain reset");
    expect_status("sweeping after a second pclk domain reset",
                  idle | FLAG_CAPTURED | FLAG_SWEEP_BUSY);
    finish_sweep("after a second pclk domain reset");
    expect_status("after a sweep", idle | FLAG_CAPTURED | FLAG_DONE);
  endtask

  // The SWEEP is written at edges L - 1, L and L + 1 of the last word, each after its own clk
  // domain reset, and two more rounds read STATUS at L and L + 1.
  task test_sweep_edges();
    bit error;
    bit [31:0] idle = FLAG_RESET_SEEN | FLAG_ENABLED;
    longint last_word;

    start_up(1);
    traffic = TRAFFIC_RANDOM;
    enable_path(random_settings(0));
    echo_lag = random_range(5, 60);
    feedback = FEEDBACK_ECHO;

    for (int round = 0; round < 5; round++) begin
      int offset = (round < 3) ? round - 1 : round - 3;
      string edge_name = (offset < 0) ? "L-1" : ((offset == 0) ? "L" : "L+1");
      clk_reset_alone();
      wait_clk_side();
      wait_cycles(100);
      command(CMD_CAPTURE);
      last_word = start_edge + FIRST_LAST_WORD;
      if (round >= 3) begin
        read_at(ADDR_STATUS, last_word + offset);
        wait_capture();
        continue;
      end

      keep_results();
      command_at(CMD_SWEEP, last_word + offset, error);
      if (offset < 1) begin
        if (error !== 1'b1)
          fail($sformatf("SWEEP at %s ended without an error", edge_name));
        expect_status($sformatf("after a SWEEP at %s", edge_name),
                      idle | FLAG_CAPTURED | FLAG_SWEEP_REFUSED);
        results_unchanged($sformatf("after a SWEEP at %s", edge_name));
        refusal_holds($sformatf("a sweep length after a SWEEP at %s", edge_name),
                      idle | FLAG_CAPTURED | FLAG_SWEEP_REFUSED);
      end else begin
        if (error !== 1'b0)
          fail("SWEEP at L+1 ended in an error");
        expect_status("after a SWEEP at L+1", idle | FLAG_CAPTURED | FLAG_SWEEP_BUSY);
        finish_sweep("SWEEP at L+1");
        expect_status("after the sweep from L+1", idle | FLAG_CAPTURED | FLAG_DONE);
      end
    end
  endtask

  task test_sweep_clk_reset();
    bit [31:0] idle = FLAG_RESET_SEEN | FLAG_ENABLED;

    start_up(1);
    traffic = TRAFFIC_RANDOM;
    enable_path(random_settings(0));
    echo_lag = random_range(5, 60);
    feedback = FEEDBACK_ECHO;
    wait_cycles(200);
    command(CMD_CAPTURE);
    wait_capture();
    accepted_sweep("after the first capture");
    finish_sweep("after the first capture");

    // clk domain reset after a completed capture
    clk_reset_alone();
    wait_clk_side();
    expect_status("after a clk domain reset that followed a capture", idle);
    keep_results();
    refused_sweep("after a clk domain reset that followed a capture");
    expect_status("after a clk domain reset that followed a capture, and a SWEEP",
                  idle | FLAG_SWEEP_REFUSED);
    results_unchanged("after a clk domain reset that followed a capture, and a SWEEP");
    refusal_holds("a sweep length after a clk domain reset that followed a capture",
                  idle | FLAG_SWEEP_REFUSED);

    // the capture that follows refuses a SWEEP until its last word
    command(CMD_CAPTURE);
    refused_sweep("during the first capture after a clk domain reset");
    expect_status("during the first capture after a clk domain reset",
                  idle | FLAG_CAPTURE_BUSY | FLAG_SWEEP_REFUSED);
    wait_capture();
    expect_status("after the first capture after a clk domain reset",
                  idle | FLAG_CAPTURED | FLAG_SWEEP_REFUSED);
    accepted_sweep("after the first capture after a clk domain reset", CMD_CLEAR);
    expect_status("sweeping after a clk domain reset", idle | FLAG_CAPTURED | FLAG_SWEEP_BUSY);
    finish_sweep("after the first capture after a clk domain reset");

    // clk domain reset in mid-capture
    command(CMD_CAPTURE);
    wait_cycles(500);
    clk_reset_alone();
    wait_clk_side();
    expect_status("after a clk domain reset in mid-capture", idle);
    keep_results();
    for (int round = 0; round < 3; round++) begin
      refused_sweep($sformatf("SWEEP %0d after a clk domain reset in mid-capture", round));
      expect_status($sformatf("after SWEEP %0d after a clk domain reset in mid-capture", round),
                    idle | FLAG_SWEEP_REFUSED);
      wait_cycles(300);
    end
    results_unchanged("after SWEEPs after a clk domain reset in mid-capture");
    refusal_holds("a sweep length after a clk domain reset in mid-capture",
                  idle | FLAG_SWEEP_REFUSED);
    command(CMD_CAPTURE);
    wait_capture();
    accepted_sweep("after a new capture");
    expect_status("sweeping after a new capture",
                  idle | FLAG_CAPTURED | FLAG_SWEEP_BUSY | FLAG_SWEEP_REFUSED);
    finish_sweep("after a new capture");
  endtask

  task test_sweep_commands();
    et_settings settings;
    bit [31:0] value;
    bit error;
    int lane;
    int entry;

    start_up(1);
    traffic = TRAFFIC_RANDOM;
    enable_path(random_settings(0));
    echo_lag = random_range(5, 60);
    feedback = FEEDBACK_ECHO;
    wait_cycles(100);
    clk_reset_alone();
    wait_clk_side();

    // CLEAR with a SWEEP refused for want of a capture
    keep_results();
    refused_sweep("before any capture");
    expect_status("after a SWEEP before any capture",
                  FLAG_RESET_SEEN | FLAG_ENABLED | FLAG_SWEEP_REFUSED);
    refused_sweep("with CLEAR before any capture", CMD_CLEAR);
    expect_status("after CLEAR with a SWEEP before any capture",
                  FLAG_RESET_SEEN | FLAG_ENABLED | FLAG_SWEEP_REFUSED);
    results_unchanged("after CLEAR with a SWEEP before any capture");
    command(CMD_CLEAR);

    // APPLY with a refused SWEEP loads the shadow and clears RESET_SEEN
    settings = random_settings(0);
    settings.enable = 0;
    stage_settings(settings);
    refused_sweep("with APPLY after a clk domain reset", CMD_APPLY);
    expect_status("after APPLY with a SWEEP", FLAG_SWEEP_REFUSED);
    settings = random_settings(0);
    settings.enable = 1;
    stage_settings(settings);
    refused_sweep("with APPLY enabling the path", CMD_APPLY);
    strict = 1;
    expect_status("after APPLY enabling the path with a SWEEP",
                  FLAG_ENABLED | FLAG_SWEEP_REFUSED);

    // SWAP with a refused SWEEP changes the bank
    refused_sweep("with SWAP", CMD_SWAP);
    expect_status("after SWAP with a SWEEP", FLAG_BANK | FLAG_ENABLED | FLAG_SWEEP_REFUSED);
    lane = random_range(0, 1);
    entry = random_range(0, 255);
    crossing_access(0, ADDR_TABLE | 14'(lane << 11) | 14'(1 << 10) | 14'(entry << 2), 0, value,
                    error);
    if (error !== 1'b1)
      fail("bank 1 answered after SWAP with a SWEEP");
    table_read(lane, 0, entry);
    keep_results();
    refusal_holds("a sweep length after SWAP with a SWEEP",
                  FLAG_BANK | FLAG_ENABLED | FLAG_SWEEP_REFUSED);
    command(CMD_CLEAR);

    // a result in the registers, then CAPTURE with SWEEP while CAPTURED is set
    wait_cycles(200);
    command(CMD_CAPTURE);
    wait_capture();
    accepted_sweep("after the first capture");
    finish_sweep("after the first capture");
    expect_status("after the first sweep", FLAG_BANK | FLAG_ENABLED | FLAG_CAPTURED | FLAG_DONE);
    keep_results();
    send_command(CMD_CAPTURE | CMD_SWEEP, error);
    if (error !== 1'b1)
      fail("CAPTURE with SWEEP ended without an error");
    expect_status("after CAPTURE with SWEEP",
                  FLAG_BANK | FLAG_ENABLED | FLAG_CAPTURED | FLAG_DONE | FLAG_CAPTURE_BUSY |
                  FLAG_SWEEP_REFUSED);
    results_unchanged("after CAPTURE with SWEEP");

    // CLEAR with a refused SWEEP keeps only SWEEP_REFUSED
    send_command(CMD_CAPTURE, error);
    if (error !== 1'b1)
      fail("CAPTURE during a capture ended without an error");
    refused_sweep("with CLEAR during a capture", CMD_CLEAR);
    expect_status("after CLEAR with a SWEEP during a capture",
                  FLAG_BANK | FLAG_ENABLED | FLAG_CAPTURED | FLAG_CAPTURE_BUSY |
                  FLAG_SWEEP_REFUSED);
    results_unchanged("after CLEAR with a SWEEP during a capture");

    // APPLY and SWAP with a SWEEP refused by the capture in progress
    settings = random_settings(0);
    settings.enable = 1;
    stage_settings(settings);
    refused_sweep("with APPLY and SWAP during a capture", CMD_APPLY | CMD_SWAP);
    expect_status("after APPLY and SWAP with a SWEEP during a capture",
                  FLAG_ENABLED | FLAG_CAPTURED | FLAG_CAPTURE_BUSY | FLAG_SWEEP_REFUSED);
    wait_capture();
    expect_status("after the second capture", FLAG_ENABLED | FLAG_CAPTURED | FLAG_SWEEP_REFUSED);
    results_unchanged("after the second capture");
    accepted_sweep("with CLEAR after the second capture", CMD_CLEAR);
    expect_status("sweeping after the second capture",
                  FLAG_ENABLED | FLAG_CAPTURED | FLAG_SWEEP_BUSY);
    finish_sweep("after the second capture");
  endtask

  // MAIN
  function new(virtual et_pins bus);
    pins = bus;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
  endfunction

  task run();
    int seed = 1;
    string names[$];
    int first = 0;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    gate_watch = $test$plusargs("gate_watch");
    void'($value$plusargs("lags=%d", lags));
    if (done_offset() > (64 + lags - 1) / lags * 1024 + 64)
      fail($sformatf("LAGS %0d puts DONE at A+%0d, beyond the stated sweep length", lags,
                     done_offset()));
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    void'(random32());

    // +test takes several names with commas between them, run one after another
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        names.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end

    foreach (names[index])
      case (names[index])
        "workload": test_workload();
        "corners":  test_corners();
        "resets":   test_resets();
        "apb":      test_apb();
        "capture":  test_capture();
        "enable":   test_enable();
        "tables":   test_tables();
        "random":   test_random();
        "replay":   test_replay();
        "settings_delay": test_settings_delay();
        "burst_edges": test_burst_edges();
        "neighbours": test_neighbours();
        "sweep_resets": test_sweep_resets();
        "sweep_edges": test_sweep_edges();
        "sweep_clk_reset": test_sweep_clk_reset();
        "sweep_commands": test_sweep_commands();
        default:    fail($sformatf("unknown test %s", names[index]));
      endcase
    wait_cycles(40);

    // clock gates
    if (gate_watch && et_gate_watch::gates == 0)
      fail("+gate_watch given, but no clock gate cell was found to watch");
    if (et_gate_watch::forced != 0)
      fail($sformatf("%0d gated edges passed with the test enable high, first at %.3f ns from %s",
                     et_gate_watch::forced, et_gate_watch::first_forced_ns,
                     et_gate_watch::first_forced));
    if (et_gate_watch::gates > 0)
      $display("clock gate watch: %0d gates, %0d rest windows", et_gate_watch::gates,
               rest_windows);
    else
      $display("clock gate watch: no monitors bound, %0d rest windows not counted",
               rest_windows);

    $display("%s: %0d cycles, %0d errors, %0d envelope mismatches, %0t", test_name, cycle,
             errors, mismatches, $realtime);
    if (mismatches > 0)
      $display("%s: %0d of the envelope mismatches in env_valid alone", test_name,
               valid_mismatches);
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

  localparam int  PCLK_PERIOD_PS = et_bench::PCLK_PERIOD_PS;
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
          #((PCLK_PERIOD_PS / 2 + pins.pclk_slip_ps) / 1000.0);
          pins.pclk_slip_ps = 0;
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

  always @(posedge pins.pclk)
    if (bench != null)
      bench.pclk_rise();

  always @(negedge pins.pclk)
    if (bench != null)
      bench.pclk_fall();

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: still running at %0t", $realtime);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

endmodule
