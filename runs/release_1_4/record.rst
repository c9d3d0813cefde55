Release 1.4 (a SWEEP is refused without a complete capture)
============================================================

Release 1.4 refuses a SWEEP while CAPTURED is clear, so that a sweep after
a ``clk`` reset or before the first capture can no longer correlate
undefined buffers and set DONE with no error (Fethiye-ET interface, section
Sweep without a complete capture). ``ID`` reads 0x45540102. The change is
made in metal and vias alone on release 1.3's final layout, with one spare
gate and two revision cells (Fethiye-ET specification, section Release 1.4:
metal-only change).

The change
----------

The head keeps release 1.3's RTL, model, testbench, constraints and flow.
``eco/model.patch`` (committed first), ``eco/rtl.patch`` and
``eco/tb.patch`` give release 1.4's copy in ``build/release_1_4/src``. In
the RTL, ``sweep_start`` takes ``captured`` as a fourth term, and the
revision parameter becomes 0x02.

In release 1.3's final netlist, sweep start is the output of ``_79693_``
(``INVx2``) on ``_39818_``, the output of an ``OR4x1`` (``_79692_``) that
is high for every reason not to start. The refusal, the error response and
the clear of DONE are all formed from sweep start. CAPTURED's register has
only QN, whose net ``_06671_`` is high while no capture is held. The stage
``flow/eco_metal.tcl`` finds these by query from the SWEEP_REFUSED and
CAPTURED registers and makes the change:

=====================  ======================  =================================================
Cell                   Master                  Change
=====================  ======================  =================================================
``spare_g17_ao22_0``   ``AO22x1_ASAP7_75t_L``  A1, A2 from the tie net to ``_39818_``, B1, B2 to
                                               ``_06671_``, Y to the new net
                                               ``eco14_sweep_start_n``: an OR2 of the no-start
                                               term and not-CAPTURED
``_79693_``            ``INVx2_ASAP7_75t_L``   A from ``_39818_`` to ``eco14_sweep_start_n``
``g_bit[0].u_high``,   ``TIEHIx1``,            bit 0's reader moves to the tie-low cell
``g_bit[0].u_low``     ``TIELOx1``
``g_bit[1].u_high``,   ``TIEHIx1``,            bit 1's reader moves to the tie-high cell
``g_bit[1].u_low``     ``TIELOx1``
=====================  ======================  =================================================

The spare is the nearest free ``AO22x1`` to the inverter (1.66 um, grid
cluster g17). No cell was added, removed, moved or resized, and the other
1,173 spares keep their tie nets.

Release run
-----------

* ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` on a clean clone of
  commit 9447fbe with an empty build folder, next to the project's folder
  so that ``lock`` could compare. It rebuilt release 1.3 to its released
  hashes, built release 1.4 from it, and ran both sign-offs one after the
  other beside the own checks of both releases, in 82 minutes.

  * ``signoff/fethiye_et.toml`` (release 1.3): SIGNOFF PASS, 28 checks
    passed and 6 N/A (frozen, antenna, rebuilt, levels, faults, and
    record, which the run wrote).
  * ``signoff/fethiye_et_1_4.toml`` (release 1.4): SIGNOFF PASS, 29 checks
    passed (``frozen``, ``equiv``, ``rtl``, ``gatesim``, ``mutants`` and
    ``goals`` among them) and 5 N/A (antenna, rebuilt, levels, faults,
    record).
  * Every own script of both releases passed, and make ended with exit 0
    (``own_checks.txt`` has release 1.4's lines).

* ``signoff run signoff/fethiye_et_1_4.toml --release -j 7`` on the same
  build, from the release clone at commit 700ca73, which adds the recorded
  figures: SIGNOFF PASS with 30 checks passed (lock and record among
  them), 4 N/A and nothing open (``release_summary.txt``).
* ``.ci/run`` with an empty HOME on a clean clone of commit 700ca73 passed
  in 19 minutes, release 1.4's bench, coverage, mutants, unit tests and
  clock gate watch among its steps.
* The release 1.4 GDS, DEF and database of the release run have the same
  SHA-256 as those of the development build (GDS 91668ee2..., DEF
  e00c2ae6...), on which the seeded DRC draws ran.

Start
-----

The build of release 1.4 writes the start's netlist and checks the start's
GDS, DEF, database and netlist against ``eco/release_1_3.sha256``, which
holds the SHA-256 of release 1.3's release run (that release's record,
section Released files). In the release run all four were OK. A first development
call of the final netlist's equivalence with release 1.4's synthesis
variables rebuilt release 1.3 from the patched netlist, and this check then
stopped on all four hashes, as it must (see What failed).

Changed nets
------------

Eight nets changed their pins, and six of them have wires. Their start
wiring lay on M1 to M3, which the stage checks before the edit. They were
routed on M2 to M4 in a scratch design in which the 52,022 other routed nets
were held as special wiring (873,325 shapes). The router left 0
violations, every special shape compared equal afterwards, and the
comparison of the spliced DEF with release 1.3's found every component,
pin, special net and other net equal (1 net added, 7 changed). Slacks are
the stage's, on its own extraction, for the paths through each net's
driver.

::

  net                               pins length_um  layers                  setup_SS   hold_SS   hold_FF
  spare_g17_tie                       26      4.92  M2,M3,V1,V2              untimed   untimed   untimed
  _39818_                              3      2.23  M2,M3,V1,V2                303.2     198.6      95.0
  _06671_                              6     26.00  M2,M3,M4,V1,V2,V3          427.6      72.7      31.4
  _06812_                              2      0.13  M2,M3,V1,V2              untimed   untimed   untimed
  u_apb_regs.u_revision/_08_           1      0.00                                 -         -         -
  u_apb_regs.u_revision/_03_           1      0.00                                 -         -         -
  _06813_                              2      0.49  M2,V1                    untimed   untimed   untimed
  eco14_sweep_start_n                  2      1.78  M2,M3,V1,V2                303.2     134.1      60.2

The tie net and the four revision nets (``_06812_``, ``_06813_`` and the
two with one pin) carry constants and are not timed. Setup and hold of the whole block read as on release 1.3 in the
stage (+20.5 ps setup at SS, +27.6 and +12.1 ps hold at SS and FF).

Frozen and masks
----------------

``[frozen]`` of release 1.4's configuration starts from release 1.3's final
DEF as the head rebuilds it and passed with 17 of 17 items: base layers,
placement, clock tree, pins, pin order, outline, and the layers M5 to M9
and V4 to V9. It counted 0 cells added, removed, resized and moved, which
goals hold at 0, and 6 nets rerouted.

The mask list (``mask_list.rpt``, ``flow/mask_list.py`` on release 1.3's
GDS as rebuilt and release 1.4's) compared 43 layer and datatype pairs:

======  ==============  ========  ================================
Layer   Changed shapes  XOR um2   Result
======  ==============  ========  ================================
M1      0               0         equal (2 more shapes, the same
                                  merged geometry)
V1      20              0.0065    differs
M2      15              0.0469    differs
V2      18              0.0058    differs
M3      10              0.0791    differs
V3      4               0.0017    differs
M4      2               0.4547    differs
======  ==============  ========  ================================

Every other layer, the base layers and M5 to M9 among them, is equal, and
the list passed its allowed set of M1 to M4 and V1 to V3. Its failure
cases (a shape added on M5, a gate shape removed from a cell layout, a
moved label, a shape off the die, an unnamed layer, a renamed top cell, a
cut file) all failed it in the release run, and a shape added on M2 and an
unchanged copy passed.

DRC
---

Each sign-off draw checks 40 of the die's 200 windows, by its seed. Five
windows hold a changed shape (6,2, 9,2, 10,1, 10,2 and 11,2, from the mask
list's shapes). ``flow/drc_probe.sh`` listed the windows of seeds 501 to
540 on release 1.4's layout, and two full draws, seeds 505 and 540
(``make drc-draws DRC_RELEASE=1-4 DRC_SEEDS="505 540"``), ran on the
development build, whose GDS has the release run's SHA-256. With the
release run's own draw they checked 93 windows, all clean, among them all
five (``drc_windows.txt``). There ``flow/drc_windows.py --changed`` found
none left unchecked, and the same call on the release run's draw alone
exited 1 with four unchecked. Every other window holds release 1.3's
shapes, of which 187 were drawn clean on release 1.3.

Before and after
----------------

Release 1.3's figures are from its release run, release 1.4's from this
one.

========================================  ======================  ======================
Figure                                    Release 1.3             Release 1.4
========================================  ======================  ======================
Setup at SS                               +26.4 ps                +26.4 ps
Hold at SS / FF                           +28.5 / +11.6 ps        +28.4 / +11.6 ps
Drop ``VDD`` / ``VSS``                    5.50 / 6.17 mV          5.50 / 6.17 mV
Power at SS (workload)                    43.67 mW                43.67 mW
Utilization as routed                     58.73%                  58.73%
Placed cells                              52,650 (1,174 spares)   52,650 (1,173 free
                                                                  spares)
Wire length (sign-off)                    227,187 um              227,209 um
Scan chains                               16, 332 to 439 flops    16, 332 to 439 flops
Clone loads                               15 at most              15 at most
M7 tracks clear                           1,010                   1,010
Latency (testbench and stage report)      26                      26
Envelope rate                             2212.4 MS/s             2212.4 MS/s
Router violations                         0                       0
SLVT share                                8.44%                   8.44%
``ID``                                    0x45540101              0x45540102
Masks changed                             all                     M2, M3, M4, V1, V2, V3
========================================  ======================  ======================

Hold at SS fell by 0.1 ps (28.5 to 28.4 ps); every other timing and
power figure is unchanged at the sign-off's precision. The stage's own
figures (+20.5 ps setup at SS, +12.1 ps hold at FF) did not move.

Power over the sustained window
-------------------------------

The figures above, like release 1.3's, were taken over the whole workload
run of 24.9 us, of which the first 20.8 us are start-up with the path
stopped. The limits now take power over the sustained traffic alone, from
``workload_start_ns`` (20,830 ns) to ``workload_end_ns`` (24,852 ns). We
measured release 1.4 again over that window, on the release run's build,
with ``signoff run signoff/fethiye_et_1_4.toml --only power,ir`` from a
clone of b37d679 that holds the new limits file (``window.txt``):

========================================  ======================  ======================
Figure at SS                              Whole run (released)    Sustained window
========================================  ======================  ======================
Power                                     43.67 mW                57.61 mW
Internal / switching / leakage            20.47 / 1.34 / 1.85 mW  29.64 / 6.30 / 1.68 mW
Clock network                             1.01 mW                 2.16 mW
Sequential / combinational cells          1.55 / 2.48 mW          6.36 / 10.45 mW
SRAMs, Liberty and stated figures         38.64 mW                38.65 mW
Standard cells                            5.03 mW                 18.96 mW
Drop ``VDD``                              0.87%, 5.50 mV          1.39%, 8.78 mV
Drop ``VSS``                              0.98%, 6.17 mV          1.98%, 12.48 mV
Current a rail                            69.3 mA                 91.4 mA
========================================  ======================  ======================

Each SRAM draws 3.10 to 3.12 mW from its Liberty over the window, of which
2.98 mW is clock pin energy, whether the macro is enabled or not, and
0.13 mW leakage. The stated 3 and 4 mW are added to each. The whole-run
split is that of the release run's ``report.json``. Leakage is lower over
the window because the Liberty's leakage depends on the cells' states.

The ``VSS`` drop over the window, 1.98%, is above the block's 1.5% share
of the drop limit. This is an open item of release 1.4. Its worst point is
a flop of lane 0's shaper, ``slope_14[10]`` at (68.9, 71.3) um, and
``VDD``'s worst is a cell at (80.6, 52.1) um. The block still passes the
limit of 3% that the sign-off judges, but the top's share shrinks to
1.02% (``VSS``) at this current.

Views
-----

The abstract equals release 1.3's byte for byte below the line that names
the database (``make views-compare-1-4``). All 388 arcs are present in
each of the four models. The largest change is +0.45 ps, on the setup
of the ``pclk`` inputs at SS, and none is above 0.01 ps at FF. We did not
trace its cause (``views_compare.rpt``).

Testbench
---------

``eco/tb.patch`` was written from the interface. The bench's command model
now takes the outcomes from the model package, and it judges the first
capture after each ``clk`` reset at its exact last-word edge L = C + 1025.
Four tests run together under ``+test=sweep_resets,sweep_edges,
sweep_clk_reset,sweep_commands``:

* ``sweep_resets``: a SWEEP after power-up, a ``clk`` reset alone, a
  ``pclk`` reset alone and both, and an access in the first cycle after
  each; after a completed capture and a ``pclk`` reset alone, a SWEEP is
  accepted.
* ``sweep_edges``: a SWEEP at command edges L - 1, L and L + 1 of the first
  capture after a reset, each in its own round (refused, refused, started).
* ``sweep_clk_reset``: ``clk`` resets after a completed capture and in
  mid-capture, with every SWEEP refused until a new capture completes.
* ``sweep_commands``: CLEAR, APPLY and SWAP each with a SWEEP refused for
  want of a capture, APPLY and SWAP together with one, CAPTURE and SWEEP in
  one write with CAPTURED set, and CLEAR with a SWEEP refused during a
  capture.

Each refusal checks the whole STATUS word, the error response, and the
seven peak and neighbour words before and after.

Changes to existing tests, with their reasons:

* ``ID`` is expected to read 0x45540102 (the revision changes).
* ``+test=settings_delay`` and ``+test=burst_edges`` now share a run,
  ``+test=settings_delay,burst_edges``, because the sign-off's bench allows
  at most 12 runs and the new tests need one of their own that starts from
  power-up. ``burst_edges`` therefore starts after ``settings_delay``'s
  traffic, with the path disabled and enabled again by its own start-up,
  not from power-up.
* No existing test swept without a complete capture: a probe copy of the
  bench counted none in all 12 runs, so no expectation became a refusal.

Runs of the patched bench:

* In the release run, ``bench`` passed 16 of 16 items (12 runs of the
  design's bench and the gate monitor's two), ``gatesim`` 24 of 24 on the
  patched RTL's synthesis and the final netlist, and ``mutants`` 2 of 2.
* Before the release run, ``signoff run signoff/fethiye_et_1_4.toml
  --only coverage,mutants -j 4`` caught 30 of 30 mutants of all logic (2
  more proved equivalent) and 20 of 20 of control logic, at 99.5% of lines
  and 99.3% of branches. No drawn mutant touched the CAPTURED term.
* The clock gate watch on release 1.4's final netlist passed all 12 runs,
  the new one among them, with 83 gates watched.
* On a copy with release 1.3's RTL and the patched model and bench, the
  simulator failed ``sweep_resets`` (39 errors), ``sweep_clk_reset`` (77)
  and ``sweep_commands`` (17): the refused SWEEPs ended without an error,
  STATUS showed SWEEP_BUSY and then DONE, and ``PEAK_LAG`` read 0x3f.
  ``sweep_edges`` failed there only on ``ID``, since its refusals at L - 1
  and L are release 1.3's busy rule.

What failed or went unchecked
-----------------------------

* A first call of the final netlist's equivalence with release 1.4's
  synthesis variables on the make command line also fed them to release
  1.3's floorplan stamp, which rebuilt release 1.3's whole layout from the
  patched netlist in the development build. The start check stopped the
  release 1.4 build on all four hashes. Such calls now name release 1.4's
  final database and synthesis as old files, and release 1.3 was rebuilt
  at 7 threads to its released hashes.
* A first final database, read whole from the spliced DEF, lost the
  do-not-touch marks, wrote FIRM cells as FIXED and put the supply pins
  first, so the abstract's pin order differed from release 1.3's and the
  models differed by up to 16.8 ps. The final database is now the patched
  one with the changed nets' wiring encoded from the spliced DEF, and the
  models differ by at most 0.45 ps.
* A refusal for want of a capture always finds DONE clear and the peak and
  neighbour registers at zero, since only a ``clk`` reset clears CAPTURED,
  so "unchanged" there means "still zero". The tests wait a full sweep
  after such refusals. Non-zero values are checked unchanged only for
  refusals during a busy capture.
* The SWEEP in the first cycle after ``preset_n`` rises has no exact
  command edge, so the bench takes the earliest and does not check that
  sweep's timing. After ``rst_n`` rises, a first-cycle SWEEP ends at once
  with an error in both releases, so only the next SWEEP tells them apart.
* The power-up and both-resets cases assume the ``pclk`` side is out of
  reset 4 cycles after ``preset_n`` rises while ``rst_n`` is still low, as
  release 1.3's start-up read already did.
* ``+test=replay`` fails in the simulator at the head, on release 1.3's RTL
  and bench as well (8 first reads after ``preset_n`` with one wait state),
  and passes in Verilator, which the sign-off uses. It is left as it is.
* The gate monitor still cannot see a gate that is open only while the
  design is busy.
