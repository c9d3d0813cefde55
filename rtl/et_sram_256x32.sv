// Shaping table memory, 256 words of 32 bits.
// The macro's clock passes a gate of its own, enabled exactly when the macro is, so that it sees
// no edge while disabled. The macro's Liberty charges its clock pin on every edge, whether ce_in
// is high or not. ce_in stays connected.
module et_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic clk_macro;

  et_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce_in),
    .test_enable (scan_en),
    .clk_gated   (clk_macro)
  );

  fakeram7_256x32 u_macro (
    .clk     (clk_macro),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
