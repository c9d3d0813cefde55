// Gain correction of the magnitude.
module et_gain (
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
  logic        clk_copy;
  logic [15:0] gain_copy;

  et_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_copy)
  );

  always_ff @(posedge clk_copy) begin
    if (reset) begin
      gain_copy <= 16'd39797;
    end else begin
      gain_copy <= gain;
    end
  end

  // STAGE 7  PRODUCT
  logic        valid_7;
  logic        live_7;
  logic [32:0] product_7;

  always_ff @(posedge clk_path) begin
    if (clear) begin
      valid_7   <= 1'b0;
      live_7    <= 1'b0;
      product_7 <= '0;
    end else begin
      valid_7   <= in_valid;
      live_7    <= in_live;
      product_7 <= 33'(in_magnitude) * 33'(gain_copy);
    end
  end

  // STAGE 8  ROUND
  // The gain is below one, so the result always fits 17 bits.
  logic [16:0] truncated;
  logic [15:0] remainder;
  logic        round_up;

  assign truncated = product_7[32:16];
  assign remainder = product_7[15:0];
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
