// APB slave with the staging registers and the pclk end of the channel.
module et_apb_regs (
  input  logic              pclk,
  input  logic              preset,
  input  logic              reset_pclk,        // clk domain reset as seen in pclk
  input  logic              channel_reset,
  input  logic              scan_en,

  input  logic              apb_sel,
  input  logic              apb_enable,
  input  logic              apb_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]       apb_addr,          // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       apb_wdata,
  output logic [31:0]       apb_rdata,
  output logic              apb_ready,
  output logic              apb_slverr,
  output logic              apb_irq,

  output logic              staged_enable,
  output logic [15:0]       staged_gain,
  output logic [15:0]       staged_floor,
  output logic [15:0]       staged_rise,
  output logic [15:0]       staged_fall,
  output logic [4:0]        staged_tap,
  output logic              staged_shift,
  output logic [15:0]       staged_fraction,
  output logic [8*18-1:0]   staged_coef,

  output logic              request_toggle,
  output logic              request_write,
  output logic [11:0]       request_address,   // byte address bits 13:2
  output logic [31:0]       request_wdata,
  input  logic              answer_toggle,
  input  logic              answer_error,
  input  logic [31:0]       answer_rdata,
  input  logic              done
);

  localparam logic [23:0]     ID_FIXED = 24'h4554_01;  // block and interface version
  localparam logic [7:0]      REVISION = 8'h02;        // function revision of this base
  localparam logic [8*18-1:0] COEF_DEFAULT = {
    18'sd82424, -18'sd24902, 18'sd12213, -18'sd6357,
    18'sd3143,  -18'sd1365,  18'sd463,   -18'sd83
  };

  // FUNCTION REVISION
  logic [7:0] revision;

  et_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // Register words, byte address divided by four
  localparam int W_ID         = 0;
  localparam int W_ENABLE     = 1;
  localparam int W_GAIN       = 2;
  localparam int W_FLOOR      = 3;
  localparam int W_SLEW_RISE  = 4;
  localparam int W_SLEW_FALL  = 5;
  localparam int W_DELAY      = 6;
  localparam int W_FRACTION   = 7;
  localparam int W_HB_COEF0   = 8;
  localparam int W_COMMAND    = 16;
  localparam int W_STATUS     = 17;
  localparam int W_PEAK_HIGH  = 20;
  localparam int W_IRQ_ENABLE = 21;
  localparam int W_BEFORE_LOW = 22;
  localparam int W_AFTER_HIGH = 25;

  logic        busy_q;
  logic        ready_q;
  logic        slverr_q;
  logic        pending_q;
  logic [31:0] rdata_q;
  logic        request_toggle_q;
  logic        irq_enable_q;
  logic        irq_q;

  logic        answer_sync;
  logic        done_sync;

  // DECODE
  logic [11:0] word;
  logic        in_tables;
  logic        in_buffers;
  logic [4:0]  index;
  logic        mapped;
  logic        is_staged;
  logic        is_command;
  logic        is_readback;   // STATUS and the peak registers
  logic        is_neighbour;  // BEFORE and AFTER words
  logic        tap_too_large;
  logic        crossing;
  logic        local_ok;

  assign word         = apb_addr[13:2];
  assign index        = word[4:0];
  assign mapped       = (word[11:5] == 7'd0) && (index <= 5'(W_AFTER_HIGH));
  assign in_tables    = apb_addr[13:12] == 2'b01;
  assign in_buffers   = apb_addr[13:12] == 2'b10;

  assign is_staged     = mapped && (index >= 5'(W_ENABLE)) && (index < 5'(W_COMMAND));
  assign is_command    = mapped && (index == 5'(W_COMMAND));
  assign is_readback   = mapped && (index >= 5'(W_STATUS)) && (index <= 5'(W_PEAK_HIGH));
  assign is_neighbour  = mapped && (index >= 5'(W_BEFORE_LOW));
  assign tap_too_large = apb_wdata[4:0] > 5'd16;

  assign crossing = (is_command && apb_write)
                  || (is_readback && !apb_write)
                  || (is_neighbour && !apb_write)
                  || in_tables
                  || (in_buffers && !apb_write);

  assign local_ok = (mapped && (index == 5'(W_ID)) && !apb_write)
                  || (is_staged && !(apb_write && (index == 5'(W_DELAY)) && tap_too_large))
                  || (mapped && (index == 5'(W_IRQ_ENABLE)));

  // TRANSFER CONTROL
  logic start;
  logic channel_idle;
  logic accepted;
  logic issue;
  logic finish_now;
  logic error_now;
  logic answered;
  logic answer_end;
  logic write_local;

  assign channel_idle = answer_sync == request_toggle_q;
  assign start        = apb_sel && !busy_q;

  // A crossing access waits in setup until the channel is out of reset and
  // the previous answer is back.
  assign accepted    = start && !(crossing && !reset_pclk && (channel_reset || !channel_idle));
  assign issue       = accepted && crossing && !reset_pclk;
  assign finish_now  = accepted && !issue;
  assign error_now   = !local_ok;
  assign answered    = pending_q && channel_idle;
  assign answer_end  = pending_q && (reset_pclk || answered);
  assign write_local = finish_now && apb_write && local_ok;

  always_ff @(posedge pclk) begin
    if (preset) begin
      busy_q    <= 1'b0;
      ready_q   <= 1'b0;
      slverr_q  <= 1'b0;
      pending_q <= 1'b0;
    end else if (accepted) begin
      busy_q    <= 1'b1;
      ready_q   <= finish_now;
      slverr_q  <= finish_now && error_now;
      pending_q <= issue;
    end else if (answer_end) begin
      ready_q   <= 1'b1;
      slverr_q  <= reset_pclk || answer_error;
      pending_q <= 1'b0;
    end else if (ready_q && apb_enable) begin
      busy_q    <= 1'b0;
      ready_q   <= 1'b0;
      slverr_q  <= 1'b0;
    end
  end

  // READ DATA
  logic [31:0] local_rdata;
  logic        pclk_rdata;

  always_comb begin
    local_rdata = '0;
    case (index)
      5'(W_ID):         local_rdata = {ID_FIXED, revision};
      5'(W_ENABLE):     local_rdata[0] = staged_enable;
      5'(W_GAIN):       local_rdata[15:0] = staged_gain;
      5'(W_FLOOR):      local_rdata[15:0] = staged_floor;
      5'(W_SLEW_RISE):  local_rdata[15:0] = staged_rise;
      5'(W_SLEW_FALL):  local_rdata[15:0] = staged_fall;
      5'(W_DELAY):      local_rdata[8:0] = {staged_shift, 3'b000, staged_tap};
      5'(W_FRACTION):   local_rdata[15:0] = staged_fraction;
      5'(W_IRQ_ENABLE): local_rdata[0] = irq_enable_q;
      default: begin
        if (index[4:3] == 2'b01) begin
          local_rdata[17:0] = staged_coef[18*index[2:0] +: 18];
        end
      end
    endcase
  end

  et_clock_gate u_rdata_gate (
    .clk         (pclk),
    .enable      (finish_now || answer_end || preset),
    .test_enable (scan_en),
    .clk_gated   (pclk_rdata)
  );

  always_ff @(posedge pclk_rdata) begin
    if (preset) begin
      rdata_q <= '0;
    end else if (answer_end) begin
      rdata_q <= (request_write || reset_pclk || answer_error) ? '0 : answer_rdata;
    end else begin
      rdata_q <= (apb_write || error_now) ? '0 : local_rdata;
    end
  end

  // STAGING REGISTERS
  logic [21:0] write_word;

  always_comb begin
    write_word = '0;
    write_word[index] = write_local;
  end

  always_ff @(posedge pclk) begin
    if (preset) begin
      staged_enable <= 1'b1;
      irq_enable_q  <= 1'b0;
    end else begin
      if (write_word[W_ENABLE]) begin
        staged_enable <= apb_wdata[0];
      end
      if (write_word[W_IRQ_ENABLE]) begin
        irq_enable_q <= apb_wdata[0];
      end
    end
  end

  logic pclk_gain;
  logic pclk_floor;
  logic pclk_rise;
  logic pclk_fall;
  logic pclk_delay;
  logic pclk_fraction;

  et_clock_gate u_gain_gate (
    .clk         (pclk),
    .enable      (write_word[W_GAIN] || preset),
    .test_enable (scan_en),
    .clk_gated   (pclk_gain)
  );

  et_clock_gate u_floor_gate (
    .clk         (pclk),
    .enable      (write_word[W_FLOOR] || preset),
    .test_enable (scan_en),
    .clk_gated   (pclk_floor)
  );

  et_clock_gate u_rise_gate (
    .clk         (pclk),
    .enable      (write_word[W_SLEW_RISE] || preset),
    .test_enable (scan_en),
    .clk_gated   (pclk_rise)
  );

  et_clock_gate u_fall_gate (
    .clk         (pclk),
    .enable      (write_word[W_SLEW_FALL] || preset),
    .test_enable (scan_en),
    .clk_gated   (pclk_fall)
  );

  et_clock_gate u_delay_gate (
    .clk         (pclk),
    .enable      (write_word[W_DELAY] || preset),
    .test_enable (scan_en),
    .clk_gated   (pclk_delay)
  );

  et_clock_gate u_fraction_gate (
    .clk         (pclk),
    .enable      (write_word[W_FRACTION] || preset),
    .test_enable (scan_en),
    .clk_gated   (pclk_fraction)
  );

  always_ff @(posedge pclk_gain) begin
    staged_gain <= preset ? 16'd39797 : apb_wdata[15:0];
  end

  always_ff @(posedge pclk_floor) begin
    staged_floor <= preset ? 16'd0 : apb_wdata[15:0];
  end

  always_ff @(posedge pclk_rise) begin
    staged_rise <= preset ? 16'd65535 : apb_wdata[15:0];
  end

  always_ff @(posedge pclk_fall) begin
    staged_fall <= preset ? 16'd65535 : apb_wdata[15:0];
  end

  always_ff @(posedge pclk_delay) begin
    staged_tap   <= preset ? 5'd0 : apb_wdata[4:0];
    staged_shift <= preset ? 1'b0 : apb_wdata[8];
  end

  always_ff @(posedge pclk_fraction) begin
    staged_fraction <= preset ? 16'd0 : apb_wdata[15:0];
  end

  for (genvar j = 0; j < 8; j++) begin : g_coef
    logic        pclk_coef;
    logic [17:0] coef_q;

    et_clock_gate u_coef_gate (
      .clk         (pclk),
      .enable      (write_word[W_HB_COEF0 + j] || preset),
      .test_enable (scan_en),
      .clk_gated   (pclk_coef)
    );

    always_ff @(posedge pclk_coef) begin
      coef_q <= preset ? COEF_DEFAULT[18*j +: 18] : apb_wdata[17:0];
    end

    assign staged_coef[18*j +: 18] = coef_q;
  end

  // CHANNEL REQUEST
  // The held request has no reset and its gate does not open on reset, so it
  // cannot change while the clk side may still be reading it.
  logic pclk_request;

  et_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (issue),
    .test_enable (scan_en),
    .clk_gated   (pclk_request)
  );

  always_ff @(posedge pclk_request) begin
    request_write   <= apb_write;
    request_address <= word;
    request_wdata   <= apb_wdata;
  end

  always_ff @(posedge pclk) begin
    if (channel_reset) begin
      request_toggle_q <= 1'b0;
    end else if (issue) begin
      request_toggle_q <= !request_toggle_q;
    end
  end

  et_sync u_answer_sync (
    .clk (pclk),
    .d   (answer_toggle),
    .q   (answer_sync)
  );

  // INTERRUPT
  et_sync u_done_sync (
    .clk (pclk),
    .d   (done),
    .q   (done_sync)
  );

  always_ff @(posedge pclk) begin
    irq_q <= !preset && irq_enable_q && done_sync;
  end

  // OUTPUTS
  assign apb_rdata      = rdata_q;
  assign apb_ready      = ready_q;
  assign apb_slverr     = slverr_q;
  assign apb_irq        = irq_q;
  assign request_toggle = request_toggle_q;

endmodule
