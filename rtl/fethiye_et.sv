// Top of the envelope-tracking macro.
module fethiye_et (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        iq_valid,
  input  logic [15:0] iq_i,
  input  logic [15:0] iq_q,
  output logic        env_valid,
  output logic [11:0] env_sample0,
  output logic [11:0] env_sample1,
  input  logic        fb_valid,
  input  logic [15:0] fb_power,

  input  logic        pclk,
  input  logic        preset_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [13:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,   // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int LAGS = 10;

  // RESETS
  logic reset;
  logic channel_reset_clk;
  logic preset;
  logic reset_pclk;
  logic channel_reset_pclk;

  et_reset_bridge u_reset_bridge (
    .clk                (clk),
    .pclk               (pclk),
    .rst_n              (rst_n),
    .preset_n           (preset_n),
    .test_mode          (test_mode),
    .reset              (reset),
    .channel_reset_clk  (channel_reset_clk),
    .preset             (preset),
    .reset_pclk         (reset_pclk),
    .channel_reset_pclk (channel_reset_pclk)
  );

  // APB AND STAGING
  logic              staged_enable;
  logic [15:0]       staged_gain;
  logic [15:0]       staged_floor;
  logic [15:0]       staged_rise;
  logic [15:0]       staged_fall;
  logic [4:0]        staged_tap;
  logic              staged_shift;
  logic [15:0]       staged_fraction;
  logic [8*18-1:0]   staged_coef;

  logic              request_toggle;
  logic              request_write;
  logic [11:0]       request_address;
  logic [31:0]       request_wdata;
  logic              answer_toggle;
  logic              answer_error;
  logic [31:0]       answer_rdata;

  logic              done;

  et_apb_regs u_apb_regs (
    .pclk            (pclk),
    .preset          (preset),
    .reset_pclk      (reset_pclk),
    .channel_reset   (channel_reset_pclk),
    .scan_en         (scan_en),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .apb_irq         (apb_irq),
    .staged_enable   (staged_enable),
    .staged_gain     (staged_gain),
    .staged_floor    (staged_floor),
    .staged_rise     (staged_rise),
    .staged_fall     (staged_fall),
    .staged_tap      (staged_tap),
    .staged_shift    (staged_shift),
    .staged_fraction (staged_fraction),
    .staged_coef     (staged_coef),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .answer_toggle   (answer_toggle),
    .answer_error    (answer_error),
    .answer_rdata    (answer_rdata),
    .done            (done)
  );

  // COMMAND UNIT
  logic              path_enable;
  logic [15:0]       gain;
  logic [15:0]       floor;
  logic [15:0]       rise;
  logic [15:0]       fall;
  logic [4:0]        tap;
  logic              shift;
  logic [15:0]       fraction;
  logic [8*18-1:0]   coef;
  logic              load;
  logic              bank;

  logic              table_req;
  logic              table_write;
  logic              table_lane;
  logic              table_bank;
  logic [7:0]        table_entry;
  logic [31:0]       table_wdata;
  logic [31:0]       table_rdata;

  logic              capture_start;
  logic              sweep_start;
  logic              clear_done;
  logic              buffer_req;
  logic              buffer_select;
  logic [7:0]        buffer_word;
  logic              capture_busy;
  logic              sweep_busy;
  logic              captured;
  logic [5:0]        peak_lag;
  logic [37:0]       peak_value;
  logic [37:0]       before_value;
  logic [37:0]       after_value;
  logic [63:0]       buffer_rdata;

  et_command u_command (
    .clk             (clk),
    .reset           (reset),
    .channel_reset   (channel_reset_clk),
    .scan_en         (scan_en),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .answer_toggle   (answer_toggle),
    .answer_error    (answer_error),
    .answer_rdata    (answer_rdata),
    .staged_enable   (staged_enable),
    .staged_gain     (staged_gain),
    .staged_floor    (staged_floor),
    .staged_rise     (staged_rise),
    .staged_fall     (staged_fall),
    .staged_tap      (staged_tap),
    .staged_shift    (staged_shift),
    .staged_fraction (staged_fraction),
    .staged_coef     (staged_coef),
    .path_enable     (path_enable),
    .gain            (gain),
    .floor           (floor),
    .rise            (rise),
    .fall            (fall),
    .tap             (tap),
    .shift           (shift),
    .fraction        (fraction),
    .coef            (coef),
    .load            (load),
    .bank            (bank),
    .table_req       (table_req),
    .table_write     (table_write),
    .table_lane      (table_lane),
    .table_bank      (table_bank),
    .table_entry     (table_entry),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .capture_start   (capture_start),
    .sweep_start     (sweep_start),
    .clear_done      (clear_done),
    .buffer_req      (buffer_req),
    .buffer_select   (buffer_select),
    .buffer_word     (buffer_word),
    .capture_busy    (capture_busy),
    .sweep_busy      (sweep_busy),
    .captured        (captured),
    .done            (done),
    .peak_lag        (peak_lag),
    .peak_value      (peak_value),
    .before_value    (before_value),
    .after_value     (after_value),
    .buffer_rdata    (buffer_rdata)
  );

  // MAIN PATH CLOCK AND CLEAR
  // The gate stays open for one edge after a disable so that the clear lands.
  logic path_enable_q;
  logic path_open;
  logic clear;
  logic clk_path;

  always_ff @(posedge clk) begin
    path_enable_q <= reset || path_enable;
  end

  assign clear     = reset || !path_enable;
  assign path_open = path_enable || path_enable_q || reset;

  et_clock_gate u_path_gate (
    .clk         (clk),
    .enable      (path_open),
    .test_enable (scan_en),
    .clk_gated   (clk_path)
  );

  // STAGE 0
  logic              in_valid;
  logic              in_live;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;

  always_ff @(posedge clk_path) begin
    if (clear) begin
      in_valid <= 1'b0;
      in_live  <= 1'b0;
      in_i     <= '0;
      in_q     <= '0;
    end else begin
      in_valid <= iq_valid;
      in_live  <= 1'b1;
      in_i     <= iq_valid ? iq_i : '0;
      in_q     <= iq_valid ? iq_q : '0;
    end
  end

  // FEEDBACK REGISTER
  logic [15:0] power_sample;

  always_ff @(posedge clk) begin
    if (reset || !fb_valid) begin
      power_sample <= '0;
    end else begin
      power_sample <= fb_power;
    end
  end

  // STAGES 1 TO 25
  logic        out_valid;
  logic [11:0] out0;
  logic [11:0] out1;

  et_main_path u_main_path (
    .clk         (clk),
    .clk_path    (clk_path),
    .path_open   (path_open),
    .reset       (reset),
    .clear       (clear),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_live     (in_live),
    .in_i        (in_i),
    .in_q        (in_q),
    .load        (load),
    .gain        (gain),
    .floor       (floor),
    .rise        (rise),
    .fall        (fall),
    .fraction    (fraction),
    .tap         (tap),
    .shift       (shift),
    .coef        (coef),
    .bank        (bank),
    .table_req   (table_req),
    .table_write (table_write),
    .table_lane  (table_lane),
    .table_bank  (table_bank),
    .table_entry (table_entry),
    .table_wdata (table_wdata),
    .table_rdata (table_rdata),
    .out_valid   (out_valid),
    .out0        (out0),
    .out1        (out1)
  );

  // STAGE 26
  always_ff @(posedge clk_path) begin
    if (clear) begin
      env_valid   <= 1'b0;
      env_sample0 <= '0;
      env_sample1 <= '0;
    end else begin
      env_valid   <= out_valid;
      env_sample0 <= out0;
      env_sample1 <= out1;
    end
  end

  // CAPTURE AND CORRELATOR
  et_align #(
    .LAGS (LAGS)
  ) u_align (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .env_sample    (env_sample0),
    .power_sample  (power_sample),
    .capture_start (capture_start),
    .sweep_start   (sweep_start),
    .clear_done    (clear_done),
    .capture_busy  (capture_busy),
    .sweep_busy    (sweep_busy),
    .captured      (captured),
    .done          (done),
    .peak_lag      (peak_lag),
    .peak_value    (peak_value),
    .before_value  (before_value),
    .after_value   (after_value),
    .buffer_req    (buffer_req),
    .buffer_select (buffer_select),
    .buffer_word   (buffer_word),
    .buffer_rdata  (buffer_rdata)
  );

  // SCAN
  assign scan_out = '0;

endmodule
