Release 1.5 (power recovery on a new base)
==========================================

Release 1.5 is a new full-layer base with release 1.4's function. Every
SRAM was clocked on every edge, and the macros' Liberty charges 1.345 pJ
on each edge whether ``ce_in`` is high or not, so four idle SRAMs spent
about 11.9 mW in sustained traffic. Each SRAM now has a clock gate of its
own, a table's active bank is clocked only while the path's gate is open,
and a leakage stage moves cells with setup to spare to slower threshold
flavours (Fethiye-ET specification, section Power). ``ID`` reads
0x45540102, and the ports, register map and main path (latency 26) are
release 1.4's.

.. image:: units.png
   :width: 600

The final placement by unit, with the six SRAMs and their clock gates (g)
marked (``flow/unit_picture.tcl`` in the release run).

Release run
-----------

* ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` on a clean clone of
  commit ab25b94 with an empty build folder, next to the project's
  folder so that ``lock`` could compare. It built release 1.5 to the GDS, ran the sign-off
  beside the own checks, and built release 1.4 in a clone of b37d679 for
  the views comparison, in 25 minutes. SIGNOFF PASS, 28 checks passed and
  6 N/A (frozen, antenna, rebuilt, levels, faults, and record, which the
  run wrote). Every own script passed.
* ``signoff run signoff/fethiye_et.toml --release`` on the same build:
  SIGNOFF PASS with nothing open, 29 checks passed (the record compared
  with ``runs/signoff.csv``) and 5 N/A, in 25 minutes, at commit 97bde32,
  which adds the pending rows and log excerpts to ab25b94.

``signoff_summary.txt`` and ``release_summary.txt`` hold the check lines of
both runs, and ``own_checks.txt`` the own scripts' result lines.

A first release run, on commit 9d70496, gave SIGNOFF PASS with the same
layout (the GDS hashes equal), but ``make signoff`` failed one own check:
the leakage stage's ``weak_driver`` break turned the most loaded buffer
into a ``BUFx2``, which still met every limit on this layout, so the check
had nothing to fail. The break now uses the library's weakest buffer, and
the release run was made again.

Power over the sustained window
-------------------------------

Both releases were measured by the sign-off's power check over the
workload's sustained window (20,830 to 24,852 ns, 4,022 ns), release 1.4
on its release run's build with ``signoff/fethiye_et_1_4.toml --only
power,ir`` (``runs/release_1_4/window.txt``), release 1.5 in its release
run. ``flow/power_split.py`` splits each run by part and by SRAM
(``split.txt``).

========================================  ==============  ==============  ==========
Part at SS, over the window               Release 1.4     Release 1.5     Change
========================================  ==============  ==============  ==========
Total                                     57.61 mW        44.97 mW        -12.65 mW
Internal                                  29.64 mW        17.30 mW        -12.34 mW
Switching                                 6.30 mW         6.22 mW         -0.08 mW
Leakage                                   1.676 mW        1.446 mW        -0.230 mW
Clock network                             2.16 mW         2.11 mW         -0.05 mW
Sequential cells                          6.36 mW         6.22 mW         -0.14 mW
Combinational cells                       10.45 mW        9.89 mW         -0.56 mW
SRAMs, Liberty and stated figures         38.65 mW        26.75 mW        -11.90 mW
Standard cells                            18.96 mW        18.22 mW        -0.74 mW
Current a rail (0.63 V)                   91.4 mA         71.4 mA         -20.0 mA
========================================  ==============  ==============  ==========

By SRAM, from the power report by instance (Liberty part; the stated 3 or
4 mW is added to each in both releases):

==================  ================  ================  ==============
SRAM                Release 1.4       Release 1.5       Gate open
==================  ================  ================  ==============
Envelope buffer     3.104 mW          0.129 mW          never
Power buffer        3.104 mW          0.129 mW          never
Lane 0, bank 0      3.108 mW          1.261 mW          active bank
Lane 0, bank 1      3.115 mW          1.988 mW          active bank
Lane 1, bank 0      3.107 mW          1.259 mW          active bank
Lane 1, bank 1      3.112 mW          1.986 mW          active bank
Six SRAMs           18.652 mW         6.752 mW
==================  ================  ================  ==============

The workload swaps the tables during the window, so each lane's two banks
share the active time (1.128 and 1.848 mW of clock pin power, which add to
the 2.976 mW of one macro clocked on every edge). The capture buffers take
no edge in the window, and only their leakage is left. The standard cells
lost 0.74 mW, of which 0.23 mW is leakage and the rest the lighter clock
and repair of the new layout. The goal of at most 47.61 mW (release 1.4
less 10 mW) is met by 2.64 mW.

Flavours and leakage
--------------------

The leakage stage (``flow/leakage.tcl``) ran on the ECO stage's database
in the release run (``leakage.rpt``):

=============================  ====================  ====================
Standard cells                 Before the stage      After the stage
=============================  ====================  ====================
RVT                            0                     15,221 (28.93%)
LVT                            49,643 (94.35%)       34,511 (65.59%)
SLVT                           2,975 (5.65%)         2,886 (5.48%)
Leakage at SS (stage's timer)  0.725 mW              0.591 mW (-18.5%)
=============================  ====================  ====================

Release 1.4 had 8.44% SLVT and no RVT. Over the window the sign-off reads
1.446 mW of leakage, 0.774 mW of it the six SRAMs, against release 1.4's
1.676 mW; the standard cells' part fell from 0.902 to 0.673 mW.

Of 41,895 candidates above 60 ps, 15,310 cells were swapped (15,221 LVT to
RVT, 89 SLVT to LVT). 528 clock network cells, 1,048 spares, 546
do-not-touch cells and 8,209 cells at the floor were never tried. Of the
21 groups of 2,000, 15 were kept and 6 went back whole after their hold
at FF fell under the 11.5 ps mark and giving back the cells on the
failing paths did not restore it. The swapped cells' worst setup slack at
SS after the swap:

================  ======  ================  ======
Slack (ps)        Cells   Slack (ps)        Cells
================  ======  ================  ======
60 to 80          2,789   160 to 180        471
80 to 100         2,501   180 to 200        394
100 to 120        1,397   200 to 240        131
120 to 140        902     240 to 400        0
140 to 160        725     400 and up        5,999
================  ======  ================  ======

The gap from 240 to 400 ps is the groups that went back whole. One swapped
cell has no timed path. Setup at SS went from 13.7 to 14.4 ps, hold at SS
stayed at 30.4 ps and hold at FF went from 12.1 to 11.6 ps, in the stage's
own timing. The sign-off's worst hold at FF, 11.0 ps, ends on a swapped
capture flop (``u_farrow.fraction_23[1][7]``, ``SDFHx1_ASAP7_75t_R``) on a
scan path, whose RVT hold time is the cause.

Clock
-----

The clock report (``clock.rpt``, ``flow/clock_report.tcl``) was run on
release 1.5's final database and, with the same script, on release 1.4's
from a build of b37d679 (``clock_1_4.rpt``). Offset is the SRAM pin's
arrival less the registers' mean at SS:

==================  =============  =============  ===================================
SRAM                Release 1.4    Release 1.5    Release 1.5 gate, tap
==================  =============  =============  ===================================
Envelope buffer     -4.3 ps        -12.5 ps       ``ICGx6p67DC``, level-3 net
Power buffer        -2.1 ps        +1.3 ps        ``ICGx2``, leaf net
Lane 0, bank 0      +4.1 ps        +0.2 ps        ``ICGx6p67DC``, leaf net
Lane 0, bank 1      +5.4 ps        +0.7 ps        ``ICGx6p67DC``, leaf net
Lane 1, bank 0      -12.9 ps       -29.9 ps       ``ICGx2``, level-1 net
Lane 1, bank 1      -10.6 ps       +4.9 ps        ``ICGx6p67DC``, leaf net
==================  =============  =============  ===================================

``clk`` at SS: insertion 253.6 ps (release 1.4: 237.5 ps), skew between
register mid arrivals 47.6 ps (36.6 ps), both read with release 1.5's
script. The clock stage placed every gate 2.6 to 4.0 um from its pin. On
placed wires it aimed each pin 10 ps ahead of the register mean and got
-23.5 to +8.5 ps: the feeds it tries, the nets one to four levels above
the leaf buffer nearest the pin, gave either about 180 ps or 209 to 224 ps
against an aim of 203 ps at the table SRAMs, with every gate size. An
earlier layout of the same scripts had all six pins 3.7 to 10.0 ps ahead.
On routed wires four pins trail the mean by up to 4.9 ps, as two did in
release 1.4, and the skew is over the clock stage's own aim of 30 ps. The
sign-off's clocks check passes, and the hold into every SRAM is met at
the flow's margin.

Drop
----

Release 1.4 dropped 1.98% on ``VSS`` over the window, above the block's
1.5%. The supply grid stays as it was, so the three attempts worked on
where the cells sit. Each was measured with the sign-off's power and ir
checks on a development build:

=====  ============================================  ==============  ==============
Try    Change, from the cause read in the drop map   ``VDD``         ``VSS``
=====  ============================================  ==============  ==============
1.4    release 1.4 over the window                   1.39%           1.98%
1      SRAM gates; 30% relief 1 to 5 um east of       1.53%           1.31%
       each pair, where the ``VSS`` rails run 9 to
       10 um from their first strap
2      also west of each pair, where lane 1's        1.30%           1.41%
       rows drew the worst ``VDD``
3      with the RVT Liberty in the flow the worst    1.52%, then     1.53%, then
       points moved to the halo band below the       1.26%           1.25%
       macros; blockages reach down through it
=====  ============================================  ==============  ==============

The rails of the rows beside a table pair end at the halo, and the first
strap of one rail is 8 to 10 um away, so those rails carry every cell
between halo and strap. The release run reads 1.26% on ``VDD`` (7.96 mV
at a spare beside lane 1's pair) and 1.25% on ``VSS`` (7.89 mV at a clock
buffer east of lane 0's pair). The drop maps are ``VDD.png`` and
``VSS.png``.

.. image:: VSS.png
   :width: 600

The relief strips were first left empty by the filler placer, which cut
their rows' n-wells off from the taps: the sign-off's LVS counted 62 wells
without a tap on the first release 1.5 layout. The route stage now
removes the partial blockages before fill.

Worst paths
-----------

* Setup at SS, 18.6 ps: ``u_farrow.g_lane[0].h0_23[1]`` to
  ``scaled_24[31]``, the Farrow's stage-24 product, through 30 cells
  (release 1.4: 26.4 ps).
* Hold at FF, 11.0 ps: ``u_farrow.digits_23[4][22]`` to
  ``fraction_23[1][7]/SI``, a scan path into a swapped RVT flop (release
  1.4: 11.6 ps).
* Hold at SS, 30.0 ps: ``u_correlator.before_value[7]`` to
  ``u_command.answer_rdata[31]/SI``.


Views
-----

The abstract's 199 pins, their order and the size equal release 1.4's
(``make views-compare`` against a build of b37d679); its obstructions
differ, as the layout under them is new. Every arc of the timing models is
present in both, and 5,112 tables changed. The largest changes at SS are
in the APB and scan ports, whose paths were placed anew: ``apb_addr``
setup up to +270 ps (to at most 986 ps against a 4 ns ``pclk``) and
``scan_out`` clock to output up to +324 ps. The envelope outputs' clock to
output moved by -33 to +39 ps, and ``iq_*`` setup by -46 to -24 ps
(``views_compare.txt``, and the integration notes).

Before and after
----------------

=======================================  =======================  =======================
Figure                                   Release 1.4              Release 1.5
=======================================  =======================  =======================
Power at SS over the window              57.61 mW                 44.97 mW
Leakage at SS over the window            1.676 mW                 1.446 mW
Drop over the window, ``VDD`` / ``VSS``  1.39% / 1.98%            1.26% / 1.25%
Setup at SS                              +26.4 ps                 +18.6 ps
Hold at SS / FF                          +28.4 / +11.6 ps         +30.0 / +11.0 ps
Latency, envelope rate                   26, 2212.4 MS/s          26, 2212.4 MS/s
Placed cells                             52,650                   52,618
SLVT / RVT                               8.44% / 0                5.48% / 28.93%
Clone loads, at most                     15                       15
M7 reservation                           1,010 tracks clear       1,010 tracks clear
Router violations, DRC                   0, 0                     0, 0
Scan                                     16 chains shift          16 chains shift
Spares, reach                            1,174, 11.44 um          1,174, 11.42 um
``ID``                                   0x45540102               0x45540102
=======================================  =======================  =======================

What failed or went unchecked
-----------------------------

* The leakage stage left six groups undone whole. Its give-back finds few
  cells, since a swapped register also changes the load on its clock net,
  which no path point shows.
* The routed clock skew of 47.6 ps is over the clock stage's aim of 30 ps,
  and four SRAM pins trail the register mean by up to 4.9 ps after
  routing, where the plan asks for a lead. The clock stage's choice of
  feeds is too coarse to reach its aim on this layout (see Clock).
* DRC: the release run's draw and 35 seeded draws checked 193 of the 200
  windows, all clean. The 7 never drawn lie half or more over an SRAM, and
  no probe of seeds 421 to 460 drew them (``drc_windows.txt``,
  ``signoff/pending``).
* The testbench, its coverage and mutants ran on the new RTL with no
  change to ``tb/``. The second bench's mutants at seed 3 left three
  survivors that are not gate enables; they are listed in the README.
* Release 1.4's ``VSS`` drop over the window stays an open item of
  release 1.4.
* The capture and sweep power in the integration notes is an estimate
  from the Liberty and the gates' duty, not a measurement.
