First whole sign-off runs
=========================

The first passes take the frozen-size netlist (``LAGS`` = 10) through the
clock tree, routing and the GDS merge, and run the sign-off command in
full, in both modes and at SS, TT and FF. Three whole runs decided
something.

Run A: names the netlist reader refuses
---------------------------------------

The scan enable tree and the SRAM clock buffers named every buffer the same
as the net it drives. The layout tools accept that, but the netlist that
sign-off writes from the layout cannot be read back, and every check that
reads it stopped:

.. code-block:: text

   OPEN  rtl   error run: yosys exited with 1: .../layout/final.v:203503: ERROR:
         Cannot add cell `\scan_en_tree_1_1' because a signal with the same name
         was already created
   OPEN  parasitics  fail SS: 6 of 49962 loaded nets have no or partial
         parasitics: u_align.u_env_buffer.u_macro_clock, ...

The buffers are now named ``..._buffer_...`` apart from their nets. Run A
was stopped once the cause was clear.

Run B: the first complete result
--------------------------------

Die 191.70 x 96.93 um (core 189.54 x 94.77 um), 49,571 cells after
routing. Every check ran. The real misses were four:

.. code-block:: text

   OPEN  structure  fail unread_input: 2 unread inputs not listed: apb_addr[0], apb_addr[1]
   OPEN  crossings  fail unlisted/func: 144 crossings with no [[crossing]] entry:
         u_apb_regs.g_coef[0].coef_q[9] (pclk) to u_command.coef[9] (clk)
   OPEN  ir         fail drop/VSS: 3.1989 % (at most 3), 20.2 mV at u_align.u_env_buffer.u_macro
   OPEN  record     error run: runs/signoff.csv has no row for fethiye_et

The other FAIL lines of run B were pending rows that no longer had a
failure under them. Setup slack was +22.2 ps and hold +8.4 ps, power
43.2 mW at SS on the workload, and DRC, LVS (metal traced to the cells'
pins, since ASAP7 has no LVS deck) and routing were clean.

* The two low address bits are ignored by design, since every register is a
  32-bit word; they are now listed as unread inputs with that reason.
* The coefficient staging registers were missing from the qualified
  crossing entry; they are held while the request toggle is outstanding,
  like the other staged settings.
* The drop sat at the SRAM supply pins: 20.2 mV VSS and 11.0 mV VDD at the
  envelope buffer in the south-east corner, about 12 mV at each table SRAM,
  against under 5 mV in the logic. The SRAM current enters the grid
  through the macro grid's M5 straps and the single-cut V6-M7-V7 stacks. We
  halved the macro strap pitch (4.32 to 2.16 um) and doubled the stacks
  (one every five track groups instead of ten).

The outline of run B was 2:1 in the core but 1.978:1 at the die. The
specification asks for a 2:1 outline, so the floorplan now solves for a
2:1 die with the core inside its margin.

Run C: the drop fixed, a clone miss left
-----------------------------------------

With the denser SRAM straps and stacks and the 2:1 die (192.78 x
96.39 um), every check of the sign-off command passed, the drop included
(VSS 2.55%, VDD 1.50%). The verdict still read FAIL, because the pending row
for the drop had nothing left under it:

.. code-block:: text

   FAIL  ir     fail pending/*: nothing fails under the pending row fethiye_et:ir
   SIGNOFF FAIL fethiye_et (not signed off): 27 passed; failed: ir

Of the project's own scripts, the clone report failed three sets, each count
including the clone's scan input:

.. code-block:: text

   FAIL clones_fraction: 514 clone bits, at most 17 loads (u_main_path.u_farrow.digits_22[0][24]), 5 above 16
   FAIL clones_coef: 432 clone bits, at most 18 loads (u_main_path.u_halfband.coef_clone[1][6][16]), 1 above 16
   FAIL clones_shift: 12 clone bits, at most 17 loads (u_main_path.u_farrow.shift_clone[1]), 1 above 16

The RTL was frozen by then, so the change rests on this report: 24
fraction clones, 4 coefficient clones and 14 shift clones. The function is
unchanged, and the outline grows to 193.86 x 96.93 um.

Run E: sign-off
---------------

``make signoff SIGNOFF_ARGS=--record`` from the frozen RTL with the new
clone counts:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS fethiye_et: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS clones_fraction: 664 clone bits, at most 13 loads, 0 above 16
   PASS latency: 26 register stages from the IQ input register to env_sample0, model 26

====================  ===========  ==========  ==========
Figure                Run B        Run C       Run E
====================  ===========  ==========  ==========
Die (um)              191.70 x     192.78 x    193.86 x
                      96.93        96.39       96.93
Setup slack, SS (ps)  +22.2        +29.7       +35.2
Hold slack, FF (ps)   +8.4         +9.1        +9.3
Drop, VSS             3.20%        2.55%       2.91%
Worst clone loads     not run      18          15
Verdict               FAIL         FAIL        PASS
====================  ===========  ==========  ==========

Run E's drop (2.91%, 18.3 mV) is close to the limit, because the SRAM
power is 38.6 of the 43.4 mW and the SRAMs sit at the die edges. The SRAM
timing and power rest on their typical-only Liberty and the stated
3 and 4 mW, so those figures are estimates. ASAP7 has no LVS deck, so LVS
traced the GDS metal to the cells' pins without extracting devices, and the
DRC deck ran on 40 of the die's 200 windows.

The project's own checks of run E are kept beside this record, each file
copied from the report of the script named in its first line:
``stage_report.txt`` (worst arrival of each of the 27 stages and the
latency), ``clone_summary.txt``, ``own_checks.txt`` (SLVT, outline, M7),
``clock_report.txt`` (clk skew 24.4 ps and insertion 226.9 ps at SS) and
``signoff_summary.txt`` (the sign-off command's lines). The scan shift
passed on all 16 chains (272 bits each) and the four-state reset test
passed; both failed as required on their broken inputs.

No open item remains, so ``signoff/pending`` is removed.
