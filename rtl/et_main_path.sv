// Envelope main path from the IQ input register to the Farrow output, stages 1 to 25.
module et_main_path #(
  parameter int CLONES_COEF     = 4,
  parameter int CLONES_SLEW     = 2,
  parameter int CLONES_TAP      = 5,
  parameter int CLONES_SHIFT    = 14,
  parameter int CLONES_FRACTION = 24,
  parameter int CLONES_GAIN     = 3,
  parameter int CLONES_BANK     = 3
) (
  input  logic               clk,
  input  logic               clk_path,
  input  logic               path_open,    // enable of the gate that makes clk_path
  input  logic               reset,
  input  logic               clear,
  input  logic               scan_en,

  input  logic               in_valid,     // stage 0
  input  logic               in_live,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,

  input  logic               load,         // high between edges A and A + 1
  input  logic [15:0]        gain,
  input  logic [15:0]        floor,
  input  logic [15:0]        rise,
  input  logic [15:0]        fall,
  input  logic [15:0]        fraction,
  input  logic [4:0]         tap,
  input  logic               shift,
  input  logic [8*18-1:0]    coef,
  input  logic               bank,

  input  logic               table_req,
  input  logic               table_write,
  input  logic               table_lane,
  input  logic               table_bank,
  input  logic [7:0]         table_entry,
  input  logic [31:0]        table_wdata,
  output logic [31:0]        table_rdata,

  output logic               out_valid,    // stage 25
  output logic [11:0]        out0,
  output logic [11:0]        out1
);

  // SETTING STROBE
  // The strobe runs down the path beside the first sample of the new
  // settings. The copy feeding stage S loads from load_stage[S].
  logic [20:2] load_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_stage <= '0;
    end else begin
      load_stage <= {load_stage[19:2], load};
    end
  end

  // CORDIC
  logic        valid_6;
  logic        live_6;
  logic [16:0] magnitude_6;

  et_cordic u_cordic (
    .clk_path      (clk_path),
    .clear         (clear),
    .in_valid      (in_valid),
    .in_live       (in_live),
    .in_i          (in_i),
    .in_q          (in_q),
    .out_valid     (valid_6),
    .out_live      (live_6),
    .out_magnitude (magnitude_6)
  );

  // GAIN
  logic        valid_8;
  logic        live_8;
  logic [16:0] sample_8;

  et_gain #(
    .CLONES (CLONES_GAIN)
  ) u_gain (
    .clk          (clk),
    .clk_path     (clk_path),
    .reset        (reset),
    .clear        (clear),
    .scan_en      (scan_en),
    .load         (load_stage[7]),
    .gain         (gain),
    .in_valid     (valid_6),
    .in_live      (live_6),
    .in_magnitude (magnitude_6),
    .out_valid    (valid_8),
    .out_live     (live_8),
    .out_sample   (sample_8)
  );

  // HALFBAND
  logic               valid_12;
  logic               live0_12;
  logic               live1_12;
  logic signed [21:0] sample0_12;
  logic [16:0]        sample1_12;

  et_halfband #(
    .CLONES (CLONES_COEF)
  ) u_halfband (
    .clk       (clk),
    .clk_path  (clk_path),
    .reset     (reset),
    .clear     (clear),
    .scan_en   (scan_en),
    .load      (load_stage[10]),
    .coef      (coef),
    .in_valid  (valid_8),
    .in_live   (live_8),
    .in_sample (sample_8),
    .out_valid (valid_12),
    .out_live0 (live0_12),
    .out_live1 (live1_12),
    .out0      (sample0_12),
    .out1      (sample1_12)
  );

  // TABLE ACCESS
  // Pins are registered at edge A, the macro takes them at A + 1 and the
  // read data is registered at A + 2.
  logic        clk_access;
  logic        access_write;
  logic        access_lane;
  logic        access_bank;
  logic [7:0]  access_entry;
  logic [31:0] access_wdata;
  logic [1:0]  access;                     // per lane, taken at the next edge
  logic        read_return;
  logic        clk_return;
  logic [31:0] access_word [2];

  et_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (table_req || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_access)
  );

  always_ff @(posedge clk_access) begin
    if (reset) begin
      access_write <= 1'b0;
      access_lane  <= 1'b0;
      access_bank  <= 1'b0;
      access_entry <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= table_write;
      access_lane  <= table_lane;
      access_bank  <= table_bank;
      access_entry <= table_entry;
      access_wdata <= table_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access      <= '0;
      read_return <= 1'b0;
    end else begin
      access[0]   <= table_req && !table_lane;
      access[1]   <= table_req && table_lane;
      read_return <= access != 2'b00 && !access_write;
    end
  end

  et_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (read_return || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_return)
  );

  always_ff @(posedge clk_return) begin
    if (reset) begin
      table_rdata <= '0;
    end else begin
      table_rdata <= access_word[access_lane];
    end
  end

  // SHAPING
  // Lane 0 is formed from the newest tap and keeps its fill bit, lane 1 is
  // the centre tap and takes the centre tap's fill bit.
  logic               valid_shaping [13:16];
  logic [15:0]        shaped_16 [2];
  logic               lane_live [2];
  logic signed [21:0] lane_sample [2];

  assign lane_live[0]   = live0_12;
  assign lane_live[1]   = live1_12;
  assign lane_sample[0] = sample0_12;
  assign lane_sample[1] = signed'({5'b00000, sample1_12});

  always_ff @(posedge clk_path) begin
    if (clear) begin
      for (int s = 13; s <= 16; s++) begin
        valid_shaping[s] <= 1'b0;
      end
    end else begin
      valid_shaping[13] <= valid_12;
      for (int s = 14; s <= 16; s++) begin
        valid_shaping[s] <= valid_shaping[s-1];
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    et_shaper #(
      .CLONES_BANK (CLONES_BANK)
    ) u_shaper (
      .clk          (clk),
      .clk_path     (clk_path),
      .reset        (reset),
      .clear        (clear),
      .scan_en      (scan_en),
      .path_open    (path_open),
      .load         (load_stage[16]),
      .floor        (floor),
      .bank         (bank),
      .in_live      (lane_live[lane]),
      .in_sample    (lane_sample[lane]),
      .access       (access[lane]),
      .access_write (access_write),
      .access_bank  (access_bank),
      .access_entry (access_entry),
      .access_wdata (access_wdata),
      .access_word  (access_word[lane]),
      .out_sample   (shaped_16[lane])
    );
  end

  // SLEW
  logic        valid_18;
  logic [15:0] slewed0_18;
  logic [15:0] slewed1_18;

  et_slew #(
    .CLONES (CLONES_SLEW)
  ) u_slew (
    .clk       (clk),
    .clk_path  (clk_path),
    .reset     (reset),
    .clear     (clear),
    .scan_en   (scan_en),
    .load      (load_stage[17]),
    .load_late (load_stage[18]),
    .rise      (rise),
    .fall      (fall),
    .in_valid  (valid_shaping[16]),
    .in0       (shaped_16[0]),
    .in1       (shaped_16[1]),
    .out_valid (valid_18),
    .out0      (slewed0_18),
    .out1      (slewed1_18)
  );

  // DELAY LINE
  logic        valid_19;
  logic [15:0] delayed0_19;
  logic [15:0] delayed1_19;

  et_delay_line #(
    .CLONES (CLONES_TAP)
  ) u_delay_line (
    .clk       (clk),
    .clk_path  (clk_path),
    .reset     (reset),
    .clear     (clear),
    .scan_en   (scan_en),
    .load      (load_stage[19]),
    .tap       (tap),
    .in_valid  (valid_18),
    .in0       (slewed0_18),
    .in1       (slewed1_18),
    .out_valid (valid_19),
    .out0      (delayed0_19),
    .out1      (delayed1_19)
  );

  // FARROW
  et_farrow #(
    .CLONES_SHIFT    (CLONES_SHIFT),
    .CLONES_FRACTION (CLONES_FRACTION)
  ) u_farrow (
    .clk       (clk),
    .clk_path  (clk_path),
    .reset     (reset),
    .clear     (clear),
    .scan_en   (scan_en),
    .load      (load_stage[20]),
    .shift     (shift),
    .fraction  (fraction),
    .in_valid  (valid_19),
    .in0       (delayed0_19),
    .in1       (delayed1_19),
    .out_valid (out_valid),
    .out0      (out0),
    .out1      (out1)
  );

endmodule
