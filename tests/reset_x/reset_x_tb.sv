module reset_x_tb;

  localparam int SETTLE_PCLK = 16;                // pclk cycles of reset before the first check
  localparam int HOLD_PCLK = 16;                  // further pclk cycles of reset, checked
  localparam int AFTER_PCLK = 100;                // pclk cycles checked after release

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #0.4521 clk = ~clk;
  always #2.0 pclk = ~pclk;

  logic rst_n = 1'b0;
  logic preset_n = 1'b0;

  // DUT
  logic        env_valid;
  logic [11:0] env_sample0;
  logic [11:0] env_sample1;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;
  logic [15:0] scan_out;

  fethiye_et dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .iq_valid    (1'b0),
    .iq_i        (16'd0),
    .iq_q        (16'd0),
    .env_valid   (env_valid),
    .env_sample0 (env_sample0),
    .env_sample1 (env_sample1),
    .fb_valid    (1'b0),
    .fb_power    (16'd0),
    .pclk        (pclk),
    .preset_n    (preset_n),
    .apb_sel     (1'b0),
    .apb_enable  (1'b0),
    .apb_write   (1'b0),
    .apb_addr    (14'd0),
    .apb_wdata   (32'd0),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // CHECKS
  bit    checking = 1'b0;
  bit    in_reset = 1'b1;
  string phase = "in reset";
  int    samples = 0;
  int    unknowns = 0;
  bit    reported [string];

  function automatic void check_output(string name, logic [11:0] value);
    samples++;
    if (!$isunknown(value)) return;
    unknowns++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("ERROR %t: %s is %0b %s", $realtime, name, value, phase);
    end
  endfunction

  // The samples read zero in reset but hold unknown data after it, until the tables are written.
  always @(negedge clk) begin
    if (checking) begin
      check_output("env_valid", 12'(env_valid));
      if (in_reset) begin
        check_output("env_sample0", env_sample0);
        check_output("env_sample1", env_sample1);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check_output("apb_ready", 12'(apb_ready));
      check_output("apb_slverr", 12'(apb_slverr));
      check_output("apb_irq", 12'(apb_irq));
    end
  end

  // SEQUENCE
  int no_reset = 0;

  // no_reset=1 leaves both resets high, 2 only rst_n and 3 only preset_n
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("no_reset=%d", no_reset));
    if (no_reset == 1 || no_reset == 2) rst_n = 1'b1;
    if (no_reset == 1 || no_reset == 3) preset_n = 1'b1;
    if (no_reset != 0) begin
      phase = "with a reset never asserted";
      $display("no_reset=%0d: rst_n %b and preset_n %b from the start", no_reset, rst_n, preset_n);
    end

    repeat (SETTLE_PCLK) @(negedge pclk);
    checking = 1'b1;
    repeat (HOLD_PCLK) @(negedge pclk);

    // release rst_n between clk edges, then preset_n a few pclk cycles later
    @(negedge clk);
    in_reset = 1'b0;
    rst_n = 1'b1;
    repeat (3) @(negedge pclk);
    preset_n = 1'b1;
    if (no_reset == 0) phase = "after release";
    repeat (AFTER_PCLK) @(negedge pclk);
    checking = 1'b0;

    if (samples == 0) begin
      $error("no output was sampled");
      $display("FAIL reset_x: nothing checked");
    end else if (unknowns != 0) begin
      $error("%0d output samples were X or Z", unknowns);
      $display("FAIL reset_x: %0d of %0d samples X or Z", unknowns, samples);
    end else begin
      $display("PASS reset_x: %0d samples, control outputs known from %0d pclk cycles into reset",
               samples, SETTLE_PCLK);
    end
    $finish;
  end

  initial begin
    #10us;
    $error("watchdog");
    $display("FAIL reset_x: no verdict after 10 us");
    $finish;
  end

endmodule
