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
  localparam int SPAN  = GROUP * CLONES;
  localparam int PART  = GROUP + 16;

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

  // STAGE 7  PARTIAL PRODUCTS
  logic            valid_7;
  logic            live_7;
  logic [SPAN-1:0] magnitude_wide;
  logic [PART-1:0] part_7 [CLONES];

  assign magnitude_wide = SPAN'(in_magnitude);

  always_ff @(posedge clk_path) begin
    if (clear) begin
      valid_7 <= 1'b0;
      live_7  <= 1'b0;
      for (int k = 0; k < CLONES; k++) begin
        part_7[k] <= '0;
      end
    end else begin
      valid_7 <= in_valid;
      live_7  <= in_live;
      for (int k = 0; k < CLONES; k++) begin
        part_7[k] <= PART'(magnitude_wide[GROUP*k +: GROUP]) * PART'(gain_copy[k]);
      end
    end
  end

  // STAGE 8  SUM AND ROUND
  // The gain is below one, so the result always fits 17 bits.
  logic [32:0] product;
  logic [16:0] truncated;
  logic [15:0] remainder;
  logic        round_up;

  always_comb begin
    product = '0;
    for (int k = 0; k < CLONES; k++) begin
      product = product + (33'(part_7[k]) << (GROUP * k));
    end
  end

  assign truncated = product[32:16];
  assign remainder = product[15:0];
  assign round_up  = remainder[15] && (remainder[14:0] != 15'd0 || truncated[0]);

  always_ff @(posedge clk_path) begin
    if (clear) begin
      out_valid  <= 1'b0;
      out_live   <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid  <= valid_7;
      out_live   <= live_7;
      out_sample <= truncated + 17'(round_up);
    end
  end

endmodule
