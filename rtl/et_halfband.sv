// Halfband interpolator, 31 taps, two output lanes per input sample.
module et_halfband #(
  parameter int CLONES = 2                 // clones of the coefficient set
) (
  input  logic               clk,
  input  logic               clk_path,
  input  logic               reset,
  input  logic               clear,
  input  logic               scan_en,
  input  logic               load,         // strobe for the stage-10 copies
  input  logic [8*18-1:0]    coef,

  input  logic               in_valid,     // stage 8
  input  logic               in_live,
  input  logic [16:0]        in_sample,

  output logic               out_valid,    // stage 12, valid of x[n-7]
  output logic               out_live0,    // fill bit of x[n]
  output logic               out_live1,    // fill bit of x[n-7]
  output logic signed [21:0] out0,
  output logic [16:0]        out1
);

  localparam int GROUP = (18 + CLONES - 1) / CLONES;
  localparam int SPAN = GROUP * CLONES;

  localparam logic signed [17:0] COEF_DEFAULT [8] = '{
    -18'sd83, 18'sd463, -18'sd1365, 18'sd3143,
    -18'sd6357, 18'sd12213, -18'sd24902, 18'sd82424
  };

  // COEFFICIENT CLONES
  // Clone k multiplies bit group k of every pre-added pair, which keeps
  // each clone bit within its fanout limit.
  logic                    clk_copy;
  logic signed [17:0]      coef_clone [CLONES][8];

  et_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_copy)
  );

  always_ff @(posedge clk_copy) begin
    for (int k = 0; k < CLONES; k++) begin
      for (int j = 0; j < 8; j++) begin
        if (reset) begin
          coef_clone[k][j] <= COEF_DEFAULT[j];
        end else begin
          coef_clone[k][j] <= coef[18*j +: 18];
        end
      end
    end
  end

  // TAP LINE
  // Tap t holds x[n-t] beside x[n] in the stage-8 register. When a pair
  // reaches stage 12 its centre sample x[n-7] sits in tap 11, which is
  // therefore the stage-12 register of lane 1. Its valid and fill bits
  // run beside it, and those of lane 0 are taken from tap 1 to 4.
  logic [16:0] tap [1:15];
  logic        tap_valid [1:11];
  logic        tap_live [1:11];

  always_ff @(posedge clk_path) begin
    if (clear) begin
      for (int t = 1; t <= 15; t++) begin
        tap[t] <= '0;
      end
      for (int t = 1; t <= 11; t++) begin
        tap_valid[t] <= 1'b0;
        tap_live[t]  <= 1'b0;
      end
    end else begin
      tap[1]       <= in_sample;
      tap_valid[1] <= in_valid;
      tap_live[1]  <= in_live;
      for (int t = 2; t <= 15; t++) begin
        tap[t] <= tap[t-1];
      end
      for (int t = 2; t <= 11; t++) begin
        tap_valid[t] <= tap_valid[t-1];
        tap_live[t]  <= tap_live[t-1];
      end
    end
  end

  // STAGE 9  PRE-ADDED PAIRS
  logic [16:0] newest [8];
  logic [16:0] oldest [8];
  logic [17:0] pair_9 [8];

  assign newest[0] = in_sample;
  assign oldest[0] = tap[15];

  for (genvar j = 1; j < 8; j++) begin : g_pair
    assign newest[j] = tap[j];
    assign oldest[j] = tap[15-j];
  end

  always_ff @(posedge clk_path) begin
    if (clear) begin
      for (int j = 0; j < 8; j++) begin
        pair_9[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 8; j++) begin
        pair_9[j] <= {1'b0, newest[j]} + {1'b0, oldest[j]};
      end
    end
  end

  // STAGE 10  PRODUCTS
  // Each product is held as one part per clone group, so that the stage
  // has a short multiply and the group sum joins the partial sums.
  localparam int PART = 18 + GROUP;

  logic [GROUP-1:0]       pair_group [8][CLONES];
  logic signed [PART-1:0] part_10 [8][CLONES];

  for (genvar j = 0; j < 8; j++) begin : g_group
    logic [SPAN-1:0] pair_wide;

    assign pair_wide = SPAN'(pair_9[j]);

    for (genvar k = 0; k < CLONES; k++) begin : g_clone
      assign pair_group[j][k] = pair_wide[k*GROUP +: GROUP];
    end
  end

  always_ff @(posedge clk_path) begin
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < CLONES; k++) begin
        if (clear) begin
          part_10[j][k] <= '0;
        end else begin
          part_10[j][k] <= PART'(coef_clone[k][j]) * PART'(signed'({1'b0, pair_group[j][k]}));
        end
      end
    end
  end

  // STAGE 11  PARTIAL SUMS
  logic signed [37:0] outer;
  logic signed [37:0] inner;
  logic signed [37:0] outer_11;            // c0 to c3
  logic signed [37:0] inner_11;            // c4 to c7

  // The rounding half (2^16) enters the outer sum here, so that stage 12
  // rounds with one add and no increment.
  always_comb begin
    outer = 38'sd65536;
    inner = '0;
    for (int k = 0; k < CLONES; k++) begin
      for (int j = 0; j < 4; j++) begin
        outer = outer + (38'(part_10[j][k]) <<< (k * GROUP));
        inner = inner + (38'(part_10[j+4][k]) <<< (k * GROUP));
      end
    end
  end

  always_ff @(posedge clk_path) begin
    if (clear) begin
      outer_11 <= '0;
      inner_11 <= '0;
    end else begin
      outer_11 <= outer;
      inner_11 <= inner;
    end
  end

  // STAGE 12  ROUND E0, CENTRE TAP E1
  // With the half already added, the floor of the total is the rounded
  // value except at a tie, where its odd lowest bit is cleared.
  logic signed [38:0] total;
  logic signed [21:0] truncated;
  logic               tie;

  assign total     = 39'(outer_11) + 39'(inner_11);
  assign truncated = total[38:17];
  assign tie       = total[16:0] == 17'd0;

  always_ff @(posedge clk_path) begin
    if (clear) begin
      out0 <= '0;
    end else begin
      out0 <= {truncated[21:1], truncated[0] && !tie};
    end
  end

  assign out_valid = tap_valid[11];
  assign out_live0 = tap_live[4];
  assign out_live1 = tap_live[11];
  assign out1      = tap[11];

endmodule
