Release 1.2 (functional ECO on release 1.1)
============================================

Release 1.2 adds the neighbour registers BEFORE and AFTER to the alignment
correlator (Fethiye-ET interface, section Neighbour registers). It was put
into release 1.1's final database as a functional ECO. Every start cell kept
its place, and only the new logic was placed and routed.

Start
-----

The start is release 1.1's database after its timing ECO stage, built at
the head by the release run itself (``build/eco``). Its SHA-256 was
c42c0ac4...39566 for the database and 56f3e0a5...1d75a for the DEF, the
same as run H's and as the other builds in the release 1.1 record
(section Reproduction). The ECO therefore starts from release 1.1 itself.

The change
----------

Release 1.1's synthesis was run again with its choices written, and gave
release 1.1's netlist byte for byte. The patched RTL then followed 138 of
its 154 operators. Flat mapping still redrew gates far from the change, so
the two netlists were compared register by register by the equivalence
checker, with the 118 new registers and clock gates cut out. Every point was
decided, and 40 register inputs differ:

=========================================  =====  =========================================
Register                                   Pins   Why
=========================================  =====  =========================================
``u_command.answer_rdata[31:0]``           32     answer mux on four address bits, new words
``u_apb_regs.rdata_q[0]``                  1      ID revision 0x45540101
``u_apb_regs`` ``pending_q``,              5      decode of 0x058 to 0x064 as crossing
``request_toggle_q``, ``busy_q``,                 reads, writes there as errors
``ready_q``, ``slverr_q``
``u_apb_regs`` ``u_rdata_gate``,           2      their enables follow the decode
``u_request_gate``
=========================================  =====  =========================================

The patch copied 400 gates of the new netlist into the layout. A copy stops
at a net that the layout already carries with the same structure, found on
the layout's own netlist with buffers and inverter pairs looked through.

The ECO by unit
---------------

From ``eco_units.rpt`` (``flow/eco_units.py``), comparing the start's
netlist with the final one:

=====================  =====  ===========  ==================  =========  =================
Unit                   Flops  Clock gates  Gates and buffers   Gates      Nets with new
                       added  added        added               removed    pins
=====================  =====  ===========  ==================  =========  =================
Correlator             115    3            238                 0          498
Command                0      0            136                 88         170
APB registers          0      0            94                  23         173
Capture and alignment  0      0            8                   0          81
Main path              0      0            2                   0          43
Reset bridge           0      0            0                   0          8
Total                  115    3            478                 111        973
=====================  =====  ===========  ==================  =========  =================

Gates and buffers are the 400 copied gates, 72 buffers of the functional
ECO's repair and 6 hold buffers of the timing ECO stage. A gate is counted
with the unit of the registers it feeds. No start cell was resized.

The sign-off's ``[frozen]`` check against the start:

==============  =====
Figure          Value
==============  =====
cells_added     596
cells_removed   111
cells_resized   0
cells_moved     0
nets_rerouted   1,127
==============  =====

Pins, pin order, outline, placement and clock tree passed. The 111 removed
cells are the start's gates that drove nothing once their registers read the
new logic, each named under ``except``. The new registers and clock gates are
there too, as new sinks of the clock tree.

Runs
----

* Release run: ``make signoff-1-2 THREADS=7 SIGNOFF_ARGS=--record`` on a clean
  clone of commit a83e92a with an empty build folder. It built release 1.1
  to its timing ECO stage, then release 1.2, and the sign-off gave SIGNOFF
  PASS: 28 checks passed, and lock (no lock outside the project's folder),
  antenna, rebuilt, levels, faults and record had nothing to judge
  (``signoff_summary.txt``). The release 1.2 rows of ``runs/signoff.csv``
  are recorded from it.
* The own scripts of that run stopped on the view comparison, which needed
  release 1.1's views and found no rule to build them in a clone that had
  built only release 1.2. Commit 6ffd722 makes the comparison build them
  first and changes nothing else. ``make own-checks-1-2 THREADS=7`` on the
  same build then passed every script (``own_checks.txt``).
* The release run's layout equals the development build's by SHA-256:

  ================================================  ================================================================
  File                                              SHA-256
  ================================================  ================================================================
  ``build/release_1_2/final/fethiye_et.def``        c3733bc4f39eaef89cb0542e5a198477ce5a696805f4ae76d372d4e44e345892
  ``build/release_1_2/final/fethiye_et.gds``        f37a7ff0dd3e528c1f929e47aedfaca6f6ac77ce3af4e7ebcaf15c7cabf7b921
  ``build/release_1_2/views/fethiye_et.v``          97110af9c61255c301d83e310f2c94efccaf610632a344a53fd3adb39ce18a63
  ``build/release_1_2/synth/fethiye_et.synth.v``    ccc9c002b1d1d9ee6357098f9c64490e8b6043ef7eee7931336a2e0e3d1dcd05
  ================================================  ================================================================

* ``signoff run signoff/fethiye_et_1_2.toml --release -j 7`` on the same
  build, from the project's folder, gave SIGNOFF PASS: 30 checks passed, the
  lock and the record among them (its 20 figures within 2% of the release
  run's), and antenna, rebuilt, levels and faults had nothing to judge.
  Nothing was open (``release_summary.txt``).
* DRC draws with ``--only drc --seed N`` for N = 8, 9, 10, 21 and 24 on the
  same build (see DRC).

Before and after
----------------

Run H is release 1.1. Release 1.2's figures are from its release run (see
Runs).

========================================  =====================  =====================
Figure                                    Run H (release 1.1)    Release 1.2
========================================  =====================  =====================
Setup at SS                               +36.5 ps               +36.5 ps
Hold at SS / FF                           +29.0 / +10.9 ps       +28.9 / +11.3 ps
Drop ``VDD`` / ``VSS``                    5.29 / 5.24 mV         5.29 / 5.24 mV
                                          (0.84 / 0.83%)         (0.84 / 0.83%)
Power at SS (workload)                    43.33 mW               43.36 mW
Utilization as routed                     56.68%                 57.12%
Placed cells                              50,176                 50,661
Flops                                     6,696                  6,811
Scan chains                               16, 328 to 425 flops   16, 328 to 495 flops
Clone loads                               16 at most             16 at most
M7 tracks clear                           1,010                  1,010
Latency (testbench and stage report)      26                     26
Envelope rate                             2212.4 MS/s            2212.4 MS/s
Router violations, overflow               0, 0                   0, 0
DRC                                       clean, 5 draws         clean, 6 draws
========================================  =====================  =====================

The flops were stitched after the nearest start flop of their domain, so
chains 9 and 10, which pass the correlator, grew to 495 and 468 flops, and
no chain has a new last flop. Setup and the drop did not move. The new
paths into BEFORE, AFTER and the answer data are short.

.. image:: eco_cells.png
   :width: 600

Placement of release 1.2 with the ECO's gates and buffers in one colour and
its flops and clock gates in another (``flow/eco_picture.tcl``). The new
registers sit west of the power capture SRAM, beside the correlator, and
the copied decode and answer logic in the APB and command area.

Views
-----

``flow/compare_views.py`` compared the views with run H's. The abstract's
199 pins, their order, the size and the obstructions are equal, so the top
keeps release 1.1's LEF. Every Liberty arc stands in both. Most tables moved
by a few ps with the new extraction. The largest changes are at the APB
inputs that the new decode reads:

.. code-block:: text

   fethiye_et_func_SS.lib: apb_addr[4] from pclk setup_rising fall_constraint: up to +99.96 (557.91 to 657.87)
   fethiye_et_func_SS.lib: apb_addr[3] from pclk setup_rising fall_constraint: up to +62.22 (526.73 to 588.95)
   fethiye_et_func_SS.lib: apb_rdata[17] from pclk rising_edge cell_rise: up to +32.89 (238.65 to 271.54)

These stay well inside the APB budget of 2 ns of the 4 ns period.

DRC
---

The sign-off draws 40 of the die's 200 windows at random, and the seed
picks them. The functional ECO's cells lie in 23 windows
(``flow/eco_windows.tcl``). We first started ``--only drc`` with seeds 5
to 24 and stopped each run once it had cut its windows, to see which
windows each seed takes, then ran the draws of seeds 8, 9, 10, 21 and 24 in
full on the release run's build. With the release run's own draw, these six
checked 134 windows with no violation, and every one of the 23 windows at
least once (``drc_windows.txt`` lists each draw and, for each ECO window,
the draws that checked it). The markers in rules that stock blocks break
too, which the sign-off does not judge, were 12,682 on the release run's
windows (run H: 12,581 on its own windows). The 66 windows never drawn hold
no ECO cell.

What failed or went unchecked
-----------------------------

* ``[frozen]`` cannot keep the logic. With the new registers and gates under
  ``except``, the item failed on 153 registers, and with the 40 changed
  register inputs added it still failed on 115 start registers, one for
  each new flop, each said to differ from a new flop's output. Logic is
  therefore left out of ``keep``. The sign-off's ``equiv`` (against the
  patched netlist) and ``rtl`` (against the patched RTL) and the project's
  ``equiv-final`` cover the function.
* The first version of the patch matched nets by their names in release
  1.1's synthesized netlist. The register comparison of the final netlist
  with the patched netlist found eight APB points still different: in the
  layout, repair had moved an inverter so that the net named for the
  inverted address bit 3 carried the true bit. The patch now matches on the
  layout's own netlist, and the final netlist is equivalent.
* The checker's ``diagnosis`` section listed 37 of the 40 differing points
  in one run. The patch reads the ``points-left`` reason instead and checks
  its count; ``tests/cases/eco_release_breaks.sh`` shows the script stopping
  on a short list, an undecided point and an unknown entry.
* Testbench limits found while writing the neighbour tests: the
  specification does not say at which clock after the command edge each lag
  is compared, so reads during a sweep are checked against a consistent
  state, not one exact cycle. An AFTER taken from an idle accumulator of the
  final pass would read the same 0 as the specified value at lag 63. A
  ``clk`` reset that failed to clear BEFORE or AFTER is seen only by the
  unit test, because the reset lasts several ``clk`` edges at the pins. The
  ``pclk`` reset test allows ``apb_ready`` to end an abandoned read for up to
  three ``pclk`` cycles after ``preset_n`` falls, as release 1.1 does; the
  interface note does not state that window.
* A mutant run with seed 2 left two mutants alive, both forcing a clock
  gate of release 1.1's logic open, which changes only power. They are not
  in the new logic and the sign-off's mutant check (default seed) passed.
* The SRAM estimates, the single extraction for SS and FF and the LVS
  limits of release 1.1 still apply.
