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

  // SUMS
  // Every sum is written out as a Sklansky prefix network. Synthesis builds
  // its own adders only as fast as its estimate asks, and the rotations then
  // came out of routing with too little slack.
  function automatic logic [21:0] add(input logic [21:0] a, input logic [21:0] b, input logic carry);
    logic [21:0] p;
    logic [21:0] g;
    logic [21:0] group_p;
    logic [21:0] group_g;

    p          = a ^ b;
    g          = a & b;
    group_p    = p;
    group_g    = g;
    group_g[0] = g[0] | (p[0] & carry);

    for (int level = 0; level < 5; level++) begin
      for (int bit_index = 0; bit_index < 22; bit_index++) begin
        if (bit_index[level]) begin
          group_g[bit_index] = group_g[bit_index]
                             | (group_p[bit_index] & group_g[((bit_index >> level) << level) - 1]);
          group_p[bit_index] = group_p[bit_index] & group_p[((bit_index >> level) << level) - 1];
        end
      end
    end

    return p ^ {group_g[20:0], carry};
  endfunction

  function automatic logic [21:0] add_three(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c,
                                            input logic carry);
    return add(a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1, carry);
  endfunction

  // One rotation by 2^-distance towards Y = 0. A negative Y turns both
  // directions around, and a difference is the inverted word plus one.
  function automatic vector_t rotate(input vector_t v, input int distance);
    logic               negative;
    logic signed [21:0] shifted_x;
    logic signed [21:0] shifted_y;
    vector_t            result;

    negative  = v.y[21];
    shifted_x = v.x >>> distance;
    shifted_y = v.y >>> distance;
    result.x  = add(v.x, shifted_y ^ {22{negative}}, negative);
    result.y  = add(v.y, shifted_x ^ {22{!negative}}, !negative);
    return result;
  endfunction

  // STAGE 1  FOLD AND ROTATION 0
  // Once folded, Y is never negative, so rotation 0 always gives X = |I| + |Q|
  // and Y = min - max. The swap of the fold is not needed for either. Each
  // magnitude is the inverted word plus its sign bit, and both sign bits
  // enter the sums as carries. Both differences are formed, and the one that
  // is not positive is kept.
  logic               valid [1:5];
  logic               live [1:5];
  logic [15:0]        inverted_i;
  logic [15:0]        inverted_q;
  logic [21:0]        sum_1;
  logic [21:0]        i_less_q;
  logic [21:0]        q_less_i;
  logic [16:0]        x_1;
  logic signed [15:0] y_1;                 // never positive

  assign inverted_i = in_i ^ {16{in_i[15]}};
  assign inverted_q = in_q ^ {16{in_q[15]}};

  assign sum_1    = add_three(22'(inverted_i), 22'(inverted_q), 22'(in_i[15]), in_q[15]);
  assign i_less_q = add_three(22'(inverted_i), ~22'(inverted_q), 22'(in_i[15]), !in_q[15]);
  assign q_less_i = add_three(22'(inverted_q), ~22'(inverted_i), 22'(in_q[15]), !in_i[15]);

  always_ff @(posedge clk_path) begin
    if (clear) begin
      valid[1] <= 1'b0;
      live[1]  <= 1'b0;
      x_1      <= '0;
      y_1      <= '0;
    end else begin
      valid[1] <= in_valid;
      live[1]  <= in_live;
      x_1      <= sum_1[16:0];
      y_1      <= i_less_q[16] ? i_less_q[15:0] : q_less_i[15:0];
    end
  end

  // STAGES 2 TO 5  TWO ROTATIONS EACH
  // Both outcomes of the second rotation are formed, then chosen by the sign
  // of Y after the first, so that this late sign steers no add. After
  // rotation i, |Y| is at most X / 2^i, and X stays below 2^21, so Y is
  // cut to the widths below and held without its sign copies. X and Y are
  // even after rotation 2, and rotation 9 reads Y >>> 9 alone.
  localparam int FIRST_WIDTH [2:5] = '{22, 19, 17, 15};   // Y after rotations 1, 3, 5, 7

  logic [20:1]        x_2;
  logic signed [19:1] y_2;
  logic [20:0]        x_3;
  logic signed [17:0] y_3;
  logic [20:0]        x_4;
  logic signed [15:0] y_4;
  logic [20:0]        x_5;
  logic signed [13:9] y_5;
  vector_t            rotation_in [2:5];
  vector_t            rotation_out [2:5];

  assign rotation_in[2] = '{x: {1'b0, x_1, 4'b0000}, y: {{2{y_1[15]}}, y_1, 4'b0000}};
  assign rotation_in[3] = '{x: {1'b0, x_2, 1'b0}, y: {{2{y_2[19]}}, y_2, 1'b0}};
  assign rotation_in[4] = '{x: {1'b0, x_3}, y: {{4{y_3[17]}}, y_3}};
  assign rotation_in[5] = '{x: {1'b0, x_4}, y: {{6{y_4[15]}}, y_4}};

  for (genvar stage = 2; stage <= 5; stage++) begin : g_rotate
    localparam int SECOND = 2 * stage - 2;
    localparam int WIDTH  = FIRST_WIDTH[stage];

    vector_t rotated;
    vector_t first;
    vector_t down;
    vector_t up;

    assign rotated = rotate(rotation_in[stage], SECOND - 1);
    assign first   = '{x: rotated.x, y: 22'(signed'(rotated.y[WIDTH-1:0]))};

    assign down = '{x: add(first.x, first.y >>> SECOND, 1'b0), y: add(first.y, ~(first.x >>> SECOND), 1'b1)};
    assign up   = '{x: add(first.x, ~(first.y >>> SECOND), 1'b1), y: add(first.y, first.x >>> SECOND, 1'b0)};

    assign rotation_out[stage] = first.y[21] ? up : down;
  end

  always_ff @(posedge clk_path) begin
    if (clear) begin
      for (int stage = 2; stage <= 5; stage++) begin
        valid[stage] <= 1'b0;
        live[stage]  <= 1'b0;
      end
      x_2 <= '0;
      y_2 <= '0;
      x_3 <= '0;
      y_3 <= '0;
      x_4 <= '0;
      y_4 <= '0;
      x_5 <= '0;
      y_5 <= '0;
    end else begin
      for (int stage = 2; stage <= 5; stage++) begin
        valid[stage] <= valid[stage-1];
        live[stage]  <= live[stage-1];
      end
      x_2 <= rotation_out[2].x[20:1];
      y_2 <= rotation_out[2].y[19:1];
      x_3 <= rotation_out[3].x[20:0];
      y_3 <= rotation_out[3].y[17:0];
      x_4 <= rotation_out[4].x[20:0];
      y_4 <= rotation_out[4].y[15:0];
      x_5 <= rotation_out[5].x[20:0];
      y_5 <= rotation_out[5].y[13:9];
    end
  end

  // STAGE 6  ROTATION 9, ROUND TO M
  // The last rotation only needs X. X + 8 cut below bit 4 rounds half up,
  // and a tie, where the four low bits of X + 8 are zero, has its bit 0
  // cleared to round to even.
  logic               negative_9;
  logic signed [21:0] step_9;
  logic [21:0]        rounded;
  logic               tie;

  assign negative_9 = y_5[13];
  assign step_9     = 22'(y_5);
  assign rounded    = add_three({1'b0, x_5}, step_9 ^ {22{negative_9}}, 22'd8, negative_9);
  assign tie        = rounded[3:0] == 4'd0;

  always_ff @(posedge clk_path) begin
    if (clear) begin
      out_valid     <= 1'b0;
      out_live      <= 1'b0;
      out_magnitude <= '0;
    end else begin
      out_valid     <= valid[5];
      out_live      <= live[5];
      out_magnitude <= {rounded[20:5], rounded[4] && !tie};
    end
  end

endmodule
