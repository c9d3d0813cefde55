`timescale 1ns/1ps

package et_sram_watch;
  int      srams = 0;           // SRAM macros watched
  int      reported = 0;        // macros whose edge count is printed
  int      low_edges = 0;       // edges that reached a macro with ce_in low
  string   first_low = "";
  real     first_low_ns = 0.0;
  int      unpaired = 0;        // table banks whose other bank was not found
  int      in_step_edges = 0;   // second and later edges in a row taken by both banks of a table
  string   first_in_step = "";
  real     first_in_step_ns = 0.0;
  realtime edge_now[string];    // last edge of each table bank
  realtime edge_before[string]; // the edge before it
  int      shared[string];      // edges taken by both banks of a table
  int      in_step[string];
endpackage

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

// SRAM CLOCK GATES
// An SRAM's gate must pass an edge only in a cycle where the macro is enabled. ce_in changes in
// the same time step as the edge that loads it, so each edge is judged by the value ce_in held at
// the end of the previous time step, whichever order the simulator runs the two processes in.
//
// A shaping table reads its active bank on every edge of the running path, and clocks the other
// bank only for a table access, which never comes on two edges in a row. Both banks of a table
// may therefore share an edge, but never two in a row with no edge of either bank between them.
// This catches an idle bank that is read along with the path, which neither port nor rest window
// shows. The banks are paired by name (g_bank[0] and g_bank[1]), which the final netlist keeps.
module et_sram_monitor #(
  parameter bit TABLE = 0
) (
  input logic clk,
  input logic ce_in
);

  int      edges = 0;
  int      low = 0;
  bit      ce_seen = 0;           // ce_in has changed once, so ce_last holds its value
  logic    ce_last = 1'b0;
  logic    ce_before_step = 1'b0;
  realtime ce_changed_ns = -1.0;
  string   macro = $sformatf("%m");
  string   partner = "";
  string   table_name = "";
  bit      first_bank = 0;

  // named after the macro instance, one level up
  initial begin
    for (int index = macro.len() - 1; index > 0; index--)
      if (macro[index] == ".") begin
        macro = macro.substr(0, index - 1);
        break;
      end
    et_sram_watch::srams++;

    if (TABLE) begin
      for (int index = 0; index + 8 < macro.len(); index++)
        if (macro.substr(index, index + 6) == "g_bank[" && macro.substr(index + 8, index + 8) == "]") begin
          partner = macro;
          first_bank = macro.substr(index + 7, index + 7) == "0";
          partner.putc(index + 7, first_bank ? "1" : "0");
          table_name = macro.substr(0, index - 2);
        end
      et_sram_watch::edge_now[macro] = -1.0;
      et_sram_watch::edge_before[macro] = -1.0;
      if (first_bank) begin
        et_sram_watch::shared[table_name] = 0;
        et_sram_watch::in_step[table_name] = 0;
      end
    end
  end

  // The first change can only have come from the other level.
  always @(ce_in) begin
    if ($realtime != ce_changed_ns)
      ce_before_step = ce_seen ? ce_last : !ce_in;
    ce_seen = 1;
    ce_last = ce_in;
    ce_changed_ns = $realtime;
  end

  always @(posedge clk) begin
    logic enabled;
    enabled = ($realtime == ce_changed_ns) ? ce_before_step : ce_in;
    edges++;
    if (enabled !== 1'b1) begin
      low++;
      if (et_sram_watch::low_edges < 5)
        $display("ERROR at %.3f ns: SRAM %s clocked with ce_in low", $realtime, macro);
      if (et_sram_watch::low_edges == 0) begin
        et_sram_watch::first_low = macro;
        et_sram_watch::first_low_ns = $realtime;
      end
      et_sram_watch::low_edges++;
    end

    // bank pairs, judged by whichever bank of the two runs second in this time step
    if (TABLE && partner != "") begin
      et_sram_watch::edge_before[macro] = et_sram_watch::edge_now[macro];
      et_sram_watch::edge_now[macro] = $realtime;
      if (et_sram_watch::edge_now.exists(partner) && et_sram_watch::edge_now[partner] == $realtime) begin
        et_sram_watch::shared[table_name]++;
        if (et_sram_watch::edge_before[macro] >= 0.0
            && et_sram_watch::edge_before[partner] == et_sram_watch::edge_before[macro]) begin
          et_sram_watch::in_step[table_name]++;
          if (et_sram_watch::in_step_edges < 5)
            $display("ERROR at %.3f ns: both banks of %s clocked on two edges in a row", $realtime,
                     table_name);
          if (et_sram_watch::in_step_edges == 0) begin
            et_sram_watch::first_in_step = table_name;
            et_sram_watch::first_in_step_ns = $realtime;
          end
          et_sram_watch::in_step_edges++;
        end
      end
    end
  end

  // The summary is printed only on request or after a fault, because the sign-off reads the
  // bench's last line and a passing run must end on its verdict.
  final begin
    if (TABLE && !et_sram_watch::edge_now.exists(partner)) begin
      $display("ERROR: table SRAM %s has no other bank to pair with", macro);
      et_sram_watch::unpaired++;
    end
    if (low != 0 || $test$plusargs("sram_watch"))
      $display("SRAM watch: %s, %0d gated edges, %0d with ce_in low", macro, edges, low);
    if (first_bank && (et_sram_watch::in_step[table_name] != 0 || $test$plusargs("sram_watch")))
      $display("bank watch: %s, %0d edges on both banks, %0d of them in a row",
               table_name, et_sram_watch::shared[table_name], et_sram_watch::in_step[table_name]);

    et_sram_watch::reported++;
    if (et_sram_watch::reported == et_sram_watch::srams) begin
      if (et_sram_watch::low_edges != 0)
        $error("%0d gated edges reached an SRAM with ce_in low, first at %.3f ns at %s",
               et_sram_watch::low_edges, et_sram_watch::first_low_ns, et_sram_watch::first_low);
      else if (et_sram_watch::in_step_edges != 0)
        $error("%0d edges in a row on both banks of a table, first at %.3f ns at %s",
               et_sram_watch::in_step_edges, et_sram_watch::first_in_step_ns,
               et_sram_watch::first_in_step);
      else if (et_sram_watch::unpaired != 0)
        $error("%0d table SRAMs could not be paired by bank", et_sram_watch::unpaired);
    end
  end

endmodule

bind fakeram7_256x32 et_sram_monitor #(.TABLE(1)) u_sram_monitor (.clk(clk), .ce_in(ce_in));
bind fakeram_256x64 et_sram_monitor u_sram_monitor (.clk(clk), .ce_in(ce_in));
