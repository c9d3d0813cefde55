// Gain correction of the magnitude.
module et_gain #(
  parameter int CLONES = 3                 // clones of the gain copy
) (
  input  logic        clk,
  input  logic        clk_path,
  input  logic        reset,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        load,                // strobe for the stage-7 copy
  input  logic [15:0] gain,

  input  logic        in_valid,            // stage 6
  input  logic        in_live,
  input  logic [16:0] in_magnitude,

  output logic        out_valid,           // stage 8
  output logic        out_live,
  output logic [16:0] out_sample
);

  // GAIN COPY
  // Each clone drives the partial products of one group of magnitude bits,
  // which keeps every bit within 16 loads.
  localparam int GROUP = (17 + CLONES - 1) / CLONES;

  logic        clk_copy;
  logic [15:0] gain_copy [CLONES];

  et_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_copy)
  );

  always_ff @(posedge clk_copy) begin
    for (int k = 0; k < CLONES; k++) begin
      if (reset) begin
        gain_copy[k] <= 16'd39797;
      end else begin
        gain_copy[k] <= gain;
      end
    end
  end

  // STAGE 7  PRODUCT AS SUM AND CARRY
  // Six levels of 3:2 counters take the 17 rows of m * G, and the rounding
  // constant 2^15 as an eighteenth, down to two words. The carry-propagate
  // add is left to stage 8.
  localparam int LEVELS = 6;
  localparam int COUNT [LEVELS + 1] = '{18, 12, 8, 6, 4, 3, 2};

  logic        valid_7;
  logic        live_7;
  logic [32:0] tree [LEVELS + 1][18];
  logic [32:0] sum_7;
  logic [32:7] carry_7;                    // zero below bit 7

  always_comb begin
    for (int row = 0; row < 18; row++) begin
      for (int level = 0; level <= LEVELS; level++) begin
        tree[level][row] = '0;
      end
    end

    for (int row = 0; row < 17; row++) begin
      tree[0][row] = 33'({16{in_magnitude[row]}} & gain_copy[row / GROUP]) << row;
    end
    tree[0][17] = 33'h8000;

    for (int level = 0; level < LEVELS; level++) begin
      for (int k = 0; k < COUNT[level] / 3; k++) begin
        tree[level+1][2*k]   = tree[level][3*k] ^ tree[level][3*k+1] ^ tree[level][3*k+2];
        tree[level+1][2*k+1] = ((tree[level][3*k] & tree[level][3*k+1])
                              | (tree[level][3*k] & tree[level][3*k+2])
                              | (tree[level][3*k+1] & tree[level][3*k+2])) << 1;
      end
      for (int k = 3 * (COUNT[level] / 3); k < COUNT[level]; k++) begin
        tree[level+1][k - COUNT[level] / 3] = tree[level][k];
      end
    end
  end

  always_ff @(posedge clk_path) begin
    if (clear) begin
      valid_7 <= 1'b0;
      live_7  <= 1'b0;
      sum_7   <= '0;
      carry_7 <= '0;
    end else begin
      valid_7 <= in_valid;
      live_7  <= in_live;
      sum_7   <= tree[LEVELS][0];
      carry_7 <= tree[LEVELS][1][32:7];
    end
  end

  // STAGE 8  SUM AND ROUND
  // The two words hold the product + 2^15, so cutting their sum below bit 16
  // rounds half up. A tie, where the low 16 bits of the sum are zero, has
  // its bit 0 cleared to round to even. The sum is written out as a Sklansky
  // prefix network, because synthesis builds its own adders only as fast as
  // its estimate asks. The gain is below one, so the result fits 17 bits.
  logic [32:0] p;
  logic [32:0] group_p;
  logic [32:0] group_g;
  logic [32:0] rounded;
  logic        tie;

  always_comb begin
    p       = sum_7 ^ {carry_7, 7'd0};
    group_p = p;
    group_g = sum_7 & {carry_7, 7'd0};

    for (int level = 0; level < 6; level++) begin
      for (int bit_index = 0; bit_index < 33; bit_index++) begin
        if (bit_index[level]) begin
          group_g[bit_index] = group_g[bit_index]
                             | (group_p[bit_index] & group_g[((bit_index >> level) << level) - 1]);
          group_p[bit_index] = group_p[bit_index] & group_p[((bit_index >> level) << level) - 1];
        end
      end
    end

    rounded = p ^ {group_g[31:0], 1'b0};
  end

  assign tie = rounded[15:0] == 16'd0;

  always_ff @(posedge clk_path) begin
    if (clear) begin
      out_valid  <= 1'b0;
      out_live   <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid  <= valid_7;
      out_live   <= live_7;
      out_sample <= {rounded[32:17], rounded[16] && !tie};
    end
  end

endmodule
