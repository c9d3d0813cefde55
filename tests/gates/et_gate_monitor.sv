`timescale 1ns/1ps

// Counts the edges that one clock gate cell passes, into the bench's et_gate_watch package. The
// test enable must stay low, because the bench holds scan_en low.
module et_gate_monitor (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  initial et_gate_watch::gates++;

  always @(posedge GCLK) begin
    if (et_gate_watch::counting) begin
      if (et_gate_watch::passed == 0)
        et_gate_watch::first_passed = $sformatf("%m");
      et_gate_watch::passed++;
    end
    if (SE !== 1'b0) begin
      if (et_gate_watch::forced == 0) begin
        et_gate_watch::first_forced = $sformatf("%m");
        et_gate_watch::first_forced_ns = $realtime;
      end
      et_gate_watch::forced++;
    end
  end

endmodule

// EVERY CLOCK GATE CELL OF THE LIBRARY
// The layout resizes and clones the gates, so each size and threshold voltage is bound. A cell
// that the design does not use binds nothing.
`define ET_WATCH_GATES(size) \
  bind ICG``size``_ASAP7_75t_L et_gate_monitor u_gate_monitor (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK)); \
  bind ICG``size``_ASAP7_75t_R et_gate_monitor u_gate_monitor (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK)); \
  bind ICG``size``_ASAP7_75t_SL et_gate_monitor u_gate_monitor (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK)); \
  bind ICG``size``_ASAP7_75t_SRAM et_gate_monitor u_gate_monitor (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

`ET_WATCH_GATES(x1)
`ET_WATCH_GATES(x2)
`ET_WATCH_GATES(x2p67DC)
`ET_WATCH_GATES(x3)
`ET_WATCH_GATES(x4)
`ET_WATCH_GATES(x4DC)
`ET_WATCH_GATES(x5)
`ET_WATCH_GATES(x5p33DC)
`ET_WATCH_GATES(x6p67DC)
`ET_WATCH_GATES(x8DC)
