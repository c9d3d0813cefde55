Design review
=============

Two reviews of the plan worked concrete cases through it by reading, and
kept only faults that a case could show. The first came before design
work (R1 to R15). The second came after the first complete sign-off run
(R16 to R18), and each of its cases became a directed test that was run
on the design as it then stood. The release 1.2 review (E1 to E4) worked
cases through the plan for the functional ECO, the release 1.3 review
(S1 to S4) the plan for the spare cells, and the release 1.4 review (F1
to F6) the plan for the metal-only change, also by reading. Each
finding below has its fix in the specification, and the
last column names the test or run that covers it.
A run of the top-level testbench is named by its plusargs
(``test=NAME``).

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R1
     - A setting applied in mid-stream mixed old and new values in one
       sample: slew stage 1 compared with the old fall step and stage 2
       formed the result with the new one (y0 = -22767 wrapped to 42769);
       the Farrow's three Horner steps took mu on three clocks.
     - Settings travel with the data: each consuming stage has its own
       copy, loaded by a strobe that moves with the first new sample. The
       interface specification names that sample (Fethiye-ET interface,
       section Commands).
     - ``test=workload``, ``test=random`` (random settings applied in
       mid-stream, compared cycle by cycle with the model)
   * - R2
     - A reset of one domain left the channel's toggles out of step, so the
       ``clk`` side repeated the last command, or each answer went to the
       next access.
     - One channel that a reset of either domain resets at both ends, with
       each internal reset stretched until the other side has seen it, and
       pending accesses ending with an error.
     - ``test=resets`` (each reset alone in mid-traffic, an access in the
       first cycle after it, short pulses)
   * - R3
     - Clock gates blocked synchronous resets (done flag unknown in a
       four-state run), copies and clones kept old settings after a
       ``clk`` reset, and disabling froze ``env_valid`` at 1.
     - Every gate's enable is ORed with its domain's reset, copies reset to
       the defaults, and disabling clears the path before its gate closes.
     - Four-state reset run (``tests/reset_x``, with the interrupt
       enabled so that an unknown DONE shows), ``test=resets``,
       ``test=enable``
   * - R4
     - Gated delay-line rows gave stale samples when the tap rose from 4 to
       12.
     - The delay line runs ungated with the main path.
     - ``test=random`` (tap changes in mid-stream), ``test=corners``
       (taps 0 and 16)
   * - R5
     - ``LAGS`` = 12 read past the capture buffer and reported lags 64 to
       71 as 0 to 7.
     - Accumulators whose lag would pass 63 read nothing and take no part
       in the peak.
     - Correlator unit test at ``LAGS`` of 4, 5, 12, 15 and 16
       (``tests/align``)
   * - R6
     - ``apb_addr[11:0]`` could not map the tables, the capture buffers and
       the registers.
     - ``apb_addr[13:0]`` with registers at 0x0000, tables at 0x1000 and
       capture buffers at 0x2000.
     - ``test=apb``, ``test=tables`` and ``test=capture`` (every region
       accessed, and every error case)
   * - R7
     - The two SRAM rows overlapped in x at 176 x 88 um, and the correlator
       did not fit between the capture buffers.
     - Table row at about x = 35 to 100 um, capture pair from about
       x = 105 um with a 40 um channel.
     - Floorplan check in CI (macro overlap, orientation, channels) and the
       placed trial
   * - R8
     - A hand-built trunk to over 30 gates gave 84 ps of skew.
     - The tree builder builds the whole tree through few, large gates.
     - Clock report on the routed trials: 13 to 25 ps of register skew
       at SS (``runs/``), and the sign-off clock check
   * - R9
     - The per-stage logic budget was 660 ps, not 720, once setup,
       clock-to-output and the derate on unshared clock paths are counted.
     - The specification derives 660 ps; trial synthesis checks the tight
       stages first.
     - Trial synthesis and placed timing at the slow corner (``runs/``)
   * - R10
     - Full-scale input with a gain above 0.8588 wrapped the u16 gain
       output.
     - The gain output is u17 and the gain is below 1.0.
     - ``test=corners`` (full-scale input at the largest gain)

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R11
     - ``env_valid`` led its envelope by the centre-tap, tap and window
       delays at burst ends.
     - The valid bit travels through every delay its sample sees.
     - Every testbench run compares ``env_valid`` in every cycle
   * - R12
     - The delay tap and the Farrow tap select were missing from the
       broadcast sets.
     - Both are broadcast sets with clones; the tap is decoded to one-hot.
     - Clone load report on the routed database (``flow/clone_report.tcl``)
   * - R13
     - A wide M5 pitch left an SRAM with one strap, and V6-M7-V7 stacks on
       both free tracks were 0.032 um apart.
     - A macro grid gives each SRAM a VDD and a VSS strap, and the stacks
       are staggered.
     - Grid and drop checks of the sign-off run, and the M7 reservation
       check on the routed database
   * - R14
     - Scan chains crossing from ``pclk`` to ``clk`` got no hold check in
       shift.
     - Each chain stays within one clock domain.
     - Floorplan and scan check in CI (chains by domain)
   * - R15
     - The slew look-ahead sums need 19 bits (p + 2r reaches 196,605).
     - 19-bit signed sums and compare; outputs stay u16.
     - ``test=corners`` (maximum slew steps at full scale)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R16
     - With the request toggle at 1 after an odd number of accesses, a
       ``clk`` reset of a fixed three ``pclk`` periods ended before the
       ``clk`` side had seen the toggle cleared, so it took the toggle's
       fall as a new request and replayed the last APPLY.
     - Release by handshake: each end keeps its toggles and reference
       cleared until the other end has cleared its toggle and the local
       synchronized copy reads 0. The design already did this (R2), so
       nothing changed but the interface text.
     - ``test=replay`` (APPLY, SWAP, table write and read as the last
       access, toggle at 1, both resets swept over a ``pclk`` period)
   * - R17
     - With a delay tap d, one APPLY gave the 2d samples held in the delay
       line the old slew steps and the new fraction, against the promise
       that a sample never meets a mix.
     - The change is defined by clock edge and stage, and the reference
       model loads each copy at the RTL's edge. The RTL already did this.
     - ``test=settings_delay`` (d of 0, 7 and 16, and a tap change, with
       the slew limiter binding across the apply)
   * - R18
     - With no window shift the output pair straddles two delay-line
       pairs, so at a burst edge one valid bit could not mark one valid
       and one invalid sample. The RTL took the older pair's bit and
       dropped the first valid sample of each burst.
     - Each output sample carries the bit of the sample it equals at a
       zero fraction, and ``env_valid`` is the OR of the two. RTL and
       model changed.
     - ``test=burst_edges`` (bursts of 1 to 10 at both shifts, against
       the model and against the timing rule of the interface)
   * - R19
     - Found by ``test=replay``, not by the review. After a ``preset_n``
       pulse over one ``pclk`` edge, a read set up as the pin rose ended
       with no wait state in the first cycle of the internal reset, because
       the synchronizer took the pulse after the pin had risen. A write
       there would end without error and then be undone.
     - The interface asks for ``preset_n`` low over at least three
       ``pclk`` edges with ``apb_sel`` low, and says what a shorter pulse
       does. The RTL is unchanged.
     - ``test=replay`` (first read after pulses of one and three
       ``pclk`` periods at 16 phases, wait states checked at three)

Power grid of release 1.1
-------------------------

The first finding came from the sign-off's ir check of release 1.0, not
from a review. The grid that fixed it was then reviewed against the
requirements and the specification by working cases through it (R21 to
R25), before the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R20
     - pdngen ended each M8 strap at the last M9 strap of its net, so the
       ``VSS`` straps stopped at x = 178.68 um, over the envelope capture
       SRAM at the east edge. Its ground current ran west on M6 to the first
       stack, and its ``VSS`` pin dropped 18.3 mV (2.91%), leaving the top
       0.56 mV of the 3%.
     - M6 and M8 run from core edge to core edge for both nets, M9 comes in
       ``VSS`` and ``VDD`` pairs at 10.8 um, and each stack has three cuts.
       The block's share is set at 1.5% a rail.
     - The sign-off's ir check with the 1.5% goal (run H), and the drop
       maps of each rail
   * - R21
     - The claim that every SRAM lies under the same number of M9 straps
       of each net was false: a table SRAM had a ``VDD`` strap only 0.048 um
       over its edge, and no offset of a 10.8 um pitch gives equal counts,
       since the SRAMs do not stand on that pitch.
     - The specification claims equal counts only for M5 straps, M8
       straps and stacks, which are equal, and gives the distance to the
       nearest M9 strap of each net.
     - Strap and stack counts over each SRAM from the power grid stage's
       DEF
   * - R22
     - The top's share ignored the drop along the M9 pins, which the
       block's figure holds at the supply over their whole length: the
       18 pins of a rail, fed at their ends only, drop about 11.6 mV at
       their middles.
     - The integration notes ask the top to feed every pin along its
       length, and give half the resistance for a path shared by two
       instances.
     - Integration notes, section Supplies; no top-level run
   * - R23
     - The abstract's M9 obstruction covered 1.07 um beyond each end of
       the pins, so a top strap could not run from one instance of a
       column to the other.
     - The M9 pins run from die edge to die edge.
     - The views' read-back and supply pin check (``make views``)
   * - R24
     - With M6 and M8 drawn out to the die edge, the abstract had 72 small
       supply pins, 36 a net, on M6 and M8 at the west and east edges.
     - M6 and M8 end at the core edge.
     - The views' supply pin check (``make views``)
   * - R25
     - The specification's reason for the even split argued for giving
       the top more, not an even share.
     - The reason now rests on the top's need to feed the pins along their
       length and to carry both instances' current.
     - Specification, section Power grid

Release 1.2 review
------------------

Release 1.2 adds the neighbour registers by a functional ECO on release
1.1's final layout. The findings below come from the review of the plan
for that ECO, and each case opens with its severity.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - E1
     - Serious. With release 1.2's RTL at the head, ``make signoff`` would
       place and route release 1.2 from scratch. The ECO would then find
       no new register, and ``[frozen]`` would compare a fresh layout with
       itself. Building 2c024b5 from history fails in a shallow clone. The
       released testbench expects an error at 0x058 and 0x05C and an ID of
       0x45540100, so one testbench cannot serve both releases.
     - The head keeps release 1.1. Release 1.2's changes are patches in
       ``eco/``, applied to a copy, with their own design file list and
       sign-off configuration.
     - The release run of release 1.2 on a clean clone, which builds
       release 1.1 and release 1.2 in one build folder, and
       ``signoff lock``
   * - E2
     - Serious. With every start cell locked there is no free site. The
       timing ECO stage moves start cells, because it removes filler,
       repairs the whole design and runs detailed placement whenever a
       margin is short.
     - The ECO removes filler and places it again. Start cells are locked
       around every detailed placement of the ECO and of the timing ECO
       stage.
     - The ``[frozen]`` figures of the release run (``cells_moved`` 0,
       with the goal ``cells_moved`` at most 0), and the stage's own count
       of moved start cells
   * - E3
     - Serious. Nothing recorded let the rebuilt start be compared with
       release 1.1. The record accepts figures within 2%, and a layout
       with one cell moved by a site has the same slack, cell count and
       drop.
     - The DEF, final netlist and GDS of two builds of 2c024b5 are
       compared by SHA-256, and the hashes are recorded with release 1.1.
     - The hash table in the record of release 1.1
   * - E4
     - Minor. The answer multiplexer selected on three address bits,
       which aliased the new words. 0x064 read STATUS, and 0x058, 0x05C
       and 0x060 fell to the default arm (``PEAK_HIGH``).
     - The multiplexer selects on ``request_address[3:0]``.
     - ``test=neighbours`` (each readback word read after a sweep with
       distinct sums)

Release 1.3 review
------------------

Release 1.3 is a new base with release 1.2's function, spare cells and a
metal-programmable revision. The findings below come from the review of
its plan, which worked the spare grid against the core, the place stage's
cell removal, the landing check and the floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - S1
     - Medium. About 50 clusters cannot put one within 12 um of every
       cell. The SRAMs are too narrow to skip a grid point, and a 10 by 5
       grid on the 191.70 x 94.77 um core leaves points 13.5 um from the
       nearest grid point, and more where a point moves off a macro.
     - The grid is set by distance: 12 by 6 clusters (11.2 um at most),
       plus 12 denser clusters over the control logic, 1,174 cells in all
       (Fethiye-ET specification, section Spare cells). Clusters that
       land in a table channel stand in its blockage, which gets a gap.
     - The spare report's largest and 95th-percentile distance from a
       placed cell to its nearest cluster, at most 12 um, on the placed
       database in the landing check and on the final database
   * - S2
     - Serious. Between global and detailed placement the place stage
       removes every cell with an output and no load, so every spare gate
       and clock gate would go. Marked do-not-touch, a spare flop stops
       the scan stitch and the tree builder, which must rewire it. Placed
       after that removal, spare flops miss the chains.
     - Spares are placed by their own stage right after global placement.
       Spare gates are do-not-touch at once and the removal passes over
       such cells. Spare flops take the mark after the stitch and the scan
       enable tree, and leave it only while the tree builder connects
       them.
     - The spare report on the final database (counts by type equal to
       the plan's, every spare in the place the spare stage wrote, every
       spare flop on a chain) and the scan report (no scan flop off a
       chain)
   * - S3
     - Serious. With release 1.2's change in the head, the landing check
       would apply release 1.2's patches to the head's copy, which already
       has the change, and stop. ``make signoff-1-2`` would run the 1.2 ECO
       on release 1.3's database.
     - Release 1.2's patches, make targets, landing-check target and
       configuration leave the head. Releases 1.0, 1.1 and 1.2 are built
       from clones of their release commits.
     - ``.ci/run`` on a clean clone, and the rebuilds of the three earlier
       releases named in the README
   * - S4
     - Medium. Counted as function, the spares fail the floorplan's
       utilization band (54% within 1% of the frozen core) at about 55.4%,
       before any new gate.
     - The floorplan check counts the spares apart and prints their share.
       The function's cells stay within the band.
     - The floorplan check in the landing check (function 54.63%, spares
       0.81% planned), and its failure on a die shrunk by 2%

Release 1.4 review
------------------

Release 1.4 refuses a SWEEP without a complete capture, as a metal-only
change on release 1.3. The review of its plan worked a first version,
which added a STATUS bit CAPTURE_DONE, against the released interface,
the command and capture RTL, the spare stage and report, and release
1.3's record. F4 replaced that change with the refusal. F2 and F3 were
found on CAPTURE_DONE, and their lessons are kept for the refusal.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - F1
     - Serious. The flow's ECO routing uses M2 to M7 and clocks from M4,
       destroys each touched net's wire and runs a full detailed route, in
       which the router moves neighbours and clock trunks whatever their
       wire type (release 1.2's ECO moved 6 other wires). A net that
       crosses the power capture SRAM can only cross on M5 or above, so
       routing it again whole changes M5 or M6.
     - Held-net routing: a scratch design from the patched DEF with every
       other net special, only the changed nets routed on M2 to M4, their
       wiring spliced into the patched DEF. Taps whose start wiring lies
       on M1 to M4, checked by query before the edit. The change lies in
       the command unit, 1.7 um from a spare.
     - ``[frozen] layers`` on M5 to M9 and V4 to V9 in release 1.4's
       configuration, the DEF comparison with the start, and the mask
       list (only M1 to M4 and V1 to V3 may differ)
   * - F2
     - Medium. The netlist change was larger than planned. The first
       change's STATUS bit was a constant in the RTL, so no term of it
       was left to join, the answer register's input also carries table
       and buffer reads, and ``SDFHx1`` has only QN, which already drives
       the next scan input.
     - The change is derived from release 1.3's final netlist (the nets
       that synthesis kept, pins and polarity), and the specification
       lists the cells and nets used (Fethiye-ET specification, section
       Release 1.4: metal-only change).
     - ``equiv`` and ``rtl`` of the sign-off, the project's equivalence of
       the final netlist with the patched RTL, and the gate simulation of
       the patched testbench on the final netlist
   * - F3
     - Medium. With the last word written at edge L, a CLEAR and CAPTURE
       at command edge L is refused for CAPTURE, and two rules of the
       first change disagreed on the new bit there.
     - Every case where the refusal meets another rule follows from the
       existing rules, and the interface states each once (a SWEEP at L is
       refused, at L + 1 it starts).
     - ``test=sweep_edges``: a SWEEP at command edges L - 1, L and L + 1
       of the first capture after a reset, each in its own round, on the
       RTL (bench) and on the final netlist (the sign-off's gate
       simulation)
   * - F4
     - Medium. The first change had no reason. A COMMAND write ends at its
       command edge and crossing accesses are ordered, so software could
       already see a capture end by CAPTURE_BUSY.
     - The change is a refusal with a failing case: a SWEEP after a
       ``clk`` reset or before the first capture correlated undefined
       buffers and set DONE with no error. A SWEEP is now refused while
       CAPTURED is clear.
     - ``test=sweep_resets`` (a SWEEP after power-up and after each kind
       of reset, and an access in the first cycle after each),
       ``test=sweep_clk_reset`` (``clk`` resets in and out of a capture)
       and ``test=sweep_commands`` (CLEAR, APPLY, SWAP and CAPTURE with a
       SWEEP), each refusal with SWEEP_REFUSED set, an error response and
       DONE, peak and neighbour registers unchanged, on the RTL and in the
       gate simulation
   * - F5
     - Medium. ``make signoff`` would not build or sign off the ECO, which
       the plan kept on a target of its own.
     - ``make signoff`` rebuilds and signs off release 1.3, then builds
       release 1.4 and signs it off, each in its own output folder, with
       every own script of both.
     - One ``make signoff`` on a clean clone with an empty build folder,
       which must give SIGNOFF PASS for both configurations
   * - F6
     - Medium. Nothing committed let a rebuilt start be compared with
       release 1.3. Only a prefix of the GDS hash was recorded, and a
       start that differed from the released base would give wrong masks
       that ``[frozen]`` cannot see, since it compares with that same
       start.
     - The full SHA-256 of release 1.3's GDS, DEF, database and final
       netlist are committed, the stage stops on a start that differs,
       and the mask list compares with release 1.3's GDS.
     - The hash step of the release 1.4 build, and a mask list that names
       no base layer

Release 1.5 review
------------------

Release 1.5 recovers the power of idle SRAM clocks and of leaky cells, as
a new full-layer base that carries release 1.4's function. The review of
its plan worked the first version against the table bank and capture
buffer RTL, the clock stage, the gate monitor, the testbench's workload
and release 1.4's record. It confirmed that the gated edges equal
today's ``ce_in`` in a SWAP, a table access of the inactive bank, a
capture write, a sweep read, a buffer read, a ``clk`` reset, and scan
shift and capture, and that the SRAM Liberty figures (1.345 pJ an edge,
0.129 mW of leakage), the clock gating check (about 600 ps at SS), the
hold into the SRAMs with a gate in place of the buffer, and the flavours'
shared footprints hold.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - G1
     - Serious. A table's ``ce_in`` was ``active || accessed``, with
       ``active`` the bank select alone, so the active bank of each lane
       would pass an edge on every clock at rest. The testbench's start-up
       stops the path and counts gated edges over 40 ``clk`` periods with
       the monitor on every clock gate cell, so 80 edges would fail it,
       and ``+test=enable`` again with the path disabled in traffic.
     - The active bank is enabled only while the main path's gate is
       open, plus table accesses. The specification says what a stopped
       bank's read port holds (Fethiye-ET specification, section Power).
     - The gate watch on the RTL and on the final netlist, and the locked
       testbench's ``+test=enable``, which checks the first outputs after
       the path is enabled
   * - G2
     - Serious. Power and the drop were taken over the whole workload
       run, 24.9 us of which 20.8 us are start-up with the path stopped.
       The released 43.67 mW dilutes the standard cells about six times,
       the drop is taken at that power, and the current given to the top
       is too low.
     - The locked limits set the power window to the workload's
       ``workload_start_ns`` and ``workload_end_ns``. Release 1.4 is
       measured again over the window, and the target is its windowed
       power less at least 10 mW.
     - The sign-off's power and ir checks over the window on release
       1.4's build and on release 1.5
   * - G3
     - Serious. A setup-only judge would swap clock cells where the
       registers behind them have setup to spare. LVT to RVT on an
       ``ICGx2`` into 23 fF adds 6.7 ps at FF, and SLVT to LVT on each of
       two ``BUFx12`` into 60 fF adds 3.5 ps, 13.7 ps in all against a
       worst hold of +11.6 ps at FF.
     - No clock network cell is swapped: tree buffers, every clock gate
       and the SRAM gates. After each group of swaps setup at SS and hold
       at SS and FF are judged against the flow's margins, hold with
       1.5 ps more for the sign-off's extraction, and a group that loses
       one gives back its cells on the failing paths or is undone.
     - The sign-off's timing at SS and FF, and the clock report's
       insertion, SRAM offsets and skew against release 1.4's
   * - G4
     - Serious. Swapping down to the 0 ps setup margin leaves each stage
       within one swap step of it, and a later metal-only fix with one
       spare ``AO22x1`` (about 38 ps at SS) and a 12 um wire (about
       11 ps) would then miss by 30 to 50 ps.
     - A cell is swapped only where its worst setup slack at SS stays
       above 60 ps after the swap.
     - The leakage stage's final check of every swapped cell, the
       record's slack histogram of swapped cells, and the leakage before
       and after
   * - G5
     - Minor. The scan shift and gate watch build cell models from the
       LVT and SLVT Liberty only, and the flow and synthesis read only
       the L and SL LEF, so RVT cells would break both simulations and
       leave the swap without masters.
     - The RVT LEF and Liberty join the flow's settings, barred from
       every stage but the leakage stage, the equivalence of layout
       netlists and both simulations, in the same change as the leakage
       stage. Synthesis stays as it was, since it places no RVT cell.
     - The scan shift and the gate watch on release 1.5's final netlist

Release 1.6 review
------------------

Release 1.6 adds a 1228.8 MHz grade: one layout that signs off at
904.2 ps and at 812 ps, with release 1.5's ports, pins, outline and
function. The review of its plan worked the first version against the
stage reports of releases 1.0 and 1.1, release 1.5's record, both limits
files, the constraints and the testbench. It confirmed the bench's rate
at the grade (about 2460 MS/s), the port budgets at the faster clock on
release 1.5's views (worst envelope output 683.5 ps of 786 ps), one hold
figure for both clocks, and a drop near 1.40% at the faster clock.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - H1
     - Serious. Release 1.0's stage slacks less the 92.2 ps that the
       period loses leave 19 of 27 stages short, stages 2 to 12 by
       410 ps in all, while their neighbours with slack hold only
       270 ps, so moving registers alone cannot close the front of the
       path. The slew limiter's planned change (candidates side by side
       and a select) is already its present form.
     - A placed trial of release 1.5's RTL at 812 ps gives each stage's
       figure and the worst paths by class. The specification budgets
       about 575 ps of logic and wire a stage and names how each short
       stage closes. The slew loop is judged from its own path in the
       trial.
     - The stage report at 812 ps on the placed trial, on the routed
       trial and on the final database, and the locked testbench with
       coverage and mutants on the changed RTL
   * - H2
     - Serious. The bench keeps ``pclk`` edges half of the common step of
       4000 ps and the ``clk`` period away from ``clk`` edges. At 813 ps
       that step is 1 ps, the offset rounds to 0, and a timed access
       lands in the same instant as the cycle count moves, so the
       simulator's order decides the access edge.
     - The grade's SDC and design file set ``clk`` to 812 ps (step 4 ps,
       every ``pclk`` edge 2 ps clear), within the locked 813.8 ps.
     - The locked testbench at 812 ps in the grade's sign-off
       configuration
   * - H3
     - Medium. The common SDC bounds both crossing directions and the
       reset pins at 900 ps, and the shift SDC sources it, so the
       grade's check of its 0.8 ns bound fails in shift.
     - The common SDC sets 800 ps for both grades, which the mission's
       0.9 ns ceiling also accepts.
     - The sign-off's constraint check of both configurations in both
       modes
   * - H4
     - Medium. Release 1.5's leakage goal (1.675 mW) would hold SLVT
       near 10%, since at the 60 ps floor at 812 ps only about 7,300 RVT
       cells remain, against the 28% that the requirements allow.
     - The leakage goal does not carry over. The power goals at both
       clocks (47.61 mW at 1105.92 MHz, 52.9 mW at 1228.8 MHz) bound the
       total, and leakage is recorded at each step.
     - The sign-off's power check over the window in both
       configurations
   * - H5
     - Medium. Release 1.5's clock stage measured 47.6 ps of skew and
       four SRAM pins up to 4.9 ps behind the register mean, because its
       taps give about 180 ps or 209 to 224 ps against an aim of 203 ps.
       The extra 17.6 ps of skew is about a fifth of what the grade
       needs.
     - A sized delay buffer between the nearer tap and each SRAM gate,
       and a skew repair of the register tree on routed wires, with
       insertion at most release 1.5's 253.6 ps.
     - The clock report at SS on the final database: skew at most
       30 ps, every SRAM pin ahead of the register mean
