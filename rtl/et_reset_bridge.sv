// Reset synchronizers for both clock domains, with a handshake between them.
module et_reset_bridge (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic preset_n,
  input  logic test_mode,
  output logic reset,                // clk domain
  output logic channel_reset_clk,    // clk end of the channel
  output logic preset,               // pclk domain
  output logic reset_pclk,           // clk domain reset as seen in pclk
  output logic channel_reset_pclk    // pclk end of the channel
);

  logic rst_n_sync;
  logic preset_n_sync;
  logic reset_q;
  logic preset_q;
  logic reset_request_q;   // crosses to pclk
  logic preset_request_q;  // crosses to clk
  logic reset_ack_q;       // crosses to clk
  logic preset_ack_q;      // crosses to pclk
  logic reset_ack;
  logic preset_ack;
  logic preset_clk;

  // CLK DOMAIN
  et_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  et_sync u_preset_sync_clk (
    .clk (clk),
    .d   (preset_request_q),
    .q   (preset_clk)
  );

  et_sync u_reset_ack_sync (
    .clk (clk),
    .d   (reset_ack_q),
    .q   (reset_ack)
  );

  // Hold the reset until pclk acknowledges the request. The request rises only
  // after the acknowledgement of an earlier reset has fallen, so a stale
  // acknowledgement never ends a new reset. The branch order lets a four-state
  // simulation leave the unknown start state.
  assign reset = !test_mode && (!rst_n_sync || (reset_q && !(reset_request_q && reset_ack)));

  always_ff @(posedge clk) begin
    reset_q      <= reset;
    preset_ack_q <= preset_clk;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_request_q <= 1'b0;
    end else if (reset_ack && !reset_request_q) begin
      reset_request_q <= 1'b0;
    end else begin
      reset_request_q <= 1'b1;
    end
  end

  // PCLK DOMAIN
  et_sync u_preset_sync (
    .clk (pclk),
    .d   (preset_n),
    .q   (preset_n_sync)
  );

  et_sync u_reset_sync_pclk (
    .clk (pclk),
    .d   (reset_request_q),
    .q   (reset_pclk)
  );

  et_sync u_preset_ack_sync (
    .clk (pclk),
    .d   (preset_ack_q),
    .q   (preset_ack)
  );

  assign preset = !test_mode && (!preset_n_sync || (preset_q && !(preset_request_q && preset_ack)));

  always_ff @(posedge pclk) begin
    preset_q    <= preset;
    reset_ack_q <= reset_pclk;
  end

  always_ff @(posedge pclk) begin
    if (!preset) begin
      preset_request_q <= 1'b0;
    end else if (preset_ack && !preset_request_q) begin
      preset_request_q <= 1'b0;
    end else begin
      preset_request_q <= 1'b1;
    end
  end

  // CHANNEL
  // Each end clears its toggles while it sees the other domain's reset, or while
  // its own reset is acknowledged, so both ends are cleared for every reset.
  // The clk end stays clear one edge after preset_clk falls, so that the
  // request toggle cleared at the same pclk edge has passed its synchronizer.
  assign channel_reset_clk  = preset_clk || preset_ack_q || reset_ack;
  assign channel_reset_pclk = reset_pclk || preset_ack;

endmodule
