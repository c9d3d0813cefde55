Fethiye-ET integration notes
============================

Fethiye-ET is hardened flat as one ASAP7 macro, ``fethiye_et``, of
193.86 x 96.93 um with six SRAMs inside. It runs on ``clk`` at
1105.92 MHz, or at 1228.8 MHz in the faster grade of release 1.6 (section
Release 1.6), and ``pclk`` at up to 250 MHz, with no frequency or phase
relation to ``clk``, in the modes ``func`` and ``shift``.
The transceiver holds two instances, one per transmit chain, and these
notes are for the team that places them.

Figures come from the release run of release 1.3 (``make signoff
THREADS=7`` on a clean clone of commit a9c0533, recorded in the runs folder
under release_1_3) where they say so or where a table was brought up to
that release (pins and budgets, clocks, supplies, scan chains). Other
figures come from the sign-off of release 1.1, run H (commit 2c024b5), and
name it. ``make signoff`` builds the views from the final database itself,
and each figure names the report it was read from. Power, current and
drop in sustained traffic come from the sign-off's power and ir checks
over the workload's sustained window on release 1.4's build, and name it.
Reports without a folder are in ``build/views``. Release 1.3's
``build/views/MANIFEST`` ties every file to its database (SHA-256
e0a06192...ce97b). Figures read from a timing model are taken at a 20 ps
transition on clock and data pins and at the SDC's output load of 10 fF.

Views
-----

``make views`` builds the whole hand-off folder, ``build/views``. Each file
is also a make target of its own, such as
``make build/views/fethiye_et_func_FF.lib``.

==================  ================================  ===========================================
View                File                              Contents
==================  ================================  ===========================================
Abstract            ``fethiye_et.lef``                outline, signal pins, ``VDD`` and ``VSS``
                                                      pins on M8 and M9, blockages on M1 to M9
                                                      with the reserved M7 tracks open
Timing models       ``fethiye_et_func_SS.lib``,       one cell ``fethiye_et`` in each, a library
                    ``fethiye_et_func_FF.lib``,       for each mode and corner (SS at 0.63 V and
                    ``fethiye_et_shift_SS.lib``,      100 C, FF at 0.77 V and 0 C)
                    ``fethiye_et_shift_FF.lib``
Parasitics          ``fethiye_et_SS.spef``,           extraction of the routed wires
                    ``fethiye_et_FF.spef``
Constraints         ``fethiye_et_func.sdc``,          the signed-off constraints of each mode,
                    ``fethiye_et_shift.sdc``          resolved on the routed database
Netlist             ``fethiye_et.v``                  gate netlist of the routed block
Layout              ``fethiye_et.gds``                copy of ``build/final/fethiye_et.gds``
Stage report        ``stage.rpt``                     worst arrival at each register stage and
                                                      the latency, from a passing
                                                      ``make own-checks``
Port report         ``ports.rpt``                     pins by group with the models' figures,
                                                      ports without setup and hold, supply straps
Manifest            ``MANIFEST``                      SHA-256 and size of each file, the commit
                                                      and whether the work tree was clean, the
                                                      database with its stamps
==================  ================================  ===========================================

* Each timing model is written by the router in a session of its own, with
  only that corner's libraries loaded. With both corners in one session
  the FF model can take the SS clock-to-output, which would hide hold
  misses at the top level.
* The models are written from copies of the mode's constraints without
  ``set_driving_cell`` (``build/views/constraints``), because the model
  writer would count the clock port's driving cell into every arc.
* The kit has one set of extraction rules, so the SS and FF parasitics are
  the same extraction. Both files are given so that a session for each
  corner reads its own by name.
* The SDC of each mode is the committed constraint file read on the routed
  database with the parasitics of both corners, then written out whole. Its
  port budgets name a reference register near the mean clock arrival, such
  as ``u_apb_regs.g_coef[1].coef_q[11]$_DFF_P_/CLK`` for ``pclk``. The
  ``set_driving_cell`` lines name no library, so the file also reads with
  the FF libraries alone.
* The grid makes pins of its M9 straps only. The abstract adds the M8
  straps to the same pins, so that the top sees the block's whole upper
  grid. The database itself is not changed.
* The netlist keeps the fill cells and leaves out the tap cells and the
  supply connections.
* The models' ``area`` attribute (10,240 um2) is not the footprint, which
  is the abstract's 193.86 x 96.93 um.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make views`` ends with three steps, and each one fails the target:

* The check (``check.log``) fails on a missing or empty view, on an output
  without a clock-to-output arc or whose FF clock-to-output is not below SS
  on some arc, on a netlist port that a model lacks or gives with another
  direction, no capacitance or other arcs than its rule below, on a
  reserved M7 track that is blocked or another track left open, and on an
  M8 or M9 strap of the database that is not a supply pin shape.
* The read-back (``readback.log``) reads the views with the router's own
  readers, in a fresh session for each mode and corner. A session reads the
  kit's LEF and Liberty, the abstract, the mode's model, the netlist linked
  against the kit, the corner's parasitics and the mode's SDC. It fails on
  a missing file, a read error, any warning except the fill cells' missing
  Liberty, a driver without parasitics, a missing clock, a port that the
  netlist, the abstract and the model do not give alike, and a supply pin
  without shapes on M8 and M9. A session that stops before its summary
  line fails as well.
* The manifest fails when a file it lists is missing or empty.

Every port must carry these arcs in all four models:

=============================================  ===================================  ===========================================
Ports                                          Arcs                                 Reason for fewer than setup and hold
=============================================  ===================================  ===========================================
``clk``, ``pclk``                              clock pin with pulse width
``rst_n``, ``preset_n``                        setup on its own clock, no hold      asynchronous into a synchronizer, bounded
                                                                                    to 0.8 ns by ``set_max_delay``
``scan_en``, ``test_mode``                     none                                 static, set by case analysis in both modes
``apb_addr[1:0]``                              none                                 byte address bits that no register reads
``apb_*``, ``scan_in[15]``, ``scan_out[15]``   setup and hold or clock-to-output
                                               on ``pclk``
every other port                               setup and hold or clock-to-output
                                               on ``clk``
=============================================  ===================================  ===========================================

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Step
     - Result on run H's database
     - Report
   * - Check
     - 5 of 5 passed. All 197 ports in each of the four models, with
       capacitance (189 with setup and hold or clock-to-output, 2 clocks,
       2 with setup alone, 4 without arcs). FF below SS on 304 arcs of each
       mode, such as 320.6 and 184.8 ps for the late rise of
       ``env_sample0[0]``. 1,010 reserved M7 tracks open and 2,019 others
       blocked. 9 M8 and 18 M9 straps of each supply in its pin.
     - ``check.log``
   * - Read-back
     - 28 of 28 passed in four sessions, every driver annotated. Worst
       ``func`` setup 31.5 ps at SS and hold 11.5 ps at FF as read back.
     - ``readback.log``
   * - Manifest
     - 17 files listed. The work tree is marked modified, because the
       sign-off had written its figures to the runs table before the
       views were made.
     - ``MANIFEST``

Built alone from run F's database, ``make views THREADS=2`` took
1 min 46 s, most of it for rewriting the views. ``make views-check-fail
THREADS=2`` spoils a linked copy of the views in 16 ways
(``tests/cases/view_breaks.sh``) and passes only when each one fails on
its own item. It passed on run F's views in 1 min 47 s, with the results
below, and was run on neither run G's nor run H's views:

=======================  ==================================================  ==================
Break                    Bad input                                           Fails on
=======================  ==================================================  ==================
``same_liberty``         SS ``func`` model copied over the FF one            ``clock_to_output``
``unread_table``         one table value of a model made unreadable          ``clock_to_output``
``missing_view``         netlist removed                                     ``views``
``empty_view``           FF parasitics empty                                 ``views``
``blocked_m7``           one blockage over all of M7                         ``lef_m7``
``lef_supply``           M8 shapes taken out of the ``VDD`` pin              ``lef_supply``
``liberty_capacitance``  capacitance of ``iq_valid`` taken out               ``liberty_ports``
``liberty_hold``         hold arc of ``fb_valid`` made a non-sequential one  ``liberty_ports``
``lef_port``             pin ``iq_valid`` taken out of the abstract          ``ports``
``lef_layer``            a pin shape on an unknown layer, which the reader   ``messages``
                         only warns about
``liberty_syntax``       a Liberty syntax error                              ``read_liberty``
``spef_truncated``       SS parasitics cut in the middle of a net            ``read_spef``
``spef_nets``            SS parasitics cut after a net, which still reads    ``read_spef`` (28,774
                                                                             drivers left out)
``sdc_exit``             ``exit 0`` at the end of the ``func`` SDC           ``readback``
``missing_gds``          GDS removed                                         ``manifest``
``driving_cell``         ``set_driving_cell`` inside an ``if``               ``views``
=======================  ==================================================  ==================

Release 1.3
-----------

Release 1.3 is a new base for metal-only changes. It has release 1.2's
function, spare cells over the whole core and a function revision that
metal can change (Fethiye-ET specification, section Base for metal-only
changes). It is placed and routed anew at the same outline and pins.

The top must read these views of release 1.3 again, since every layer is
new:

* the netlist,
* the timing models of both modes at SS and FF
  (``build/views/compare.rpt`` lists every table and pin attribute that
  changed against release 1.2's),
* the parasitics,
* the GDS.

The top keeps release 1.2's abstract. ``make views-compare`` checks that
release 1.3's abstract has the same pins, pin order and size as the LEF of
a build of release 1.2's commit, and reports whether the obstructions are
equal as well. The pin budgets and the constraints are unchanged.

The register map and ``ID`` (0x45540101) are those of release 1.2. Against
release 1.1 the map has the four neighbour registers at 0x058 to 0x064,
and the error range starts at 0x068 (Fethiye-ET interface, section
Register map). ``ID`` bits 7:0 now come from tie cells, so a metal-only
release can change the revision without new base layers.

Spares and revision cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The block carries 84 clusters of spare cells, fixed on a grid of 12 by 6
over the core and at 12 points over the control logic. Every placed cell
has a cluster within 12 um. A cluster holds one or two scan flops on the
``clk`` chains, NAND2, NOR2, inverters, AOI22, OAI22, XOR2, an AO22, a
buffer, every second one a clock gate, and its own tie-low cell, which
ties all spare inputs. Spare outputs are left open. Four clusters near
the APB registers hold a ``pclk`` flop on chain 15.

A metal-only fix takes its cells from the spare report of the release
(``build/owncheck/spares.rpt``), which lists every spare by cluster, type,
place and clock. It cuts the spare's inputs free of the tie net and joins
them, and the outputs, to the fix. A spare flop leaves its chain only if
the fix rewires the chain's wiring around it. The revision bits are
changed the same way: each bit's net moves from one of its two tie cells
to the other, and the report names the cell each bit is joined to now.

Spares and revision cells are do-not-touch and fixed in the database. A
top-level flow that reads the block as a macro sees none of this, and one
that reads the netlist flat must keep the spares, whose outputs drive
nothing, and the unjoined tie cells.

The figures in these notes come from release 1.3's release run unless they
say otherwise, and its record has the rest. Release 1.2 is described in its
own record and in these notes as of its commit.

Release 1.4
-----------

Release 1.4 refuses a SWEEP while CAPTURED is clear, so a sweep after a
``clk`` reset or before the first capture ends with an error and sets
SWEEP_REFUSED, and DONE, the peak and the neighbour registers keep their
values (Fethiye-ET interface, section Sweep without a complete capture).
``ID`` reads 0x45540102. Nothing else changes at the ports, in the
register map or in the main path. Software that sweeps after a reset must
capture first. A driver that checked the error response of a SWEEP needs
no change.

The change is made in metal alone on release 1.3's layout (Fethiye-ET
specification, section Release 1.4: metal-only change). The top must
read these views of release 1.4 again:

* the netlist (one spare AO22 now in use, two revision nets moved),
* the timing models of both modes at SS and FF
  (``build/release_1_4/views/compare.rpt`` lists every table that changed
  against release 1.3's),
* the parasitics,
* the GDS.

The top keeps release 1.3's abstract, which ``make views-compare-1-4``
requires to be equal to release 1.4's, byte for byte. The pin budgets and
the constraints are unchanged.

Six masks are cut again: M2, M3 and M4 and the vias V1, V2 and V3. The
mask list (``build/release_1_4/final/mask_list.rpt``, made by
``flow/mask_list.py`` from release 1.3's GDS as rebuilt and hash-checked
and release 1.4's) names every layer that differs, with its changed
shapes, and would fail on any layer outside M1 to M4 and V1 to V3. M1's
geometry is unchanged (its shape count differs by two, its merged shapes
do not), and the base layers and M5 to M9 are those of release 1.3.
Release 1.4's release run gave this list (``runs/release_1_4``).

The spare report of release 1.4 (``build/release_1_4/owncheck/spares.rpt``)
lists the spare in use with its function and the free spares that remain:
83 AO22 and every other spare of release 1.3.

Release 1.5
-----------

Release 1.5 is a new full-layer base with release 1.4's function. Each
SRAM is clocked through a gate of its own that passes only the edges on
which the macro reads or writes, and a leakage stage moves cells with
setup to spare to slower threshold flavours (Fethiye-ET specification,
section Power). The block is placed and routed anew at the same outline
and pins, and every mask is cut again. ``ID`` reads 0x45540102, and
nothing changes at the ports, in the register map or in any cycle of the
main path (Fethiye-ET interface, section Register map). Software needs no
change.

The top must read these views of release 1.5 again:

* the GDS,
* the netlist, which adds a clock gate in front of each SRAM and holds RVT
  cells (``_R``) beside the LVT and SLVT ones, so a flow that reads it
  flat must also load the kit's RVT LEF and Liberty,
* the parasitics at SS and FF,
* the timing models of both modes at SS and FF.

The abstract is unchanged in pins and size, and the top keeps release
1.4's. The release run's views comparison checks that release 1.5's
abstract has release 1.4's pins, pin order and size. The pin budgets are
unchanged.

Every arc of the timing models comes from the new layout, so the
clock-to-output, setup and hold figures at the ports change. The release
run's views comparison (``build/views/compare.rpt``, excerpt in
``runs/release_1_5/views_compare.txt``) lists 5,112 changed tables over
the four models, with every arc present in both releases. Each figure
below is the range over the ports of the largest change of each table, at
SS and in brackets at FF, as the top must read them again:

==================  ==============================  ==============================
Ports               Figure                          Change, SS (FF)
==================  ==============================  ==============================
``apb_addr``,       setup to ``pclk``               +17 to +270 ps (-3 to +97 ps),
``apb_wdata``,                                      to at most 986 ps of 4 ns
``apb_write``       hold to ``pclk``                -60 to -13 ps (-31 to +4 ps)
``apb_rdata``,      clock to output                 +59 to +101 ps (+14 to +56 ps)
``apb_ready``,      output transition               up to +147 ps (+62 ps)
``apb_slverr``
``scan_out``        clock to output                 -5 to +324 ps (-12 to +36 ps)
``env_sample0``,    clock to output                 -33 to +39 ps (-19 to +11 ps)
``env_sample1``
``iq_i``, ``iq_q``  setup, hold to ``clk``          -46 to -24 ps, +21 to +42 ps
                                                    (-25 to -15, +14 to +23 ps)
``fb_power``        setup, hold to ``clk``          -30 to +67 ps, -57 to +30 ps
                                                    (-17 to +37, -32 to +18 ps)
==================  ==============================  ==============================

The port tables under Pins and budgets are from release 1.3's views.

The spare clusters and revision cells are placed anew with the rest of
the layout, so a metal-only fix on release 1.5 takes its cells from
release 1.5's own spare report.

Release 1.6
-----------

Release 1.6 is a new full-layer layout with release 1.5's ports, pins,
outline and function that signs off at two grades: 1105.92 MHz
(``clk`` at 904.2 ps) and 1228.8 MHz (timed at 812 ps, Fethiye-ET
specification, section Speed grade). ``ID`` reads 0x45540102, and nothing
changes at the ports, in the register map or in any cycle of the main path.
Software needs no change.

The top must read these views of release 1.6 again: the GDS, the netlist,
the parasitics at SS and FF and the timing models of both modes at SS and
FF. They are one set for the layout, whichever grade the top runs. The
abstract has release 1.5's pins, pin order, size and obstructions, which
the release run's views comparison checked, and the top keeps its LEF.

Each grade has its own signed-off func SDC in the views, with the shift SDC
common to both:

=====================  ==============================  ==============================
Grade                  Func SDC in ``build/views``     From
=====================  ==============================  ==============================
1105.92 MHz            ``fethiye_et_func.sdc``         ``constraints/fethiye_et_func.sdc``
1228.8 MHz             ``fethiye_et_1228_func.sdc``    ``constraints/fethiye_et_1228_func.sdc``
both, scan shift       ``fethiye_et_shift.sdc``        ``constraints/fethiye_et_shift.sdc``
=====================  ==============================  ==============================

The two func SDCs differ only in the ``clk`` period. The port budgets are
those of the locked limits in both grades, and crossings and reset pins are
bounded at 0.8 ns. The top of the faster grade times ``clk`` at 812 ps or
less, not at the 813.8 ps of 1228.8 MHz, since the block's testbench was
run at 812 ps.

Every arc of the timing models comes from the new layout. The release
run's views comparison (``runs/release_1_6/views_compare.txt``) lists
5,112 changed tables over the four models, with every arc present in both
releases. Each figure below is the range over the ports of the largest
change of each table, in the func models at SS and in brackets at FF:

==================  ==============================  ==============================
Ports               Figure                          Change, SS (FF)
==================  ==============================  ==============================
``apb_addr``,       setup to ``pclk``               -24 to +95 ps (-14 to +51 ps)
``apb_wdata``,
``apb_write``,      hold to ``pclk``                +4 to +33 ps (-5 to +23 ps)
``apb_sel``,
``apb_enable``
``apb_rdata``,      clock to output                 -68 to +98 ps (-26 to +38 ps)
``apb_ready``,
``apb_irq``,        output transition               -37 to +17 ps (-41 to +8 ps)
``apb_slverr``
``scan_out``        clock to output                 -38 to +262 ps (-32 to +31 ps)
``env_sample0``,    clock to output                 -41 to +35 ps (none listed at
``env_sample1``,                                    FF)
``env_valid``       output transition               -3 to +35 ps (-3 to +37 ps)
``iq_i``, ``iq_q``  setup, hold to ``clk``          +21 to +56 ps, -52 to -22 ps
``iq_valid``                                        (+12 to +29, -27 to -12 ps)
``fb_power``,       setup, hold to ``clk``          -34 to +72 ps, -61 to +31 ps
``fb_valid``                                        (-21 to +30, -24 to +19 ps)
``scan_in``         setup, hold                     -22 to +105 ps, -97 to +21 ps
``clk``             minimum period                  -96 ps (-46 ps)
==================  ==============================  ==============================

The sustained current rises with the clock. Over the workload's sustained
window at SS the block draws 45.32 mW at 904.2 ps and 47.19 mW at 812 ps
(release 1.6 record, section Power and drop over the window):

===============  ===========  ==============  ==================  ==================
Grade            Power        Current a rail  Block's drop VDD    Block's drop VSS
===============  ===========  ==============  ==================  ==================
1105.92 MHz      45.32 mW     71.9 mA         1.24%, 7.82 mV      1.18%, 7.42 mV
1228.8 MHz       47.19 mW     74.9 mA         1.39%, 8.76 mV      1.27%, 8.02 mV
===============  ===========  ==============  ==================  ==================

We advise the top to supply 74.9 mA a rail to each instance of the faster
grade (149.8 mA on a path that carries both), which leaves the top's 1.5%
(9.45 mV) at 126 milliohm from its source to every point of one
instance's pins and 63 milliohm on a path that carries both. At
1105.92 MHz release 1.6 needs 71.9 mA, which leaves 131 and 66 milliohm.

The spare clusters and revision cells are placed anew with the rest of
the layout, so a metal-only fix on release 1.6 takes its cells from
release 1.6's own spare report (1,174 spares, reach 11.48 um).

Power of a capture and a sweep (estimate)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in this section are an ESTIMATE from the SRAM Liberty and the
duty of each capture buffer's gate, worked out from the RTL. They are not
a measurement. No sign-off run covers a capture or a sweep, since the
workload's sustained window holds neither.

In release 1.4 both capture buffers were clocked on every edge, so a
capture or a sweep added nothing to their clock power. In release 1.5 a
buffer's gate opens only on the edges at which the buffer is written or
read. Its clock pin then takes 1.345 pJ on the rising and 1.345 pJ on the
falling edge (the Liberty of ``fakeram_256x64``), 2.69 pJ a clock, which
is 2.976 mW at a duty of 1 with the workload's ``clk`` period of
0.904 ns. The added power of a buffer is 2.976 mW times the share of
``clk`` cycles in which its gate is open:

* A capture writes one word into both buffers every four clocks, 256 words
  in the 1,024 clocks of the capture. The duty is 256 / 1,024 = 0.25 for
  each buffer.
* A sweep at ``LAGS`` = 10 runs seven passes, 7,128 clocks from its
  command edge to DONE (Fethiye-ET interface, section Neighbour
  registers). The envelope buffer reads words 0 to 240 in every pass,
  7 x 241 = 1,687 reads, and its duty is 1,687 / 7,128 = 0.237. In pass p
  the power buffer reads from word floor(10 p / 4), which holds the
  pass's first power sample, to word 255: 256 + 254 + 251 + 249 + 246 +
  244 + 241 = 1,741 reads, a duty of 1,741 / 7,128 = 0.244.
* A buffer read over APB opens one buffer for one clock, 2.69 pJ. A whole
  buffer takes 512 reads (256 words in two halves), 1.38 nJ. Even one
  read every two ``pclk`` periods (8 ns), faster than a crossing access
  can go, would add only 0.34 mW.

========  ========  ======  =============  =====  =========  ==========
Activity  Buffer    Clocks  Enabled edges  Duty   Power      Energy
========  ========  ======  =============  =====  =========  ==========
Capture   envelope  1,024   256            0.250  0.744 mW   0.69 nJ
Capture   power     1,024   256            0.250  0.744 mW   0.69 nJ
Sweep     envelope  7,128   1,687          0.237  0.704 mW   4.54 nJ
Sweep     power     7,128   1,741          0.244  0.727 mW   4.68 nJ
========  ========  ======  =============  =====  =========  ==========

A capture therefore adds about 1.49 mW for its 0.93 us (2.4 mA a rail at
0.63 V), and a sweep about 1.43 mW for its 6.45 us (2.3 mA). The command
unit never lets a capture, a sweep and a buffer read overlap, so at most
one of these applies at a time.

The estimate counts the buffers' clock pins and nothing else. It leaves
out the capture and correlator cells, whose power no run has measured,
the small energy of the macros' other pins, and the stated 4 mW a
buffer, which sign-off adds whatever the activity.

Placement
---------

Orientations
~~~~~~~~~~~~

The pins stand on three edges. ``iq_*`` (33 pins) is on the west edge and
``env_*`` (25 pins) on the east edge, both on M4. The other 139 pins form
one row on the south edge, on M5, from x = 33.084 to 149.100 um. The north
edge has no pin.

The grids follow the block's track grid (``build/final/fethiye_et.def``),
which is the kit's. M7 tracks run upright at x = 0.016 + 0.064 n um, and
the reserved ones at x = 0.016 + 0.192 k um from the block's origin
(k = 0 to 1009). Pins lie on the M5 tracks at x = 0.012 + 0.048 n um and
on the M4 tracks at y = 0.012 + 0.048 n um. The width, 193.86 um, is
3029.0625 M7 pitches, 1009.6875 reservation periods and 4038.75 pitches of
M4 and M5, so a mirror about the y axis moves every track and pin off the
grid that it had.

With the top on the kit's grid from its own origin, an instance at (X0, Y0)
lands its pins and reserved tracks on the top's tracks as follows:

===========  =======  =======  ==========  ===========================================  =========
Orientation  West     East     Pin row     Placement                                    Use
===========  =======  =======  ==========  ===========================================  =========
R0           iq_*     env_*    south       X0 a multiple of 0.192 um, Y0 of 0.048 um    yes
MX           iq_*     env_*    north       X0 as R0, Y0 = 0.006 um + a multiple of      yes
                                           0.048 um
MY           env_*    iq_*     south       none (see below)                             no
R180         env_*    iq_*     north       none (see below)                             no
===========  =======  =======  ==========  ===========================================  =========

In MY and R180 the reserved tracks stand 0.016 um inside the right edge.
The M7 grid then asks for X0 = 0.028 um plus a multiple of 0.064 um, and
the M5 pins for X0 = 0.036 um plus a multiple of 0.048 um. These differ by
0.008 um modulo 0.016 um, the largest step that both pitches share, so no
X0 meets both. The top would have to move its M5 or M7 track offset over
the instance, and we advise against it. On the top's 0.27 um rows the
rules above become Y0 = 2.16 m um in R0 and Y0 = 1.35 + 2.16 m um in MX.

The supply straps move with the instance. The M9 straps are upright, so
MX keeps them where R0 has them (``VSS`` at X0 + 3.72 + 10.8 k um,
``VDD`` 2.8 um to the right of each). MY would swap the order in each
pair, with ``VDD`` at X0 + 3.74 + 10.8 k um and ``VSS`` at
X0 + 6.54 + 10.8 k um. The M8 straps run across the block, and MX mirrors
them in y. In R0 the lowest one is ``VSS`` at 3.78 um above the instance's
lower edge, and in MX it is ``VDD`` at 1.35 um. The top's own M8 cannot
reach them, because the abstract blocks M8 over the whole block and the
straps stop 1.08 um inside the west and east edges (``ports.rpt``). The
top therefore aligns only its M9 grid with the block, as given under
Supplies.

Two instances
~~~~~~~~~~~~~

Two instances side by side in R0 would put the east instance's ``iq_*``
against the west one's ``env_*``, and MY cannot be used to turn them
apart. We therefore stack them in a column:

* The lower instance is in R0 and the upper one in MX, at the same X0, so
  that their pinless north edges face each other. Each keeps ``iq_*`` on
  the west and ``env_*`` on the east, and the two pin rows face away from
  each other, down and up.
* The gap between them must be 0.036 um plus a multiple of 0.048 um, so
  that both instances keep their M4 pins on the top's tracks. With
  row-snapped positions it is 1.62 um. In run H's final DEF
  (``build/final/fethiye_et.def``) the highest signal wires, on M4, end
  0.378 um below the north edge and the highest M8 strap 0.55 um below
  it, so the two blocks' shapes stay far beyond the kit's spacing rules.
  The M9 pins run to the edge in both instances, at the same x and on the
  same net, so a top strap joins them across the gap.
* The reserved M7 tracks and the M9 straps of both instances then lie at
  the same x, so one M7 bus can cross both blocks straight and one top M9
  grid serves both.

Each instance needs a channel on its three pin edges, free of the top's
cells. At the pin row the 139 wires turn onto M4 and M6 beyond the edge. At
half of those layers' tracks (20.8 and 15.6 a micron) they need 7.6 um, so
we give the channel 10 um. The 33 ``iq_*`` and 25 ``env_*`` wires need
1.4 and 1.0 um on M3 and M5 by the same rule if they turn, and we give
5 um on the west and east edges for the turns and the top's buffers. A row
of two instances, if the floorplan forces one, needs at least 10 um between
them for ``env_*`` and ``iq_*`` together.

The other chain's DFE-to-DAC buses may cross the block on the reserved M7
tracks only, upright, at x = X0 + 0.016 + 0.192 k um (k = 0 to 1009) with
the M7 width of 0.032 um. Every other track and layer over the block is
blocked in the abstract, and M8 and M9 carry the block's supply. The buses
change layer outside the block, since M6 and M8 over it are blocked. The
block's own M7 wires run on the two tracks between each pair of reserved
ones, and no view includes the coupling of the buses onto them.

Pins and budgets
----------------

Every signal pin is a 0.024 x 0.084 um shape on the die edge. Pins are
0.384 um apart (eight tracks) in the sample, feedback and test groups and
0.288 um apart (six tracks) in the APB group. Positions are along the edge
from the block's origin in R0 (``ports.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 8 32

   * - Pins
     - Edge
     - Along edge (um)
     - Clock
     - Budget in ``func``
   * - ``iq_valid``, ``iq_i``, ``iq_q``
     - west
     - y 42.300 to 54.588
     - clk
     - input 410 ps max, 0 min
   * - ``env_valid``, ``env_sample0``, ``env_sample1``
     - east
     - y 67.548 to 76.764
     - clk
     - output 320 ps max, 0 min
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - x 33.084 to 45.756
     - clk
     - input 410 ps max, output 320 ps max, 0 min, chain 15 on pclk at
       2000 ps
   * - ``pclk``, ``preset_n``, APB inputs
     - south
     - x 84.396 to 98.796
     - pclk
     - input 2000 ps max, 0 min
   * - ``clk``, ``rst_n``
     - south
     - x 99.084 and 99.372
     -
     -
   * - APB outputs
     - south
     - x 99.660 to 109.452
     - pclk
     - output 2000 ps max, 0 min
   * - ``fb_valid``, ``fb_power``
     - south
     - x 142.956 to 149.100
     - clk
     - input 450 ps max, 0 min

The budgets are those of ``constraints/fethiye_et_func.sdc``, and sign-off
held the block to the same budgets at SS and at FF. They count from the
mean clock arrival at the block's own registers, not from the clock pin.
The top must meet the max budgets at SS and the min budgets at FF:

* An input must arrive at the pin no later than its budget (410 ps for
  ``iq_*``, 450 ps for ``fb_*``, 2000 ps for APB) after the clock edge at
  the block's registers, and must not change before that edge.
* An output leaves the top its budget (320 ps for ``env_*``, 2000 ps for
  APB) from that edge to the capturing register, setup included, and the
  top must meet hold on its side with no help from the block.
* The block was signed off with a ``BUFx4_ASAP7_75t_L`` driving every
  input, 10 fF on every output, 27 ps (``clk``) and 120 ps (``pclk``) of
  setup uncertainty and 8 ps of hold uncertainty.
* In ``shift`` both clocks run at 100 MHz and every port has 4000 ps max
  and 0 min.

The models state the same interface against the clock pins, with the
block's clock tree inside. Worst bit of each group, in ps, from release
1.3's views (``ports.rpt`` of its release run):

===============  ===============  ===============
Inputs           Setup SS / FF    Hold SS / FF
===============  ===============  ===============
``iq_i``         -9.2 / -22.9     89.8 / 68.7
``iq_q``         -8.7 / -22.8     83.9 / 67.3
``iq_valid``     52.6 / 14.2      87.0 / 66.3
``fb_power``     -1.3 / -21.1     83.9 / 70.3
``fb_valid``     40.4 / 3.6       50.0 / 52.1
``apb_addr``     695.3 / 371.7    28.5 / 25.8
``apb_wdata``    550.4 / 289.4    30.8 / 26.6
``apb_write``    518.8 / 278.2    22.3 / 21.9
``apb_sel``      306.5 / 153.0    -5.8 / 5.5
``apb_enable``   58.5 / 23.6      24.9 / 24.4
``scan_in``      26.3 / 8.2       113.2 / 76.7
``rst_n``        -121.4 / -82.5   none
``preset_n``     -35.4 / -26.9    none
===============  ===============  ===============

===============  =================  ==================
Outputs          Latest SS / FF     Earliest SS / FF
===============  =================  ==================
``env_sample0``  343.6 / 195.4      299.1 / 178.2
``env_sample1``  313.1 / 182.1      283.5 / 170.3
``env_valid``    308.3 / 179.8      288.9 / 171.9
``apb_rdata``    261.1 / 144.0      204.0 / 117.1
``apb_ready``    295.3 / 160.5      275.9 / 153.4
``apb_slverr``   266.0 / 147.1      248.6 / 139.5
``apb_irq``      226.5 / 127.9      210.0 / 121.7
``scan_out``     399.9 / 241.4      243.8 / 138.0
===============  =================  ==================

``apb_addr[1:0]`` have pins with a load of 0.0078 fF (bit 0) and 0.0087 fF
(bit 1) but no arc, as every register is a 32-bit word. ``scan_en`` and
``test_mode`` have no arc in either mode and must be static at the top.

Hold at the top level
---------------------

Inside the block hold is repaired to 10 ps at SS and FF
(``flow/corners.tcl``). The ECO stage after routing repairs it to 12 ps and
passes at 10 ps (``flow/eco.tcl``). On release 1.3 the sign-off read
+11.6 ps worst, at FF, inside the correlator, on its own extraction, which
reads about 0.5 ps less than the router's (release 1.3 record, section Hold
at FF). With the budgets' 0 ps minimum at every port, the block's own port
paths have 12.2 ps of hold at FF from the inputs (``apb_wdata`` into a
coefficient register) and 42.8 ps to the outputs (``build/eco/ports.rpt``
of the release run). That
margin is the block's, and we advise the top to spend none of it:

* Time hold into and out of the block with the SS and the FF models of
  both modes. The sample inputs need more at SS (``iq_i`` 89.8 ps) than
  at FF (68.7 ps), while ``fb_valid`` needs more at FF (52.1 ps) than at
  SS (50.0 ps).
* Keep the block's hold uncertainty of 8 ps on ``clk`` and ``pclk``, and
  repair to a margin of at least the block's 10 ps.
* Clock a top register that launches into ``iq_*``, ``fb_*`` or ``apb_*``
  no earlier than the block's registers. The block's hold figures count no
  delay outside the pin, so the top's own clock-to-output and wire delay
  add to them, and each picosecond by which its register runs ahead of the
  block's comes off.
* Check the final top flat as well, with each instance's netlist and
  parasitics. A model reads the block's side from tables at its pins,
  while flat timing follows each path through both levels.

Clocks, resets and crossings
----------------------------

``clk`` enters at x = 99.084 um and ``pclk`` at x = 84.396 um on the pin
row. The clock report of release 1.3's final database
(``build/eco/clock.rpt`` of the release run) gives:

========  ======  =========  =========  ======  ==========================
Clock     Corner  Registers  Insertion  Skew    SRAMs against the register
                             (ps)       (ps)    mean (ps)
========  ======  =========  =========  ======  ==========================
``clk``   SS      6579       237.5      36.6    -12.9 to 5.4
``clk``   FF      6579       149.6      26.3    -7.1 to 6.6
``pclk``  SS      332        107.3      4.4
``pclk``  FF      332        66.4       5.3
========  ======  =========  =========  ======  ==========================

Insertion is the latest arrival at a register or SRAM clock pin, and skew
the spread of the registers' mid arrivals. The models carry the tree as the
minimum and maximum clock tree path of each clock pin: ``clk`` 163.5 to
225.7 ps at SS and 106.3 to 143.6 ps at FF, ``pclk`` 82.3 to 101.4 ps at SS
and 52.6 to 64.3 ps at FF (``ports.rpt``).

The budgets assume that the top's registers on the port paths are clocked
together with the block's registers, so the top's tree must reach each
clock pin earlier than its own registers by the block's insertion delay.
A tree builder that reads the models' clock tree paths balances to it. One
that takes the pin as a plain sink does not, and the top then needs delay
on every input. The large input hold figures come from the same insertion,
since they count from the edge at the clock pin.

The two clocks are asynchronous and need no phase relation at the top.
Every single-bit path between them ends on a two-flop synchronizer. The
request, staged and answer words cross as data qualified by the channel's
toggles and stay steady while a toggle is outstanding. Inside the block
every path between the clocks is bounded at 0.8 ns, with no hold check.
The top must not time or balance ``clk`` against ``pclk`` for the block's
sake.

``rst_n`` resets the ``clk`` domain and ``preset_n`` the ``pclk`` domain.
Both are active low, asynchronous at the pin and synchronized by two
flip-flops in their own domain. Inside, registers reset synchronously or
not at all. The models show each as a setup arc against its own clock,
which is the 0.8 ns bound to the first synchronizer stage. The top should
give the same bound and no hold check. ``rst_n`` must stay low over at
least two rising edges of ``clk``; a shorter pulse may be missed.
``preset_n`` must stay low over at least three rising edges of ``pclk``,
with ``apb_sel`` low meanwhile (Fethiye-ET interface, section Resets).

In a four-state simulation of the netlist, give the reset bridge's flops a
start value at time zero. They have no reset, and unknown values there
keep both internal resets from ending.

Test mode and scan chains
-------------------------

In ``func`` the top holds ``scan_en``, ``test_mode`` and ``scan_in`` low.
For shift the tester sets ``scan_en`` and ``test_mode`` high and runs both
clocks at 100 MHz. While ``test_mode`` is high both internal resets are
held inactive. Capture is timed as ``func``.

==============  ======  =====  ========  ==================================
Chains          Clock   Flops  Inverts   Ports
==============  ======  =====  ========  ==================================
0, 2, 4, 5, 7,  clk     439    yes       ``scan_in[i]`` to ``scan_out[i]``
9, 10, 12, 14
1, 3, 6, 8,     clk     438    no        ``scan_in[i]`` to ``scan_out[i]``
11, 13
15              pclk    332    no        ``scan_in[15]`` to ``scan_out[15]``
==============  ======  =====  ========  ==================================

The 6,911 scan flops of release 1.3's netlist, 100 spare flops among them,
are all on a chain (``build/scan_sim/netlist/chains.rpt``, traced from the
final netlist). The placement stage and the scan report of the own checks
list the same 16 lengths (``build/place/place.log``,
``build/owncheck/scan.rpt``). A chain of 439 flops inverts, so its
``scan_out`` gives the complement of the data shifted in at ``scan_in``.
Each chain stays in one clock domain, so no lockup latch is needed. A load
takes 439 shift cycles, 4.39 us at 100 MHz, with chain 15 padded by 107
bits and the chains of 438 by one. The shift simulation of the final
netlist passed on all 16 chains with 272 bits each
(``build/scan_sim/netlist/run.log``).

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 in the abstract, 1.6 um wide, with the
M8 straps added to the same pins to show the grid (``ports.rpt``):

=======  =====  ===============================  =====================
Net      Layer  Strap centres (um)               Extent (um)
=======  =====  ===============================  =====================
``VSS``  M9     x = 3.72 + 10.8 k, k = 0 to 17   y 0 to 96.93
``VDD``  M9     x = 6.52 + 10.8 k, k = 0 to 17   y 0 to 96.93
``VSS``  M8     y = 3.78 + 10.8 k, k = 0 to 8    x 1.08 to 192.78
``VDD``  M8     y = 9.18 + 10.8 k, k = 0 to 8    x 1.08 to 192.78
=======  =====  ===============================  =====================

The abstract blocks M8 and M9 over the whole block, so the M9 pins are the
only shapes there that the top may touch. The M8 pins show the block's grid
without being reachable.

* Feed every pin along its whole length. The block's drop below was judged
  with each pin held at the supply over its whole length, so any drop along
  a pin belongs to the top. The top lands V9 from its pad-layer straps along
  every pin, or lays M9 straps on the pins and feeds them at many points.
  Fed only at their two ends, the 18 pins of one rail would drop about
  11.6 mV at their middles, more than the top's whole share.
* Top M9 straps that lie on the pins keep the 10.8 um pitch, each ``VDD``
  strap 2.8 um right of a ``VSS`` strap. Over the block they are no wider
  than the pins. Beside the block they may be 1.8 um wide at most, because
  the gap in a pair is 1.2 um and the kit asks 1.0 um beside wide M9. The
  pins reach the north and south edges, so a top strap can run on through
  an instance and across the gap to the other instance of a column.
* With the top's ``VSS`` straps at x = a + 10.8 k, the block's origin goes
  to a - 3.72 um plus a whole number of pitches. Together with the
  0.192 um rule this leaves one x position in every 43.2 um, and only if
  a - 3.72 um is a multiple of 0.048 um, so we place the column first and
  set a from it.
* Lay no other M8 or M9 across the block.

The drop limit is 3% of 0.63 V, 18.9 mV a rail, from the supply to every
cell. The specification gives the block 1.5% and the top 1.5% of each rail
(Fethiye-ET specification, section Power grid).

Current
~~~~~~~

The top must supply the block's current in sustained traffic. Each rail
carries the block's power at SS over 0.63 V. Release 1.4 was measured
over two windows of the workload run, and release 1.5 over the sustained
window alone, as the limits now set it. Each figure belongs to its
window:

.. list-table::
   :header-rows: 1
   :widths: 22 30 11 11 13 13

   * - Window
     - Run
     - Power at SS
     - Current a rail
     - Block's drop ``VDD``
     - Block's drop ``VSS``
   * - Whole run, 24.9 us (the released figures)
     - release 1.4's release run
     - 43.67 mW
     - 69.3 mA
     - 0.87%, 5.50 mV
     - 0.98%, 6.17 mV
   * - Sustained traffic, 4,022 ns from ``workload_start_ns`` to
       ``workload_end_ns``
     - the sign-off's power and ir checks over the window on release 1.4's
       build (release 1.4 record, section Power over the sustained window)
     - 57.61 mW
     - 91.4 mA
     - 1.39%, 8.78 mV
     - 1.98%, 12.48 mV
   * - Release 1.5, sustained traffic, the same window
     - the sign-off's power and ir checks in release 1.5's release run
       (release 1.5 record, section Power over the sustained window)
     - 44.97 mW
     - 71.4 mA
     - 1.26%, 7.96 mV
     - 1.25%, 7.89 mV

The whole run spends its first 20.8 us in start-up with the path stopped,
so its figure understates the current in traffic. We advise the top to
supply 71.4 mA a rail to each instance of release 1.5, 142.8 mA on a path
that carries both. At that current the top's 1.5% (9.45 mV) allows
132 milliohm from its source to every point of one instance's pins, and
66 milliohm on a path that carries both instances. An instance of release
1.4 needs 91.4 mA, which leaves 103 and 52 milliohm.

Over the window release 1.4's ``VSS`` drop is above the block's 1.5%, an
open item of release 1.4. On release 1.4 the top therefore has 1.02% of
``VSS`` left (6.42 mV, 70 milliohm at 91.4 mA), and 1.61% of ``VDD``
(10.12 mV, 111 milliohm). The block's drop counts the SRAMs above their
stated figures, so it is pessimistic, as the next section explains. We
still advise the top to keep its own 1.5% at the sustained current.

Estimates and what was not run
------------------------------

The SRAMs' Liberty is typical only (0.7 V, 25 C, Fethiye-ET
specification, section Memories), and the same view serves SS and FF under
a 10% derate. Figures that rest on it are estimates:

* slack of the paths into and out of the six SRAMs, setup 356.5 ps into
  and 491.1 ps out of them at SS, hold 16.8 ps into and 171.9 ps out of
  them at FF (``fethiye_et_func_timing.rpt``),
* the SRAMs' clock offsets from the register mean in the clock report,
* the block's power and its drop under Supplies. Sign-off takes each SRAM
  at the power of its Liberty (18.65 mW for the six over the sustained
  window on release 1.4's build, ``power/instances.tsv`` of that run) and
  adds the stated 3 and 4 mW (20.0 mW), so both figures count the SRAMs
  above their stated figures and are pessimistic. Over the window the
  standard cells take 18.96 mW of the 57.61 mW (6.36 mW sequential,
  10.45 mW combinational and 2.16 mW clock network). With the stated
  figures alone the block would draw about 38.96 mW,
* the power that a capture or a sweep adds to release 1.5 (under Release
  1.5, section Power of a capture and a sweep).

The port arcs of the models are not estimates. No timed path joins a port
and an SRAM in either mode (``fethiye_et_func_timing.rpt`` and
``fethiye_et_shift_timing.rpt``), so every port arc runs through standard
cells only.

What was not run:

* No top level has read the views. The read-back reads each of them with
  the router's readers, but no top placement, routing or timing with two
  instances was run, and the orientation and channel figures above are
  derived, not tried.
* LVS traced the GDS's metal and vias to the cells' pins without a device
  deck, as ASAP7 has none, and the SRAMs were taken as their LEF pins.
* DRC was sampled. Each sign-off draw runs the deck on 40 of the die's
  200 windows. On release 1.3's layout the release run's draw and 27
  seeded draws checked 187 windows, all clean. Of the 13 never drawn, 12
  lie half or more over an SRAM (release 1.3 record, section DRC).
* No view holds the coupling of the top's M7 buses onto the block's wires,
  and no drop was computed with the top's grid.

Limits of the views
-------------------

* The model writer leaves out exceptions given with ``-to`` or
  ``-through``. Each port group is timed against one clock, so no port arc
  crosses between the clocks and none of the dropped exceptions applies to
  one.
* ``shift`` models time the scan shift only. Capture is timed as ``func``,
  and the change of ``scan_en`` between shift and capture is not timed by
  any view.
* The abstract carries no antenna figures, as ASAP7 has no antenna rules.
* Both parasitic files hold the one extraction that the kit's rules give.
* The stage report is written from the ECO stage's database
  (``build/eco/fethiye_et.odb``), and the other views from the final one.
  In release 1.3's release run the two are the same file, with the same
  SHA-256.
