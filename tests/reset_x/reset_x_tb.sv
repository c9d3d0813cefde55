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

  // APB
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [13:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;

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
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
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

  // Once IRQ_ENABLE is set, apb_irq shows the DONE flag, which must read 0.
  bit irq_enabled = 1'b0;
  int irq_errors = 0;

  always @(negedge pclk) begin
    if (checking) begin
      check_output("apb_ready", 12'(apb_ready));
      check_output("apb_slverr", 12'(apb_slverr));
      check_output("apb_irq", 12'(apb_irq));
      if (irq_enabled && apb_irq !== 1'b0) begin
        if (irq_errors == 0)
          $display("ERROR %t: apb_irq is %b with IRQ_ENABLE set and no sweep run", $realtime,
                   apb_irq);
        irq_errors++;
      end
    end
  end

  // one APB write, inputs changed at the falling edge
  task automatic apb_write_word(input logic [13:0] address, input logic [31:0] data);
    int waits = 0;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_write = 1'b1;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    while (apb_ready !== 1'b1 && waits < 20) begin
      @(negedge pclk);
      waits++;
    end
    if (apb_ready !== 1'b1 || apb_slverr !== 1'b0) begin
      $display("ERROR %t: write of 0x%04h ended with ready %b and slverr %b", $realtime,
               address, apb_ready, apb_slverr);
      irq_errors++;
    end
    @(posedge pclk);
    #0.5;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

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
    repeat (8) @(negedge pclk);

    // IRQ_ENABLE set, then DONE seen through the synchronizer
    apb_write_word(14'h0054, 32'h1);
    repeat (3) @(negedge pclk);
    irq_enabled = 1'b1;
    repeat (AFTER_PCLK) @(negedge pclk);
    checking = 1'b0;

    if (samples == 0) begin
      $error("no output was sampled");
      $display("FAIL reset_x: nothing checked");
    end else if (unknowns != 0) begin
      $error("%0d output samples were X or Z", unknowns);
      $display("FAIL reset_x: %0d of %0d samples X or Z", unknowns, samples);
    end else if (irq_errors != 0) begin
      $error("apb_irq not low with IRQ_ENABLE set");
      $display("FAIL reset_x: %0d cycles of apb_irq not low with IRQ_ENABLE set", irq_errors);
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
