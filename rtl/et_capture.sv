// Packs 1,024 envelope and feedback power samples into the capture buffers.
module et_capture (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [11:0] env_sample,
  input  logic [15:0] power_sample,
  input  logic        capture_start,
  output logic        capture_busy,
  output logic        captured,
  output logic        write,          // one word into both buffers
  output logic [7:0]  write_address,
  output logic [63:0] env_word,
  output logic [63:0] power_word
);

  logic        sampling;
  logic [1:0]  phase;                 // sample within the word
  logic        last_sample;
  logic        clk_sample;
  logic [47:0] env_packed;            // 12 bits a sample

  // CONTROL
  assign last_sample = (phase == 2'd3) && (write_address == 8'd255);

  always_ff @(posedge clk) begin
    if (reset || capture_start) begin
      phase <= 2'd0;
      write_address <= 8'd0;
    end else begin
      if (sampling) begin
        phase <= phase + 2'd1;
      end
      if (write) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sampling <= 1'b0;
      write <= 1'b0;
      capture_busy <= 1'b0;
      captured <= 1'b0;
    end else begin
      write <= sampling && (phase == 2'd3);
      if (capture_start) begin
        sampling <= 1'b1;
        capture_busy <= 1'b1;
      end else begin
        if (sampling && last_sample) begin
          sampling <= 1'b0;
        end
        if (write && (write_address == 8'd255)) begin
          capture_busy <= 1'b0;
          captured <= 1'b1;
        end
      end
    end
  end

  // SAMPLE WORDS
  et_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sampling | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_sample)
  );

  always_ff @(posedge clk_sample) begin
    if (reset) begin
      env_packed <= '0;
      power_word <= '0;
    end else begin
      env_packed <= {env_sample, env_packed[47:12]};
      power_word <= {power_sample, power_word[63:16]};
    end
  end

  assign env_word = {4'd0, env_packed[47:36], 4'd0, env_packed[35:24], 4'd0, env_packed[23:12], 4'd0, env_packed[11:0]};

endmodule
