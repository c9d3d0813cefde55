// Magnitude of the IQ sample by ten vectoring micro-rotations.
module et_cordic (
  input  logic               clk_path,
  input  logic               clear,

  input  logic               in_valid,     // stage 0
  input  logic               in_live,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,

  output logic               out_valid,    // stage 6
  output logic               out_live,
  output logic [16:0]        out_magnitude
);

  typedef struct packed {
    logic signed [21:0] x;
    logic signed [21:0] y;
  } vector_t;

  function automatic vector_t rotate(input vector_t v, input int distance);
    vector_t result;
    if (v.y >= 0) begin
      result.x = v.x + (v.y >>> distance);
      result.y = v.y - (v.x >>> distance);
    end else begin
      result.x = v.x - (v.y >>> distance);
      result.y = v.y + (v.x >>> distance);
    end
    return result;
  endfunction

  // STAGE 1  FOLD TO THE FIRST OCTANT
  logic        valid [1:5];
  logic        live [1:5];
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [15:0] fold_x;
  logic [15:0] fold_y;

  assign magnitude_i = in_i[15] ? 16'(-in_i) : 16'(in_i);
  assign magnitude_q = in_q[15] ? 16'(-in_q) : 16'(in_q);

  always_ff @(posedge clk_path) begin
    if (clear) begin
      valid[1] <= 1'b0;
      live[1]  <= 1'b0;
      fold_x   <= '0;
      fold_y   <= '0;
    end else begin
      valid[1] <= in_valid;
      live[1]  <= in_live;
      if (magnitude_q > magnitude_i) begin
        fold_x <= magnitude_q;
        fold_y <= magnitude_i;
      end else begin
        fold_x <= magnitude_i;
        fold_y <= magnitude_q;
      end
    end
  end

  // STAGE 2  ROTATIONS 0 AND 1
  // X and Y are multiples of 8 after these two rotations, so their three
  // low bits are not held.
  vector_t            rotation_2;
  logic [20:3]        x_2;
  logic signed [21:3] y_2;

  assign rotation_2 = rotate(rotate('{x: {2'b00, fold_x, 4'b0000}, y: {2'b00, fold_y, 4'b0000}}, 0), 1);

  always_ff @(posedge clk_path) begin
    if (clear) begin
      valid[2] <= 1'b0;
      live[2]  <= 1'b0;
      x_2      <= '0;
      y_2      <= '0;
    end else begin
      valid[2] <= valid[1];
      live[2]  <= live[1];
      x_2      <= rotation_2.x[20:3];
      y_2      <= rotation_2.y[21:3];
    end
  end

  // STAGES 3 TO 5  TWO ROTATIONS EACH
  // X stays below 2^21 and is held without its sign bit.
  logic [20:0]        rotated_x [3:5];
  logic signed [21:0] rotated_y [3:5];
  vector_t            rotation_in [3:5];
  vector_t            rotation_out [3:5];

  assign rotation_in[3] = '{x: {1'b0, x_2, 3'b000}, y: {y_2, 3'b000}};

  for (genvar stage = 4; stage <= 5; stage++) begin : g_link
    assign rotation_in[stage] = '{x: {1'b0, rotated_x[stage-1]}, y: rotated_y[stage-1]};
  end

  for (genvar stage = 3; stage <= 5; stage++) begin : g_stage
    localparam int FIRST = 2 * (stage - 2);

    assign rotation_out[stage] = rotate(rotate(rotation_in[stage], FIRST), FIRST + 1);

    always_ff @(posedge clk_path) begin
      if (clear) begin
        valid[stage]     <= 1'b0;
        live[stage]      <= 1'b0;
        rotated_x[stage] <= '0;
        rotated_y[stage] <= '0;
      end else begin
        valid[stage]     <= valid[stage-1];
        live[stage]      <= live[stage-1];
        rotated_x[stage] <= rotation_out[stage].x[20:0];
        rotated_y[stage] <= rotation_out[stage].y;
      end
    end
  end

  // STAGE 6  ROTATIONS 8 AND 9, ROUND TO M
  // The last rotation only needs X.
  vector_t     rotation_8;
  logic [20:0] final_x;
  logic [16:0] truncated;
  logic [3:0]  remainder;
  logic        round_up;

  assign rotation_8 = rotate('{x: {1'b0, rotated_x[5]}, y: rotated_y[5]}, 8);
  assign final_x    = rotation_8.y >= 0 ? 21'(rotation_8.x + (rotation_8.y >>> 9))
                                       : 21'(rotation_8.x - (rotation_8.y >>> 9));

  assign truncated = final_x[20:4];
  assign remainder = final_x[3:0];
  assign round_up  = remainder[3] && (remainder[2:0] != 3'd0 || truncated[0]);

  always_ff @(posedge clk_path) begin
    if (clear) begin
      out_valid     <= 1'b0;
      out_live      <= 1'b0;
      out_magnitude <= '0;
    end else begin
      out_valid     <= valid[5];
      out_live      <= live[5];
      out_magnitude <= truncated + 17'(round_up);
    end
  end

endmodule
