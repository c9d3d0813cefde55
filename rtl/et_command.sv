// Command unit at the clk end of the channel, holding the shadow settings.
module et_command (
  input  logic              clk,
  input  logic              reset,
  input  logic              channel_reset,
  input  logic              scan_en,

  input  logic              request_toggle,
  input  logic              request_write,
  input  logic [11:0]       request_address,   // byte address bits 13:2
  input  logic [31:0]       request_wdata,
  output logic              answer_toggle,
  output logic              answer_error,
  output logic [31:0]       answer_rdata,

  input  logic              staged_enable,
  input  logic [15:0]       staged_gain,
  input  logic [15:0]       staged_floor,
  input  logic [15:0]       staged_rise,
  input  logic [15:0]       staged_fall,
  input  logic [4:0]        staged_tap,
  input  logic              staged_shift,
  input  logic [15:0]       staged_fraction,
  input  logic [8*18-1:0]   staged_coef,

  output logic              path_enable,
  output logic [15:0]       gain,
  output logic [15:0]       floor,
  output logic [15:0]       rise,
  output logic [15:0]       fall,
  output logic [4:0]        tap,
  output logic              shift,
  output logic [15:0]       fraction,
  output logic [8*18-1:0]   coef,
  output logic              load,
  output logic              bank,

  output logic              table_req,
  output logic              table_write,
  output logic              table_lane,
  output logic              table_bank,
  output logic [7:0]        table_entry,
  output logic [31:0]       table_wdata,
  input  logic [31:0]       table_rdata,

  output logic              capture_start,
  output logic              sweep_start,
  output logic              clear_done,
  output logic              buffer_req,
  output logic              buffer_select,
  output logic [7:0]        buffer_word,
  input  logic              capture_busy,
  input  logic              sweep_busy,
  input  logic              captured,
  input  logic              done,
  input  logic [5:0]        peak_lag,
  input  logic [37:0]       peak_value,
  input  logic [37:0]       before_value,
  input  logic [37:0]       after_value,
  input  logic [63:0]       buffer_rdata
);

  localparam logic [8*18-1:0] COEF_DEFAULT = {
    18'sd82424, -18'sd24902, 18'sd12213, -18'sd6357,
    18'sd3143,  -18'sd1365,  18'sd463,   -18'sd83
  };

  logic       reference_q;
  logic       answer_toggle_q;
  logic       answer_error_q;
  logic [2:0] read_wait_q;
  logic       read_spoiled_q;
  logic       read_buffer_q;
  logic       read_half_q;
  logic       load_q;
  logic [4:0] apply_wait_q;
  logic       apply_error_q;
  logic       bank_q;
  logic       reset_seen_q;
  logic       capture_refused_q;
  logic       sweep_refused_q;

  // REQUEST DETECTION
  logic request_sync;
  logic request_new;

  et_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // High in the cycle before edge A. A request that arrives during a reset
  // of this domain waits, because pclk may not have seen that reset.
  assign request_new = (request_sync != reference_q) && !channel_reset && !reset;

  always_ff @(posedge clk) begin
    if (channel_reset) begin
      reference_q <= 1'b0;
    end else if (!reset) begin
      reference_q <= request_sync;
    end
  end

  // DECODE
  // Only accesses that need this side arrive here, so the register space
  // needs no more than the write bit and the low address bits.
  logic in_registers;
  logic in_tables;
  logic in_buffers;
  logic command;

  assign in_registers = request_new && (request_address[11:10] == 2'b00);
  assign in_tables    = request_new && (request_address[11:10] == 2'b01);
  assign in_buffers   = request_new && (request_address[11:10] == 2'b10);
  assign command      = in_registers && request_write;

  // COMMANDS
  logic apply;
  logic swap;
  logic clear;
  logic capture_wanted;
  logic sweep_wanted;
  logic align_busy;
  logic capture_refuse;
  logic sweep_refuse;

  assign apply          = command && request_wdata[0];
  assign swap           = command && request_wdata[1];
  assign capture_wanted = command && request_wdata[2];
  assign sweep_wanted   = command && request_wdata[3];
  assign clear          = command && request_wdata[4];
  assign align_busy     = capture_busy || sweep_busy;

  assign capture_start  = capture_wanted && !align_busy;
  assign capture_refuse = capture_wanted && align_busy;
  // A sweep needs a complete capture in the buffers, which CAPTURED tells.
  assign sweep_start    = sweep_wanted && !align_busy && !capture_wanted && captured;
  assign sweep_refuse   = sweep_wanted && !sweep_start;
  assign clear_done     = clear || sweep_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_q            <= 1'b0;
      bank_q            <= 1'b0;
      reset_seen_q      <= 1'b1;
      capture_refused_q <= 1'b0;
      sweep_refused_q   <= 1'b0;
    end else begin
      load_q <= apply;
      if (swap) begin
        bank_q <= !bank_q;
      end
      if (apply) begin
        reset_seen_q <= 1'b0;
      end

      // A refusal in the same write as CLEAR is kept.
      if (capture_refuse) begin
        capture_refused_q <= 1'b1;
      end else if (clear) begin
        capture_refused_q <= 1'b0;
      end
      if (sweep_refuse) begin
        sweep_refused_q <= 1'b1;
      end else if (clear) begin
        sweep_refused_q <= 1'b0;
      end
    end
  end

  // SHADOW REGISTERS
  logic clk_shadow;

  et_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (apply || reset),
    .test_enable (scan_en),
    .clk_gated   (clk_shadow)
  );

  always_ff @(posedge clk_shadow) begin
    if (reset) begin
      path_enable <= 1'b1;
      gain        <= 16'd39797;
      floor       <= 16'd0;
      rise        <= 16'd65535;
      fall        <= 16'd65535;
      tap         <= 5'd0;
      shift       <= 1'b0;
      fraction    <= 16'd0;
      coef        <= COEF_DEFAULT;
    end else begin
      path_enable <= staged_enable;
      gain        <= staged_gain;
      floor       <= staged_floor;
      rise        <= staged_rise;
      fall        <= staged_fall;
      tap         <= staged_tap;
      shift       <= staged_shift;
      fraction    <= staged_fraction;
      coef        <= staged_coef;
    end
  end

  // TABLE AND BUFFER ACCESS
  // The bank is judged at edge A, so an access to the active bank is refused here.
  logic table_refuse;
  logic buffer_refuse;
  logic read_later;

  assign table_lane   = request_address[9];
  assign table_bank   = request_address[8];
  assign table_entry  = request_address[7:0];
  assign table_write  = request_write;
  assign table_wdata  = request_wdata;
  assign table_req    = in_tables && (table_bank != bank_q);
  assign table_refuse = in_tables && (table_bank == bank_q);

  assign buffer_select = request_address[9];
  assign buffer_word   = request_address[8:1];
  assign buffer_req    = in_buffers && !align_busy;
  assign buffer_refuse = in_buffers && align_busy;

  assign read_later = (table_req && !request_write) || buffer_req;

  always_ff @(posedge clk) begin
    if (channel_reset) begin
      read_wait_q <= '0;
    end else begin
      read_wait_q <= {read_wait_q[1:0], read_later};
    end
  end

  // A reset during the read spoils the data, so the answer is an error.
  always_ff @(posedge clk) begin
    if (read_later) begin
      read_buffer_q  <= in_buffers;
      read_half_q    <= request_address[0];
      read_spoiled_q <= 1'b0;
    end else if (reset) begin
      read_spoiled_q <= 1'b1;
    end
  end

  // ANSWER
  logic [31:0] status;
  logic [31:0] register_rdata;
  logic [31:0] memory_rdata;
  logic        answer_now;
  logic        answer_fire;
  logic        clk_answer;

  assign status = {23'd0, captured, path_enable, bank_q, sweep_refused_q,
                   capture_refused_q, done, sweep_busy, capture_busy, reset_seen_q};

  // Crossing reads are words 0x11 to 0x19, so four address bits are needed to keep the neighbour
  // words off STATUS and the peak words.
  always_comb begin
    case (request_address[3:0])
      4'd1:    register_rdata = status;
      4'd2:    register_rdata = {26'd0, peak_lag};
      4'd3:    register_rdata = peak_value[31:0];
      4'd6:    register_rdata = before_value[31:0];
      4'd7:    register_rdata = {26'd0, before_value[37:32]};
      4'd8:    register_rdata = after_value[31:0];
      4'd9:    register_rdata = {26'd0, after_value[37:32]};
      default: register_rdata = {26'd0, peak_value[37:32]};
    endcase
  end

  always_comb begin
    if (!read_buffer_q) begin
      memory_rdata = table_rdata;
    end else if (read_half_q) begin
      memory_rdata = buffer_rdata[63:32];
    end else begin
      memory_rdata = buffer_rdata[31:0];
    end
  end

  // An APPLY answers only at A + 26, once the strobe has passed the last copy.
  // A later APPLY could otherwise reload the shadows while the copies of the
  // late stages still wait to load this one's values.
  logic apply_done;

  assign apply_done = (apply_wait_q == 5'd1);

  always_ff @(posedge clk) begin
    if (channel_reset || reset) begin
      apply_wait_q <= '0;
    end else if (apply) begin
      apply_wait_q <= 5'd26;
    end else if (apply_wait_q != 5'd0) begin
      apply_wait_q <= apply_wait_q - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      apply_error_q <= capture_refuse || sweep_refuse;
    end
  end

  // Table and buffer reads answer at A + 3, APPLY at A + 26, the rest at A.
  assign answer_now  = request_new && !read_later && !apply;
  assign answer_fire = answer_now || read_wait_q[2] || apply_done;

  always_ff @(posedge clk) begin
    if (channel_reset) begin
      answer_toggle_q <= 1'b0;
      answer_error_q  <= 1'b0;
    end else if (answer_fire) begin
      answer_toggle_q <= !answer_toggle_q;
      answer_error_q  <= capture_refuse || sweep_refuse || table_refuse || buffer_refuse
                         || (read_wait_q[2] && read_spoiled_q)
                         || (apply_done && apply_error_q);
    end
  end

  // The answer data has no reset and its gate does not open on reset, so an
  // answer that pclk has not yet taken survives a reset of this domain.
  et_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      ((in_registers && !request_write) || read_wait_q[2]),
    .test_enable (scan_en),
    .clk_gated   (clk_answer)
  );

  always_ff @(posedge clk_answer) begin
    if (read_wait_q[2]) begin
      answer_rdata <= memory_rdata;
    end else begin
      answer_rdata <= register_rdata;
    end
  end

  // OUTPUTS
  assign answer_toggle = answer_toggle_q;
  assign answer_error  = answer_error_q;
  assign load          = load_q;
  assign bank          = bank_q;

endmodule
