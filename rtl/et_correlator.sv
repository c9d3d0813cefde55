// Sweeps the envelope against the feedback power over lags 0 to 63 and keeps the peak.
module et_correlator #(
  parameter int LAGS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        sweep_start,
  input  logic        clear_done,
  output logic        sweep_busy,
  output logic        done,
  output logic [5:0]  peak_lag,
  output logic [37:0] peak_value,
  output logic [37:0] before_value,   // sum of the lag below the peak
  output logic [37:0] after_value,    // sum of the lag above the peak
  output logic        env_read,
  output logic [7:0]  env_address,
  input  logic [47:0] env_data,       // four u12 samples
  output logic        power_read,
  output logic [7:0]  power_address,
  input  logic [63:0] power_data
);

  localparam int PASSES = (64 + LAGS - 1) / LAGS;
  localparam int LAST_BASE = LAGS * (PASSES - 1);
  localparam int LAST_LAGS = 64 - LAST_BASE;            // lags of the final pass below 64
  localparam int INDEX_BITS = (LAGS > 8) ? 4 : (LAGS > 4) ? 3 : 2;
  localparam int PASS_BITS = (PASSES > 8) ? 4 : (PASSES > 4) ? 3 : (PASSES > 2) ? 2 : 1;

  localparam logic [PASS_BITS-1:0] LAST_PASS = PASS_BITS'(PASSES - 1);
  localparam logic [5:0] LAGS_CODE = LAGS[5:0];
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(LAGS - 1);

  logic [9:0]  cycle;                                   // clock within the pass
  logic [PASS_BITS-1:0] pass;
  logic [5:0]  base;                                    // lag of accumulator 0
  logic [3:0]  next_word;                               // first power word of the next pass
  logic        final_pass;
  logic        pass_end;
  logic [4:0]  env_start;                               // clock that issues the first envelope read
  logic        env_active;
  logic        env_slot;

  logic        env_load;
  logic        power_load;
  logic [3:0]  env_lanes;                               // valid bits beside env_samples
  logic        product_valid;

  logic        clk_stream;
  logic [47:0] env_samples;
  logic [11:0] env_now;
  logic [63:0] power_feed;
  logic [LAGS-1:0][15:0] window;                       // entry k holds pwr[n + base + k] beside env[n]

  logic        clk_product;
  logic [LAGS-1:0] lag_active;
  logic [LAGS-1:0][27:0] product;

  logic        clk_accumulate;
  logic [LAGS-1:0][37:0] accumulator;

  logic        shifting;
  logic [INDEX_BITS-1:0] shift_index;
  logic        last_shift;
  logic [5:0]  lag;
  logic        lag_valid;
  logic        peak_update;
  logic        clk_peak;

  logic        valid_shift;
  logic        after_load;
  logic        after_pending;                           // peak moved, its next lag not yet compared
  logic [37:0] previous_sum;                            // sum of the last lag compared
  logic        clk_previous;
  logic        clk_before;
  logic        clk_after;

  // PASS SEQUENCE
  assign base = 6'(pass * LAGS_CODE);
  assign next_word = 4'((base + LAGS_CODE) >> 2);
  assign final_pass = (pass == LAST_PASS);
  assign pass_end = sweep_busy && (cycle == 10'd1023);

  always_ff @(posedge clk) begin
    if (reset || sweep_start) begin
      cycle <= 10'd0;
      pass <= '0;
    end else if (sweep_busy) begin
      cycle <= cycle + 10'd1;
      if (pass_end) begin
        pass <= pass + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweep_busy <= 1'b1;
      end else if (last_shift && final_pass) begin
        sweep_busy <= 1'b0;
      end
      if (last_shift && final_pass) begin
        done <= 1'b1;
      end else if (sweep_start || clear_done) begin
        done <= 1'b0;
      end
    end
  end

  // POWER READS
  // Every pass reads from the word holding its first power sample up to word 255. The power
  // samples lead the envelope by LAGS clocks plus the base lag's offset within its word.
  always_ff @(posedge clk) begin
    if (reset) begin
      power_read <= 1'b0;
      power_address <= 8'd0;
    end else if (sweep_start) begin
      power_read <= 1'b1;
      power_address <= 8'd0;
    end else if (pass_end) begin
      power_read <= 1'b1;
      power_address <= {4'd0, next_word};
    end else if (sweep_busy && (cycle[1:0] == 2'd3) && (power_address != 8'd255)) begin
      power_read <= 1'b1;
      power_address <= power_address + 8'd1;
    end else begin
      power_read <= 1'b0;
    end
  end

  // ENVELOPE READS
  assign env_start = LAGS_CODE[4:0] - 5'd1 + {3'd0, base[1:0]};
  assign env_slot = (cycle[1:0] == env_start[1:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      env_active <= 1'b0;
      env_read <= 1'b0;
      env_address <= 8'd0;
    end else if (sweep_busy && (cycle == {5'd0, env_start})) begin
      env_active <= 1'b1;
      env_read <= 1'b1;
      env_address <= 8'd0;
    end else if (env_active && env_slot) begin
      if (env_address == 8'd240) begin
        env_active <= 1'b0;
        env_read <= 1'b0;
      end else begin
        env_read <= 1'b1;
        env_address <= env_address + 8'd1;
      end
    end else begin
      env_read <= 1'b0;
    end
  end

  // READ DATA VALIDS
  // Word 240 carries sample 960, the last one summed, so only its first lane is marked valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      env_load <= 1'b0;
      power_load <= 1'b0;
      env_lanes <= 4'd0;
      product_valid <= 1'b0;
    end else begin
      env_load <= env_read;
      power_load <= power_read;
      if (env_load) begin
        env_lanes <= (env_address == 8'd240) ? 4'b0001 : 4'b1111;
      end else begin
        env_lanes <= {1'b0, env_lanes[3:1]};
      end
      product_valid <= env_lanes[0];
    end
  end

  // SAMPLE STREAMS
  et_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (sweep_busy | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_stream)
  );

  always_ff @(posedge clk_stream) begin
    if (reset) begin
      env_samples <= '0;
      power_feed <= '0;
      window <= '0;
    end else begin
      if (env_load) begin
        env_samples <= env_data;
      end else begin
        env_samples <= {12'd0, env_samples[47:12]};
      end
      if (power_load) begin
        power_feed <= power_data;
      end else begin
        power_feed <= {16'd0, power_feed[63:16]};
      end
      window <= {power_feed[15:0], window[LAGS-1:1]};
    end
  end

  assign env_now = env_samples[11:0];

  // PRODUCTS
  // In the final pass, lags above 63 take zero products and stay out of the peak.
  et_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (env_lanes[0] | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_product)
  );

  for (genvar k = 0; k < LAGS; k++) begin : g_lag
    assign lag_active[k] = !final_pass || (k < LAST_LAGS);

    always_ff @(posedge clk_product) begin
      if (reset || !lag_active[k]) begin
        product[k] <= 28'd0;
      end else begin
        product[k] <= env_now * window[k];
      end
    end
  end

  // ACCUMULATORS
  // After a pass the accumulators shift towards accumulator 0 for the peak compare and fill with
  // zeros, so they start the next pass cleared.
  et_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (product_valid | shifting | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_accumulate)
  );

  always_ff @(posedge clk_accumulate) begin
    if (reset) begin
      accumulator <= '0;
    end else if (shifting) begin
      accumulator <= {38'd0, accumulator[LAGS-1:1]};
    end else begin
      for (int k = 0; k < LAGS; k++) begin
        accumulator[k] <= accumulator[k] + {10'd0, product[k]};
      end
    end
  end

  // SHIFT OUT
  assign last_shift = shifting && (shift_index == LAST_INDEX);

  always_ff @(posedge clk) begin
    if (reset) begin
      shifting <= 1'b0;
      shift_index <= '0;
    end else if (product_valid && !env_lanes[0]) begin
      shifting <= 1'b1;
      shift_index <= '0;
    end else if (shifting) begin
      if (last_shift) begin
        shifting <= 1'b0;
      end
      shift_index <= shift_index + 1'b1;
    end
  end

  // PEAK
  // The peak registers clear at the sweep start and hold the running maximum until done. Lags
  // arrive in rising order and only a strictly larger sum replaces the peak, so a tie keeps the
  // lower lag. The compare result drives the gate enable.
  assign lag = base + 6'(shift_index);
  assign lag_valid = !final_pass || (32'(shift_index) < LAST_LAGS);
  assign peak_update = shifting && lag_valid && (accumulator[0] > peak_value);

  et_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_update | sweep_start | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_peak)
  );

  always_ff @(posedge clk_peak) begin
    if (reset || sweep_start) begin
      peak_value <= 38'd0;
      peak_lag <= 6'd0;
    end else begin
      peak_value <= accumulator[0];
      peak_lag <= lag;
    end
  end

  // NEIGHBOURS
  // The previous sum holds over the gap between passes, so it is always the sum one lag below
  // accumulator 0. It clears at the sweep start, which gives a peak at lag 0 a zero BEFORE.
  assign valid_shift = shifting && lag_valid;
  assign after_load = valid_shift && after_pending;

  // Previous lag
  et_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (valid_shift | sweep_start | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_previous)
  );

  always_ff @(posedge clk_previous) begin
    if (reset || sweep_start) begin
      previous_sum <= 38'd0;
    end else begin
      previous_sum <= accumulator[0];
    end
  end

  // Before the peak
  et_clock_gate u_before_gate (
    .clk         (clk),
    .enable      (peak_update | sweep_start | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_before)
  );

  always_ff @(posedge clk_before) begin
    if (reset || sweep_start) begin
      before_value <= 38'd0;
    end else begin
      before_value <= previous_sum;
    end
  end

  // After the peak
  // A new peak clears AFTER and waits for the next valid lag. A peak at lag 63 never sees one, so
  // its AFTER stays zero.
  et_clock_gate u_after_gate (
    .clk         (clk),
    .enable      (peak_update | after_load | sweep_start | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_after)
  );

  always_ff @(posedge clk_after) begin
    if (reset || sweep_start) begin
      after_value <= 38'd0;
      after_pending <= 1'b0;
    end else if (peak_update) begin
      after_value <= 38'd0;
      after_pending <= 1'b1;
    end else begin
      after_value <= accumulator[0];
      after_pending <= 1'b0;
    end
  end

endmodule
