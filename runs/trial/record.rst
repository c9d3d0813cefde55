Trial placement
===============

The trial takes the full RTL through synthesis at the slow corner, the
floorplan, the power grid, the scan flop swap and placement with scan
stitching and setup repair, at the real clock of 904.2 ps. It decided the
adder cells, the repair step and ``LAGS``.

Adder cells
-----------

The first synthesis (``LAGS`` = 8, 35,595 cells) placed at -171 ps. The
worst path ran inside the lane 1 shaping stage 15 (slope times fraction),
where three chained full-adder cells took 107, 180 and 104 ps:

.. code-block:: text

   45.12  378.42 ^ _65861_/CON (FAx1_ASAP7_75t_L)
  107.27  485.69 v _65887_/SN (FAx1_ASAP7_75t_L)
  180.09  665.78 v _65888_/SN (FAx1_ASAP7_75t_L)
 -171.26   slack (VIOLATED)

The same RTL at ``LAGS`` = 16 placed at -315 ps with the adder cells and at
-204 ps with them barred, so synthesis no longer uses ``FAx1`` or
``HAxp5``. The netlist grew from 41,856 to 50,281 cells. The remaining
misses were broadcast registers driving multipliers from a weak scan flop
(the gain copy's first three gates took 83, 87 and 93 ps), which setup
repair after global placement mends: -130 ps at 16 lags, and met at every
``LAGS`` tried once the fraction, tap and shift clones were set to 16 loads
or fewer.

Cell count and LAGS
-------------------

Each lag costs about 1,120 placed cells (47,479 at 12 and 51,976 at 16),
nearly twice the plan's 600, because the correlator's multipliers are built
without adder cells. ``LAGS`` = 15 places 50,308 cells and 14 places 49,410,
so 15 is the nearest to the planned 50,000. It needs five passes, so the
sweep takes 5,120 cycles and the last pass leaves 11 accumulators idle.

Result
------

=========================  ===================================
Figure                     Trial (``LAGS`` = 15)
=========================  ===================================
Synthesized cells          48,775, SLVT 8.2%
Placed cells               50,308 (3,203 taps and 6 macros aside)
Core                       192.78 x 96.39 um, 2:1
Utilization                54.02% at floorplan, 55.5% placed
SLVT share, placed         11.8%
Setup WNS, ``clk``         +33 ps (met), TNS 0
Scan                       16 chains, 15 of 385 flops on ``clk``
                           and one of 328 on ``pclk``
=========================  ===================================

The worst ``clk`` path (``worst_path.txt``) is the Farrow's stage 20, which
forms C1 from the shifted window. It is the first place to look once the
clock tree adds its skew.

What this run does not show: clock skew and insertion (ideal clocks), hold,
routing congestion, IR drop and every sign-off check after placement. The
SRAM timing rests on their typical-only Liberty and is an estimate.
