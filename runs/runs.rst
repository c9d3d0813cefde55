Runs
====

One row per run that decided something. Setup figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 27 ps of uncertainty, on ideal clocks
before the clock tree. Hold, overflow and DRC come only with the clock tree
and routing, which no run has reached yet.

=============  =====  ==========  =========  ========  ====  ========  ===  ============  ======================================
Run            LAGS   Stage       WNS (ps)   TNS (ns)  Hold  Overflow  DRC  Placed cells  Notes
=============  =====  ==========  =========  ========  ====  ========  ===  ============  ======================================
first_synth    8      placement   -171       -1.25     -     -         -    36,265        adder cells, no timing repair
adders         16     placement   -315       -7.96     -     -         -    not counted   adder cells, no timing repair
no_adders      16     placement   -204       -3.42     -     -         -    not counted   adder cells barred, no timing repair
repair         16     placement   -130       -1.76     -     -         -    51,976        adder cells barred, setup repair
lags12         12     placement   0          0         -     -         -    47,479        as ``repair``
lags14         14     placement   0          0         -     -         -    49,410        as ``repair``, 16-load clones
trial          15     placement   0          0         -     -         -    50,308        chosen; see ``trial/record.rst``
=============  =====  ==========  =========  ========  ====  ========  ===  ============  ======================================

Area: the ``trial`` core is 192.78 x 96.39 um (18,582 um2), with 7,230 um2 of
cells and 2,809 um2 of SRAM at the floorplan (54.02%), and 55.5% once placed.
