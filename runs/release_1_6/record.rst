Release 1.6 (a 1228.8 MHz speed grade)
=======================================

Release 1.6 is one full-layer layout that signs off at two clocks:
904.2 ps (1105.92 MHz, ``signoff/fethiye_et.toml``) and 812 ps (the
1228.8 MHz grade, ``signoff/fethiye_et_1228.toml``), with release 1.5's
ports, pins, outline, function and latency. ``ID`` reads 0x45540102
(Fethiye-ET specification, section Speed grade).

.. image:: units.png
   :width: 600

The final placement by unit, with the six SRAMs and their clock gates (g)
marked (``flow/unit_picture.tcl`` in the release run).

Release run
-----------

* ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` on a clean clone of
  commit 5999f32 with an empty build folder, next to the project's folder
  so that ``lock`` could compare. It built release 1.6 to the GDS, ran the
  sign-off of ``fethiye_et`` and then of ``fethiye_et_1228`` beside the
  own checks, and built release 1.5 in a clone of 802c8f5 for the views
  comparison, in 46 minutes. SIGNOFF PASS in both configurations, 28
  checks passed and 6 N/A each (frozen, antenna, rebuilt, levels, faults,
  and record, which the run wrote). Every own script passed, and the make
  exited 0.
* ``signoff run signoff/fethiye_et.toml --release`` and then ``signoff
  run signoff/fethiye_et_1228.toml --release`` on the same build, at
  commit 078f26d, which adds the release run's figures to
  ``runs/signoff.csv``: SIGNOFF PASS with nothing open in both, 29 checks
  passed each (the record compared with ``runs/signoff.csv``) and 5 N/A,
  in 20 and 19 minutes.

``signoff_summary.txt`` and ``release_summary.txt`` hold the check lines of
the runs, and ``own_checks.txt`` the own scripts' result lines. A
development build at the same commit gave the same GDS (SHA-256
c8b64469...), and the DRC draws ran on it.

Trial at the grade's clock
--------------------------

Before any RTL change, release 1.5's RTL was placed and routed against the
grade's SDC, with synthesis's leakage price lowered from 0.1 to 0.01 so
that SLVT could reach the cap (21.6% after synthesis). The reports are in
``trial/``: the stage report and worst paths by class at placement (ideal
clocks, estimated wires) and after routing, the clock report, and the
sign-off's slack and power at 812 ps on the routed trial.

* Placed, two stages were short: stage 7 (gain partial products) at
  -72.5 ps and stage 8 at -6.2 ps. The worst broadcast path was a gain
  clone into stage 7 at -56.5 ps.
* Routed, with the tree built, every stage met, the tightest CORDIC
  stage 5 at +10.4 ps and halfband stage 10 at +10.9 ps. SLVT fell to
  8.3% in the repairs.
* The sign-off read +15.9 ps of setup at SS and +10.8 ps of hold at FF at
  812 ps, 47.3 mW and a drop of 1.39% ``VDD`` and 1.41% ``VSS`` over the
  window. Skew was 33.8 ps, over the 30 ps aim.

The plan's review had reckoned 19 of 27 stages short from release 1.0's
figures. With SLVT offered by synthesis and the repairs, the trial met,
but with little margin and with swings of about 20 ps from one build to
the next on unchanged logic.

RTL changes
-----------

Each change is bit-exact, keeps latency 26 and passed the locked testbench
with coverage and mutants, equivalence and the gate watch.

========  ================================================  ========================================
Unit      Path that asked for it (trial, routed)            Change
========  ================================================  ========================================
CORDIC    ``rotated_y[4]`` to ``rotated_x[5]``, +10.4 ps    rotation 0 joins the fold in stage 1,
          (stage 5), and stages 2 to 4 at +14.3 to          each later stage forms both outcomes
          +33.0 ps                                          of its second rotation, Y is cut to
                                                            its bound
Halfband  ``pair_9`` to ``part_10``, +10.9 ps (stage 10),   rounding adds the half into the sum
          stage 12 at +30.3 ps                              and clears bit 0 at a tie, so stage
                                                            12 loses its increment
Farrow    ``digits_22`` to ``h1_22``, +14.2 ps              the same rounding in stage 25, C1 and
          (stage 22), and stages 20 to 24 at +14.2 to       C0 finished in stage 21, stage 24
          +19.3 ps                                          summed in two column groups
========  ================================================  ========================================

Measured and left out, because each raised the function's area at the
floorplan over the 54% +-1 of the frozen outline:

* The gain in carry-save form (17 rows to sum and carry words in stage 7,
  one add in stage 8): stage 7 at +99.7 ps routed against +21.1 ps, but
  55.04% of the core at the floorplan. With it out the grade's netlist
  starts at 54.98%.
* Carry-save forms of halfband stage 11 and Farrow stage 24 (about 750
  cells, about +20 ps on both stages) and of the Farrow's Horner steps
  (about 1,800 cells, +4 to +6 ps on stages 21 to 23).

The slew loop (``out1`` through three compares and a one-hot select back
to ``out0`` and ``out1``) met at +17.6 ps in the routed trial and is
unchanged. The broadcast registers at placement on the final layout have
+36.8 ps at worst and 15 loads at most, so the clone counts stay.

Stage report at 812 ps
----------------------

Setup slack at SS in ps from ``flow/stage_report.tcl``: the trial placed
(ideal clocks) and routed, and release 1.6's final database placed and
after the leakage stage, with the mission's 904.2 ps beside it
(``stage.rpt``, ``stage_mission.rpt``).

=====  ===========  ===========  ===========  ===========  ============
Stage  Trial,       Trial,       1.6,         1.6, final   1.6, final
       placed       routed       placed                    at 904.2 ps
=====  ===========  ===========  ===========  ===========  ============
1      +125.7       +55.8        +98.3        +79.7        +171.9
2      +51.9        +33.0        +50.8        +29.1        +121.3
3      +45.6        +14.3        +45.8        +31.7        +123.9
4      +52.3        +21.4        +45.2        +34.2        +126.4
5      +45.5        +10.4        +45.2        +34.5        +126.7
6      +13.6        +38.4        +99.2        +75.7        +167.9
7      -72.5        +21.1        +53.3        +26.6        +118.8
8      -6.2         +54.9        +60.3        +38.3        +130.5
9      +67.0        +16.9        +79.3        +27.7        +119.9
10     +50.7        +10.9        +6.3         +27.5        +119.7
11     +43.9        +31.8        +39.4        +18.9        +111.1
12     +51.1        +30.3        +70.1        +43.9        +136.1
15     +53.8        +14.1        +42.0        +22.1        +114.3
16     +73.9        +41.3        +53.4        +34.4        +126.6
17     +25.0        +13.1        +57.0        +29.9        +122.1
18     +45.4        +17.6        +48.1        +34.6        +126.8
20     +40.7        +18.9        +36.8        +25.3        +117.5
21     +56.3        +19.3        +45.9        +19.2        +111.4
22     +69.5        +14.2        +45.0        +18.9        +111.1
23     +48.2        +16.1        +45.1        +22.5        +114.7
24     +56.4        +16.4        +52.6        +27.3        +119.5
=====  ===========  ===========  ===========  ===========  ============

Stages 0, 13, 14, 19, 25 and 26 keep over 60 ps in every column. The
worst stage moved from +10.4 to +18.9 ps. The gain is smaller than the
changes gave on their own builds, because unchanged logic moves by 10 to
30 ps between builds: synthesis builds each adder only as fast as its
estimate asks, and the repairs size for area where a path meets.

Flow
----

* Synthesis prices leakage at 0.01 (``tools/synth.tcl``). At 0 it put more
  than 28% in SLVT and stopped. A higher effort gave a worse estimate
  (25 ps short of 812 ps against 13 ps) and was not kept.
* A setup margin of 25 ps in every repair (against 0) was tried once on
  the trial's netlist: the placement's repair came out worse, the tree
  stage ended at -96.1 ps and global routing stopped on timing. It was
  not kept.
* Clock stage: SRAM gates behind sized delay buffers on the nearest tap
  ahead of the aim, and a skew repair of the routed tree in the route
  stage (``flow/clock_skew.tcl``), which on this layout resized 11 cells
  in one round and took skew from 26.6 to 23.9 ps.
* The tree builder's skew bound went from 20 to 30 ps. At 20 ps it padded
  one netlist's tree to 257 to 266 ps of insertion (8 to 9 levels) and the
  final clock report read 268.2 ps, over 253.6 ps. At 30 ps the same
  placement gave 199 to 212 ps.
* The first release run (commit 72a098b) failed the drop goal in both
  configurations: ``VSS`` 1.99% at 904.2 ps and 2.19% at 812 ps, at a
  leaf buffer (``clkbuf_leaf_34``, ``BUFx12``) in the micron between lane
  0's east halo and its relief strip, where the rails run 8 to 10 um to
  their first strap. The tree builder had put six buffers there. Hard
  blockages now keep new tree buffers from each halo to the far edge of
  its relief strip and over each channel while the tree is built. On the
  next layout data cells in the same micron gave 1.56% at 812 ps, so the
  relief strips now start at the end caps. Every other check of that run
  passed in both configurations.

Flavours and leakage
--------------------

==========================  ======================  ======================
Step                        Cells                   SLVT (RVT)
==========================  ======================  ======================
Synthesis                   47,373                  20.2%
Placement                   50,224                  13.2%
Clock stage                 51,854                  11.6%
Routed, ECO                 52,766                  11.4%
Leakage stage (final)       52,882 standard cells   10.76% (37.06%)
Release 1.5, final          52,618                  5.48% (28.93%)
==========================  ======================  ======================

The leakage stage swapped 19,932 cells (19,599 LVT to RVT, 333 SLVT to
LVT), each above 60 ps of setup at SS at 812 ps after the swap, and undid
3 of 19 groups. Its timer gives the standard cells 0.8554 mW before and
0.6719 mW after (``leakage.rpt``). Over the window the sign-off reads
1.544 mW at 904.2 ps and 1.549 mW at 812 ps of leakage, six SRAMs included, against release 1.5's 1.446 mW.
The leakage goal of release 1.5 does not carry over (Design review, H4).

Clock
-----

``clock.rpt`` on the final database at SS, and release 1.5's final
database with the same script (``clock_1_5.rpt``). Offset is the SRAM
pin's arrival less the register mean, negative ahead:

==================  =============  =============
Figure              Release 1.5    Release 1.6
==================  =============  =============
Insertion           253.6 ps       215.4 ps
Skew                47.6 ps        24.0 ps
Envelope buffer     -12.5 ps       -6.7 ps
Power buffer        +1.3 ps        -7.2 ps
Lane 0, bank 0      +0.2 ps        -11.6 ps
Lane 0, bank 1      +0.7 ps        -10.0 ps
Lane 1, bank 0      -29.9 ps       -12.7 ps
Lane 1, bank 1      +4.9 ps        -12.8 ps
==================  =============  =============

Each SRAM gate (``ICGx4`` or ``ICGx5``) hangs on a leaf net of the
register tree behind one delay buffer (``BUFx3`` to ``BUFx6f``). After
routing the repair resized six leaf buffers and one delay buffer.

Worst paths
-----------

From the release run's slack check (``signoff_summary.txt``):

* Setup at SS, +22.9 ps at 812 ps and +115.1 ps at 904.2 ps: the Farrow
  fraction clone ``digits_22[4][16]`` to ``g_lane[1].h1_22[11]``, stage
  22, in both configurations (release 1.5: +18.6 ps at 904.2 ps, stage
  24).
* Hold at FF, +10.3 ps: ``digits_23[4][17]`` to ``c0_half_21[4]/SI``, a
  scan path between two Farrow registers (release 1.5: +11.0 ps). Hold is
  one figure of the layout, the same in both configurations and in shift.
* Hold at SS, +29.9 ps: a spare flop's scan output into the correlator's
  accumulator.
* Output setup at SS: +146.3 ps at 812 ps (+238.5 ps at 904.2 ps) from the
  correlator's accumulator to ``scan_out[13]``.

Power and drop over the window
------------------------------

The sign-off's power and ir checks over the sustained window at SS, split
by ``flow/power_split.py`` (``split.txt``, ``split_1228.txt``):

========================================  ==============  ==============  ==============
Part at SS, over the window               Release 1.5     1.6, 904.2 ps   1.6, 812 ps
========================================  ==============  ==============  ==============
Total                                     44.97 mW        45.32 mW        47.19 mW
Internal                                  17.30 mW        17.33 mW        18.81 mW
Switching                                 6.22 mW         6.45 mW         6.84 mW
Leakage                                   1.446 mW        1.544 mW        1.549 mW
Clock network                             2.11 mW         2.11 mW         2.34 mW
Sequential cells                          6.22 mW         6.08 mW         6.66 mW
Combinational cells                       9.89 mW         10.37 mW        10.76 mW
SRAMs, Liberty and stated figures         26.75 mW        26.75 mW        27.43 mW
Standard cells                            18.22 mW        18.56 mW        19.76 mW
Current a rail (0.63 V)                   71.4 mA         71.9 mA         74.9 mA
Drop ``VDD``                              1.26%           1.24%, 7.82 mV  1.39%, 8.76 mV
Drop ``VSS``                              1.25%           1.18%, 7.42 mV  1.27%, 8.02 mV
========================================  ==============  ==============  ==============

The goals are 47.61 mW and 52.9 mW, and 1.5% a rail. Power grows less than
the clock at 812 ps, because the SRAMs' stated 20 mW does not scale. The
worst ``VDD`` point is a cell at the west edge beside the ``iq_*`` pins,
and the worst ``VSS`` point a leaf buffer east of lane 1's pair, 117.99 um
across (``VDD.png`` and ``VSS.png`` at 812 ps).

Before and after
----------------

``Trial`` is release 1.5's RTL routed at 812 ps (``trial/``), release 1.5
is its release run at 904.2 ps.

====================================  ============  ============  ============  ============
Figure                                Release 1.5   Trial, 812    1.6, 904.2    1.6, 812
====================================  ============  ============  ============  ============
Setup at SS                           +18.6 ps      +15.9 ps      +115.1 ps     +22.9 ps
Hold at FF                            +11.0 ps      +10.8 ps      +10.3 ps      +10.3 ps
Hold at SS                            +30.0 ps      +27.0 ps      +29.9 ps      +29.9 ps
Envelope rate                         2212.4 MS/s   not run       2212.4 MS/s   2463.1 MS/s
Latency                               26            26            26            26
Worst stage, flow's report            not run       +10.4 ps      +111.1 ps     +18.9 ps
Power over the window                 44.97 mW      47.30 mW      45.32 mW      47.19 mW
Leakage over the window               1.446 mW      1.512 mW      1.544 mW      1.549 mW
Drop ``VDD``, ``VSS``                 1.26%, 1.25%  1.39%, 1.41%  1.24%, 1.18%  1.39%, 1.27%
Skew, insertion at SS                 47.6, 253.6   33.8, 247.4   24.0, 215.4   24.0, 215.4
                                      ps            ps            ps            ps
SRAM pins from the register mean      -29.9 to      -12.4 to      -12.8 to      -12.8 to
                                      +4.9 ps       -6.6 ps       -6.7 ps       -6.7 ps
SLVT (RVT) of the final cells         5.48%         not run       10.76%        10.76%
                                      (28.93%)                    (37.06%)      (37.06%)
Synthesized cells                     46,743        47,893        47,373        47,373
Function at the floorplan             54.60%        not run       54.98%        54.98%
Clone loads, largest                  15            not run       15            15
Spares, reach                         1,174,        not run       1,174,        1,174,
                                      11.42 um                    11.48 um      11.48 um
Abstract, against the release before  as 1.4        not run       as 1.5        as 1.5
``ID``                                0x45540102    0x45540102    0x45540102    0x45540102
====================================  ============  ============  ============  ============

What failed or went unchecked
-----------------------------

* The first release run failed the drop goal (section Flow).
* The carry-save forms of the gain, halfband stage 11, Farrow stage 24 and
  the Horner steps were measured and not kept (section RTL changes).
* The stage figures move by 10 to 30 ps between builds of unchanged logic,
  so each RTL change's own gain is not separated from that noise. Each was
  judged against the other units of the same build.
* DRC: the release run's draw and 36 seeded draws checked 186 of 200
  windows, all clean, against the aim of release 1.5's 193
  (``drc_windows.txt``). Most seeds came from probes of earlier layouts of
  this release, whose windows shifted when the floorplan and the clock
  stage changed, and none of the 40 probes on the final layout drew the 14
  left (7 half or more over an SRAM). This is open in
  ``signoff/pending``.
