Fethiye-ET interface
====================

This note gives what is seen at the ports and in the registers of
``fethiye_et``, fully enough to verify the block from outside. The
arithmetic that the registers control is in the Fethiye-ET specification.

Ports
-----

=================  =====  ====  =======  ==================================
Port               Dir    Bits  Clock    Function
=================  =====  ====  =======  ==================================
clk                in     1              compute clock, 1105.92 MHz, or
                                         1228.8 MHz in the faster grade
rst_n              in     1              ``clk`` domain reset, active low
iq_valid           in     1     clk      the sample on ``iq_i``/``iq_q`` is
                                         valid
iq_i, iq_q         in     16    clk      baseband sample, s16
env_valid          out    1     clk      the pair on ``env_sample*`` is valid
env_sample0        out    12    clk      envelope, earlier sample, u12
env_sample1        out    12    clk      envelope, later sample, u12
fb_valid           in     1     clk      ``fb_power`` is valid
fb_power           in     16    clk      feedback receiver power, u16
pclk               in     1              APB clock, up to 250 MHz, with
                                         no frequency or phase relation
                                         to ``clk``
preset_n           in     1              ``pclk`` domain reset, active low
apb_sel            in     1     pclk     APB PSEL
apb_enable         in     1     pclk     APB PENABLE
apb_write          in     1     pclk     APB PWRITE
apb_addr           in     14    pclk     byte address
apb_wdata          in     32    pclk     write data
apb_rdata          out    32    pclk     read data
apb_ready          out    1     pclk     APB PREADY
apb_slverr         out    1     pclk     APB PSLVERR
apb_irq            out    1     pclk     sweep done interrupt, level
scan_en            in     1              scan shift enable
test_mode          in     1              test mode
scan_in            in     16             scan chain inputs
scan_out           out    16             scan chain outputs
=================  =====  ====  =======  ==================================

Every output is driven from a register. In normal operation ``scan_en``,
``test_mode`` and ``scan_in`` are held low, and ``scan_out`` carries no
function.

Grades
------

Release 1.6 is one layout in two grades. The ports, registers, latency
and cycle behaviour are the same in both. Only the ``clk`` frequency, the
envelope rate and the power differ.

===========  ==============  ============  =======================
Grade        ``clk``         Sample rate   ``env_sample*`` pairs
===========  ==============  ============  =======================
Mission      1105.92 MHz     2211.84 MS/s  one pair a cycle
Faster       1228.8 MHz      2457.6 MS/s   one pair a cycle
===========  ==============  ============  =======================

In both grades ``pclk`` runs at up to 250 MHz, with no frequency or phase
relation to ``clk``, and sign-off times it at 4.0 ns. The faster grade is timed at
812 ps, slightly below the 813.8 ps of 1228.8 MHz (Fethiye-ET
specification, section Speed grade).

Sample ports
------------

The IQ input register captures ``iq_valid``, ``iq_i`` and ``iq_q`` on every
rising edge of ``clk``. A sample whose ``iq_valid`` is low enters as zero.
The feedback register captures ``fb_power`` (as zero when ``fb_valid`` is
low) on every edge in the same way.

The envelope output register changes on every edge. A sample captured at
edge k first reaches ``env_sample0`` at edge k + 26. With d the delay tap
and s the shift in force, ``env_valid`` after edge k + 34 + d is the
``iq_valid`` captured at edge k when s = 1, and the OR of the ``iq_valid``
captured at edges k and k + 1 when s = 0. With s = 0 each output pair
holds samples formed around two input samples, and it is marked valid
when either was valid, so a burst of B valid inputs gives B + 1 valid
output pairs and no sample formed around a valid input is marked invalid
(Fethiye-ET specification, section Farrow interpolator). The outputs are
bit-exact against the reference model in every cycle, valid or not.

APB
---

The port is APB with wait states and error response. The address is a byte
address and every register is a 32-bit word, so ``apb_addr[1:0]`` is
ignored. Bits that a table marks as reserved read as zero and ignore
writes.

A transfer starts at a rising edge of ``pclk`` at which ``apb_sel`` is high,
no transfer is in progress and the ``pclk`` domain is out of reset. The
transfer ends at the edge at which ``apb_enable`` and ``apb_ready`` are both
high; ``apb_ready`` is high for that one cycle only, and ``apb_rdata`` and
``apb_slverr`` are valid in it. In every other cycle ``apb_ready`` and
``apb_slverr`` are low. The master must hold the address, direction
and data until then, as APB requires.

* A register access (``0x0000`` to ``0x00FF``, other than ``STATUS``,
  ``COMMAND``, the peak and the neighbour registers) takes no wait
  state: ``apb_ready`` is high in the first access-phase cycle.
* A crossing access (``COMMAND``, ``STATUS``, the peak and neighbour
  registers, the tables and the capture buffers) holds ``apb_ready`` low
  until the ``clk`` side has answered. Crossing accesses are carried out
  in the order they are issued.
* An error ends the transfer with ``apb_slverr`` high and changes nothing.
  The causes are listed under each region below. An error that needs no
  answer from the ``clk`` side takes no wait state.

Register map
------------

=======  ==============  ====  ==========  ======================================
Address  Name            Type  Reset       Fields
=======  ==============  ====  ==========  ======================================
0x000    ID              RO    0x45540102  block identifier; bits 7:0 are the
                                           function revision (changed in 1.4)
0x004    ENABLE          RW    0x1         [0] main path enable (staged)
0x008    GAIN            RW    39797       [15:0] gain G (staged)
0x00C    FLOOR           RW    0           [15:0] trough floor (staged)
0x010    SLEW_RISE       RW    65535       [15:0] rise step r (staged)
0x014    SLEW_FALL       RW    65535       [15:0] fall step f (staged)
0x018    DELAY           RW    0           [4:0] TAP d, 0 to 16; [8] SHIFT s
                                           (staged)
0x01C    FRACTION        RW    0           [15:0] Farrow fraction M (staged)
0x020    HB_COEF0        RW    see spec    [17:0] s18 coefficient (staged),
  ...                                      one register each, 0x020 to 0x03C
0x03C    HB_COEF7        RW    see spec
0x040    COMMAND         WO    0           [0] APPLY, [1] SWAP, [2] CAPTURE,
                                           [3] SWEEP, [4] CLEAR (crossing)
0x044    STATUS          RO                see below (crossing)
0x048    PEAK_LAG        RO    0           [5:0] lag of the peak (crossing)
0x04C    PEAK_LOW        RO    0           [31:0] peak sum bits 31:0 (crossing)
0x050    PEAK_HIGH       RO    0           [5:0] peak sum bits 37:32 (crossing)
0x054    IRQ_ENABLE      RW    0           [0] drives ``apb_irq`` from DONE
0x058    BEFORE_LOW      RO    0           [31:0] sum at the lag before the
                                           peak, bits 31:0 (crossing; new
                                           in 1.2)
0x05C    BEFORE_HIGH     RO    0           [5:0] bits 37:32 (crossing; new in
                                           1.2)
0x060    AFTER_LOW       RO    0           [31:0] sum at the lag after the
                                           peak, bits 31:0 (crossing; new
                                           in 1.2)
0x064    AFTER_HIGH      RO    0           [5:0] bits 37:32 (crossing; new in
                                           1.2)
=======  ==============  ====  ==========  ======================================

Staged registers read back what was written. They reach the main path only
when an APPLY command loads them into the shadow registers. A write to
``DELAY`` with TAP above 16 ends with an error. A write to ``ID``, to
``STATUS``, to a peak register or to a neighbour register, a read of
``COMMAND`` (which reads no state), and any access to an address from
``0x068`` to ``0x0FFF`` or from ``0x3000`` up ends with an error. The peak
registers are ``PEAK_LAG``, ``PEAK_LOW`` and ``PEAK_HIGH``; the neighbour
registers are ``BEFORE_LOW``, ``BEFORE_HIGH``, ``AFTER_LOW`` and
``AFTER_HIGH``.

ID identifies the block (bits 31:16, 0x4554), its interface version (bits
15:8, 0x01) and its function revision (bits 7:0). Release 1.1 reads
0x45540100; release 1.2, which adds the neighbour registers, reads
0x45540101, and so does release 1.3, whose function is that of 1.2.
Release 1.4, which refuses a SWEEP without a complete capture, reads
0x45540102 (new in 1.4). Release 1.5 reads 0x45540102 as well. It changes
no behaviour at any port or register, cycle for cycle: it gates the SRAM
clocks and moves cells to slower threshold flavours, which only the
block's power shows. Release 1.6 also reads 0x45540102 and behaves as
release 1.5 cycle for cycle at both of its grades.

From release 1.3 the eight revision bits come from metal-programmable
cells. Each bit has a tie-high and a tie-low cell placed side by side, and
its net is joined to one of them, so a metal-only change can set the
revision to any value without new base layers. Bits 31:8 are fixed in the
logic. Release 1.4 joins bit 0 to its tie-low cell and bit 1 to its
tie-high cell, in metal alone (new in 1.4).

Neighbour registers (new in 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The neighbour registers give the sums at the two lags beside the peak, so
that software can fit a parabola through three sums (Fethiye-ET
specification, section Alignment correlator). Each is a crossing access
with the rules, error cases and answer timing of the peak registers. HIGH
holds bits 37:32 of the 38-bit sum in bits 5:0 and reads zero above; LOW
holds bits 31:0.

With R[l] the sum of lag l and p = ``PEAK_LAG``, once DONE is set:

* BEFORE holds R[p - 1], and 0 when p = 0.
* AFTER holds R[p + 1], and 0 when p = 63.
* When every sum is zero, p = 0 and both hold 0.

During a sweep the correlator compares the sums in rising lag order, lag 0
to lag 63, one lag a clock at the end of each pass, and the peak registers
hold the largest sum compared so far (the lowest lag on a tie), or 0 and
lag 0 while every sum compared so far is zero. The neighbour registers
follow that running peak:

* At the sweep's command edge A both clear, as the peak registers do.
* At the edge at which the running peak takes lag p (a sum strictly larger
  than the peak so far), BEFORE takes R[p - 1], or 0 when p = 0, and AFTER
  clears.
* At the edge at which lag p + 1 is compared without replacing the peak,
  AFTER takes R[p + 1]. A later lag never changes AFTER until the peak
  moves again.
* At every other edge both hold.

So at any edge of a sweep, with p and P the running peak's lag and sum:
BEFORE is R[p - 1] when P is not zero and p > 0, and 0 otherwise; AFTER
is R[p + 1] when P is not zero and lag p + 1 has been compared, and 0
otherwise. A read returns the register's value in the ``clk`` cycle
before its command edge A, as for every register that the ``clk`` side
answers.

Each lag is compared at a fixed edge. With A the sweep's command edge,
L = ``LAGS`` the lags of one pass, n = floor(l / L) the pass of lag l and
b = n L its first lag, the peak and neighbour registers take the outcome
of lag l at edge

    A + 1024 n + L + 965 + (b mod 4) + (l - b)

so at L = 10 lag 0 is compared at A + 975, lag 9 at A + 984, lag 10 at
A + 2001 and lag 63 at A + 7122. A read whose own command edge is R returns
the state after every lag compared at an edge before R, and before any
compared at R or later. DONE is set at the edge that the same formula gives
for the final pass's last accumulator, l = b + L - 1 (A + 7128 at L = 10),
and a read of ``STATUS`` sees it the same way. The running peak's lag only rises during a sweep, so two reads of
``PEAK_LAG`` that return the same lag around a read of BEFORE bracket a
time at which BEFORE was R[p - 1] (or 0). After DONE the registers hold
until the next sweep start or a ``clk`` domain reset.

A sweep start that is refused (a sweep or capture in progress) changes
none of them. A ``clk`` domain reset clears them with the peak registers;
a ``pclk`` domain reset leaves them as they are. A write to any of them
ends with an error and changes nothing.

STATUS
~~~~~~

=====  ===============  ======================================================
Bit    Name             Meaning
=====  ===============  ======================================================
0      RESET_SEEN       set by a ``clk`` domain reset, cleared by APPLY
1      CAPTURE_BUSY     a capture is in progress
2      SWEEP_BUSY       a sweep is in progress: from edge A of the SWEEP
                        until the edge at which DONE is set
3      DONE             a sweep has finished; cleared by CLEAR or by a new
                        sweep
4      CAPTURE_REFUSED  a capture start was refused; cleared by CLEAR
5      SWEEP_REFUSED    a sweep start was refused; cleared by CLEAR
6      BANK             the active bank of both lanes
7      ENABLED          the main path is enabled (shadow)
8      CAPTURED         a capture has completed since the last ``clk``
                        domain reset; a SWEEP is refused while it is clear
                        (new in 1.4)
=====  ===============  ======================================================

``apb_irq`` is high while ``IRQ_ENABLE[0]`` is set and DONE, as seen
through a synchronizer, is set.

Commands
~~~~~~~~

A write to ``COMMAND`` crosses to the ``clk`` side, which acts on all set
bits at one edge, the command edge A. Writing zero crosses and does
nothing.

* APPLY loads every staged register into the shadow registers at edge A and
  clears RESET_SEEN. Each stage changes at its own edge: the stage-S
  register is formed with the new settings from edge A + S + 1, which the
  sample captured by the IQ input register at edge A + 1 reaches along the
  shortest path (Fethiye-ET specification, section Settings). The delay
  line uses the new tap from edge A + 20 and the Farrow forms the pairs that
  enter it from edge A + 21 with the new shift and fraction, so with a
  delay tap d the pairs captured at edges A + 1 - d to A are formed
  upstream with the old settings and interpolated with the new ones.
  The ``clk`` side answers an APPLY only at edge A + 26, after the last
  stage copy has loaded, so the next APPLY cannot overtake it.
* SWAP exchanges the active and inactive banks of both lanes at edge A.
  Table reads that the macros take from edge A + 1 on, the first of which
  belongs to the sample that the IQ input register captured at edge A - 12,
  use the new bank.
* CAPTURE starts a capture. The samples are those held by the envelope
  output register (``env_sample0``) and by the feedback register in the
  1,024 cycles that follow edges A to A + 1023. CAPTURE_BUSY is set from
  edge A until the last word is written, and CAPTURED is set then.
* SWEEP starts a sweep of the correlator and clears DONE. DONE is set when
  the peak registers hold the result, at most ceil(64 / LAGS) * 1024 + 64
  clocks after edge A. A SWEEP needs a complete capture in the buffers
  (new in 1.4; see below).
* CLEAR clears DONE, CAPTURE_REFUSED and SWEEP_REFUSED. A CLEAR whose
  command edge is the edge at which DONE is set leaves DONE set.

When a bit meets a busy resource the outcome is fixed:

* A CAPTURE while a capture or a sweep is in progress is refused, and a
  SWEEP while a capture or a sweep is in progress is refused. A refusal sets
  CAPTURE_REFUSED or SWEEP_REFUSED and ends the transfer with an error. The
  other bits of the same write still act.
* CAPTURE and SWEEP in one write start the capture and refuse the sweep.
* APPLY and SWAP in one write both act at edge A.
* CLEAR with SWEEP in one write leaves DONE clear and the sweep started.
* CLEAR with a refused start in one write leaves that refusal flag set.

Sweep without a complete capture (new in 1.4)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A SWEEP is refused while CAPTURED is clear. CAPTURED is judged like
CAPTURE_BUSY and SWEEP_BUSY, on the state in the cycle before the command
edge A. The refusal is the one above: SWEEP_REFUSED is set, the transfer
ends with an error, DONE, the peak registers and the neighbour registers
keep their values, and the other bits of the same write still act.
Before release 1.4 such a SWEEP started and correlated buffers of undefined
contents, and set DONE with no error.

Each case where the rule meets another is stated once here:

* With C the command edge of the first capture after a ``clk`` domain
  reset, its last word is written at edge L = C + 1025, at which
  CAPTURE_BUSY clears and CAPTURED is set. A SWEEP whose command edge is
  L - 1 or L is refused, because CAPTURE_BUSY is still set before it (the
  rule of release 1.3). A SWEEP at edge L + 1 starts.
* CAPTURE and SWEEP in one write start the capture and refuse the sweep,
  whether or not CAPTURED is set.
* CLEAR and a refused SWEEP in one write clear DONE and CAPTURE_REFUSED and
  leave SWEEP_REFUSED set. APPLY or SWAP with a refused SWEEP act as if
  written alone, and the transfer ends with an error.
* A ``clk`` domain reset alone, during a capture or not, clears CAPTURED.
  From then on every SWEEP is refused until a capture has completed, that
  is from the edge after that capture's last word.
* A ``pclk`` domain reset alone leaves CAPTURED, the buffers and this rule
  as they are: after a completed capture, a SWEEP is accepted.
* After power-up, with both domains reset, every SWEEP is refused until
  the first capture completes.

When APPLY changes ENABLE from 1 to 0, every main-path register is cleared
at edge A + 1 (``env_valid`` and both samples read zero after it) and the
path's clock gate then closes. When APPLY changes it from 0 to 1, the
gate opens and the IQ input register captures again from edge A + 1, on
the cleared state, as after a reset. Capture and the correlator keep
running while the path is disabled.

Shaping tables
--------------

===============  ===========================================================
Address          Word
===============  ===========================================================
0x1000 - 0x1FFF  [11] lane, [10] bank, [9:2] entry; level u16 in [31:16],
                 slope s16 in [15:0]
===============  ===========================================================

Table reads and writes are crossing accesses that reach only the inactive
bank. An access to an entry of the active bank ends with an error and
changes nothing. The bank is judged at the command edge A of the access,
and accesses are carried out in the order they were issued, so a table
write issued before a SWAP lands in the bank that was inactive at its own
edge. A write at edge A is seen by every read the macro takes from edge
A + 2 on. The tables have no reset value: they must be written before the
path is used.

Capture buffers
---------------

===============  ===========================================================
Address          Word
===============  ===========================================================
0x2000 - 0x27FF  envelope buffer: [10:3] word, [2] half (0 bits 31:0, 1 bits
                 63:32)
0x2800 - 0x2FFF  power buffer, as above
===============  ===========================================================

Capture buffers are read-only. A read while a capture or a sweep is in
progress ends with an error, and so does any write. A buffer holds unknown
data until a capture has written it.

Resets
------

``rst_n`` and ``preset_n`` each reset one domain. A reset of either domain
also resets the channel between them at both ends, so that neither side
can repeat or lose a command.

Reset of the ``clk`` domain alone (``rst_n`` low):

``rst_n`` must stay low over at least two rising edges of ``clk``. A
shorter pulse may be missed.

* The main path, the shadow registers, every section copy and clone and
  both bank selects return to bank 0. ``env_valid`` and both
  samples read zero, and ``iq_valid`` and ``fb_valid`` are ignored.
* A capture or a sweep in progress stops. CAPTURE_BUSY, SWEEP_BUSY, DONE,
  the refusal flags and CAPTURED clear, the peak and neighbour registers
  read zero and RESET_SEEN is set. Capture buffer contents are then
  undefined, and a SWEEP is refused until a capture has completed (new in
  1.4).
* The ``pclk`` side keeps its staged registers. A crossing access in
  progress when the reset is seen ends with an error, and every crossing
  access that starts while the ``pclk`` side sees the ``clk`` domain in
  reset ends at once with an error. Register accesses go on normally.
* No apply, swap or table write happens because of the reset.

Reset of the ``pclk`` domain alone (``preset_n`` low):

``preset_n`` must stay low over at least three rising edges of ``pclk``,
and the APB master must hold ``apb_sel`` low while it is low, as a master
on the same reset does. A shorter pulse may be missed. If it is taken,
the internal reset can begin up to two ``pclk`` edges after the pin has
risen, and a transfer set up in that time can end in the reset's first
cycle, before the reset acts, so that its write is undone.

* Every ``pclk`` register returns to its reset value, including the staged
  registers and ``IRQ_ENABLE``. ``apb_ready`` stays low, so no transfer is
  accepted, and ``apb_irq`` is low.
* The ``clk`` domain keeps running on its shadow settings. A capture or a
  sweep in progress goes on, and CAPTURED keeps its value. A crossing
  access whose request has been sent is carried out once at its command
  edge A, even if ``preset_n`` falls before A. One still waiting for the
  channel is dropped.

Each internal reset lasts at least until the other domain has seen it and
its acknowledgement has returned, so a ``clk`` domain reset lasts at least
two ``pclk`` periods plus two ``clk`` periods.
The channel is released by handshake, not by a fixed reset length. Each
end keeps its toggles and its reference cleared while it sees the other
domain's reset or the acknowledgement of its own. For a ``clk`` reset the
``pclk`` end clears the request toggle at the edge at which it raises its
acknowledgement, and the ``clk`` end stays clear until that
acknowledgement has fallen again, at least two ``pclk`` periods later.
For a ``pclk`` reset the ``pclk`` end clears the request toggle at the
edge at which its reset request falls, and the ``clk`` end stays clear one
edge longer than its view of that request, which covers the one edge by
which two synchronizers can differ. Either way the request toggle reads 0
at the ``clk`` end before its reference is free, so with the toggle at 1
after an odd number of accesses a reset of either domain cannot make the
``clk`` side see the toggle's return to 0 as a new request.
A request that reaches the ``clk`` side during a reset that the ``pclk``
side has not yet seen is either dropped, when the ``pclk`` side then ends
its transfer with an error, or carried out once; never twice.

First cycles after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``rst_n`` rising: the IQ input register captures again from the third
  rising edge of ``clk`` after the later of the rise of ``rst_n`` and the
  rise of the ``pclk`` side's acknowledgement. The acknowledgement rises at
  the third rising edge of ``pclk`` after the third rising edge of ``clk``
  after ``rst_n`` falls, later while the acknowledgement of an earlier
  reset has not yet fallen. After a long pulse this is the third rising
  ``clk`` edge after the pin rises. After a pulse over one to three edges,
  at 904 ps and 4 ns, it is the 15th to 19th rising ``clk`` edge after the
  fall, depending on phase.
* ``rst_n`` rising, APB side: a crossing access that starts at the third
  rising edge of ``pclk`` after that first capture edge, or later, is
  carried out normally. One that starts earlier ends at once with an error.
* ``preset_n`` rising: ``apb_ready`` stays low until the ``pclk`` domain's
  internal reset is released (three ``pclk`` edges after the pin rises,
  longer if the ``clk`` side has not yet acknowledged). A transfer that the
  master started in that time then starts, and a register access in it
  takes no wait state. A crossing access in that window waits, with
  ``apb_ready`` low, until the ``clk`` side has dropped its
  acknowledgement of the reset.
* A table or capture buffer read in flight when the ``clk`` domain is
  reset ends with an error.
* ``preset_n`` falling during a crossing access: the access is abandoned.
  Its answer can still end it with ``apb_ready`` high in the cycle after
  the first or the second rising ``pclk`` edge after the pin falls, and
  ``apb_ready`` is low from the third rising edge on. The master must not
  read that answer, and holds ``apb_sel`` low from the first edge with
  ``preset_n`` low, as stated above. The same window applies to a register
  access that was set up just before the pin fell.

The channel
-----------

A crossing access is carried by a request toggle in the ``pclk`` domain,
synchronized by two flip-flops in the ``clk`` domain, and an answer toggle
back, synchronized by two flip-flops in the ``pclk`` domain. The address,
data and command are held in ``pclk`` registers while the request is
outstanding, and the answer data in ``clk`` registers while the answer is
outstanding, so both cross as qualified data. The request toggle changes at
the ``pclk`` edge that starts the transfer. The command edge A is the third
rising edge of ``clk`` after it. A testbench that needs A exactly must keep
the two clocks' edges apart.
