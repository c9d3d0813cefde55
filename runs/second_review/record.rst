Burst edges, settings across the delay line and reset replay
=============================================================

Three cases from a second reading of the plan each became a testbench run,
and each run was made on the RTL as it stood (commit d1802ae) before any
change. The runs are ``test=replay``, ``test=settings_delay`` and
``test=burst_edges``. The bench now has 12 runs, which take 12 s of CPU
together.

Before: the RTL of the first sign-off
-------------------------------------

The specification and the model were updated first (commit f460df8), so
that ``env_valid`` follows the sample that each output equals at a zero
fraction. The bench of commit 763a061 against the RTL of commit d1802ae
(``signoff run --only bench``):

.. code-block:: text

   FAIL  bench        6 of 16 items passed, 48 s
   burst_edges: s=1 M=0 d=0: 0 mismatches, 0 by rule, 0 of 11 counts
   burst_edges: s=0 M=0 d=0: 16 mismatches, 16 by rule, 11 of 11 counts
   burst_edges: s=0 M=32768 d=5: 16 mismatches, 16 by rule, 11 of 11 counts
   ERROR at 22490.616 ns, clk edge 24879: envelope: expected valid 1
         samples 1083 29, got valid 0 samples 1083 29
   replay: preset_n, 128 resets, 0 with errors
   replay: rst_n, 128 resets, 128 with errors
   replay: 128 of the envelope mismatches in env_valid alone
   settings_delay: d 16-3 s 1-0 steps 760/712-2548/2196: 6 of 6 samples move
   settings_delay: 25499 cycles, 0 errors, 0 envelope mismatches

=================  ============  ============================================
Run                Result        Cause
=================  ============  ============================================
burst_edges        fail          with no shift the first valid sample of
                                 each burst was marked invalid, in all four
                                 settings of fraction and tap
replay             fail          one ``env_valid`` miss at the first burst
                                 after each ``clk`` reset, the same cause;
                                 no command was replayed in 256 resets
settings_delay     pass          the RTL already changed each stage at its
                                 own edge
apb                pass
other eight runs   fail          ``env_valid`` at burst starts, same cause
=================  ============  ============================================

Fix
---

With no window shift an output pair straddles two delay-line pairs. The
Farrow took the valid bit of the older pair only. Each output sample now
carries the bit of the sample it equals at a zero fraction, and
``env_valid`` is the OR of the two (commit 6aefb24, ``et_farrow``). All
12 runs then pass (16 of 16 items). The RTL did not change for the other
two cases: the reset bridge already holds the channel clear until the
request toggle has passed its synchronizer, and the model already took
the tap, shift and fraction by edge. Their specification text changed.

The first ``test=replay`` draft also ended a read with no wait state after
a ``preset_n`` pulse over one ``pclk`` edge, because the synchronizer can
take such a pulse after the pin has risen. The interface now asks for
three edges and says what a shorter pulse does, and the run checks wait
states after three-period pulses only (design review R19).

Run F: the whole flow and sign-off on the fixed RTL
---------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on commit 6aefb24 (flow to GDS in
under two minutes, sign-off 26 minutes on 8 threads) gave SIGNOFF PASS
with 28 checks passed (``signoff_summary.txt``), and every own script
passed (``stage_report.txt``, ``clone_summary.txt``, ``own_checks.txt``,
``clock_report.txt``, the scan shift of all 16 chains and the four-state
reset). The layout is unchanged in outline (``layout.png``).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 364 s
   PASS  slack        36 of 36 items passed, 278 s
   PASS  mutants      2 of 2 items passed, 1559 s
   SIGNOFF PASS fethiye_et: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

=======================  ==============  ==============
Figure                   Run E           Run F
=======================  ==============  ==============
Setup, SS                +35.2 ps        +22.7 ps
Hold, FF                 +9.3 ps         +8.8 ps
IR drop, VSS             2.91%           2.91%
Power at SS              43.4 mW         43.2 mW
Cells (own SLVT count)   50,743          49,930
SLVT share               10.97%          10.76%
Routed utilization       57.3%           56.5%
Most loads on a clone    15              15
``clk`` skew, SS         24.4 ps         24.4 ps
``clk`` insertion, SS    226.9 ps        230.8 ps
Coverage, lines          99.5%           99.5%
Mutants caught           30/30, 20/20    30/30, 20/20
=======================  ==============  ==============

``make views`` (commit f07e903) then wrote the hand-off views of run F's
database in 42 s. Its check passed (FF clock-to-output below SS on all 304
arcs of each mode, 1,010 reserved M7 tracks open in the abstract), and
``make views-check-fail`` saw each of its six broken inputs fail.

The change itself is one gate on the valid bit. The other differences come
from synthesis and placement taking another path through a netlist that
differs in a few cells. Setup lost 12.5 ps at the Farrow's rounding stage
(stage 23, +18.4 ps in the stage report) and stays positive, so no ECO
followed.

Later reports on run F's database
---------------------------------

These reports were made after sign-off from run F's routed database
(``build/route/fethiye_et.odb``, commit 6aefb24) with later versions of the
scripts. The flow was not run again.

* ``clone_settings.txt`` holds the verdicts and the table of registers of
  ``flow/clone_report.tcl``, now widened to every setting copy of the main
  path. The lines for each bit are left out. The five clone sets read as in
  ``clone_summary.txt``, which the earlier script wrote at sign-off, but
  the single ``GAIN`` copy fails with up to 40 loads against 16:

  .. code-block:: text

     FAIL clones_gain: 16 bits of gain_copy from u_command.gain, at most 40
          loads (u_main_path.u_gain.gain_copy[2]), 4 above 16

* ``clock_report.txt`` was written again by ``flow/clock_report.tcl``. Its
  figures are unchanged, and it now names the launch and capture pins
  behind the timer's skew, which is a clock-gate enable check in each
  clock and corner.
* ``scan_report.txt`` is the chain report of ``flow/scan_report.tcl``.
* ``placement.png`` is the placement view drawn by ``flow/picture.tcl``
  from the routed DEF, with the units coloured, the SRAMs named and the
  pin clusters marked along the edges. The routed view stays in
  ``layout.png``, and the routed view that the same command writes beside
  the placement view was not kept. The command was:

  .. code-block:: text

     PICTURE_DEF=build/route/fethiye_et.def PICTURE_PNG=runs/second_review/placement.png \
       env QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 2 -exit flow/picture.tcl

The power split in the specification (section Power grid) is read from
run F's sign-off power report and was not computed again. The clock
report has no verdict of its own, and only its failure on a missing
database was seen. The picture was checked by eye.

Not shown
---------

* The simulator resolves every synchronizer in a fixed number of edges, so
  no run can show the one-edge skew between two synchronizers that the
  ``clk`` end of the channel allows for. A probe that stopped the channel
  reset clearing the ``clk`` side's reference went unnoticed by every run
  for that reason.
* The parity of the request toggle is not visible at the pins. The run
  counts every access that ended with wait states as one that crossed.
* A replayed table write of the same data would change nothing, so only
  the channel's next answers show it.
* The inputs reach the design on the bench's 100 ps grid, so the 16
  phases fall at 100 to 3,800 ps after a ``pclk`` edge in steps of 200 or
  300 ps.
