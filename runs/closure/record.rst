Closure of the signed-off layout (run G)
========================================

Run F gave SIGNOFF PASS on commit 6aefb24, with hold at FF 1.2 ps short of
the 10 ps that the flow repairs to, DRC on a fifth of the die and some
reports that did not say what their figures were. This record covers the
changes made to close those points and the run that signed them off.

Run G is ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` on a clean clone
of commit 0096206, with the build folder empty at the start. It gave
SIGNOFF PASS (28 checks passed, 6 not applicable) and every own script of
``make signoff`` passed, exit 0. Its summary, the own scripts' results,
the stage, clone and clock reports, the worst paths and the pictures are
in ``runs/release_1_0``. An earlier run of the same kind on commit
dcfcfa5 (run G1) also gave SIGNOFF PASS, but two own scripts failed on it,
as described at the end.

=============================  ==============  ==============
Figure (sign-off)              Run F           Run G
=============================  ==============  ==============
Setup, worst, SS               +22.7 ps        +36.6 ps
Hold, worst, FF                +8.8 ps         +11.6 ps
Die                            18,791 um2      18,791 um2
Utilization, floorplan         54.10%          54.29%
Utilization, routed            56.5%           56.7%
Cells (own count)              49,930          50,179
SLVT share                     10.76%          11.16%
Power at SS, workload          43.2 mW         43.3 mW
Most loads on a setting copy   40 (gain)       16 (coef)
=============================  ==============  ==============

Outline in the limits
---------------------

The locked limits now carry the frozen outline as a goal, ``die_area_um2``
at most 18,791. The file was copied unchanged and ``signoff run --only
lock`` passed. The goals check of run G passed with 18,791 um2.

The gain and bank select clones below added cells, and the floorplan
script sized the die from the netlist, so the next build came out at
194.40 x 97.20 um (18,896 um2). The outline is now a setting
(``frozen_outline``) and the estimate is only printed beside it. The
utilization moved instead, from 54.10% to 54.29% at the floorplan. The
outline check of ``flow/own_checks.tcl`` also holds the die to the frozen
size.

ECO stage
---------

``flow/eco.tcl`` (``make eco``) follows routing and feeds the GDS. Its
design and its first run on run F's database are in ``runs/eco``. Two
changes followed. The sign-off timer read hold about 1 ps lower than the
router's on that run (9.7 against 10.8 ps at one end), so the stage now
repairs hold to 12 ps and still passes at 10 ps. A net that loses its
wires in the incremental route now stops the stage.

In run G the routed database missed the hold margin at FF by 0.3 ps:

=======================  ==============  ==============
Figure (router's timer)  Routed          After the ECO
=======================  ==============  ==============
Setup, SS, worst         +31.1 ps        +31.1 ps
Hold, SS, worst          +28.7 ps        +28.7 ps
Hold, FF, worst          +9.7 ps         +12.1 ps
TNS, setup and hold      0               0
Cells added              \-              53 BUFx2
Cells resized or moved   \-              0
Nets routed again        \-              106
Other wires changed      \-              0
Overflow, violations     0, 0            0, 0
=======================  ==============  ==============

The sign-off run then read +36.6 ps setup at SS and +11.6 ps hold at FF.
The worst hold path at FF before and after is in ``eco_paths.txt``. The
ECO's failure cases (``make eco-fails``) ran in run G and each stopped the
stage with its own message: a short (refused by the extraction), a
database that cannot be changed (margin missed), closed pin access (30
router violations) and a walled register (overflow).
The walled case first named a register of run F's database, which the
ECO of run G1 did not touch, so it ended in router violations rather than
overflow. The breaks now take the register with the least hold slack at
FF on the database under test.

DRC over the die
----------------

The drc check runs the deck on 40 of the die's 200 windows (9.693 um
squares, 20 by 10). The command has no option that takes every window.
``--release`` cannot be combined with ``--only``, and the release run of
run G also checked 40 windows. We ran ``signoff run
signoff/fethiye_et.toml --only drc --seed N -j 2 --out ...`` on run G's
build for seeds 1 to 23, four or more side by side, and listed the
windows of each run with ``flow/drc_windows.py``, which names each
window from the clipped layout that the run leaves and fails on a window
whose deck did not finish (seen to fail on a folder with no layouts and
on a window log without its end line).

Every run passed with 0 violations. Each also counted between 9,711 and
11,130 markers in the rules that stock blocks break too, which the check
does not judge.

=======================================  ===========  ==================
Runs                                     Draws        Windows checked
=======================================  ===========  ==================
Run G, no seed                           1            40
Run G and seeds 1 to 10                  11           151
All, with the release run and seeds      25           169
11 to 23
=======================================  ===========  ==================

Of the 31 windows that no draw took, 20 lie half or more over an SRAM,
where the GDS holds only the upper metal over a black box, and 11 lie over
cells: the two lowest windows of the west edge (0,0 and 0,1), 5,8, 7,9,
8,0, 10,8, the two windows at and above the top of the power SRAM (13,4
and 13,5), 17,0 and the two highest of the east edge (19,8 and 19,9). The
draws took one of the 24 windows over the macros 6 times in 1,000, against
about 120 for a uniform draw, so more seeds would reach the windows over
cells first. Each run's windows and the union are listed in
``drc_windows.txt``. The seeds ran on two cores each and took 24 to 29
minutes each.

Floorplan: feedback pins
------------------------

The ``fb_*`` pins sat under the power capture SRAM (x = 124.6 to 130.8 um,
with the macro at 119.3 to 136.1 um). The SRAM's pins face east into the
40 um capture channel, and the capture registers belong beside them. The
pins now enter the channel a quarter of its width east of the SRAM's pin
edge (x = 143.0 to 149.1 um). The floorplan check holds the group to the
channel, and a new break that moves ``fb_valid`` back under the SRAM is
failed by it (``make check-fails``).

The global route probe (``flow/congestion_probe.tcl``) routes each
clock-tree database under the route stage's settings and counts the guide
boxes of each port net, and of the net behind its port buffer, that lie
over an SRAM:

=============================  ==============  ==============
Probe                          Run F           Run G
=============================  ==============  ==============
fb guide boxes over SRAMs      40 (M5 to M7)   none
Overflow, M4 at 0.25           0               0
Overflow, M4 at 0.35           4 edges         0
Tightest area of the route     92%             91%
=============================  ==============  ==============

Run F's overflow at 0.35 lies near the die centre, not at the feedback
pins, so the probe does not show that the pins caused it. The M4 hot spot
of run E was at the pins, and with them gone the route stage gives M4 the
same adjustment as M5 to M7 (0.25 instead of 0.15). The route stage of
run G reports its tightest area over the power SRAM next to its pin edge,
at 91% of what detailed routing can fill, with no overflow.

The feedback input paths keep a wide margin. In run G the worst one has
+168.3 ps of setup at SS (+200.4 in run F) and +31.6 ps of hold at FF
(+14.0). The setup figure fell with the clock insertion at the capture
registers, not with the wire: the worst path's input wire now loads the
port with 0.7 fF instead of 2.0 fF. The full figures are in
``ports_and_congestion.txt``.

Port buffers at placement
-------------------------

The port buffers are now inserted before global placement, so placement,
its repair and the scan stitching see them. The scan inputs get theirs
after stitching, when they first have a load. The scan outputs get one
buffer each that drives the port alone, because a second call of the
router's port buffering would buffer the functional outputs twice.

=============================  ==============  ==============
Worst port path (placed)       Run F           Run G
=============================  ==============  ==============
iq setup SS / hold FF          +350.9 / +1.0   +330.9 / +10.5
fb setup SS / hold FF          +293.5 / +3.0   +297.3 / +11.0
APB in setup SS / hold FF      +1121.9 / -9.9  +1215.1 / +0.1
env setup SS / hold FF         +356.5 / +48.5  +386.2 / +48.7
=============================  ==============  ==============

Placed figures are on estimates with ideal clocks, in ps. The placed
database now holds the buffer delay that routing will see, and no port
path misses hold before the clock tree. The routed figures are in
``ports_and_congestion.txt``.

Setting copies and the RTL change
---------------------------------

The clone report now finds every setting copy of the main path from the
shadow registers, without a list of names. On run F's routed database it
failed on the single ``GAIN`` copy (40 loads on bit 2, four bits above
16), and each table bank select had 34 loads. Both took three clones,
which is the third RTL change after the freeze. The gain product is now
three partial products in stage 7, one for each clone and 6-bit group of
the magnitude, summed before rounding in stage 8, so the latency stays 26.
Each bank select clone drives 11 bits of the read data multiplexer. The
bench, coverage and mutants checks passed on the new RTL in run G.

=============  ==========================  ==========================
Set            Run F                       Run G
=============  ==========================  ==========================
coef           576 bits, 15 loads at most  576 bits, 16
fraction       664, 15                     664, 13
slew           159, 10                     159, 9
tap            85, 15                      85, 15
shift          14, 14                      14, 13
gain           16, 40 (fails)              48, 13
floor          32, 5                       32, 5
bank select    2 of 34, no limit           8, 13
=============  ==========================  ==========================

The bank select copies are held to the limit by commit 809358b, after run
G. That report was run on run G's database and passed
(``runs/release_1_0/clone_summary.txt``), and a new break that joins lane
0's three clones is failed by it.

Equivalence of the final netlist
--------------------------------

``make signoff`` now proves the netlist of the final database equal to
the RTL with ``scan_en`` held at 0 and the scan outputs taken off both
sides. In run G the result was ``EQUIVALENT (exit 0)`` on 496 compare
points (60 outputs, 322 SRAM pins and 114 register inputs on the RTL
side, with registers free), so the correlator products that the sign-off's
rtl check leaves to 20,000 random cycles (1,248 of 23,503 points in run G)
are covered by a proof. Fill cells are left out of the copy that is
proved. The same target on a netlist with one XOR2 made an XNOR2 ended
``NOT-EQUIVALENT (exit 1)`` at ``apb_slverr`` (``make equiv-final-fail``,
run on run F's database). The proof does not check glitches or clock
crossings, which the crossings check covers.

Reports
-------

* Clock report. The timer's skew is never register to register. In run G
  its worst pair for ``clk`` at SS is ``u_reset_bridge.reset_q``, which
  launches at 211.3 ps, against the clock pin of ``u_path_gate.u_icg``,
  the clock gate next to the root, at 38.6 ps (194.3 ps with 27 ps of
  uncertainty). The report now names both pins. The spread among the
  registers is 30.3 ps mid to mid at SS, 0.3 ps above the plan's 30 ps
  aim, and 56.7 ps from the latest late to the earliest early arrival.
* Power. Run G gives 43.3 mW at SS on the workload. The standard cells
  take 4.7 mW (1.39 sequential, 2.44 combinational, 0.87 clock tree), the
  SRAMs 18.64 mW from their Liberty, and the sign-off adds the stated
  20.0 mW on top, so power and IR drop count the SRAMs above the stated
  figures and are pessimistic. The README,
  the specification and the integration notes say so.
* Scan. Chains 0 to 14 hold 424 or 425 flops on ``clk`` and chain 15 holds
  328 on ``pclk`` (6,696 in all). No scan flop is off a chain. The six
  SRAMs and the 38 clock-gate latches are clocked cells without scan
  access. The 18 synchronizer flops are on chains, none of them last.
* The runs table has die area and utilization columns.
* The README picture is a placement view with the units coloured, the
  SRAMs named and the pin groups marked. The routed picture stays in the
  release record.

Simulator
---------

The scan shift simulation and the correlator unit test run on the team's
simulator, with the kit's cell models for the netlist. It was not seen to
fail on either step. The scan shift took 64 s in run G, against 350 s
before, and its damaged cases still fail on the chain they damage.

Run G1
------

Run G1 (commit dcfcfa5) gave SIGNOFF PASS, and two own scripts failed:

* The read-back of the hand-off views found one driver without
  parasitics. The setup repair at placement had left an inverter
  (``rebuffer170``) whose loads it had moved to another driver. Placement
  now removes every cell that drives nothing, five on this netlist.
* The walled ECO case ended in router violations, as described above.

Noticed and left
----------------

* Placement ends at -72.8 ps WNS (-0.48 ns TNS) on ideal clocks, on
  Farrow stage 21 paths from the ``digits_21`` clones, against -24.6 ps in
  run F. The clock-tree stage's repair takes setup to +28.9 ps, and the
  routed result is +31.1 ps.
* ``clk`` skew at SS is 30.3 ps, 0.3 ps above the plan's aim. No limit
  applies to it, and the clocks and slack checks pass.
* The ECO repairs to 12 ps because of the gap between the two timers,
  which was measured on one run only.
* The ECO's checks for a congestion or router report that cannot be read
  were never seen to fail, because no such report could be produced.
