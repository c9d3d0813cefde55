// Cubic Lagrange fractional delay of the two-lane envelope stream.
module et_farrow #(
  parameter int CLONES_SHIFT    = 1,       // clones of the window shift
  parameter int CLONES_FRACTION = 6        // clones of the fraction, a multiple of 6
) (
  input  logic        clk,
  input  logic        clk_path,
  input  logic        reset,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        load,                // strobe for the stage-20 copy
  input  logic        shift,
  input  logic [15:0] fraction,

  input  logic        in_valid,            // stage 19, pair t
  input  logic [15:0] in0,
  input  logic [15:0] in1,

  output logic        out_valid,           // stage 25
  output logic [11:0] out0,
  output logic [11:0] out1
);

  localparam int GROUPS = CLONES_FRACTION / 6;    // fraction clones per multiplier

  // STROBES
  logic load_21;
  logic load_22;
  logic load_23;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_21 <= 1'b0;
      load_22 <= 1'b0;
      load_23 <= 1'b0;
    end else begin
      load_21 <= load;
      load_22 <= load_21;
      load_23 <= load_22;
    end
  end

  // SHIFT COPY
  logic clk_shift;
  logic shift_clone [CLONES_SHIFT];

  et_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (load || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_shift)
  );

  always_ff @(posedge clk_shift) begin
    for (int k = 0; k < CLONES_SHIFT; k++) begin
      if (reset) begin
        shift_clone[k] <= 1'b0;
      end else begin
        shift_clone[k] <= shift;
      end
    end
  end

  // FRACTION CLONES
  // The clones hold the fraction as nine radix-4 Booth digits, so that the
  // Horner multipliers start from their row selects. Each Horner stage
  // loads its own clones one clock after the previous stage. Clone
  // lane * GROUPS + g of a stage drives bit group g of the rows of that
  // lane's multiplier. The plain copies of stages 22 and 23 serve the
  // rounding correction row.
  // The top digit only sees fraction bit 15, so it is 0 or 1.
  typedef struct packed {
    logic [7:0] negative;
    logic [8:0] one;
    logic [7:0] two;
  } digits_t;

  function automatic digits_t recode(input logic [15:0] value);
    logic [16:0] bits;
    digits_t     result;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      result.negative[k] = bits[2*k+2] && !(bits[2*k+1] && bits[2*k]);
      result.one[k]      = bits[2*k+1] ^ bits[2*k];
      result.two[k]      = bits[2*k+2] ? !bits[2*k+1] && !bits[2*k] : bits[2*k+1] && bits[2*k];
    end
    result.one[8] = value[15];
    return result;
  endfunction

  logic        clk_21;
  logic        clk_22;
  logic        clk_23;
  digits_t     digits_21 [2*GROUPS];
  digits_t     digits_22 [2*GROUPS];
  digits_t     digits_23 [2*GROUPS];
  digits_t     horner_digits [3][2*GROUPS];
  logic [15:0] fraction_22 [2];
  logic [15:0] fraction_23 [2];
  logic [15:0] horner_fraction [3][2];
  digits_t     recoded;

  assign recoded = recode(fraction);

  et_clock_gate u_gate_21 (
    .clk         (clk),
    .enable      (load_21 || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_21)
  );

  et_clock_gate u_gate_22 (
    .clk         (clk),
    .enable      (load_22 || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_22)
  );

  et_clock_gate u_gate_23 (
    .clk         (clk),
    .enable      (load_23 || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_23)
  );

  always_ff @(posedge clk_21) begin
    for (int k = 0; k < 2 * GROUPS; k++) begin
      if (reset) begin
        digits_21[k] <= '0;
      end else begin
        digits_21[k] <= recoded;
      end
    end
  end

  always_ff @(posedge clk_22) begin
    for (int k = 0; k < 2 * GROUPS; k++) begin
      if (reset) begin
        digits_22[k] <= '0;
      end else begin
        digits_22[k] <= recoded;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (reset) begin
        fraction_22[lane] <= 16'd0;
      end else begin
        fraction_22[lane] <= fraction;
      end
    end
  end

  always_ff @(posedge clk_23) begin
    for (int k = 0; k < 2 * GROUPS; k++) begin
      if (reset) begin
        digits_23[k] <= '0;
      end else begin
        digits_23[k] <= recoded;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (reset) begin
        fraction_23[lane] <= 16'd0;
      end else begin
        fraction_23[lane] <= fraction;
      end
    end
  end

  assign horner_digits[0]   = digits_21;
  assign horner_digits[1]   = digits_22;
  assign horner_digits[2]   = digits_23;
  assign horner_fraction[0] = '{16'd0, 16'd0};
  assign horner_fraction[1] = fraction_22;
  assign horner_fraction[2] = fraction_23;

  // WINDOW
  // Newest first: z[2t+1], z[2t], z[2t-1], z[2t-2], z[2t-3], z[2t-4].
  logic        valid_1;                    // pair t-1
  logic [15:0] window_1 [2];
  logic [15:0] window_2 [2];
  logic [15:0] window [6];

  always_ff @(posedge clk_path) begin
    if (clear) begin
      valid_1     <= 1'b0;
      window_1[0] <= '0;
      window_1[1] <= '0;
      window_2[0] <= '0;
      window_2[1] <= '0;
    end else begin
      valid_1     <= in_valid;
      window_1[0] <= in0;
      window_1[1] <= in1;
      window_2[0] <= window_1[0];
      window_2[1] <= window_1[1];
    end
  end

  assign window[0] = in1;
  assign window[1] = in0;
  assign window[2] = window_1[1];
  assign window[3] = window_1[0];
  assign window[4] = window_2[1];
  assign window[5] = window_2[0];

  // Shifted window. Lane 1 takes points 0 to 3, lane 0 points 1 to 4.
  logic [15:0] shifted [5];

  for (genvar i = 0; i < 5; i++) begin : g_shift
    for (genvar j = 0; j < 16; j++) begin : g_bit
      localparam int CLONE = (16 * i + j) * CLONES_SHIFT / 80;
      assign shifted[i][j] = shift_clone[CLONE] ? window[i+1][j] : window[i][j];
    end
  end

  // LANES
  // Each output sample carries the valid bit of the sample it equals at a
  // zero fraction. With no shift the later one comes from pair t, so a
  // pair at a burst edge is valid when either of its samples is.
  logic        valid [20:25];
  logic [11:0] sample [2];

  always_ff @(posedge clk_path) begin
    if (clear) begin
      for (int s = 20; s <= 25; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[20] <= valid_1 || (in_valid && !shift_clone[CLONES_SHIFT-1]);
      for (int s = 21; s <= 25; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam int FIRST = 1 - lane;

    // STAGE 20  POLYNOMIAL COEFFICIENTS
    // Only C3 and C2 are due in stage 21. C1 and C0 are finished on their
    // way through stage 21, from C3, p2 - p0 and p1, as C1 = 3 (p2 - p0) - C3
    // and C0 = 6 p1.
    logic signed [19:0] point [4];
    logic signed [19:0] c3_20;
    logic signed [19:0] c2_20;
    logic signed [16:0] spread_20;         // p2 - p0
    logic [15:0]        middle_20;         // p1

    for (genvar i = 0; i < 4; i++) begin : g_point
      assign point[i] = signed'({4'b0000, shifted[FIRST+i]});
    end

    always_ff @(posedge clk_path) begin
      if (clear) begin
        c3_20     <= '0;
        c2_20     <= '0;
        spread_20 <= '0;
        middle_20 <= '0;
      end else begin
        c3_20     <= point[3] - point[0] + 20'sd3 * (point[1] - point[2]);
        c2_20     <= 20'sd3 * (point[0] + point[2]) - 20'sd6 * point[1];
        spread_20 <= 17'(point[2] - point[0]);
        middle_20 <= shifted[FIRST+1];
      end
    end

    // STAGES 21 TO 23  HORNER STEPS
    // Each step forms x * M + c * 2^16 + 2^15 as one sum, which rounds half
    // up. A tie that has to go to even instead is held as a flag beside the
    // upper part, h = upper - flag, and the next multiplier takes flag * M
    // off in its own sum. This keeps a decrement off every Horner stage.
    logic signed [21:0] horner_x [3];
    logic               horner_flag [3];
    logic signed [19:0] horner_c [3];
    logic signed [21:0] horner_upper [3];
    logic               horner_even [3];
    logic signed [20:0] h2_21;             // h2 + flag
    logic               h2_flag_21;
    logic signed [19:0] c1_21;
    logic [17:0]        c0_half_21;
    logic signed [21:0] h1_22;             // h1 + flag
    logic               h1_flag_22;
    logic [17:0]        c0_half_22;
    logic signed [21:0] h0_23;             // h0 + flag
    logic               h0_flag_23;

    assign horner_x[0]    = 22'(c3_20);
    assign horner_flag[0] = 1'b0;
    assign horner_c[0]    = c2_20;
    assign horner_x[1]    = 22'(h2_21);
    assign horner_flag[1] = h2_flag_21;
    assign horner_c[1]    = c1_21;
    assign horner_x[2]    = h1_22;
    assign horner_flag[2] = h1_flag_22;
    assign horner_c[2]    = signed'({1'b0, c0_half_22, 1'b0});

    for (genvar step = 0; step < 3; step++) begin : g_step
      localparam int ROW = 21 + step;      // twice x, with its sign

      logic signed [ROW-1:0] multiplicand;
      logic signed [39:0]    row [9];
      logic [15:0]           row_fix;      // the +1 of each negated row
      logic signed [39:0]    flag_row;
      logic signed [39:0]    total;

      assign multiplicand = ROW'(horner_x[step]);

      for (genvar k = 0; k < 9; k++) begin : g_row
        logic [ROW-1:0] selected;

        for (genvar i = 0; i < ROW; i++) begin : g_bit
          localparam int CLONE = lane * GROUPS + i * GROUPS / ROW;

          if (k == 8) begin : g_top
            assign selected[i] = horner_digits[step][CLONE].one[8] && multiplicand[i];
          end else begin : g_signed
            logic twice;

            if (i == 0) begin : g_lsb
              assign twice = 1'b0;
            end else begin : g_upper
              assign twice = multiplicand[i-1];
            end

            assign selected[i] = ((horner_digits[step][CLONE].one[k] && multiplicand[i])
                               || (horner_digits[step][CLONE].two[k] && twice))
                               ^ horner_digits[step][CLONE].negative[k];
          end
        end

        assign row[k] = 40'(signed'(selected)) <<< (2 * k);

        if (k < 8) begin : g_fix
          assign row_fix[2*k]   = horner_digits[step][lane*GROUPS].negative[k];
          assign row_fix[2*k+1] = 1'b0;
        end
      end

      assign flag_row = horner_flag[step] ? 40'(horner_fraction[step][lane]) : 40'sd0;

      always_comb begin
        total = (40'(horner_c[step]) <<< 16) + 40'sd32768 + 40'(row_fix) - flag_row;
        for (int k = 0; k < 9; k++) begin
          total = total + row[k];
        end
      end

      assign horner_upper[step] = total[37:16];
      assign horner_even[step]  = total[15:0] == 16'd0 && (total[16] ^ horner_c[step][0]);
    end

    always_ff @(posedge clk_path) begin
      if (clear) begin
        h2_21      <= '0;
        h2_flag_21 <= 1'b0;
        c1_21      <= '0;
        c0_half_21 <= '0;
        h1_22      <= '0;
        h1_flag_22 <= 1'b0;
        c0_half_22 <= '0;
        h0_23      <= '0;
        h0_flag_23 <= 1'b0;
      end else begin
        h2_21      <= 21'(horner_upper[0]);
        h2_flag_21 <= horner_even[0];
        c1_21      <= 20'sd3 * 20'(spread_20) - c3_20;
        c0_half_21 <= {2'b00, middle_20} + {1'b0, middle_20, 1'b0};
        h1_22      <= horner_upper[1];
        h1_flag_22 <= horner_even[1];
        c0_half_22 <= c0_half_21;
        h0_23      <= horner_upper[2];
        h0_flag_23 <= horner_even[2];
      end
    end

    // STAGE 24  SCALE BY 1/96
    // h0 * 43691 is summed as rows of h0, less the flag's 43691, plus the
    // rounding half 2^21. The columns below bit 16 and those above are summed
    // apart, and the carry of the lower sum joins the upper one in stage 25.
    localparam logic [15:0] SCALE = 16'd43691;

    logic signed [37:0] scale_row [17];
    logic [19:0]        lower;
    logic [21:0]        upper;
    logic [21:0]        upper_24;          // bits 37 to 16, less the lower carry
    logic [3:0]         carry_24;          // carry of the lower columns
    logic               tie_24;            // lower columns all zero

    for (genvar i = 0; i < 16; i++) begin : g_scale
      if (SCALE[i]) begin : g_row
        assign scale_row[i] = 38'(h0_23) <<< i;
      end else begin : g_none
        assign scale_row[i] = '0;
      end
    end

    assign scale_row[16] = h0_flag_23 ? -38'sd43691 : 38'sd0;

    always_comb begin
      lower = '0;
      upper = 22'd32;
      for (int i = 0; i < 17; i++) begin
        lower = lower + 20'(scale_row[i][15:0]);
        upper = upper + scale_row[i][37:16];
      end
    end

    always_ff @(posedge clk_path) begin
      if (clear) begin
        upper_24 <= '0;
        carry_24 <= '0;
        tie_24   <= 1'b0;
      end else begin
        upper_24 <= upper;
        carry_24 <= lower[19:16];
        tie_24   <= lower[15:0] == 16'd0;
      end
    end

    // STAGE 25  ROUND AND SATURATE
    // The half is in already, so the quotient is the rounded value except at
    // a tie, where its odd lowest bit is cleared.
    logic [21:0]        scaled;
    logic signed [15:0] rounded;

    assign scaled  = upper_24 + 22'(carry_24);
    assign rounded = {scaled[21:7], scaled[6] && !(tie_24 && scaled[5:0] == 6'd0)};

    always_ff @(posedge clk_path) begin
      if (clear || rounded < 0) begin
        sample[lane] <= '0;
      end else if (rounded >= 16'sd4095) begin
        sample[lane] <= 12'd4095;
      end else begin
        sample[lane] <= rounded[11:0];
      end
    end
  end

  assign out_valid = valid[25];
  assign out0      = sample[0];
  assign out1      = sample[1];

endmodule
