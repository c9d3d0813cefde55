// Programmable delay of the slew output, 0 to 16 clocks.
module et_delay_line #(
  parameter int CLONES = 2                 // clones of the one-hot tap
) (
  input  logic        clk,
  input  logic        clk_path,
  input  logic        reset,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        load,                // strobe for the stage-19 copy
  input  logic [4:0]  tap,

  input  logic        in_valid,            // stage 18
  input  logic [15:0] in0,
  input  logic [15:0] in1,

  output logic        out_valid,           // stage 19
  output logic [15:0] out0,
  output logic [15:0] out1
);

  localparam int WIDTH = 33;               // valid and two samples

  // TAP COPY
  // Held one-hot. Output bit j takes its select from clone j * CLONES / 33.
  logic        clk_copy;
  logic [16:0] select [CLONES];
  logic [16:0] decoded;

  et_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_copy)
  );

  always_comb begin
    for (int d = 0; d <= 16; d++) begin
      decoded[d] = tap == 5'(d);
    end
  end

  always_ff @(posedge clk_copy) begin
    for (int k = 0; k < CLONES; k++) begin
      if (reset) begin
        select[k] <= 17'd1;
      end else begin
        select[k] <= decoded;
      end
    end
  end

  // LINE
  // Never gated, because a held row would give stale samples when the tap grows.
  logic [WIDTH-1:0] line [0:16];
  logic [WIDTH-1:0] held [1:16];

  assign line[0] = {in_valid, in1, in0};

  for (genvar d = 1; d <= 16; d++) begin : g_row
    assign line[d] = held[d];
  end

  always_ff @(posedge clk_path) begin
    for (int d = 1; d <= 16; d++) begin
      if (clear) begin
        held[d] <= '0;
      end else begin
        held[d] <= line[d-1];
      end
    end
  end

  // STAGE 19  SELECTED TAP
  logic [WIDTH-1:0] selected;

  for (genvar j = 0; j < WIDTH; j++) begin : g_bit
    logic [16:0] column;

    for (genvar d = 0; d <= 16; d++) begin : g_tap
      assign column[d] = line[d][j];
    end

    assign selected[j] = (column & select[j * CLONES / WIDTH]) != 17'd0;
  end

  always_ff @(posedge clk_path) begin
    if (clear) begin
      out_valid <= 1'b0;
      out1      <= '0;
      out0      <= '0;
    end else begin
      out_valid <= selected[32];
      out1      <= selected[31:16];
      out0      <= selected[15:0];
    end
  end

endmodule
