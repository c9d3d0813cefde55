ECO on run F's routed database
==============================

The route stage repairs timing on the global routes and then stops
repairing. Hold at FF was repaired there to the 10 ps hold margin
(10.0 ps on global routes), and detailed routing took it to 8.9 ps on
extracted RC (8.8 ps in the sign-off run F). Setup at SS kept +18.4 ps
against a setup margin of 0. The new ECO stage (``make eco``,
``flow/eco.tcl``) runs between routing and the GDS, and the GDS and
sign-off now take its database.

The stage reads the routed database and times SS and FF on extracted RC.
Where a margin is short it repairs setup and then hold inside an
incremental global route, legalizes, routes only the touched nets in
detail and extracts again. A net counts as touched when its pins changed
or when it reaches a cell that was added, resized or moved. The stage
stops on overflow, on router violations, on a layout that the extraction
refuses and on a margin still missed after the repair. Where every margin
is met it writes the routed database unchanged.

Run
---

We ran ``make eco THREADS=4`` on commit 70df063, on run F's routed
database (the build of commit 6aefb24), with the reports in ``build/eco``.
Only the ECO stage and its clock report ran. The stage took 19 s, 30 s
with the clock report, and a first run of the same script took 26 s and
46 s. Both runs wrote the same database and DEF, byte for byte.

.. code-block:: text

   eco_before: FF setup worst 305.3 tns 0.0, hold worst 8.9 tns 0.0 ps
   eco: added 6 BUFx2_ASAP7_75t_L
   eco: 6 cells added, 1 resized, 0 moved, 0 removed
   eco: 14 nets to route again, 0 of them still had wires, now removed
   eco: 0 router violations
   eco: 14 nets routed again, 0 other wires changed, 0 other wires lost
   eco: 49920 cells, 5372 in SLVT (10.8%)
   eco_after: FF setup worst 305.3 tns 0.0, hold worst 10.1 tns 0.0 ps

Seven ends were under 10 ps at FF, three on ``clk`` and four on
``pclk``, and six of them were scan inputs. The
incremental global route had already removed the wires of the 14 touched
nets, so the stage found none left to remove. The wires of every other
net were the same after the detailed route, by length, size and bounding
box. The clock report of the ECO database gives the same insertion and
skew as the routed one (``clk`` at SS 230.8 ps and 24.4 ps).

=======================  ==============  ==============
Figure (ps)              Routed          ECO
=======================  ==============  ==============
Setup, SS, worst         +18.4           +18.4
Setup, SS, TNS           0               0
Hold, SS, worst          +25.8           +25.8
Hold, SS, TNS            0               0
Hold, FF, worst          +8.9            +10.1
Hold, FF, TNS            0               0
Cells added              \-              6 BUFx2
Cells resized            \-              1
Nets routed again        \-              14
Router violations        0               0
Global route overflow    0               0
=======================  ==============  ==============

The worst paths before and after are in ``worst_paths.txt``. The ECO puts
a BUFx2 on the scan input of ``u_align.u_correlator.product[165]``, which
takes that end from 8.91 ps to 22.14 ps.

Default hold repair
-------------------

By default the router's hold repair also pads ends that already meet the
margin. The same script with ``ECO_HOLD_ARGS`` empty, written to
``build/eco_padded`` through ``ECO_DIR``, shows the cost. The make
include therefore asks the repair for the ends that miss only.

=======================  ==============  ==============
Figure                   Ends that miss  Default
=======================  ==============  ==============
Buffers added            6               748
Cells resized            1               253
Nets routed again        14              1,918
Other wires moved        0               6
Hold, FF (ps)            +10.1           +12.3
Hold, SS (ps)            +25.8           +31.8
Setup, FF (ps)           +305.3          +296.5
Stage time               19 s            36 s
=======================  ==============  ==============

Sign-off slack and electrical
-----------------------------

``make gds THREADS=4`` merged the ECO's DEF in 17 s. Then
``signoff run signoff/fethiye_et.toml --only slack,electrical -j 4 --out
build/signoff_eco`` took 8 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 474 s
   PASS  slack        36 of 36 items passed, 476 s
   figures: period_ns=0.9042 setup_slack_ns=0.022681 hold_slack_ns=0.009737

=======  =========  =========  ==========  ==========
Corner   Setup,     Hold,      Setup,      Hold,
         func (ps)  func (ps)  shift (ps)  shift (ps)
=======  =========  =========  ==========  ==========
SS       +22.7      +26.1      +373.0      +26.1
TT       +262.6     +16.4      +535.7      +16.4
FF       +300.0     +9.7       +624.5      +9.7
=======  =========  =========  ==========  ==========

Run F gave +22.7 ps setup and +8.8 ps hold. The worst hold in the
sign-off is now the scan input of ``u_command.apply_wait_q[1]`` at FF,
which the flow's own timer puts at 10.8 ps.

Own checks
----------

``make own-checks THREADS=4`` now reads the ECO database and its SPEF.
All passed: 29 stage checks with a latency of 26 register stages, 5 clone
checks (at most 15 loads) and 4 layout checks (SLVT 10.76%, outline,
aspect, 1,010 reserved M7 tracks clear). ``make own-checks-fail`` saw
each of its 11 broken inputs fail on the ECO database.

Checks of the stage
-------------------

``make eco-fails THREADS=4`` runs the stage on broken copies of the
routed database from ``tests/cases/eco_breaks.tcl``, through the
``ECO_SOURCE_DB`` and ``ECO_DIR`` hooks, and on a missing database. Each
run stopped with its own message, in 94 s together.

=============  ===================================================
Break          The stage stops with
=============  ===================================================
short          extraction refuses the layout
frozen         timing misses a margin after the ECO, hold at FF 8.9 ps
blocked        router violations (42)
walled         overflow after the incremental global route (12 edges)
no_database    no routed database
=============  ===================================================

A break that changes nothing was also tried once, and ``eco-fails``
failed on it. Run on its own output, the stage found every margin met and
wrote the database unchanged (the same DEF). The DEF and database written
after the final extraction were the same as those written before it, so
the extraction no longer drops the router's patches.

Not done
--------

* The whole sign-off of the new flow has not been run. Only slack and
  electrical were run on the ECO's GDS and DEF, so DRC, LVS, routing,
  equivalence, the scan shift and the hand-off views of the ECO database
  are still to be checked.
* Hold at FF is +9.7 ps in the sign-off against the 10 ps margin that the
  flow repairs to in its own timer. The sign-off's limit of 0 is met, but
  the ends that miss are repaired to the margin alone, so the two timers'
  difference of about 1 ps is not covered.
* The checks for a congestion or router report that holds nothing
  readable were never seen to fail, because no such report could be made.
* The router's report leaves out violations among cells, fill and
  blockages. The ``blocked`` copy had 8 of them, and the stage does not
  count them.
* The scan shift simulation still reads the routed database, not the ECO
  one.
