// Shaping of one lane by table lookup, interpolation and trough floor.
module et_shaper #(
  parameter int CLONES_BANK = 3            // clones of the table's bank select
) (
  input  logic               clk,
  input  logic               clk_path,
  input  logic               reset,
  input  logic               clear,
  input  logic               scan_en,
  input  logic               path_open,    // the path's clock gate passes the next edge
  input  logic               load,         // strobe for the stage-16 copy
  input  logic [15:0]        floor,
  input  logic               bank,         // active bank

  input  logic               in_live,      // stage 12
  input  logic signed [21:0] in_sample,

  input  logic               access,       // table access port
  input  logic               access_write,
  input  logic               access_bank,
  input  logic [7:0]         access_entry,
  input  logic [31:0]        access_wdata,
  output logic [31:0]        access_word,

  output logic [15:0]        out_sample    // stage 16
);

  // FLOOR COPY
  logic        clk_copy;
  logic [15:0] floor_copy;

  et_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_copy)
  );

  always_ff @(posedge clk_copy) begin
    if (reset) begin
      floor_copy <= 16'd0;
    end else begin
      floor_copy <= floor;
    end
  end

  // STAGE 13  TABLE ADDRESS
  // The macro registers the entry itself, the fraction waits beside it.
  logic        negative;
  logic        above;
  logic [15:0] clamped;
  logic [7:0]  fraction_13;
  logic        live_13;
  logic [31:0] word;

  assign negative = in_sample[21];
  assign above    = !negative && in_sample[20:16] != 5'd0;
  assign clamped  = negative ? 16'd0 : (above ? 16'hFFFF : in_sample[15:0]);

  et_shape_table #(
    .CLONES (CLONES_BANK)
  ) u_table (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .path_open    (path_open),
    .bank         (bank),
    .read_entry   (clamped[15:8]),
    .read_word    (word),
    .access       (access),
    .access_write (access_write),
    .access_bank  (access_bank),
    .access_entry (access_entry),
    .access_wdata (access_wdata),
    .access_word  (access_word)
  );

  always_ff @(posedge clk_path) begin
    if (clear) begin
      live_13     <= 1'b0;
      fraction_13 <= '0;
    end else begin
      live_13     <= in_live;
      fraction_13 <= clamped[7:0];
    end
  end

  // STAGE 14  LEVEL AND SLOPE
  logic               live_14;
  logic [15:0]        level_14;
  logic signed [15:0] slope_14;
  logic [7:0]         fraction_14;

  always_ff @(posedge clk_path) begin
    if (clear) begin
      live_14     <= 1'b0;
      level_14    <= '0;
      slope_14    <= '0;
      fraction_14 <= '0;
    end else begin
      live_14     <= live_13;
      level_14    <= word[31:16];
      slope_14    <= word[15:0];
      fraction_14 <= fraction_13;
    end
  end

  // STAGE 15  SLOPE TIMES FRACTION
  logic signed [23:0] product;
  logic signed [15:0] truncated;
  logic [7:0]         remainder;
  logic               round_up;
  logic               live_15;
  logic [15:0]        level_15;
  logic signed [15:0] step_15;

  assign product   = 24'(slope_14) * 24'(signed'({1'b0, fraction_14}));
  assign truncated = product[23:8];
  assign remainder = product[7:0];
  assign round_up  = remainder[7] && (remainder[6:0] != 7'd0 || truncated[0]);

  always_ff @(posedge clk_path) begin
    if (clear) begin
      live_15  <= 1'b0;
      level_15 <= '0;
      step_15  <= '0;
    end else begin
      live_15  <= live_14;
      level_15 <= level_14;
      step_15  <= truncated + 16'(round_up);
    end
  end

  // STAGE 16  FLOOR AND SATURATE
  // The floor compare takes its own three-input sum so that it does not
  // wait for the level sum.
  logic [16:0]        sum;                 // only used when not below the floor
  logic signed [18:0] excess;
  logic               below_floor;

  assign sum         = {1'b0, level_15} + 17'(step_15);
  assign excess      = signed'({3'b000, level_15}) + 19'(step_15) - signed'({3'b000, floor_copy});
  assign below_floor = excess < 0;

  always_ff @(posedge clk_path) begin
    if (clear || !live_15) begin
      out_sample <= '0;
    end else if (below_floor) begin
      out_sample <= floor_copy;
    end else if (sum[16]) begin
      out_sample <= 16'hFFFF;
    end else begin
      out_sample <= sum[15:0];
    end
  end

endmodule
