// Shift test of every scan chain in the gate-level netlist, at 100 MHz on both clocks.
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PREAMBLE = 16;                   // 0011 repeated
  localparam int PATTERN = 256;                   // pseudo-random bits after the preamble
  localparam int STREAM = PREAMBLE + PATTERN;

  // Leave through libc so that the verdict stays the last line and sets the exit code.
  import "DPI-C" function void exit(int status);

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #5.0 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // DUT
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] apb_rdata;
  logic [11:0] env_sample0;
  logic [11:0] env_sample1;
  logic        env_valid;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;

  fethiye_et dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .iq_valid    (1'b0),
    .iq_i        (16'd0),
    .iq_q        (16'd0),
    .env_valid   (env_valid),
    .env_sample0 (env_sample0),
    .env_sample1 (env_sample1),
    .fb_valid    (1'b0),
    .fb_power    (16'd0),
    .pclk        (pclk),
    .preset_n    (1'b1),
    .apb_sel     (1'b0),
    .apb_enable  (1'b0),
    .apb_write   (1'b0),
    .apb_addr    (14'd0),
    .apb_wdata   (32'd0),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // EXPECTATION
  // +skew_chain=N expects chain N one flop longer and +flip_chain=N expects its other polarity.
  // Both must fail, and the run script checks that they do.
  int expected_length [SCAN_CHAINS];
  bit expected_inverts [SCAN_CHAINS];
  int longest = 0;

  function automatic void set_expectation();
    int skew_chain = -1;
    int flip_chain = -1;
    void'($value$plusargs("skew_chain=%d", skew_chain));
    void'($value$plusargs("flip_chain=%d", flip_chain));
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      expected_length[chain] = CHAIN_LENGTH[chain] + int'(chain == skew_chain);
      expected_inverts[chain] = CHAIN_INVERTS[chain] ^ (chain == flip_chain);
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
  endfunction

  // STREAMS
  // Each chain gets its own LFSR seed, so that crossed chains show up as well as broken ones.
  bit stream [SCAN_CHAINS][];

  function automatic void make_streams(int length);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h1357 + 1);
      stream[chain] = new[length];
      for (int bit_index = 0; bit_index < length; bit_index++) begin
        if (bit_index < PREAMBLE) begin
          stream[chain][bit_index] = bit_index[1];
        end else begin
          stream[chain][bit_index] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
        end
      end
    end
  endfunction

  // SHIFT AND CHECK
  // The bit driven after falling edge k is taken at the next rising edge and shows at scan_out
  // after L rising edges, which is the falling edge k + L.
  int checks [SCAN_CHAINS];
  int errors [SCAN_CHAINS];

  initial begin
    int edges;
    int index;
    int failed;
    bit expected;
    $display("scan_shift: %0d chains, %0d preamble and %0d pattern bits each", SCAN_CHAINS, PREAMBLE,
             PATTERN);
    if (SCAN_CHAINS != $bits(scan_out)) begin
      $display("FAIL scan_shift: %0d chains listed for %0d scan outputs", SCAN_CHAINS, $bits(scan_out));
      $fflush();
      exit(1);
    end
    set_expectation();
    edges = longest + STREAM;
    make_streams(edges + 1);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) scan_in[chain] = stream[chain][0];

    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        index = edge_number - expected_length[chain];
        if (index >= 0 && index < STREAM) begin
          expected = stream[chain][index] ^ expected_inverts[chain];
          checks[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("ERROR chain %0d, bit %0d of the stream: scan_out %b, expected %b", chain, index,
                       scan_out[chain], expected);
          end
        end
        scan_in[chain] = stream[chain][edge_number];
      end
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %0d bits checked, %0d wrong", chain, expected_length[chain],
               expected_inverts[chain] ? "inverting" : "not inverting", checks[chain], errors[chain]);
      if (checks[chain] != STREAM || errors[chain] != 0) failed++;
    end
    if (failed == 0) $display("PASS scan_shift: %0d chains, %0d bits each", SCAN_CHAINS, STREAM);
    else $display("FAIL scan_shift: %0d of %0d chains failed", failed, SCAN_CHAINS);
    $fflush();
    exit(int'(failed != 0));
  end

endmodule
