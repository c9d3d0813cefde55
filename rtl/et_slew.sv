// Slew limiter of the two shaping lanes, closed in one cycle by look-ahead.
module et_slew #(
  parameter int CLONES = 2                 // clones of the step set in each stage
) (
  input  logic        clk,
  input  logic        clk_path,
  input  logic        reset,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        load,                // strobe for the stage-17 copies
  input  logic        load_late,           // strobe for the stage-18 copies
  input  logic [15:0] rise,
  input  logic [15:0] fall,

  input  logic        in_valid,            // stage 16
  input  logic [15:0] in0,
  input  logic [15:0] in1,

  output logic        out_valid,           // stage 18
  output logic [15:0] out0,
  output logic [15:0] out1
);

  // STEP COPIES
  // Each stage has its own clones, and each sum below takes its steps from
  // one clone in turn to spread the fanout.
  logic        clk_early;
  logic        clk_late;
  logic [15:0] early_rise [CLONES];
  logic [15:0] early_fall [CLONES];
  logic [16:0] early_net [CLONES];         // fall - rise
  logic [15:0] late_rise [CLONES];
  logic [15:0] late_fall [CLONES];
  logic [15:0] late_net [CLONES];          // rise - fall, modulo 2^16

  et_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (load || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_early)
  );

  et_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (load_late || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_late)
  );

  always_ff @(posedge clk_early) begin
    for (int k = 0; k < CLONES; k++) begin
      if (reset) begin
        early_rise[k] <= 16'd65535;
        early_fall[k] <= 16'd65535;
        early_net[k]  <= 17'd0;
      end else begin
        early_rise[k] <= rise;
        early_fall[k] <= fall;
        early_net[k]  <= {1'b0, fall} - {1'b0, rise};
      end
    end
  end

  always_ff @(posedge clk_late) begin
    for (int k = 0; k < CLONES; k++) begin
      if (reset) begin
        late_rise[k] <= 16'd65535;
        late_fall[k] <= 16'd65535;
        late_net[k]  <= 16'd0;
      end else begin
        late_rise[k] <= rise;
        late_fall[k] <= fall;
        late_net[k]  <= rise - fall;
      end
    end
  end

  // STAGE 17  SUMS AND ORDERS INDEPENDENT OF P
  logic [16:0]        a_plus_fall;
  logic signed [16:0] a_minus_rise;
  logic signed [16:0] a_minus_fall;
  logic [16:0]        a_plus_rise;
  logic [17:1]        b_plus_two_fall;
  logic signed [17:0] b_plus_net;
  logic signed [17:1] b_minus_two_rise;

  assign a_plus_fall      = {1'b0, in0} + {1'b0, early_fall[0]};
  assign a_minus_rise     = signed'({1'b0, in0} - {1'b0, early_rise[0]});
  assign a_minus_fall     = signed'({1'b0, in0} - {1'b0, early_fall[1 % CLONES]});
  assign a_plus_rise      = {1'b0, in0} + {1'b0, early_rise[1 % CLONES]};
  assign b_plus_two_fall  = {2'b00, in1[15:1]} + {1'b0, early_fall[2 % CLONES]};
  assign b_plus_net       = signed'({2'b00, in1} + {early_net[3 % CLONES][16], early_net[3 % CLONES]});
  assign b_minus_two_rise = signed'({2'b00, in1[15:1]} - {1'b0, early_rise[2 % CLONES]});

  // Sums that share bit 0 with another register are held without it:
  // a - f with a + f, a + r with a - r, and b + 2f and b - 2r with b.
  logic               valid_17;
  logic [15:0]        a_17;
  logic [15:0]        b_17;
  logic [15:1]        a_minus_fall_17;     // only selected when it lies in 0..65535
  logic [15:1]        a_plus_rise_17;
  logic               b_below_17;          // b < a - f
  logic               b_above_17;          // b > a + r
  logic [16:0]        high_0_17;           // a + f
  logic signed [16:0] low_0_17;            // a - r
  logic [17:1]        high_1_17;           // b + 2f
  logic signed [17:0] middle_1_17;         // b + f - r
  logic signed [17:1] low_1_17;            // b - 2r

  always_ff @(posedge clk_path) begin
    if (clear) begin
      valid_17        <= 1'b0;
      a_17            <= '0;
      b_17            <= '0;
      a_minus_fall_17 <= '0;
      a_plus_rise_17  <= '0;
      b_below_17      <= 1'b0;
      b_above_17      <= 1'b0;
      high_0_17       <= '0;
      low_0_17        <= '0;
      high_1_17       <= '0;
      middle_1_17     <= '0;
      low_1_17        <= '0;
    end else begin
      valid_17        <= in_valid;
      a_17            <= in0;
      b_17            <= in1;
      a_minus_fall_17 <= a_minus_fall[15:1];
      a_plus_rise_17  <= a_plus_rise[15:1];
      b_below_17      <= signed'({1'b0, in1}) < a_minus_fall;
      b_above_17      <= {1'b0, in1} > a_plus_rise;
      high_0_17       <= a_plus_fall;
      low_0_17        <= a_minus_rise;
      high_1_17       <= b_plus_two_fall;
      middle_1_17     <= b_plus_net;
      low_1_17        <= b_minus_two_rise;
    end
  end

  // STAGE 18  COMPARES AGAINST P
  // y0 is a, p - f or p + r. In each case y1 clamps b to y0 - f and y0 + r,
  // which gives six candidates in all, chosen one-hot by the compares.
  logic [15:0]        p;
  logic signed [18:0] p_wide;
  logic               y0_low;              // p > a + f, y0 = p - f
  logic               y0_high;             // p < a - r, y0 = p + r
  logic               y0_pass;
  logic               p_above_high_1;
  logic               p_above_middle_1;
  logic               p_below_low_1;

  assign p      = out1;
  assign p_wide = signed'({3'b000, p});

  assign y0_low           = p_wide > signed'({2'b00, high_0_17});
  assign y0_high          = p_wide < signed'({{2{low_0_17[16]}}, low_0_17});
  assign y0_pass          = !y0_low && !y0_high;
  assign p_above_high_1   = p_wide > signed'({1'b0, high_1_17, b_17[0]});
  assign p_above_middle_1 = p_wide > signed'({middle_1_17[17], middle_1_17});
  assign p_below_low_1    = p_wide < signed'({low_1_17[17], low_1_17, b_17[0]});

  // p-dependent candidates
  logic [15:0] p_minus_fall;
  logic [15:0] p_plus_rise;
  logic [15:0] p_minus_two_fall;
  logic [15:0] p_plus_two_rise;
  logic [15:0] p_plus_net;

  assign p_minus_fall     = p - late_fall[0];
  assign p_plus_rise      = p + late_rise[0];
  assign p_minus_two_fall = p - {late_fall[1 % CLONES][14:0], 1'b0};
  assign p_plus_two_rise  = p + {late_rise[1 % CLONES][14:0], 1'b0};
  assign p_plus_net       = p + late_net[2 % CLONES];

  // one-hot selects
  logic select_y0_a;
  logic select_y0_low;
  logic select_y0_high;
  logic select_b;
  logic select_a_minus_fall;
  logic select_a_plus_rise;
  logic select_p_minus_two_fall;
  logic select_p_plus_net;
  logic select_p_plus_two_rise;

  assign select_y0_a    = y0_pass;
  assign select_y0_low  = y0_low;
  assign select_y0_high = y0_high;

  assign select_a_minus_fall     = y0_pass && b_below_17;
  assign select_a_plus_rise      = y0_pass && b_above_17;
  assign select_p_minus_two_fall = y0_low && p_above_high_1;
  assign select_p_plus_two_rise  = y0_high && p_below_low_1;
  assign select_p_plus_net       = (y0_low && !p_above_middle_1) || (y0_high && p_above_middle_1);
  assign select_b                = (y0_pass && !b_below_17 && !b_above_17)
                                || (y0_low && p_above_middle_1 && !p_above_high_1)
                                || (y0_high && !p_above_middle_1 && !p_below_low_1);

  logic [15:0] y0;
  logic [15:0] y1;

  assign y0 = ({16{select_y0_a}} & a_17)
            | ({16{select_y0_low}} & p_minus_fall)
            | ({16{select_y0_high}} & p_plus_rise);

  assign y1 = ({16{select_b}} & b_17)
            | ({16{select_a_minus_fall}} & {a_minus_fall_17, high_0_17[0]})
            | ({16{select_a_plus_rise}} & {a_plus_rise_17, low_0_17[0]})
            | ({16{select_p_minus_two_fall}} & p_minus_two_fall)
            | ({16{select_p_plus_net}} & p_plus_net)
            | ({16{select_p_plus_two_rise}} & p_plus_two_rise);

  always_ff @(posedge clk_path) begin
    if (clear) begin
      out_valid <= 1'b0;
      out0      <= '0;
      out1      <= '0;
    end else begin
      out_valid <= valid_17;
      out0      <= y0;
      out1      <= y1;
    end
  end

endmodule
