Release 1.0 (run G)
===================

Release 1.0 is the layout of run G, built from commit 0096206. Later
commits change the records, the documents and one report script (the clone
report's bank select limit, run again on run G's database), and no file
that the flow or the sign-off reads to build the layout.

Runs
----

* ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` on a clean clone of
  commit 0096206 with an empty build folder gave SIGNOFF PASS: 28 checks
  passed and 6 had nothing to judge (frozen, antenna, rebuilt, levels,
  faults, record). The make exited 0, so every own script passed and
  ``make views`` with its check and read-back passed. The summary is in
  ``signoff_summary.txt`` and the own scripts' results in
  ``own_checks.txt``.
* ``signoff run signoff/fethiye_et.toml --release -j 7 --out ...`` on the
  same build, in a folder of its own, gave SIGNOFF PASS: 29 checks passed,
  the record check among them (its 20 figures within 2% of run G's), and
  5 had nothing to judge. No item was open. Its summary is in
  ``release_summary.txt``. The release run also checked DRC on 40 of the
  200 windows, so it adds no coverage beyond a draw of its own.

Figures
-------

===============================  ==========================================
Figure                           Run G
===============================  ==========================================
Setup, worst, SS                 +36.6 ps (func, halfband stage 10)
Hold, worst, FF                  +11.6 ps (func, correlator peak value)
IR drop                          2.91% VSS (18.3 mV), 1.19% VDD (7.5 mV)
Power at SS, workload            43.3 mW
Envelope rate, latency           2212.4 MS/s, 26 clocks
Die, utilization                 193.86 x 96.93 um, 54.29% at the
                                 floorplan, 56.7% routed
Cells, SLVT                      50,179, 11.16%
Loads on a setting copy          16 at most (``coef_clone``)
Scan                             16 chains of 328 to 425 flops, 6,696 in all
Coverage, mutants                99.52% lines, 99.30% branches, 30 of 30
                                 and 20 of 20 mutants caught
Router violations, overflow      0, 0
===============================  ==========================================

The stage report (``stage_report.txt``) gives every stage's worst arrival
and a latency of 26 against the model's 26. The clone summary
(``clone_summary.txt``) is the report of commit 809358b on run G's
database, which also holds the bank select copies to the limit. The clock
report (``clock_report.txt``) gives ``clk`` at SS an insertion of 211.3 ps
and a skew of 30.3 ps. The worst setup and hold paths at SS and FF of mode
``func``, from the sign-off timer, are in ``worst_paths.txt``:

.. code-block:: text

   func SS setup  u_main_path.u_halfband.pair_9[7][6] -> part_10[7][1][21]     0.0366 ns
   func FF setup  fb_valid -> power_sample[2]                                  0.2937 ns
   func SS hold   u_main_path.u_halfband.coef_clone[3][4][16] -> u_command.coef[77]  0.0285 ns
   func FF hold   u_align.buffer_rdata[19] -> u_align.u_correlator.peak_value[27]   0.0116 ns

``placement.png`` is the placement picture of the README and
``layout.png`` the routed one, both from run G's final database.

Hand-off views
--------------

``make views`` wrote to ``build/views``, with the manifest listing each
file's SHA-256, the commit and the database it came from:

===============================  ==========  ================
File                                  Bytes  SHA-256 (first 16)
===============================  ==========  ================
``fethiye_et.lef``                   73,118  b0c8c29d4ec9b7d5
``fethiye_et.v``                 14,686,571  7d329c74cef03949
``fethiye_et_SS.spef``           40,001,354  3e29b33a83b10ec3
``fethiye_et_FF.spef``           40,001,354  22fc2984d6557fcb
``fethiye_et_func.sdc``              89,077  32b748be1ceb05ae
``fethiye_et_shift.sdc``             89,188  966b876e22c9f5f8
``fethiye_et_func_SS.lib``          514,930  116fd8cb6c7591dc
``fethiye_et_func_FF.lib``          517,714  0af7d002d9728013
``fethiye_et_shift_SS.lib``         514,908  fba3d3dc4e9d8a4b
``fethiye_et_shift_FF.lib``         517,591  c4a1f758d0b02c0f
``fethiye_et.gds``               69,766,968  40b9581cd6ebdc5a
``stage.rpt``                         6,975  98068bcecc5e4e4e
``fethiye_et_func_timing.rpt``          741  f8697419932d4061
``fethiye_et_shift_timing.rpt``         756  6fe308c38c20e6b9
``ports.rpt``                         3,893  2a2b2ee30d4881f9
``check.log``                           941  2de65655497e950c
``readback.log``                      2,403  c5b9c2ca85e59106
===============================  ==========  ================

The manifest marks the tree as modified, because the sign-off's
``--record`` had rewritten ``runs/signoff.csv`` before the views were
written. No other file differed from commit 0096206.

Sampled or not run
------------------

* DRC ran on 40 of the 200 windows in the run itself. With the release
  run and 23 further draws by seed, 169 windows were checked, all with no
  violation, and 31 were never drawn (Closure of the signed-off layout,
  section DRC over the die).
* The rtl check rests 1,248 of 23,503 compare points (the correlator
  products) on 20,000 random cycles. The equivalence checker's proof of
  the final netlist covers them (``EQUIVALENT``, 496 of 496 compare
  points).
* LVS traces metal and vias to the cells' pins, and no device is
  extracted, since ASAP7 has no LVS deck.
* SRAM timing and power are estimates from typical-only Liberty, and the
  SRAMs are counted above their stated power.
* The crossings check searched mode ``func`` only, and mode ``shift`` only
  shifts scan chains.
* Power leaves out glitch power, since its activity comes from a run
  without cell delays.
* The views have not been read by a top-level flow.
