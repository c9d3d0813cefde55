// Capture buffers, alignment correlator and buffer reads for the command unit.
module et_align #(
  parameter int LAGS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [11:0] env_sample,
  input  logic [15:0] power_sample,
  input  logic        capture_start,
  input  logic        sweep_start,
  input  logic        clear_done,
  output logic        capture_busy,
  output logic        sweep_busy,
  output logic        captured,
  output logic        done,
  output logic [5:0]  peak_lag,
  output logic [37:0] peak_value,
  output logic [37:0] before_value,
  output logic [37:0] after_value,
  input  logic        buffer_req,
  input  logic        buffer_select,   // 0 envelope, 1 power
  input  logic [7:0]  buffer_word,
  output logic [63:0] buffer_rdata
);

  logic        capture_write;
  logic [7:0]  capture_address;
  logic [63:0] capture_env_word;
  logic [63:0] capture_power_word;

  logic        sweep_env_read;
  logic [7:0]  sweep_env_address;
  logic        sweep_power_read;
  logic [7:0]  sweep_power_address;

  logic        buffer_read;
  logic        buffer_read_select;
  logic [7:0]  buffer_read_word;
  logic        rdata_load;
  logic        rdata_select;
  logic        clk_rdata;

  logic        env_ce;
  logic [7:0]  env_address;
  logic [63:0] env_rd;
  logic        power_ce;
  logic [7:0]  power_address;
  logic [63:0] power_rd;

  // CAPTURE
  et_capture u_capture (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .env_sample    (env_sample),
    .power_sample  (power_sample),
    .capture_start (capture_start),
    .capture_busy  (capture_busy),
    .captured      (captured),
    .write         (capture_write),
    .write_address (capture_address),
    .env_word      (capture_env_word),
    .power_word    (capture_power_word)
  );

  // CORRELATOR
  et_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .sweep_start   (sweep_start),
    .clear_done    (clear_done),
    .sweep_busy    (sweep_busy),
    .done          (done),
    .peak_lag      (peak_lag),
    .peak_value    (peak_value),
    .before_value  (before_value),
    .after_value   (after_value),
    .env_read      (sweep_env_read),
    .env_address   (sweep_env_address),
    .env_data      ({env_rd[59:48], env_rd[43:32], env_rd[27:16], env_rd[11:0]}),
    .power_read    (sweep_power_read),
    .power_address (sweep_power_address),
    .power_data    (power_rd)
  );

  // BUFFER READ REQUESTS
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_read <= 1'b0;
      buffer_read_select <= 1'b0;
      buffer_read_word <= 8'd0;
      rdata_load <= 1'b0;
      rdata_select <= 1'b0;
    end else begin
      buffer_read <= buffer_req;
      buffer_read_select <= buffer_select;
      buffer_read_word <= buffer_word;
      rdata_load <= buffer_read;
      rdata_select <= buffer_read_select;
    end
  end

  // MEMORY PINS
  // Capture, sweep and buffer reads never overlap (the command unit refuses them while busy),
  // so the pins take a plain AND-OR of the three registered sources.
  assign env_ce = capture_write | sweep_env_read | (buffer_read & ~buffer_read_select);
  assign env_address = ({8{capture_write}} & capture_address)
                     | ({8{sweep_env_read}} & sweep_env_address)
                     | ({8{buffer_read}} & buffer_read_word);

  assign power_ce = capture_write | sweep_power_read | (buffer_read & buffer_read_select);
  assign power_address = ({8{capture_write}} & capture_address)
                       | ({8{sweep_power_read}} & sweep_power_address)
                       | ({8{buffer_read}} & buffer_read_word);

  et_sram_256x64 u_env_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (env_ce),
    .we_in   (capture_write),
    .addr_in (env_address),
    .wd_in   (capture_env_word),
    .rd_out  (env_rd)
  );

  et_sram_256x64 u_power_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (power_ce),
    .we_in   (capture_write),
    .addr_in (power_address),
    .wd_in   (capture_power_word),
    .rd_out  (power_rd)
  );

  // BUFFER READ DATA
  et_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_rdata)
  );

  always_ff @(posedge clk_rdata) begin
    if (reset) begin
      buffer_rdata <= 64'd0;
    end else begin
      buffer_rdata <= rdata_select ? power_rd : env_rd;
    end
  end

endmodule
