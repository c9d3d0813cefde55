package et_model_pkg;

  // ARITHMETIC UNITS

  // round half to even after a right shift
  function automatic longint et_rhe(longint value, int shift);
    longint quotient = value >>> shift;
    longint remainder = value - (quotient <<< shift);
    longint half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  function automatic longint et_min(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint et_max(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint et_clamp(longint value, longint low, longint high);
    return et_min(et_max(value, low), high);
  endfunction

  function automatic longint et_cordic(int i_in, int q_in);
    longint x0 = (i_in < 0) ? -longint'(i_in) : longint'(i_in);
    longint y0 = (q_in < 0) ? -longint'(q_in) : longint'(q_in);
    longint x, y, x_shifted, y_shifted;

    if (y0 > x0) begin
      x = x0;
      x0 = y0;
      y0 = x;
    end

    x = x0 * 16;
    y = y0 * 16;
    for (int step = 0; step < 10; step++) begin
      x_shifted = x >>> step;
      y_shifted = y >>> step;
      if (y >= 0) begin
        x = x + y_shifted;
        y = y - x_shifted;
      end else begin
        x = x - y_shifted;
        y = y + x_shifted;
      end
    end
    return et_rhe(x, 4);
  endfunction

  function automatic longint et_gain(longint magnitude, int gain);
    return et_rhe(magnitude * gain, 16);
  endfunction

  // taps[0] is x[n] and taps[15] is x[n-15]
  function automatic longint et_halfband_e0(longint taps[16], int coef[8]);
    longint sum = 0;
    for (int j = 0; j < 8; j++)
      sum += longint'(coef[j]) * (taps[j] + taps[15 - j]);
    return et_rhe(sum, 17);
  endfunction

  function automatic longint et_shape(longint e, bit [31:0] word, int trough);
    longint v = et_clamp(e, 0, 65535);
    longint fraction = v & 255;
    longint level = longint'(word[31:16]);
    longint slope = longint'($signed(word[15:0]));
    longint u = level + et_rhe(slope * fraction, 8);
    u = et_max(u, trough);
    return et_min(u, 65535);
  endfunction

  function automatic longint et_slew(longint target, longint previous, int rise, int fall);
    return et_min(et_max(target, previous - fall), previous + rise);
  endfunction

  // p0 is the newest of the four samples
  function automatic longint et_farrow(longint p0, longint p1, longint p2, longint p3, int fraction);
    longint c3 = -p0 + 3 * p1 - 3 * p2 + p3;
    longint c2 = 3 * p0 - 6 * p1 + 3 * p2;
    longint c1 = -2 * p0 - 3 * p1 + 6 * p2 - p3;
    longint c0 = 6 * p1;
    longint h2 = et_rhe(c3 * fraction, 16) + c2;
    longint h1 = et_rhe(h2 * fraction, 16) + c1;
    longint h0 = et_rhe(h1 * fraction, 16) + c0;
    return et_clamp(et_rhe(h0 * 43691, 22), 0, 4095);
  endfunction

  // SETTINGS

  localparam int HB_DEFAULT[8] = '{-83, 463, -1365, 3143, -6357, 12213, -24902, 82424};

  class et_settings;
    bit enable;
    int gain;
    int trough;                                 // FLOOR
    int slew_rise;
    int slew_fall;
    int tap;                                    // DELAY.TAP
    int shift;                                  // DELAY.SHIFT
    int fraction;
    int hb_coef[8];

    function new();
      enable = 1;
      gain = 39797;
      trough = 0;
      slew_rise = 65535;
      slew_fall = 65535;
      tap = 0;
      shift = 0;
      fraction = 0;
      for (int j = 0; j < 8; j++)
        hb_coef[j] = HB_DEFAULT[j];
    endfunction

    function et_settings copy();
      et_settings other = new();
      other.enable = enable;
      other.gain = gain;
      other.trough = trough;
      other.slew_rise = slew_rise;
      other.slew_fall = slew_fall;
      other.tap = tap;
      other.shift = shift;
      other.fraction = fraction;
      other.hb_coef = hb_coef;
      return other;
    endfunction

    function bit same(et_settings other);
      return enable == other.enable && gain == other.gain && trough == other.trough &&
             slew_rise == other.slew_rise && slew_fall == other.slew_fall &&
             tap == other.tap && shift == other.shift && fraction == other.fraction &&
             same_coefficients(other);
    endfunction

    function bit same_coefficients(et_settings other);
      for (int j = 0; j < 8; j++)
        if (hb_coef[j] != other.hb_coef[j])
          return 0;
      return 1;
    endfunction

    function string image();
      string text;
      text = $sformatf("en=%0d G=%0d floor=%0d r=%0d f=%0d d=%0d s=%0d M=%0d c=", enable, gain,
                       trough, slew_rise, slew_fall, tap, shift, fraction);
      for (int j = 0; j < 8; j++)
        text = {text, $sformatf("%0d%s", hb_coef[j], (j < 7) ? "," : "")};
      return text;
    endfunction
  endclass

  // SHAPING TABLES

  // Contents are unknown until written, so every word has a known bit.
  class et_tables;
    bit [31:0] word[2][2][256];                 // lane, bank, entry
    bit        known[2][2][256];
    bit        active;                          // active bank of both lanes

    function new();
      for (int lane = 0; lane < 2; lane++)
        for (int bank = 0; bank < 2; bank++)
          for (int entry = 0; entry < 256; entry++) begin
            word[lane][bank][entry] = '0;
            known[lane][bank][entry] = 0;
          end
      active = 0;
    endfunction

    function et_tables copy();
      et_tables other = new();
      other.word = word;
      other.known = known;
      other.active = active;
      return other;
    endfunction

    function void write(int lane, int bank, int entry, bit [31:0] value);
      word[lane][bank][entry] = value;
      known[lane][bank][entry] = 1;
    endfunction

    // active bank read of one lane: shaping output and whether it is known
    function void shape(int lane, longint e, int trough, output longint result, output bit is_known);
      int entry = int'(et_clamp(e, 0, 65535) >> 8);
      result = et_shape(e, word[lane][active][entry], trough);
      is_known = known[lane][active][entry];
    endfunction
  endclass

  // PIPELINE

  localparam int LATENCY = 26;
  localparam int RING = 64;

  typedef struct {
    bit   valid;
    int   sample0;
    int   sample1;
    bit   known0;                               // sample0 predicted (tables known)
    bit   known1;
  } et_output_t;

  typedef struct {
    bit     valid;                              // captured iq_valid
    longint x;                                  // gain output
    bit     pair_valid;
    longint e0, e1;
    longint a0, a1;                             // shaping outputs
    bit     a0_known, a1_known;
    longint y0, y1;                             // slew outputs
    bit     y0_known, y1_known;
    et_settings settings;
  } et_slot_t;

  typedef struct {
    bit     valid;
    longint z0, z1;
    bit     known0, known1;
  } et_pair_t;

  typedef enum int {EV_APPLY, EV_SWAP, EV_WRITE, EV_RESET} et_event_kind_t;

  class et_event;
    et_event_kind_t kind;
    longint         cycle;                      // command edge A, or first reset edge
    longint         last;                       // last reset edge
    et_settings     settings;
    int             lane, bank, entry;
    bit [31:0]      value;
  endclass

  // Edge-by-edge model of the main path. Slot k is the sample captured at
  // edge k. A clear zeroes every register, which the model expresses by
  // reading any slot or edge at or before the last clear as zero and invalid.
  class et_path;
    et_slot_t   slot[RING];
    et_pair_t   delay_out[RING];                // delay line output register by edge
    et_settings shadow_at[RING];                // shadow settings after each edge
    et_settings shadow;
    et_tables   tables;
    et_event    pending[$];
    longint     cycle;                          // last edge stepped
    longint     last_clear;
    string      name;

    function new(longint first_cycle = 1);
      shadow = new();
      tables = new();
      cycle = first_cycle - 1;
      last_clear = cycle;
      for (int index = 0; index < RING; index++) begin
        shadow_at[index] = shadow;
        slot[index] = empty_slot();
        delay_out[index] = empty_pair();
      end
    endfunction

    function et_slot_t empty_slot();
      et_slot_t empty;
      empty.valid = 0;
      empty.x = 0;
      empty.pair_valid = 0;
      empty.e0 = 0;
      empty.e1 = 0;
      empty.a0 = 0;
      empty.a1 = 0;
      empty.a0_known = 1;
      empty.a1_known = 1;
      empty.y0 = 0;
      empty.y1 = 0;
      empty.y0_known = 1;
      empty.y1_known = 1;
      empty.settings = shadow;
      return empty;
    endfunction

    function et_pair_t empty_pair();
      et_pair_t empty;
      empty.valid = 0;
      empty.z0 = 0;
      empty.z1 = 0;
      empty.known0 = 1;
      empty.known1 = 1;
      return empty;
    endfunction

    function et_path copy();
      et_path other = new();
      other.slot = slot;
      other.delay_out = delay_out;
      other.shadow_at = shadow_at;
      other.shadow = shadow;
      other.tables = tables.copy();
      foreach (pending[index]) begin
        et_event item = new();
        item.kind = pending[index].kind;
        item.cycle = pending[index].cycle;
        item.last = pending[index].last;
        item.settings = pending[index].settings;
        item.lane = pending[index].lane;
        item.bank = pending[index].bank;
        item.entry = pending[index].entry;
        item.value = pending[index].value;
        other.pending.push_back(item);
      end
      other.cycle = cycle;
      other.last_clear = last_clear;
      other.name = name;
      return other;
    endfunction

    // EVENTS

    function void apply(longint at_cycle, et_settings settings);
      et_event item = new();
      item.kind = EV_APPLY;
      item.cycle = at_cycle;
      item.settings = settings.copy();
      pending.push_back(item);
    endfunction

    function void swap(longint at_cycle);
      et_event item = new();
      item.kind = EV_SWAP;
      item.cycle = at_cycle;
      pending.push_back(item);
    endfunction

    function void write(longint at_cycle, int lane, int bank, int entry, bit [31:0] value);
      et_event item = new();
      item.kind = EV_WRITE;
      item.cycle = at_cycle;
      item.lane = lane;
      item.bank = bank;
      item.entry = entry;
      item.value = value;
      pending.push_back(item);
    endfunction

    // clk domain reset held on edges first..last
    function void reset(longint first, longint last);
      et_event item = new();
      item.kind = EV_RESET;
      item.cycle = first;
      item.last = last;
      pending.push_back(item);
    endfunction

    // sets the last edge of the reset that is still open
    function void release_reset(longint last);
      foreach (pending[index])
        if (pending[index].kind == EV_RESET && pending[index].last > last)
          pending[index].last = last;
    endfunction

    function bit in_reset(longint at_cycle);
      foreach (pending[index])
        if (pending[index].kind == EV_RESET && at_cycle >= pending[index].cycle &&
            at_cycle <= pending[index].last)
          return 1;
      return 0;
    endfunction

    // LOOK-UPS

    function et_settings settings_after(longint at_cycle);
      return shadow_at[int'(at_cycle & (RING - 1))];
    endfunction

    function et_slot_t slot_of(longint index);
      if (index <= last_clear)
        return empty_slot();
      return slot[int'(index & (RING - 1))];
    endfunction

    function et_pair_t delay_of(longint at_cycle);
      if (at_cycle <= last_clear)
        return empty_pair();
      return delay_out[int'(at_cycle & (RING - 1))];
    endfunction

    // STEP

    // Advances the model by clock edge at_cycle with the inputs sampled there.
    function et_output_t step(longint at_cycle, bit in_valid, int in_i, int in_q);
      et_output_t result = '{default: 0, known0: 1, known1: 1};
      bit         clear_reset = in_reset(at_cycle);
      bit         clear = clear_reset || !shadow.enable;
      et_slot_t   current;
      et_pair_t   dl;
      et_settings farrow_settings;
      longint     taps[16];
      longint     z[8];
      bit         z_known[8];
      int         tap;

      if (at_cycle != cycle + 1)
        $error("et_path %s: stepped edge %0d after %0d", name, at_cycle, cycle);
      cycle = at_cycle;

      // table writes are seen by reads two edges on
      for (int index = 0; index < pending.size(); index++)
        if (pending[index].kind == EV_WRITE && pending[index].cycle <= at_cycle - 2) begin
          tables.write(pending[index].lane, pending[index].bank, pending[index].entry,
                       pending[index].value);
          pending.delete(index);
          index--;
        end

      if (clear) begin
        last_clear = at_cycle;
        if (clear_reset) begin
          shadow = new();
          tables.active = 0;
        end
      end else begin
        // capture and CORDIC to halfband, with this slot's settings
        current = empty_slot();
        current.valid = in_valid;
        current.x = et_gain(et_cordic(in_valid ? in_i : 0, in_valid ? in_q : 0), shadow.gain);
        taps[0] = current.x;
        for (int j = 1; j < 16; j++)
          taps[j] = slot_of(at_cycle - j).x;
        current.e0 = et_halfband_e0(taps, shadow.hb_coef);
        current.e1 = taps[7];
        current.pair_valid = slot_of(at_cycle - 7).valid;
        slot[int'(at_cycle & (RING - 1))] = current;

        // shaping and slew of the pair whose table read is at this edge
        shape_and_slew(at_cycle - 13);

        // delay line output register
        tap = settings_after(at_cycle - 20).tap;
        begin
          et_slot_t source = slot_of(at_cycle - 19 - tap);
          dl.valid = source.pair_valid;
          dl.z0 = source.y0;
          dl.z1 = source.y1;
          dl.known0 = source.y0_known;
          dl.known1 = source.y1_known;
        end
        delay_out[int'(at_cycle & (RING - 1))] = dl;

        // Farrow, seven edges behind the delay line output
        if (at_cycle - 7 > last_clear) begin
          farrow_settings = settings_after(at_cycle - 27);
          for (int age = 0; age < 3; age++) begin
            et_pair_t pair = delay_of(at_cycle - 7 - age);
            z[5 - 2 * age] = pair.z1;
            z[4 - 2 * age] = pair.z0;
            z_known[5 - 2 * age] = pair.known1;
            z_known[4 - 2 * age] = pair.known0;
          end
          // z[5] is lane 1 of the newest pair, z[0] lane 0 of the oldest.
          // Output sample m carries the valid bit of z[m - s - 1], the
          // sample it equals at mu = 0, and env_valid is the OR of the
          // two: with s = 0 the later sample comes from the newest pair.
          result.valid = delay_of(at_cycle - 8).valid ||
                         (farrow_settings.shift == 0 && delay_of(at_cycle - 7).valid);
          farrow_lane(z, z_known, 4 - farrow_settings.shift, farrow_settings.fraction,
                      result.sample0, result.known0);
          farrow_lane(z, z_known, 5 - farrow_settings.shift, farrow_settings.fraction,
                      result.sample1, result.known1);
        end
      end

      // command edge actions
      for (int index = 0; index < pending.size(); index++) begin
        if (pending[index].cycle != at_cycle)
          continue;
        case (pending[index].kind)
          EV_APPLY: shadow = pending[index].settings;
          EV_SWAP:  tables.active = !tables.active;
          default: ;
        endcase
        if (pending[index].kind != EV_WRITE && pending[index].kind != EV_RESET) begin
          pending.delete(index);
          index--;
        end
      end
      for (int index = 0; index < pending.size(); index++)
        if (pending[index].kind == EV_RESET && pending[index].last < at_cycle) begin
          pending.delete(index);
          index--;
        end
      shadow_at[int'(at_cycle & (RING - 1))] = shadow;
      return result;
    endfunction

    protected function void farrow_lane(longint z[8], bit z_known[8], int newest, int fraction,
                                        output int sample, output bit is_known);
      sample = int'(et_farrow(z[newest], z[newest - 1], z[newest - 2], z[newest - 3], fraction));
      is_known = z_known[newest] && z_known[newest - 1] && z_known[newest - 2] &&
                 z_known[newest - 3];
    endfunction

    protected function void shape_and_slew(longint index);
      et_slot_t   pair;
      et_slot_t   previous;
      et_settings settings;
      int         rise, fall;

      if (index <= last_clear)
        return;
      pair = slot[int'(index & (RING - 1))];
      previous = slot_of(index - 1);
      settings = pair.settings;
      rise = settings.slew_rise;
      fall = settings.slew_fall;

      // Lane 1 carries sample n-7 itself, so for the first seven pairs after a
      // clear it is a sample that entered before the clear and shapes to zero.
      // Lane 0 is formed from the zeroed history and sample n, and is looked up.
      tables.shape(0, pair.e0, settings.trough, pair.a0, pair.a0_known);
      if (index - 7 <= last_clear) begin
        pair.a1 = 0;
        pair.a1_known = 1;
      end else begin
        tables.shape(1, pair.e1, settings.trough, pair.a1, pair.a1_known);
      end

      // an unknown p still gives a known step when the clamp cannot bind
      pair.y0 = et_slew(pair.a0, previous.y1, rise, fall);
      pair.y0_known = pair.a0_known &&
                      (previous.y1_known || (pair.a0 >= 65535 - fall && pair.a0 <= rise));
      pair.y1 = et_slew(pair.a1, pair.y0, rise, fall);
      pair.y1_known = pair.a1_known &&
                      (pair.y0_known || (pair.a1 >= 65535 - fall && pair.a1 <= rise));
      slot[int'(index & (RING - 1))] = pair;
    endfunction
  endclass

  // CAPTURE AND CORRELATOR

  localparam int CAPTURE_SAMPLES = 1024;
  localparam int CORRELATION_TERMS = 961;
  localparam int CORRELATION_LAGS = 64;

  class et_capture;
    int  env[CAPTURE_SAMPLES];                  // u12 from env_sample0
    int  pwr[CAPTURE_SAMPLES];                  // u16 feedback register
    bit  env_known[CAPTURE_SAMPLES];
    int  count;

    function new();
      count = 0;
    endfunction

    function void add(int env_sample, bit env_sample_known, int pwr_sample);
      if (count < CAPTURE_SAMPLES) begin
        env[count] = env_sample;
        env_known[count] = env_sample_known;
        pwr[count] = pwr_sample;
        count++;
      end
    endfunction

    function bit full();
      return count == CAPTURE_SAMPLES;
    endfunction

    // half of a buffer word as APB reads it: buffer 0 envelope, 1 power
    function bit [31:0] read_half(int buffer, int word_index, int half);
      bit [31:0] value = '0;
      for (int lane = 0; lane < 2; lane++) begin
        int index = 4 * word_index + 2 * half + lane;
        value[16 * lane +: 16] = 16'((buffer == 0) ? env[index] : pwr[index]);
      end
      return value;
    endfunction

    function bit known_half(int buffer, int word_index, int half);
      if (buffer != 0)
        return 1;
      return env_known[4 * word_index + 2 * half] && env_known[4 * word_index + 2 * half + 1];
    endfunction

    function bit all_known();
      foreach (env_known[index])
        if (!env_known[index])
          return 0;
      return 1;
    endfunction
  endclass

  // COMMAND OUTCOMES
  // A COMMAND write acts at its command edge A on the state of the cycle before A. A CAPTURE
  // starts when neither a capture nor a sweep runs. A SWEEP starts when neither runs, no CAPTURE
  // is in the same write and CAPTURED is set, so that the buffers hold a complete capture (the
  // CAPTURED term is new in release 1.4). A start that is not made is refused.
  function automatic bit et_capture_starts(bit capture, bit capture_busy, bit sweep_busy);
    return capture && !capture_busy && !sweep_busy;
  endfunction

  function automatic bit et_sweep_starts(bit sweep, bit capture, bit capture_busy, bit sweep_busy,
                                         bit captured);
    return sweep && !capture && !capture_busy && !sweep_busy && captured;
  endfunction

  class et_correlator;
    longint sum[CORRELATION_LAGS];
    int     peak_lag;
    longint peak;
    longint before_sum;                         // R[peak_lag - 1], 0 at lag 0
    longint after_sum;                          // R[peak_lag + 1], 0 at lag 63

    function void run(et_capture capture);
      for (int lag = 0; lag < CORRELATION_LAGS; lag++) begin
        sum[lag] = 0;
        for (int n = 0; n < CORRELATION_TERMS; n++)
          sum[lag] += longint'(capture.env[n]) * longint'(capture.pwr[n + lag]);
      end
      state_after(CORRELATION_LAGS, peak_lag, peak, before_sum, after_sum);
    endfunction

    // Register values once lags 0 to compared - 1 have been compared. Only a strictly larger sum
    // moves the peak, and AFTER loads when the lag above the peak leaves it in place.
    function void state_after(int compared, output int lag, output longint value,
                              output longint before_value, output longint after_value);
      lag = 0;
      value = 0;
      before_value = 0;
      after_value = 0;
      for (int next = 0; next < compared && next < CORRELATION_LAGS; next++) begin
        if (sum[next] > value) begin
          lag = next;
          value = sum[next];
          before_value = (next > 0) ? sum[next - 1] : 0;
          after_value = 0;
        end else if (next == lag + 1) begin
          after_value = sum[next];
        end
      end
    endfunction
  endclass

endpackage
