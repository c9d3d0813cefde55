Runs
====

One row per run that decided something. Setup figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 27 ps of uncertainty, on ideal clocks
before the clock tree, unless the stage says otherwise.

=============  =====  ==========  =========  ========  =====  ========  ===  ============  ===========  =======================  ======================================
Run            LAGS   Stage       WNS (ps)   TNS (ns)  Hold   Overflow  DRC  Placed cells  Die (um2)    Utilization (%)          Notes
=============  =====  ==========  =========  ========  =====  ========  ===  ============  ===========  =======================  ======================================
first_synth    8      placement   -171       -1.25     -      -         -    36,265        -            -                        adder cells, no timing repair
adders         16     placement   -315       -7.96     -      -         -    not counted   -            -                        adder cells, no timing repair
no_adders      16     placement   -204       -3.42     -      -         -    not counted   -            -                        adder cells barred, no timing repair
repair         16     placement   -130       -1.76     -      -         -    51,976        -            -                        adder cells barred, setup repair
lags12         12     placement   0          0         -      -         -    47,479        -            -                        as ``repair``
lags14         14     placement   0          0         -      -         -    49,410        -            -                        as ``repair``, 16-load clones
trial          15     placement   0          0         -      -         -    50,308        18,582 core  54.02 fp, 55.5 placed    see ``trial/record.rst``
clones         15     placement   -24        -0.07     -      -         -    51,854        -            -                        16-load clone counts
route_l12      12     route       +38.1      0         +7.9   0         0    51,360        -            -                        routed cells, as ``clones``
route_l11      11     route       +19.8      0         +6.9   0         0    50,607        -            -                        as ``route_l12``
route_l10      10     route       +14.4      0         +7.2   0         0    49,571        -            -                        chosen ``LAGS``
signoff_a      10     sign-off    -          -         -      -         -    -             -            -                        stopped, ``first_pass``
signoff_b      10     sign-off    +22.2      0         +8.4   0         0    49,571        18,582       -                        ``first_pass/record.rst``
signoff_c      10     sign-off    +29.7      0         +9.1   0         0    49,236        18,582       -                        drop fixed, clone miss
signoff_e      10     sign-off    +35.2      0         +9.3   0         0    50,743        18,791       57.3 routed              SIGNOFF PASS
signoff_f      10     sign-off    +22.7      0         +8.8   0         0    49,930        18,791       54.10 fp, 56.5 routed    SIGNOFF PASS, ``second_review``
eco_f          10     ECO         +18.4      0         +10.1  0         0    49,920        18,791       -                        run F routed, ``eco/record.rst``
signoff_g1     10     sign-off    +24.2      0         +11.1  0         0    50,550        18,791       54.29 fp, 56.9 routed    SIGNOFF PASS, two own scripts failed
signoff_g      10     sign-off    +36.6      0         +11.6  0         0    50,179        18,791       54.29 fp, 56.7 routed    SIGNOFF PASS, ``release_1_0``
release_1_0    10     sign-off    +36.6      0         +11.6  0         0    50,179        18,791       54.29 fp, 56.7 routed    ``--release`` on run G, SIGNOFF PASS
drc_seeds      10     DRC         -          -         -      -         0    -             18,791       -                        23 draws on run G, 169 of 200 windows
grid_probe     10     power grid  -          -         -      -         -    -             18,791       -                        drop probe of grid designs, ``release_1_1``
signoff_h0     10     sign-off    +36.5      0         +11.1  0         0    50,177        18,791       54.29 fp, 56.68 routed   SIGNOFF PASS, edge pins, not released
signoff_h      10     sign-off    +36.5      0         +10.9  0         0    50,176        18,791       54.29 fp, 56.68 routed   SIGNOFF PASS, ``release_1_1``
release_1_1    10     sign-off    +36.5      0         +10.9  0         0    50,176        18,791       54.29 fp, 56.68 routed   ``--release`` on run H, SIGNOFF PASS
drc_seeds_h    10     DRC         -          -         -      -         0    -             18,791       -                        4 draws on run H, 119 of 200 windows
eco_r12        10     ECO         +31.5      0         +12.1  0         0    50,661        18,791       57.12 routed             functional and timing ECO stages, ``release_1_2``
signoff_r12d   10     sign-off    +36.5      0         +11.3  0         0    50,661        18,791       54.29 fp, 57.12 routed   same layout, failed record only (no row yet)
signoff_r12    10     sign-off    +36.5      0         +11.3  0         0    50,661        18,791       54.29 fp, 57.12 routed   SIGNOFF PASS, ``release_1_2``
release_1_2    10     sign-off    +36.5      0         +11.3  0         0    50,661        18,791       54.29 fp, 57.12 routed   ``--release`` on signoff_r12, SIGNOFF PASS
drc_seeds_r12  10     DRC         -          -         -      -         0    -             18,791       -                        5 draws, every window with an ECO cell
signoff_r13d   10     sign-off    +32.0      0         +11.4  0         0    52,209        18,791       54.63 fp, 58.41 routed   release 1.3 before the scan enable fix, failed record only
signoff_r13    10     sign-off    +26.4      0         +11.6  0         0    52,650        18,791       54.63 fp, 58.73 routed   SIGNOFF PASS, ``release_1_3``
release_1_3    10     sign-off    +26.4      0         +11.6  0         0    52,650        18,791       54.63 fp, 58.73 routed   ``--release`` on signoff_r13, SIGNOFF PASS
drc_seeds_r13  10     DRC         -          -         -      -         0    -             18,791       -                        27 draws and the release run's, 187 of 200 windows
signoff_r14    10     sign-off    +26.4      0         +11.6  0         0    52,650        18,791       58.73 routed             SIGNOFF PASS for 1.3 and 1.4, ``release_1_4``
release_1_4    10     sign-off    +26.4      0         +11.6  0         0    52,650        18,791       58.73 routed             ``--release`` of 1.4 on signoff_r14, SIGNOFF PASS
drc_seeds_r14  10     DRC         -          -         -      -         0    -             18,791       -                        2 draws and the release run's, the 5 windows with changed shapes
window_r14     10     power, ir   -          -         -      -         -    52,650        18,791       -                        release 1.4 over the window: 57.61 mW, drop 1.39% VDD, 1.98% VSS
drop_r15a      10     power, ir   -          -         -      -         -    -             18,791       -                        SRAM gates, east relief: 46.06 mW, 1.53% VDD, 1.31% VSS
drop_r15b      10     sign-off    +25.0      0         +11.3  0         0    -             18,791       -                        east and west relief: 45.86 mW, 1.30% VDD, 1.41% VSS
drop_r15c      10     sign-off    +18.9      0         +11.1  0         0    -             18,791       -                        with the leakage stage: 45.05 mW, 1.52% VDD, 1.53% VSS
drop_r15d      10     sign-off    +18.6      0         +11.0  0         0    52,618        18,791       -                        relief through the halo band: 44.97 mW, 1.26% VDD, 1.25% VSS
signoff_r15a   10     sign-off    +18.6      0         +11.0  0         0    52,618        18,791       58.61 routed             SIGNOFF PASS, one own check's break failed
signoff_r15    10     sign-off    +18.6      0         +11.0  0         0    52,618        18,791       58.61 routed             SIGNOFF PASS, ``release_1_5``
release_1_5    10     sign-off    +18.6      0         +11.0  0         0    52,618        18,791       58.61 routed             ``--release`` on signoff_r15, SIGNOFF PASS
drc_seeds_r15  10     DRC         -          -         -      -         0    -             18,791       -                        35 draws and the release run's, 193 of 200 windows
trial_r16      10     sign-off    +15.9      0         +10.8  0         0    53,192        18,791       -                        release 1.5's RTL at 812 ps, slack and power only, ``release_1_6/trial``
margin_r16     10     clock tree  -96.1      -1.99     +11.2  -         -    52,702        18,791       -                        setup margin 25 ps in every repair, stopped at global route
cts20_r16      10     final       +12.8      0         +11.6  0         0    53,067        18,791       54.98 fp                 final RTL, tree at 268.2 ps of insertion
cts30_r16      10     final       +13.9      0         +11.8  0         0    -             18,791       54.98 fp                 tree builder's skew bound 30 ps: 214.1 ps, skew 19.8 ps
signoff_r16a   10     sign-off    +17.3      0         +11.4  0         0    -             18,791       -                        both configurations, drop goal failed: VSS 1.99% and 2.19%
drop_r16e      10     power, ir   -          -         -      -         -    -             18,791       -                        tree buffers kept from the halos: VSS 1.44% and 1.56%
drop_r16f      10     sign-off    +22.9      0         +10.3  0         0    -             18,791       54.98 fp                 relief strips from the end caps: 1.39% VDD, 1.27% VSS at 812 ps
signoff_r16    10     sign-off    +22.9      0         +10.3  0         0    52,882        18,791       54.98 fp, 56.30 placed   SIGNOFF PASS in both configurations, ``release_1_6``
release_1_6    10     sign-off    +115.1     0         +10.3  0         0    52,882        18,791       54.98 fp, 56.30 placed   ``--release`` of fethiye_et on signoff_r16, SIGNOFF PASS
release_1_6g   10     sign-off    +22.9      0         +10.3  0         0    52,882        18,791       54.98 fp, 56.30 placed   ``--release`` of fethiye_et_1228, 812 ps, SIGNOFF PASS
drc_seeds_r16  10     DRC         -          -         -      -         0    -             18,791       -                        36 draws and the release run's, 186 of 200 windows
=============  =====  ==========  =========  ========  =====  ========  ===  ============  ===========  =======================  ======================================

The drop of each sign-off row from ``signoff_h0`` on is in its record
(run H: 0.84% on ``VDD`` and 0.83% on ``VSS``, against 1.19% and 2.91% for
run G).

Route rows give the flow's own figures after detailed routing (setup at SS,
hold at FF, router violations), and the ECO row gives them after the ECO
stage. Sign-off rows give the sign-off command's worst setup and hold over
modes and corners, with extracted parasitics.

Die area and utilization come from each run's record, with "-" where the
record gives none. The trial recorded only its core (192.78 x 96.39 um).
Runs B and C had dies of 191.70 x 96.93 um and 192.78 x 96.39 um, which
round to the same area. Utilization is the share of the core taken by
cells and SRAMs, at the floorplan (fp), after placement or once routed.

Area: the ``signoff_f`` die is 193.86 x 96.93 um (18,791 um2), with
7,456 um2 of cells and 2,809 um2 of SRAM, 56.5% of the core once routed.
Run E had 7,509 um2 of cells and 57.3%. The ``signoff_g`` die is the same
frozen outline, with 7,488 um2 of cells, 56.7% of the core once routed.

Release 1.3's placed cells include its 1,174 spares, and its floorplan
figure is the function's alone (the spares add 0.81% of the core).

Release 1.4's row is its metal-only change on release 1.3's layout, with
the same cells; its release run also signed off release 1.3 again, with
release 1.3's figures.

Release 1.5's ``drop_r15`` rows are the attempts at the drop over the
sustained window (``release_1_5/record.rst``, section Drop), each on a
development build with the sign-off's power and ir checks, and its slack
and electrical checks where a setup figure is given.

Release 1.6's rows from ``trial_r16`` on are in ``release_1_6/record.rst``.
Setup figures of ``signoff_r16`` and ``drop_r16f`` are at 812 ps, the
grade's clock, and ``release_1_6`` gives the mission's 904.2 ps. The
``cts20_r16`` and ``cts30_r16`` rows are development builds read with the
flow's own timer after the leakage stage.
