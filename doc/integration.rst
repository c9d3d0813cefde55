Fethiye-ET integration notes
============================

Fethiye-ET is hardened flat as one ASAP7 macro, ``fethiye_et``, of
193.86 x 96.93 um with six SRAMs inside. It runs on ``clk`` at
1105.92 MHz and ``pclk`` at 250 MHz, in the modes ``func`` and ``shift``,
and the transceiver holds two instances, one per transmit chain. This note
is for the team that places those instances at the top level.

We write the views from the routed database ``build/final/fethiye_et.odb``,
the one that ``make signoff`` reads. Unless another source is named, every
figure below comes from ``make views THREADS=8`` (42 s) on the database of
sign-off run F (commit 6aefb24, recorded in the runs folder under
second_review) and its reports in ``build/views``: ``ports.rpt`` for pins
and model figures, ``fethiye_et_func_timing.rpt`` for slack, and
``check.log``. Figures read from a timing model are taken at a 20 ps
transition on clock and data pins and at the SDC's output load of 10 fF.

Views
-----

``make views`` builds all of them into ``build/views``. Each file is also a
make target of its own, such as ``make build/views/fethiye_et_func_FF.lib``.

==================  ================================  ===========================================
View                File                              Contents
==================  ================================  ===========================================
Abstract            ``fethiye_et.lef``                outline, signal and supply pins, blockages
                                                      on M1 to M9 with the reserved M7 tracks
                                                      open
Timing models       ``fethiye_et_func_SS.lib``,       one cell ``fethiye_et`` in each, a library
                    ``fethiye_et_func_FF.lib``,       for each mode and corner (SS at 0.63 V and
                    ``fethiye_et_shift_SS.lib``,      100 C, FF at 0.77 V and 0 C)
                    ``fethiye_et_shift_FF.lib``
Parasitics          ``fethiye_et_SS.spef``,           extraction of the routed wires
                    ``fethiye_et_FF.spef``
Constraints         ``fethiye_et_func.sdc``,          the signed-off constraints of each mode,
                    ``fethiye_et_shift.sdc``          resolved on the routed database
Netlist             ``fethiye_et.v``                  gate netlist of the routed block
Layout              ``build/final/fethiye_et.gds``    built by ``make gds``, not by ``make views``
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
  database with the parasitics of both corners loaded, then written out
  whole. It needs no other file. The port budgets name a reference register
  near the mean clock arrival, such as
  ``u_apb_regs.staged_gain[8]$_DFF_P_/CLK`` for ``pclk``. Sign-off reads
  the committed file one corner at a time and may pick another register
  near the same mean. The ``set_driving_cell`` lines name no library, so
  the file reads with the FF libraries alone.
* The netlist comes from ``flow/write_netlist.tcl``, the same writer as
  for the scan shift simulation. It keeps the fill cells and leaves out
  the tap cells and the supply connections.
* The models' ``area`` attribute (10,207 um2) is not the footprint, which
  is the abstract's 193.86 x 96.93 um.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make views`` ends with a check, which fails when

* a view is missing or empty,
* an output has no clock-to-output arc in a model, or its clock-to-output
  in the FF model of a mode is not below that of the SS model, on any arc
  (early and late, rise and fall),
* a reserved M7 track is blocked in the abstract, or another M7 track is
  left open.

A model that does not read as expected (units other than ps and fF, or a
table whose values do not parse) fails the check too. The copies of the
constraints fail the build if a ``set_driving_cell`` is left in them.
``make views-check-fail`` breaks a linked copy of the views six ways and
passes only if each break fails on its own item:

=================  ==========================================  ==================
Break              Bad input                                   Fails on
=================  ==========================================  ==================
``same_liberty``   the SS ``func`` model copied over the FF    ``clock_to_output``
                   one                                         (304 arcs)
``unread_table``   one table value of the FF ``func`` model    ``clock_to_output``
                   made unreadable
``missing_view``   netlist removed                             ``views``
``empty_view``     FF parasitics empty                         ``views``
``blocked_m7``     one blockage over all of M7                 ``lef_m7`` (1010
                                                               tracks)
``driving_cell``   ``set_driving_cell`` inside an ``if``       ``views``
=================  ==========================================  ==================

On the views themselves the check passed: 76 outputs and 304 arcs in each
mode with FF below SS, and 1010 reserved M7 tracks open with the 2019
others blocked. For ``env_sample0[0]`` the late rising clock-to-output is
351.7 ps at SS and 205.7 ps at FF.

Pins and budgets
----------------

Every signal pin is a 0.024 x 0.084 um shape on the die edge, on M4 at the
west and east edges and on M5 at the south edge. No pin is on the north
edge. Positions are along the edge from the block's origin, from
``ports.rpt``. Pins are 0.384 um apart (eight tracks) in the sample, feedback
and test rows and 0.288 um apart (six tracks) in the APB row.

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
     - input 410 ps max, output 320 ps max, 0 min; chain 15 on pclk at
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
     - x 124.620 to 130.764
     - clk
     - input 450 ps max, 0 min

The budgets are those of ``constraints/fethiye_et_func.sdc``. They count
from the mean clock arrival at the block's own registers, not from the
clock pin. An input budget of 410 ps leaves the top 410 ps at SS from the
clock edge at the block's registers to the pin, and an output budget of
320 ps leaves the top 320 ps from the pin to its capturing register,
setup included. The
block was signed off with a ``BUFx4_ASAP7_75t_L`` driving every input and
10 fF on every output, and with 27 ps (``clk``) and 120 ps (``pclk``) of
setup uncertainty and 8 ps of hold uncertainty. In ``shift`` both clocks
run at 100 MHz and every port has 4000 ps max and 0 min.

``rst_n`` and ``preset_n`` are asynchronous. Only the wire to their
synchronizers is bounded, to 0.9 ns, and they have no hold check. The
models still carry a setup arc for each against its own clock, which the
top should replace by the same bound.
``scan_en`` and ``test_mode`` are held by case analysis in both modes, so
the models have no arc on them and the top must treat them as static.

The models state the same interface against the clock pins, with the
block's clock tree inside. Worst bit of each group, in ps:

===============  ===============  ===============
Inputs           Setup SS / FF    Hold SS / FF
===============  ===============  ===============
``iq_i``         -7.7 / -25.1     86.5 / 71.4
``iq_q``         -17.7 / -29.6    86.3 / 71.3
``iq_valid``     53.0 / 12.8      74.8 / 66.1
``fb_power``     -32.6 / -38.4    112.1 / 85.0
``fb_valid``     29.9 / -1.6      104.0 / 79.4
``apb_addr``     688.2 / 361.5    49.1 / 37.9
``apb_wdata``    506.1 / 260.3    51.7 / 39.5
``apb_write``    489.4 / 251.2    38.3 / 30.4
``apb_sel``      325.3 / 157.8    1.6 / 13.4
``apb_enable``   59.0 / 22.5      38.7 / 35.0
``scan_in``      14.6 / -1.8      124.5 / 81.8
===============  ===============  ===============

===============  =================  ==================
Outputs          Latest SS / FF     Earliest SS / FF
===============  =================  ==================
``env_sample0``  353.0 / 206.8      324.9 / 194.7
``env_sample1``  333.2 / 193.5      301.2 / 181.1
``env_valid``    323.7 / 189.7      305.8 / 182.9
``apb_rdata``    319.8 / 173.1      258.7 / 145.7
``apb_ready``    295.1 / 165.0      278.5 / 159.7
``apb_slverr``   277.3 / 157.7      261.3 / 151.3
``apb_irq``      337.2 / 183.1      328.0 / 179.6
``scan_out``     433.2 / 253.5      280.2 / 157.3
===============  =================  ==================

Clocks
------

``clk`` enters at x = 99.084 um and ``pclk`` at x = 84.396 um on the south
edge. The clock report of the routed block (``flow/clock_report.tcl``,
``build/route/clock.rpt``) gives the figures below, and the record of run F
keeps the same lines.

========  ======  =========  =========  ======  ==========================
Clock     Corner  Registers  Insertion  Skew    SRAMs against the register
                             (ps)       (ps)    mean (ps)
========  ======  =========  =========  ======  ==========================
``clk``   SS      6300       230.8      24.4    -7.3 to 0.6
``clk``   FF      6300       143.4      15.0    -6.0 to 1.1
``pclk``  SS      328        123.1      5.3
``pclk``  FF      328        76.9       4.7
========  ======  =========  =========  ======  ==========================

Insertion is the latest arrival at a register or SRAM clock pin, and skew
the spread of the registers' mid arrivals. The models carry the tree as the
minimum and maximum clock tree path of each clock pin: ``clk`` 176.5 to
223.3 ps at SS and 114.0 to 137.4 ps at FF, ``pclk`` 96.5 to 115.6 ps at SS
and 62.7 to 72.7 ps at FF.

The budgets assume that the top's registers on the port paths are clocked
together with the block's registers, so the top's tree must reach each
clock pin earlier than its own registers by the block's insertion delay.
A tree builder that reads the models' clock tree paths balances to it. One
that takes the pin as a plain sink does not, and the top then needs delay
on every input. The large input hold figures above come from the same
insertion, since they count from the edge at the clock pin. The two clocks
are asynchronous, and every path between them is bounded at 0.9 ns inside
the block.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 only, nine straps each, 1.6 um wide and
upright across the block from ``ports.rpt``:

=======  ============================  ===================
Net      Strap centres, x (um)         Extent, y (um)
=======  ============================  ===================
``VSS``  5.08 + 21.6 k, k = 0 to 8     1.071 to 95.859
``VDD``  15.88 + 21.6 k, k = 0 to 8    1.071 to 96.380
=======  ============================  ===================

M8 inside the block carries its own straps. The abstract blocks M8 and M9
over the whole block, and the pins are the only shapes there that the top
may connect to. The top grid joins the block on M9:

* Run the top's M9 straps onto the pins, at the same 21.6 um pitch with
  each ``VDD`` strap 10.8 um right of a ``VSS`` strap, so that each top
  strap lies on a pin over its whole length. With the top's ``VSS`` straps
  at x = a + 21.6 k, the block's origin goes to a - 5.08 um plus a whole
  number of pitches.
* Feed all 18 straps. Sign-off feeds a block over its supply pins on their
  highest layer. The block's drop of run F,
  2.91% on ``VSS`` (18.3 mV against the 3% limit of 18.9 mV), was judged
  that way, so any drop in the top's grid up to the pins comes on top of it.
  That drop counts the SRAMs above their stated figures (see Estimates
  below), so it is pessimistic.
* Lay no other M8 or M9 across the block.

M7 reservation
--------------

One M7 track in three is kept free across the block for the other chain's
DFE-to-DAC buses (Fethiye-ET specification, section Floorplan). The
reserved tracks lie at x = 0.016 + 0.192 k um from the block's origin,
k = 0 to 1009, on the 0.064 um M7 pitch. The block's own check found all
1010 clear of every block shape (run F, ``m7_reservation``). In the
abstract each reserved track is open over the whole height with 0.032 um
of clearance on each side, and the two tracks between them are blocked.

For the buses to use them, the reserved tracks must fall on the top's M7
tracks, and the pins on the top's M4 and M5 tracks (0.048 um pitch). In R0
or MX the block's origin goes a whole number of M7 pitches from the top's
M7 track offset less 0.016 um. The block's width, 193.86 um, is not a
whole number of M7 pitches, so an instance in MY or R180 counts the same
rules from its right edge: the reserved tracks then stand 0.016 um and the
``VSS`` straps 5.08 um inside that edge. As 21.6 um is 337.5 M7 pitches,
the M7 and M9 rules together leave at most one x position in every
43.2 um.

Hold at the top level
---------------------

Inside the block hold is repaired to 10 ps at SS and FF (``flow/corners.tcl``)
and was signed off at +8.8 ps worst, at FF (run F). With the budgets' 0 ps
minimum at every port, the block's own port paths hold by 10.4 ps at FF
from the inputs and by 36.4 ps to the outputs (``fethiye_et_func_timing.rpt``).
That margin is the block's, and we advise the top to spend none of it:

* Time hold into and out of the block with the SS and the FF models of
  both modes. The sample inputs need more at SS (``iq_i`` 86.5 ps) than
  at FF (71.4 ps).
* Keep the block's hold uncertainty of 8 ps on ``clk`` and ``pclk``, and
  repair to a margin of at least the block's 10 ps.
* Clock a top register that launches into ``iq_*``, ``fb_*`` or ``apb_*``
  no earlier than the block's registers. The block's 10.4 ps count no
  delay at all outside the pin, so the top's own clock-to-output and wire
  delay add to them, and each picosecond by which its register runs ahead
  of the block's comes off.
* Check the final top flat as well, with each instance's netlist and
  parasitics. A model reads the block's side from tables at its pins,
  while flat timing follows each path through both levels.

Estimates
---------

The SRAMs' Liberty is typical only (0.7 V, 25 C; Fethiye-ET specification,
section Memories), and the same view serves SS and FF under a 10% derate.
Figures that rest on it are estimates:

* slack of the paths into and out of the six SRAMs: setup 425.4 ps into
  and 443.5 ps out of them at SS, hold 16.3 ps into and 175.0 ps out of
  them at FF (``fethiye_et_func_timing.rpt``),
* the SRAMs' clock offsets from the register mean in the clock report,
* the block's power, 43.2 mW at SS on the workload, and its drop of 2.91%
  (run F, commit 6aefb24). Sign-off takes each SRAM at the power of its
  Liberty (18.6 mW for the six) and adds the stated 3 and 4 mW (20.0 mW),
  so both figures count the SRAMs above their stated figures and are
  pessimistic. The standard cells take 4.6 mW of the total (1.4 mW
  sequential, 2.4 mW combinational and 0.8 mW clock tree). With the stated
  figures alone the block would draw about 24.6 mW.

The port arcs of the models are not estimates. No timed path joins a port
and an SRAM in either mode (``fethiye_et_func_timing.rpt`` and
``fethiye_et_shift_timing.rpt``), so every port arc runs through standard
cells only.

Limits of the views
-------------------

* The model writer leaves out exceptions given with ``-to`` or
  ``-through``. Each port group is timed against one clock (``ports.rpt``;
  the scan chains each stay in one domain), so no port arc crosses between
  the clocks and none of the dropped exceptions applies to one.
* ``shift`` models time the scan shift only. Capture is timed as ``func``,
  and the change of ``scan_en`` between shift and capture is not timed by
  any view.
* The abstract carries no antenna figures, as ASAP7 has no antenna rules.
* Both parasitic files hold the one extraction that the kit's rules give.
