Release 1.1 (run H)
===================

Release 1.1 is the layout of run H, built from commit 2c024b5. It changes
the supply grid, the sign-off's drop bar and the records. The RTL, the
testbench, the constraints, the floorplan, the pins and the outline are
those of release 1.0.

Cause
-----

A clean rebuild of release 1.0's layout (commit 536f940, whose flow inputs
equal those of 0096206) and ``signoff run --only ir -j 7`` on it gave the
same drop as run G, 7.47 mV on ``VDD`` and 18.34 mV on ``VSS``, in 11 min
46 s. The ir check's own files (``ir/VDD.voltage.csv``,
``ir/VSS.voltage.csv`` and the ``current.csv`` of each rail) name these
points. The analysis takes each SRAM as one node at its centre.

====  ========  =====================================================
Rail  Drop      Where
====  ========  =====================================================
VSS   18.34 mV  envelope capture SRAM, ``VSS`` pin (184.40, 21.89)
VSS   7.53 mV   next worst: cells under table SRAM lane 1 bank 0's
                north end (94.3, 94.0)
VDD   7.47 mV   table SRAM lane 1 bank 0 (87.77, 74.98)
VDD   7.31 mV   table SRAM lane 0 bank 0 (43.60, 74.98)
VDD   6.96 mV   envelope capture SRAM, ``VDD`` pin (184.40, 22.3)
====  ========  =====================================================

The current file of ``VSS`` shows the path. The SRAM's ground current
leaves its M4 stripes through its own M5 straps into the four ``VSS`` M6
straps over it (y = 3.78, 14.58, 25.38 and 36.18 um) and runs west along
them, 0.9 to 1.6 mA on each, to the first stacks under the ``VSS`` M8
straps. Those straps end at x = 178.68 um, the edge of the last ``VSS`` M9
strap, because pdngen ends an upper strap at the last strap of its net that
crosses it. An M6 strap is 0.288 um wide, 1.32 ohm a micron, and its pieces
between x = 178.6 and 184.4 um alone drop 4.4 to 5.6 mV. On ``VDD`` the M8
straps reach x = 189.48 um and a ``VDD`` M9 strap lies at x = 188.68 um,
over the same SRAM, so its ``VDD`` pin drops 6.96 mV. The abstract's
reading is confirmed: the east 15 um of the die had no ``VSS`` strap above
M6.

The maps below are drawn by ``flow/drop_map.py`` from those files (``make
drop-maps``). Each cell pin is a dot coloured by its drop from dark blue
at 0 to red at 9.45 mV (1.5%), white beyond; each SRAM is a square; the
net's M8 and M9 lines are grey; the worst point is ringed. The strip
under each map is the scale.

.. image:: drop_vss_before.png
   :width: 600

``VSS``, run G: the envelope SRAM is white (18.34 mV), and the M8 lines end
at x = 178.68 um.

.. image:: drop_vdd_before.png
   :width: 600

``VDD``, run G.

Grid design
-----------

Each idea was judged at the power grid stage with the drop probe (``make
drop-probe``), which runs the same static analysis in openroad on a
stage's DEF with the instance powers of a sign-off run. On run G's final
layout it read 7.47 and 18.34 mV, as the sign-off did. At the power grid
stage the cells are not placed, so the SRAMs set the figures.

=========================================================  ========  ========
Grid (probe at the power grid stage, run G's powers)       VDD (mV)  VSS (mV)
=========================================================  ========  ========
Run G's grid                                               7.44      18.33
M8 of both nets across the whole width                     7.44      7.32
and M9 in ``VSS``/``VDD`` pairs at 20.32 um                6.94      6.65
and M9 pairs over each SRAM's centre (11, irregular)       6.62      6.34
and M9 alternating at 10.8 um                              6.41      6.22
M9 pairs over each SRAM, two cuts a stack                  5.26      5.02
M9 pairs over each SRAM, three cuts a stack                4.76      4.49
M9 alternating at 10.8 um, three cuts a stack              4.67      4.57
Release 1.1: pairs at 10.8 um, M6 and M8 core to core,     4.81      4.57
three cuts a stack (commit 2c024b5)
=========================================================  ========  ========

The first row confirms the cause: with the M8 straps across the whole width
the envelope SRAM's ground drop fell from 18.33 to 7.32 mV, and the table
SRAMs then set both rails. Where the M9 straps stand moved the figures by
less than 1 mV. To find where the rest was lost, each layer's resistance
was set near zero in turn on the pairs-over-SRAMs grid. The single-cut
V6-M7-V7 stacks carried the largest share (6.62 to 3.34 mV on ``VDD``),
then M6 (to 4.15), M5 (4.80) and M4 (5.27); V4, V5, M8 and V8 each took
about 0.5 mV. A stack of three cuts along the M7 track, 0.08 um apart,
keeps the landing on the same track and raised the landing's length from
0.08 to 0.24 um only.

The released grid:

* M6 and M8 run from core edge to core edge for both nets. The flow draws
  them again after pdngen, since pdngen's extension to the die edge made
  the abstract writer turn the strap ends into 72 small pins on the west
  and east edges (run H0 below).
* M9 comes in ``VSS``/``VDD`` pairs, 1.6 um wide with a gap of 1.2 um, at
  a pitch of 10.8 um, 18 straps a net, from die edge to die edge. The pairs
  give both nets the same reach to every edge. A regular pitch cannot put
  the same number of straps of each net over every SRAM, since the SRAMs do
  not stand on it, so the pairs are centred on the core instead, the outer
  ones 1.86 um inside its west and east edges.
* Each V6-M7-V7 stack has three cuts.

Over every SRAM both nets now have the same number of M5 straps (4 or 8),
M8 straps (4) and stacks (32 to 36 on a table SRAM, 68 on a capture
SRAM), counted on the power grid stage's DEF.

Runs
----

* Run H0, ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` on a clean
  clone of commit 5292a88: SIGNOFF PASS, every own script passed, drop
  0.84% on ``VDD`` and 0.83% on ``VSS``. Its abstract had the 72 edge
  pins on M6 and M8, and its M9 pins ended 1.07 um inside the north and
  south edges, under the abstract's M9 obstruction, so a top strap could
  not run from one instance of a column to the other. Both were found by
  reading the grid against the requirements and fixed in 2c024b5; run H0
  is not released.
* Run H, ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` on a clean clone
  of commit 2c024b5 with an empty build folder: SIGNOFF PASS, 27 checks
  passed and 7 had nothing to judge (lock, since a clone outside the
  project's folder has no lock to compare, frozen, antenna, rebuilt,
  levels, faults, record). The make exited 0, so every own script passed,
  the drop maps and their failure cases included. ``signoff_summary.txt``
  holds the summary, ``own_checks.txt`` the own scripts' results,
  ``ir_report.txt`` the ir check's items of both runs, and
  ``worst_paths.txt``, ``stage_report.txt`` and ``clock_report.txt`` the
  sign-off's worst paths and the stage and clock reports.
  ``runs/signoff.csv`` is recorded from this run.
* ``signoff run signoff/fethiye_et.toml --release -j 7`` on run H's build,
  in a folder of its own, gave SIGNOFF PASS: 29 checks passed, the lock
  and the record among them (its 20 figures within 2% of run H's), and 5
  had nothing to judge. No item was open; the one row of
  ``signoff/pending`` is a tool row of the project's own (README, open
  items). Its summary is in ``release_summary.txt``. Its DRC draw took the
  same 40 windows as run H's.

Reproduction
------------

Release 1.2 changes this layout by a functional ECO, so its start must be
this layout exactly, not one with the same figures. We built release 1.1
three times with ``make gds views THREADS=7``, each in an empty build
folder: run H's own build (clean clone of 2c024b5), a second clean clone
of 2c024b5, and a clone of the head at 6369a4d, whose flow inputs are
those of 2c024b5 (only documents and run records differ). The SHA-256 of
the final DEF, the GDS, the final netlist (the views' netlist) and the
final database were the same in all three:

=====================================  ================================================================
File                                   SHA-256 (run H, 2c024b5 again, head 6369a4d)
=====================================  ================================================================
``build/final/fethiye_et.def``         56f3e0a50242db8f43ede1dd8f345b68c0dcf37d354fa325d4e35e3aea51d75a
``build/final/fethiye_et.gds``         3588ff0d502d6108827c412a242dd31cd4d195058bfe415d52b9b3879de9e356
``build/views/fethiye_et.v``           98666f7f63a3870439b021fc9c8e6e638644d2cb5aa256c643926be9423784e3
``build/eco/fethiye_et.odb``           c42c0ac4b2b8cb90b1f9fb32b5d54baf4cb2f1ef58d98db77a017e58abf39566
``build/synth/fethiye_et.synth.v``     cbfd18b5054c8f2208308210378977f7cf507481ee13b6eb5f49eca68045b623
=====================================  ================================================================

The flow repeats byte for byte at a fixed thread count, so release 1.2's
ECO starts from release 1.1 itself and not from a rebuild that merely
resembles it.

Before and after
----------------

Sign-off figures, from each run's ``report.json``; utilization and cells
from the own checks; stacks from the power grid stage's log.

=============================  ==============================  ===============================
Figure                         Run G (release 1.0)             Run H (release 1.1)
=============================  ==============================  ===============================
``VDD`` drop, worst point      7.47 mV (1.19%), table SRAM     5.29 mV (0.84%), cells beside
                               lane 1 bank 0 (87.77, 74.98)    the power SRAM's corner
                                                               (138.38, 42.93)
``VSS`` drop, worst point      18.34 mV (2.91%), envelope      5.24 mV (0.83%), cells beside
                               SRAM (184.40, 21.89)            the envelope SRAM's corner
                                                               (173.69, 42.66)
Worst SRAM pin                 18.34 mV (``VSS``, envelope)    4.82 mV (``VDD``, table lane 1
                                                               bank 0)
Power at SS, workload          43.33 mW                        43.33 mW
Setup, worst, SS               +36.6 ps                        +36.5 ps
Hold, worst, SS                +28.5 ps                        +29.0 ps
Hold, worst, FF                +11.6 ps (correlator)           +10.9 ps (``apb_wdata[30]``)
Utilization, routed            56.68%                          56.68%
Cells                          50,179                          50,176
Wire length M5, M6, M7 (um)    30,021, 28,167, 10,180          30,154, 28,018, 9,818
Stacks between M6 and M8       3,272, one cut each             3,582, three cuts each
M9 pins a net                  9, alternating at 21.6 um       18, in pairs at 10.8 um
M7 tracks clear                1,010                           1,010
Router violations, overflow    0, 0                            0, 0
DRC, 40 windows                clean, 11,190 markers in 11     clean, 12,581 markers in 9
                               rules not judged                rules not judged
=============================  ==============================  ===============================

The worst points of run H are no longer SRAM pins but the cells at the ends
of the rows that stop at the capture SRAMs' halos near their north
corners. The SRAM cuts the nearest M5 strap of the net there, so a row end
of up to 9.5 um hangs on its M2 rail (``VSS``: the rails carry the current
west from x = 173.5 um to the ``VSS`` M5 strap at x = 164.58 um). The SRAM
pins drop 3.9 to 4.8 mV.

.. image:: drop_vss_after.png
   :width: 600

``VSS``, run H.

.. image:: drop_vdd_after.png
   :width: 600

``VDD``, run H.

``placement.png`` and ``layout.png`` are the placement and routed pictures
of run H's final database (``make build/final/layout.png``).

Not run or left open
--------------------

* DRC is sampled: the sign-off checked 40 of the 200 windows in each run.
  With ``signoff run --only drc --seed N -j 2`` for N = 1 to 4 on run H's
  build, each in a folder of its own and each passing, five draws checked
  119 of the 200 windows with no violation (``drc_windows.txt``). Of the
  81 never drawn, 24 lie half or more over an SRAM and 57 over cells. The
  release run drew the same windows as run H.
* The stacks' three cuts and the M9 pairs passed the deck on those windows
  only. The markers in rules that stock blocks break too, which the
  sign-off does not judge, rose from 11,190 to 12,581 on the same 40
  windows (``signoff run --only drc -j 4`` on run G's rebuilt layout drew
  the windows of run H). The whole rise is in V7.M8.AUX.2, from 696 to
  2,175 markers, about three times as many, as each stack now has three
  V7 cuts. The other rules moved by 4% or less.
* No top-level grid was built, so the top's share and the feed along the
  pins (integration notes, section Supplies) are unchecked.
* Hold at FF fell from +11.6 to +10.9 ps, on an APB input, and is still
  above the flow's 10 ps margin.
