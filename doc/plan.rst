Fethiye-ET specification
========================

Fethiye-ET turns one complex baseband sample per clock into two 12-bit
envelope samples per clock for the envelope DAC. It is a fixed-latency
pipeline on ``clk`` (1105.92 MHz, nine times 122.88 MHz), configured over
APB on ``pclk`` (up to 250 MHz, asynchronous). The transceiver holds two
instances, one per transmit chain. The block is hardened flat as one ASAP7
macro, ``fethiye_et``.

The ports, the registers and every ordering rule seen from outside are in
the Fethiye-ET interface. This note fixes the
arithmetic, the pipeline, the memories, the clocks and resets, and the
floorplan.

Number formats
--------------

We write uN for an unsigned N-bit integer and sN for a two's-complement
N-bit integer. Every value in the path is an integer at its own scale.

Requantization always rounds half to even. For a value v and a shift k > 0,

    rhe(v, k) = floor(v / 2^k) + b

where the remainder r = v - 2^k floor(v / 2^k) gives b = 1 when
r > 2^(k-1), or when r = 2^(k-1) and floor(v / 2^k) is odd, and b = 0
otherwise. This holds for negative v as written (floor rounds toward minus
infinity).

Saturation happens only at the shaping output (to u16) and at the Farrow
output (to u12). Everywhere else the widths below are chosen so that no
value can overflow for any input or setting.

Main path
---------

Data advance on every clock and the path never stalls. A sample whose
``iq_valid`` is low enters as I = Q = 0. Each sample is tagged with its
valid bit, which travels with it through every delay it sees.

CORDIC (``et_cordic``)
~~~~~~~~~~~~~~~~~~~~~~

The magnitude of (I, Q), both s16, is formed by vectoring.

#. Fold to the first octant: x0 = \|I\|, y0 = \|Q\| (both at most 32768);
   if y0 > x0 the two are swapped.
#. Add four guard bits: X = x0 * 16 (u21), Y = y0 * 16 (s22).
#. Ten micro-rotations, i = 0 to 9. If Y >= 0 then
   X' = X + (Y >>> i) and Y' = Y - (X >>> i), otherwise
   X' = X - (Y >>> i) and Y' = Y + (X >>> i). The shift ``>>>`` is an
   arithmetic shift (floor). These shifts are steps of the iteration, not
   requantizations, and the guard bits hold their error below 1 LSB.
#. Magnitude m = rhe(X, 4), u17.

The CORDIC gain is 1.64676, so full-scale input (I = Q = -32768) gives
m of about 76,312. The residual angle after ten rotations is below
atan(2^-9), which leaves a magnitude error under 2 ppm.

The pipeline evaluates exactly these steps, in a form that keeps the sign
of Y away from the front of any add:

=====  ==============================  ====================================
Stage  Work                            Registers
=====  ==============================  ====================================
1      fold and rotation 0             x_1 = X / 16 (u17), y_1 = Y / 16
                                       (s16, never positive)
2      rotations 1 and 2               x_2 (u21), y_2 (s20), both without
                                       bit 0, which is always zero
3      rotations 3 and 4               x_3 (u21), y_3 (s18)
4      rotations 5 and 6               x_4 (u21), y_4 (s16)
5      rotations 7 and 8               x_5 (u21), y_5 = Y >>> 9 (s5)
6      rotation 9 on X, rounding       m
=====  ==============================  ====================================

* Once folded, Y >= 0, so rotation 0 always adds. It gives
  X = 16 (\|I\| + \|Q\|) and Y = 16 (min - max), and neither needs the
  swap. Stage 1 forms \|I\| + \|Q\|, \|I\| - \|Q\| and
  \|Q\| - \|I\| side by side and keeps the difference that is not
  positive. Each magnitude is the input word XOR its sign, with the sign
  bit added as a carry, so no negation runs ahead of a sum.
* In stages 2 to 5 both outcomes of the second rotation are formed from
  the first one's result, one for Y >= 0 and one for Y < 0, and the sign
  of Y after the first rotation picks one. Each outcome is the rule above
  for its sign, so the choice gives the same X and Y as the iteration.
* Rotation i leaves \|Y\| <= X / 2^i, give or take the LSB that the
  shift drops. It holds before rotation 0 (Y <= X), and if
  \|Y\| <= 2 X 2^-i before rotation i, subtracting the sign times
  X >>> i leaves at most X 2^-i, while X only grows. X never reaches
  2^21, because 16 times 1.6468 times 32768 sqrt(2) is about 1,221,000.
  So Y fits s19, s17 and s15 after rotations 3, 5 and 7, and s20, s18,
  s16 and s14 after rotations 2, 4, 6 and 8. The sign copies above those
  widths are neither formed nor held, and rotation 9 only reads Y >>> 9.
  Every value fits its width, so the cut changes no result.
* rhe(X, 4) is (X + 8) >>> 4 with bit 0 cleared when the four low bits of
  X + 8 are zero. Away from a tie X + 8 rounds half up. At a tie the
  quotient q of X / 16 becomes q + 1, and clearing bit 0 gives q when q is
  even and leaves the even q + 1 alone. The 8 is a third word of the add
  that makes rotation 9, so stage 6 holds a single add.
* Every sum is written out as a Sklansky prefix network, because
  synthesis builds its own adders only as fast as its estimate asks.

Gain correction (``et_gain``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

g = rhe(m * G, 16), u17, where G is the u16 register ``GAIN`` (a gain of
G / 65536). The default G = 39797 cancels the CORDIC gain. Because G is
below 1.0, g never exceeds 76,311.

Stage 7 forms three partial products, one for each 6-bit group of m and
its gain clone, and stage 8 adds them and rounds.

Halfband interpolator (``et_halfband``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 31-tap halfband filter doubles the rate. With x[n] the gain output of
sample n and c0 to c7 the s18 coefficients of ``HB_COEF0`` to
``HB_COEF7`` (each twice the filter tap, scaled by 2^17), the two outputs
of one input are

    e0[n] = rhe( sum over j = 0..7 of c_j * (x[n-j] + x[n-15+j]), 17 )

    e1[n] = x[n-7]

Both are carried as s22. Sample e0 is the earlier of the two in time. The
coefficient c7 is the tap next to the centre and c0 the outermost. With any
coefficients the sum's magnitude stays below 16 * 131071, so s22 never
wraps. The defaults form a Kaiser-windowed (beta 6) halfband whose two
halves of each pair sum to unity gain at DC:

==========  =========  ==========  =========
Register    Default    Register    Default
==========  =========  ==========  =========
HB_COEF0    -83        HB_COEF4    -6357
HB_COEF1    463        HB_COEF5    12213
HB_COEF2    -1365      HB_COEF6    -24902
HB_COEF3    3143       HB_COEF7    82424
==========  =========  ==========  =========

Lane 0 of every later unit carries e0, lane 1 carries e1. The pair of input
n is valid when sample n-7 was valid, so that the valid bit follows the
centre tap.

The sum is spread over stages 9 to 12 like this:

=====  ==================================================================
Stage  Register contents
=====  ==================================================================
9      the eight pre-added pairs
10     the 32 parts, c_j times one 5-bit clone group of pair j
11     the outer sum (c0 to c3) plus 2^16, and the inner sum (c4 to c7)
12     e0 and e1
=====  ==================================================================

Rounding needs no increment. With w = v + 2^16, rhe(v, 17) is
floor(w / 2^17), except at a tie (the low 17 bits of w all zero). There
floor(w / 2^17) is q + 1 for q = floor(v / 2^17), and clearing its lowest
bit gives the even one of q and q + 1. Stage 12 therefore adds the two
partial sums and clears bit 0 of the top 22 bits when the low 17 bits are
zero. The half fits the 38-bit outer sum and the 39-bit total, because
\|v\| < 2^38 - 2^21.

Shaping (``et_shaper``, ``et_shape_table``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane looks its sample up in its own table of 256 words. A lane has two
banks, one active for the main path and one open to APB.

#. v = min(max(e, 0), 65535), u16.
#. Index k = v[15:8], fraction f = v[7:0].
#. Word w = table[lane][active bank][k]; level L = w[31:16] (u16) and
   slope S = w[15:0] (s16).
#. t = rhe(S * f, 8), s16.
#. u = L + t, s18.
#. Trough floor: u = max(u, FLOOR), with FLOOR the u16 register.
#. Saturate: a = min(u, 65535), u16.

Slew limiter (``et_slew``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

With p the second output of the previous clock, a and b this clock's lane 0
and lane 1 shaping outputs, and r and f the u16 registers ``SLEW_RISE`` and
``SLEW_FALL``:

    y0 = min(max(a, p - f), p + r)

    y1 = min(max(b, y0 - f), y0 + r)

and p takes y1. The sums are formed in s19 (p + 2r reaches 196,605), and
the outputs, which always lie between 0 and 65535, are u16. After a clear
p is 0. The defaults r = f = 65535 let every step through.

The RTL forms everything that does not depend on p in the first stage
(a - r, a + f, b - 2r, b + 2f, b + f - r and the order of a and b
against each other's bounds). The second stage then compares p
against those thresholds, side by side with the sums p + r, p - f, p + 2r,
p - 2f and p + r - f, and selects y0 and y1 one-hot. The loop holds one
19-bit compare and a 6:1 select.

Delay line (``et_delay_line``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen registers of sample pairs (with their valid bits) follow the slew
output. Tap d (``DELAY.TAP``, 0 to 16) selects the pair that is d clocks
older than the slew output; tap 0 is the slew output itself. The selected
pair is registered. The line is never clock-gated, because a gated row
would hold stale samples when the tap rises.

Farrow interpolator (``et_farrow``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay line output is read as one stream z with two samples a clock:
the pair at clock t is z[2t] (lane 0) and z[2t+1] (lane 1). Output sample m
is the cubic Lagrange interpolation at a fractional delay mu between the
second and third of the four samples

    p0 = z[m - s],  p1 = z[m - s - 1],  p2 = z[m - s - 2],  p3 = z[m - s - 3]

where s is ``DELAY.SHIFT`` (0 or 1) and M = mu * 65536 is ``FRACTION``
(u16). With the polynomial scaled by six to keep it integral:

    C3 = -p0 + 3 p1 - 3 p2 + p3

    C2 = 3 p0 - 6 p1 + 3 p2

    C1 = -2 p0 - 3 p1 + 6 p2 - p3

    C0 = 6 p1

    h2 = rhe(C3 * M, 16) + C2

    h1 = rhe(h2 * M, 16) + C1

    h0 = rhe(h1 * M, 16) + C0

    w = min(max(rhe(h0 * 43691, 22), 0), 4095)

The factor 43691 / 2^22 is 1/96 (one sixth of the polynomial and one
sixteenth for the 16-to-12-bit step) to within 8 ppm. The C terms fit s20,
h2 s21, and h1 and h0 s22. The output w is u12. Each output pair is
formed from the delay line pairs of clocks t, t-1 and t-2.

Each sample z[k] carries the valid bit of its pair, and output sample m
carries the bit of its p1 = z[m - s - 1], the sample that it equals at
mu = 0. ``env_valid`` is the OR of the bits of the pair's two output
samples:

* s = 1: both samples take the bits of z[2t - 2] and z[2t - 1], the pair
  of clock t - 1, so ``env_valid`` is that pair's valid bit and every
  output pair is either all valid or all invalid.
* s = 0: output sample 2t takes the bit of z[2t - 1] (pair t - 1) and
  sample 2t + 1 that of z[2t] (pair t). ``env_valid`` is the OR of the
  two pairs' valid bits. At each end of a burst one output pair holds one
  sample formed around a valid input and one formed around an invalid
  input, and it is marked valid. A burst of B valid pairs therefore gives
  B + 1 valid output pairs, and no sample formed around a valid input is
  ever marked invalid.

One valid bit cannot mark both halves of a mixed pair exactly; the rule
above keeps every valid sample and marks at most one extra sample at each
burst edge, which the envelope DAC sees at the floor level that an
invalid input gives.

The alignment delay that software sets is 2d + s + mu output samples on
top of the fixed group delay.

The Farrow's stages hold:

=====  ==================================================================
Stage  Register contents
=====  ==================================================================
20     C3, C2, p2 - p0 and p1
21     h2 and its flag, C1 = 3 (p2 - p0) - C3, C0 / 2 = 3 p1
22     h1 and its flag, C0 / 2
23     h0 and its flag
24     the upper columns of h0 * 43691 + 2^21, the carry of the lower
       columns and whether they are all zero
25     w
=====  ==================================================================

C1 and C0 are not needed before stages 22 and 23, so they are finished in
stage 21 from registers of stage 20. C1 = 3 (p2 - p0) - C3 follows from
the definitions of C1 and C3.

Stage 24 forms v = (h0 - flag) * 43691 + 2^21 as rows of h0 at the set
bits of 43691, a row of -43691 when the flag is set, and the constant.
Bits 0 to 15 of all rows are summed in 20 bits and bits 16 to 37 in 22
bits, modulo 2^22. Because \|v\| < 2^37, the upper sum plus the lower sum's
carry (its bits 16 to 19) equals bits 16 to 37 of v exactly. Stage 25
adds that carry, takes bits 22 to 37 as floor(v / 2^22), clears its
lowest bit at a tie (bits 0 to 21 all zero) and saturates to 0 and 4095.
That is min(max(rhe(h0 * 43691, 22), 0), 4095): rounding moves a value
up by one step at most, so a negative floor still gives 0 and a floor of
4095 or more still gives 4095.

Pipeline and latency
--------------------

Latency is the number of register stages from the IQ input register to the
envelope output register along the shortest path, which runs through the
newest tap of each filter and tap 0 of the delay line. Filter group delay
and the programmed delay add to the time a sample takes but not to this
count. No setting or bypass changes it. The limit is 31 clocks in every
configuration. We use 26, which leaves 5 in reserve for timing fixes.

A sample captured by the IQ input register at clock edge k is in stage n of
the table at edge k + n.

=====  ===============================  ========================================
Stage  Unit                             Register contents
=====  ===============================  ========================================
0      IQ input register (west edge)    I, Q, valid
1      CORDIC                           fold to the first octant and
                                        micro-rotation 0
2-6    CORDIC                           micro-rotations 1-2, 3-4, 5-6, 7-8, 9
                                        (stage 6 also rounds to m)
7      Gain                             three partial products of m * G, one
                                        for each gain clone
8      Gain                             g, summed and rounded
9      Halfband                         pre-added tap pairs
10     Halfband                         eight products, each as four parts
                                        (one per coefficient clone group)
11     Halfband                         two partial sums, one with the
                                        rounding half
12     Halfband                         e0 rounded, e1
13     Shaping                          SRAM address register (inside the macro)
14     Shaping                          level and slope
15     Shaping                          slope times fraction
16     Shaping                          shaping output a (u16)
17     Slew                             p-independent sums and orders
18     Slew                             y0, y1 (and p)
19     Delay line                       selected tap
20     Farrow                           C3, C2, p2 - p0, p1
21-23  Farrow                           h2, h1, h0, each as its upper part
                                        and a round-to-even flag (C1 and
                                        C0 are finished in stage 21)
24     Farrow                           h0 * 43691 + 2^21 in two column
                                        groups
25     Farrow                           w, rounded and saturated
26     Envelope output register (east)  env_sample0, env_sample1, env_valid
=====  ===============================  ========================================

So the IQ sample captured at edge k first reaches ``env_sample0`` at edge
k + 26, provided c0 and the Farrow weight of its newest sample are not zero.
The valid bit takes longer, because it follows the centre tap (7 clocks),
the delay tap d and the Farrow window (1 clock, or none for the later
sample when s = 0). With s = 1, ``env_valid`` after edge k + 34 + d is the
``iq_valid`` captured at edge k. With s = 0 it is the OR of the
``iq_valid`` captured at edges k and k + 1. The halfband lane 1 and
the delay line registers keep their history in the same clock, so the
stage count is the same for both lanes.

The stage budget at the slow corner is derived from the period of 904.2 ps.
Less 27 ps of setup uncertainty, about 30 ps of skew, 1.05 times 110 to
130 ps of ``SDFHx1`` clock-to-output and setup, and the 5% derate on
the rest, about 660 ps is left for logic and wire. The Farrow's
multiply-add stages (21 to 23) and the shaping's last stage are the
tightest. A trial synthesis of a 22 x 16 multiply with rounding and an add
came to about 575 ps of logic, so each Horner step fits one stage before
placement.

Clear and fill
--------------

A clear returns every main-path register to zero: a reset of the ``clk``
domain, or disabling the path. Samples that entered before a clear never
reach the output. After a clear the path behaves as if every unit's
history held zero samples that were not valid: the halfband taps, the slew
state p, the delay line and the Farrow window hold zero, and every output
formed from that history is zero. To keep the fill exact, the shaping
output of a sample that entered before the clear is forced to zero (the
table would otherwise give the level of entry 0). For the pair of input n
that sample is n in lane 0 and n - 7 in lane 1. Each stage up to the
shaping output carries a fill bit for this.

Settings
--------

Software writes settings to staging registers in the ``pclk`` domain and
applies them with one command. The ``clk`` side loads every shadow register
on one clock edge, the apply edge A. Each consuming stage holds its own
copy, loaded by a strobe that moves down the pipeline one stage a clock. The
change is defined by clock edge and stage, whatever the delay settings
are: the copy that feeds the logic of the stage-S register (S counted along
the shortest path, as in the stage table) loads at edge A + S, so that
register is formed with the old settings up to edge A + S and with the new
ones from edge A + S + 1. The copies and their stages are:

=================================  =====  ================
Setting                            Stage  Copy loads at
=================================  =====  ================
``GAIN``                           7      A + 7
``HB_COEF0`` to ``HB_COEF7``       10     A + 10
``FLOOR``                          16     A + 16
``SLEW_RISE``, ``SLEW_FALL``       17-18  A + 17, A + 18
``DELAY.TAP``                      19     A + 19
``DELAY.SHIFT``, ``FRACTION``      20-23  A + 20 to A + 23
=================================  =====  ================

The sample captured by the IQ input register at edge A + 1 reaches stage S
at edge A + 1 + S, so along the shortest path it is the first sample
processed with the new settings in every stage, and a sample captured at
edge A or earlier is processed with the old ones in every stage. Where a
stage combines samples of different ages, the rule by edge decides and a
result may combine both: for 15 clocks a halfband output adds gain outputs
formed with the old and the new ``GAIN``.

The delay line and the Farrow hold samples back. The delay line's output
register uses the new tap from edge A + 20, and the Farrow forms the pairs
that enter it from edge A + 21 with the new s and mu. With the tap d in
force after the apply, the pairs captured at edges A + 1 - d to A were
shaped and slew-limited with the old settings and are interpolated with
the new s and mu: 2d envelope samples meet both. The reference model
follows the same rule. It takes the tap, s and mu by edge, and the
earlier stages' settings from the edge at which the sample was captured,
which along the shortest path is the same edge rule.

Each static setting that reaches the main path is broadcast to many gates,
so each set has register clones beside its consumers, with at most 16 loads
a clone (counted through buffers to the last gate input). The sets are the
Farrow fraction (16 bits to six multipliers), the halfband coefficients
(eight of 18 bits to their multipliers), the slew steps and their derived
sums, the delay tap (decoded to one-hot in its copy), the Farrow tap
select, the gain, the floor and the table bank select. ``FLOOR`` has a
single copy for each lane. The number of clones of each set is a
parameter of the RTL, set from the clone report on the routed database, which counts a
clone's scan input as one of its loads:

=========================  ==========  ======================================
Set                        Copies      Consumers
=========================  ==========  ======================================
Farrow fraction            24          six Horner multipliers, held as
                                       radix-4 Booth digits
Halfband coefficients      4           eight multipliers, one 5-bit group of
                                       the pre-added pair for each clone
Slew steps and sums        2           each of the two slew stages
Delay tap (one-hot)        5           the 33 bits of the tap multiplexer
Farrow shift               14          the 80 bits of the window multiplexer
Gain                       3           the gain multiplier, one 6-bit group
                                       of the magnitude for each clone
Floor                      1 a lane    the floor compare and select
Table bank select          3 a lane    the 32-bit read data multiplexer,
                                       11 bits for each clone
=========================  ==========  ======================================

The clone report holds every copy to the same limit. It finds the copies
without a list of names. It takes the shadow registers of the command unit
and follows each one through logic to the main-path registers that it
loads, so a copy added to the RTL is checked without a change to the
report. The bank select registers of the table wrappers follow the bank
setting and are held to the same limit.

On the routed database of run F (commit 6aefb24) the five clone sets then
in the RTL kept the limit, with 15 loads at most, and the ``FLOOR`` copies
had 5 at most. The single ``GAIN`` copy did not (its bit 2 had 40 loads and
four of its bits more than 16), and each bank select had 34 loads. The gain
and the bank select therefore took three clones each.

On the final database of run G (commit 0096206) every set keeps the limit.
The coefficient clones have 16 loads at most, the gain clones 13 and the
bank select clones 13. Run G's clone report listed the bank selects
without a limit, and the report that now holds them to it passed when run
again on run G's database.

Memories
--------

=========================  ====================  =====  ==================================
Memory                     Macro                 Count  Word
=========================  ====================  =====  ==================================
Shaping table, 2 lanes x   ``fakeram7_256x32``   4      level u16 in [31:16], slope s16 in
2 banks                                                 [15:0]
Envelope capture           ``fakeram_256x64``    1      four 16-bit samples
Power capture              ``fakeram_256x64``    1      four 16-bit samples
=========================  ====================  =====  ==================================

Each macro stands behind a wrapper (``et_sram_256x32``, ``et_sram_256x64``).
The macros' Liberty is typical only (0.7 V, 25 C, 218 ps clock to output,
50 ps setup and hold). Sign-off derates it by 10%, and every SRAM timing or
power figure in these documents is an estimate for that reason.

The main path reads the active bank of both lanes on every clock while
the path is enabled. The address of a sample is taken by the macro at the
edge that ends stage 12, with the bank select beside it, so each word
comes from the bank that was addressed. APB reaches only the inactive
bank. A swap changes the bank select of both lanes at one edge.

The envelope buffer takes ``env_sample0`` (u12, zero-extended to 16 bits)
and the power buffer takes the feedback power register, one sample a
clock for 1,024 clocks, four samples to a word (sample 4w + i in bits
[16i+15:16i] of word w), one write every four clocks into each buffer.

Alignment correlator
--------------------

``et_correlator`` holds ``LAGS`` accumulators (4 to 16). Pass p gives
accumulator k the lag l = LAGS p + k and the sum

    R[l] = sum over n = 0..960 of env[n] * pwr[n + l]

with env and pwr the captured samples (env u12, pwr u16, products u28, sums
u38). Every lag up to 63 keeps n + l inside the buffer for these 961
samples. A pass takes 1,024 clocks and a sweep ceil(64 / ``LAGS``) passes.
Where ``LAGS`` does not divide 64, accumulators whose lag would pass 63 read
nothing and take no part in the peak. The peak is the largest R[l] over
lags 0 to 63, the lowest lag on a tie.

``LAGS`` is set from the cell count. Routed trials gave 49,571 cells at
``LAGS`` = 10, 50,607 at 11 and 51,360 at 12, so ``LAGS`` = 10, the
nearest to the planned 50,000. A sweep then takes seven passes (7,168
clocks), and the last pass leaves six accumulators idle.

Neighbour sums
~~~~~~~~~~~~~~

From release 1.2 the correlator also keeps the sums at the two lags beside
the peak, which software reads as BEFORE and AFTER (Fethiye-ET interface,
section Neighbour registers). The sums reach accumulator 0 one lag a clock
in rising lag order while a pass shifts out, and the order runs on from
one pass to the next. A shift is valid when its lag exists, so the shifts
of lags above 63 in the final pass are not.

===================  ====  ===================  ==================================
Register             Bits  Clock gate           Loads
===================  ====  ===================  ==================================
``previous_sum``     38    ``u_previous_gate``  accumulator 0 at every valid shift
``before_value``     38    ``u_before_gate``    ``previous_sum`` at a peak update
``after_value``      38    ``u_after_gate``     0 at a peak update, accumulator 0
                                                at the next valid shift with
                                                ``after_pending`` set and no
                                                peak update
``after_pending``    1     ``u_after_gate``     set at a peak update, cleared
                                                when AFTER loads
===================  ====  ===================  ==================================

All four clear at the sweep start and at a ``clk`` domain reset. Because
``previous_sum`` holds across the gap between passes, it always carries
the sum of the lag just below the one in accumulator 0, and a peak at lag 0
takes a BEFORE of 0. A peak at lag 63 is followed by no valid shift, so its
AFTER stays 0. The neighbours add 115 flip-flops and 3 clock gates.

The answer multiplexer of ``et_command`` selects on
``request_address[3:0]``. The crossing reads now run from word 0x11 to word
0x19, and the three low bits used before would alias the new words onto
STATUS and the peak words.

Software places the peak between lags with a parabola through three sums.
With p = ``PEAK_LAG``, a = R[p-1], b = R[p] and c = R[p+1], the vertex lies

    delta = (a - c) / (2 (a - 2b + c))

clocks from lag p, and software adds delta to ``PEAK_LAG``. Since b is the
largest of the three, delta lies within -0.5 to +0.5. At p = 0 and p = 63 a
neighbour is missing and reads 0, and a - 2b + c = 0 gives no vertex. In
these cases software takes delta = 0.

Clocks, modes and resets
------------------------

========  =========  ==========  =========================================
Clock     Frequency  Period      Use
========  =========  ==========  =========================================
``clk``   1105.92    0.9042 ns   main path, tables, capture, correlator
          MHz
``clk``   1228.8     0.812 ns    the same, in the faster grade (section
          MHz                    Speed grade)
``pclk``  up to      4.0 ns or   APB registers and their side of the
          250 MHz    longer      channel; no frequency or phase relation
                                 to ``clk``, timed at 4.0 ns
========  =========  ==========  =========================================

There is no generated or divided clock. Setup uncertainty is 27 ps on
``clk`` and 120 ps on ``pclk``, hold uncertainty 8 ps. The two clocks are
asynchronous, and every path between them is bounded at 0.8 ns, which
both grades' limits accept.

In mode ``func`` the scan inputs are low. In mode ``shift`` ``scan_en``
and ``test_mode`` are high, both clocks run at 100 MHz from the tester and
the 16 chains shift. Capture is timed as ``func``. Each chain stays within
one clock domain, so shift needs no lockup latch.

The chains of run G (commit 0096206), traced on its final database from
each ``scan_in`` pin to its ``scan_out`` pin by ``flow/scan_report.tcl``:

=========  ========  ==================  ========================
Chains     Clock     Flip-flops a chain  Synchronizer flip-flops
=========  ========  ==================  ========================
0 to 14    ``clk``   425 on the even     4 on chain 6, 1 on
                     chains, 424 on the  chain 7, 3 on chain 8
                     odd ones
15         ``pclk``  328                 10
=========  ========  ==================  ========================

All 6,696 flip-flops are on a chain. The synchronizer flip-flops stay on
the chains as well. The pattern ``sync_pattern`` of the flow settings only
keeps them from the last place of a chain. The clocked cells on no chain
are not scan cells:

==================  =====  ===============================================
Cell                Count  Reason
==================  =====  ===============================================
SRAM macro          6      the macros' storage has no scan access
Clock-gate latch    38     the latch inside each ICG cell, whose test
                           enable is tied to ``scan_en``
==================  =====  ===============================================

``scan_en`` reaches the scan flops through a tree of buffers with at most
24 loads a net, built after the stitch. The tree's buffers are held from
repair, which otherwise removes some of them as needless and leaves tree
nets with up to 71 loads (release 1.3's first build).

``rst_n`` resets the ``clk`` domain and ``preset_n`` the ``pclk`` domain.
Both are active low and asynchronous at the pin, and each is synchronized
by two flip-flops in its own domain. ASAP7 scan flip-flops have no
asynchronous reset, so every register resets synchronously or has no
reset. While ``test_mode`` is high both internal resets are held inactive,
so that capture cycles depend on scan data alone.

Every clock gate is an ASAP7 ICG cell behind ``et_clock_gate``, with its
test enable on ``scan_en``. Gates stand wherever a register bank has an
enable (configuration copies and clones, capture, correlator, table write
path, APB registers), and each gate's enable is ORed with its domain's
internal reset, so that a synchronous reset reaches gated registers. The
main path has one gate, which is open while the path is enabled. From
release 1.5 each SRAM has a gate of its own, enabled by the macro's
``ce_in`` alone (section Power).

Floorplan
---------

The outline is a rectangle twice as wide as high, sized so that the scan
netlist's cells and the six macros fill 54% of the core, with a core margin
of 1.08 um on every side. The first estimate (5,500 um2 of cells and
2,810 um2 of SRAM) put it near 176 x 88 um. The frozen netlist, with its
final clone counts, gives the outline:

==============  ==========================================
Die             193.86 x 96.93 um, 18,791 um2
Core            191.70 x 94.77 um, 18,167 um2
Utilization     54.29% at the floorplan, 56.7% routed (run G)
==============  ==========================================

* Table SRAMs against the north edge at about x = 35 to 100 um, as two pairs
  whose pin edges face each other across a channel of about 10 um that holds
  the lane's address and read registers.
* Capture SRAMs against the south edge from about x = 105 um to the east
  edge, pins facing each other across a channel of about 40 um that holds
  the correlator and the capture logic, sized for ``LAGS`` = 16. The power
  buffer is the western one and the envelope buffer the one at the east
  edge. The ``fb_*`` pins enter the channel a quarter of its width east of
  the power buffer's pin edge, next to the capture registers, so that no
  feedback bit crosses a macro. The two SRAM rows are 42 um tall each and
  never share an x range.
* The main path follows the data from west to east: input register at the
  west edge, CORDIC and gain in the west fifth, halfband south of the table
  row's west end, shaping lanes in and under the table channels, the slew
  limiter under the middle of the table row, delay line and Farrow in the
  north-east above the capture SRAMs, and the output register at the upper
  half of the east edge. APB and the crossings sit at the south centre.
* The M1 rails end at the table macros' halos, and on each side of a pair
  the first strap of one rail lies 8 to 10 um from the halo (``VSS`` to
  the east, ``VDD`` to the west), so those rails carry the current of every
  cell between halo and strap. Partial blockages of 30% over strips 1 to
  5 um beside each pair, and of 50% over the channels, reach from the top
  of the table row down through the halo band below it, whose short rows
  draw from rails cut at the halos. Over the sustained window release 1.4
  dropped 1.98% on ``VSS`` east of lane 0's pair without them, and
  release 1.5 stays within 1.5% on both rails (section Power).
* Pins: ``iq_*`` on the west edge and ``env_*`` on the east edge, on M4,
  interleaved bit by bit (I and Q, sample 0 and sample 1); the south pins on
  M5.
* Signals use M1 to M7, M8 and M9 carry power only. One M7 track in three is
  reserved for the other chain's DFE-to-DAC buses at the top level. The
  floorplan script finds the M7 track grid by query and obstructs every
  third track across the block.

Power grid
~~~~~~~~~~

The supply may lose 3% of 0.63 V, 18.9 mV a rail at the slow corner, from
the transceiver's source to any cell. Drops add across the levels, so the
limit is shared evenly. The block takes 1.5% (9.45 mV) a rail, measured
from its M9 pins with every pin held at the supply over its whole length,
and the top keeps the other 1.5% from the source to every point of those
pins. The top needs at least half, because it carries the current of both
instances from the package and must also feed each pin along its length:
a 1.6 um M9 pin 96.93 um long has about 24 ohm end to end, so the 18 pins
of one rail, fed only at their ends, would drop about 11 mV at their
middles. The block's half is reached with M8 and M9, which carry no signal.
At the block's 43.3 mW, 68.8 mA a rail, the top's 9.45 mV allows
137 milliohm from the source to the pins of one instance, and 69 milliohm
on any path that carries both. The sign-off's drop bar for the block is
therefore 1.5%, with 3 mW for each ``fakeram7_256x32`` and 4 mW for each
``fakeram_256x64``.

The grid has the same pattern over the whole die:

=====  ===========  =========  ===============================================
Layer  Direction    Width      Placement
=====  ===========  =========  ===============================================
M1     horizontal   0.018 um   rails on the cell rows
M2     horizontal   0.018 um   rails over the M1 rails
M5     vertical     0.12 um    ``VSS`` at x = 2.58 + 10.8 k um, ``VDD`` 5.4 um
                               east of each
M6     horizontal   0.288 um   ``VSS`` at y = 3.78 + 10.8 k um, ``VDD`` 5.4 um
                               north of each, from core edge to core edge
M8     horizontal   1.6 um     over each M6 strap, from core edge to core edge
M9     vertical     1.6 um     pairs of ``VSS`` at x = 3.72 + 10.8 k um and
                               ``VDD`` 2.8 um east of it, k = 0 to 17, from
                               die edge to die edge; these are the pins
=====  ===========  =========  ===============================================

M7 carries no strap, since one track in three is reserved for the top.
Each M8 strap reaches its M6 strap through V6-M7-V7 stacks on the two free
tracks of each three, one every 0.96 um along the strap and alternating
between the two free tracks, so that no landing sits beside another. A
stack has three cuts 0.08 um apart across the M6 strap, and its M7 landing
is 0.24 um long. Each SRAM has its own M5 straps, 0.12 um wide at a pitch
of 2.16 um, across its M4 supply stripes, joined to the M6 straps above.

Both nets therefore reach every edge through the same straps: nine M6 and
nine M8 straps each to the west and east core edges, and 18 M9 straps each
to the north and south die edges. Over each SRAM both nets have the same
number of M5 straps (4 on a table SRAM, 8 on a capture SRAM), M8 straps
(4) and stacks (32 to 36 on a table SRAM, 68 on a capture SRAM). The M9
pairs cannot give every SRAM the same number of straps of each net, since
the SRAMs do not stand on the 10.8 um pitch, but the nearest strap of
either net lies within 5.3 um of each SRAM's centre. The outer pairs sit
1.86 um inside the west and east core edges.

In release 1.0 the M9 straps of the two nets alternated at 21.6 um, and
pdngen ended each M8 strap at the last M9 strap of its net. The M8
``VSS`` straps stopped 14 um short of the east edge, over the envelope
capture SRAM, whose ground current then ran west on M6 to the first stack.
That SRAM's ``VSS`` pin dropped 18.3 mV (2.91%), where the next worst
point of the die dropped 7.5 mV. The table below is from the sign-off's ir
check of run G and of run H, the release run of this grid (commit
2c024b5). The worst points of run H are cells at row ends beside the
capture SRAMs' north corners, and the SRAM pins drop 3.9 to 4.8 mV:

=============================  ====================  ====================
Rail and figure                Run G (release 1.0)   Run H (release 1.1)
=============================  ====================  ====================
``VDD`` worst drop             7.47 mV (1.19%)       5.29 mV (0.84%)
``VSS`` worst drop             18.34 mV (2.91%)      5.24 mV (0.83%)
=============================  ====================  ====================

Sign-off adds the stated SRAM figures to whatever the macros' own Liberty
gives, and that Liberty already gives each macro about 3.1 mW. Power and
IR drop therefore count the SRAMs above their stated figures, so both are
pessimistic. The split of run G (commit 0096206, the workload at SS, from
the sign-off's power report) is:

==============================  ========
Part                            Power
==============================  ========
Sequential cells                1.39 mW
Combinational cells             2.44 mW
Clock tree                      0.87 mW
SRAMs, from their Liberty       18.64 mW
SRAMs, stated figures added     20.00 mW
Total                           43.33 mW
==============================  ========

With the stated figures alone the block would draw about 24.7 mW.

Clock tree
~~~~~~~~~~

``clk`` enters at the south centre. The tree builder builds the whole tree
through the clock gates, with clock wires modelled on M5, and the gates are
few and large (one per unit section and per enable group). The SRAM clock
pins join the register tree after it is built. The aims are a skew within
30 ps and an insertion delay within 300 ps at the slow corner. ``pclk`` has
a small local tree in the APB block.

The timer's own skew figure is much larger (194.3 ps on ``clk`` at SS in
run G), because its worst pair is the clock-gating check of the main path's
gate ``u_path_gate``. Its enable is ORed with the internal reset, which
is launched by ``u_reset_bridge.reset_q`` at a leaf of the tree (clock
arrival 211.3 ps), and is checked at the gate's own clock pin near the
root (38.6 ps). Between registers the arrivals of run G spread by 30.3 ps
mid to mid, 0.3 ps above the aim, and by 56.7 ps from the latest late to
the earliest early arrival, so no register pair sees a skew of that size.

Power
-----

Release 1.4 drew 57.61 mW at SS over the sustained traffic of the
workload run, the 4,022 ns from ``workload_start_ns`` (20,830 ns) to
``workload_end_ns`` (24,852 ns). The figures are from the sign-off's power
check over that window on release 1.4's build (``signoff run
signoff/fethiye_et_1_4.toml --only power,ir`` on the release run's build
of commit 9447fbe, with the limits that set the window), split by
``flow/power_split.py`` (release 1.4 record, section Power over the
sustained window). The released 43.67 mW was taken over the whole run,
whose first 20.8 us are start-up with the path stopped.

========================================  ======================
Part                                      Release 1.4, window
========================================  ======================
Total                                     57.61 mW
Internal                                  29.64 mW
Switching                                 6.30 mW
Leakage                                   1.68 mW
Clock network                             2.16 mW
Sequential cells                          6.36 mW
Combinational cells                       10.45 mW
SRAMs, Liberty and stated figures         38.65 mW
Standard cells                            18.96 mW
========================================  ======================

The clock network, the sequential and combinational cells and the SRAMs
add up to the total. Internal, switching and leakage power add up to
37.61 mW, and the SRAMs' stated 20.0 mW comes on top of them. By SRAM,
from the same run (mW):

.. list-table::
   :header-rows: 1
   :widths: 52 10 10 10 10 8

   * - Instance
     - Internal
     - Switching
     - Leakage
     - Liberty
     - Stated
   * - ``u_align.u_env_buffer.u_macro``
     - 2.976
     - 0.000
     - 0.129
     - 3.104
     - 4.0
   * - ``u_align.u_power_buffer.u_macro``
     - 2.976
     - 0.000
     - 0.129
     - 3.104
     - 4.0
   * - ``u_main_path.g_lane[0].u_shaper.u_table.g_bank[0].u_sram.u_macro``
     - 2.976
     - 0.004
     - 0.129
     - 3.108
     - 3.0
   * - ``u_main_path.g_lane[0].u_shaper.u_table.g_bank[1].u_sram.u_macro``
     - 2.976
     - 0.011
     - 0.129
     - 3.115
     - 3.0
   * - ``u_main_path.g_lane[1].u_shaper.u_table.g_bank[0].u_sram.u_macro``
     - 2.976
     - 0.002
     - 0.129
     - 3.107
     - 3.0
   * - ``u_main_path.g_lane[1].u_shaper.u_table.g_bank[1].u_sram.u_macro``
     - 2.976
     - 0.008
     - 0.129
     - 3.112
     - 3.0
   * - Six SRAMs
     -
     -
     -
     - 18.652
     - 20.0

The SRAM Liberty charges the clock pin 1.345 pJ on each rising and each
falling edge, whether ``ce_in`` is high or not. At the workload's ``clk``
period of 0.904 ns that is the 2.976 mW of every macro above, 17.86 mW for
the six. In the window the path runs throughout, with two SWAPs and no
table access, capture or sweep, so only the two active banks act on their
edges. The other four macros spend 11.90 mW on edges that do nothing. Each
macro's leakage of 0.129 mW is fixed by its Liberty, so of the 1.68 mW of
leakage the standard cells hold 0.90 mW.

Release 1.5 recovers power in two ways. Each SRAM is clocked through a
gate of its own, and a leakage stage moves cells to slower threshold
flavours where slack allows. The sign-off configuration holds release 1.5
to at most 47.61 mW over the same window (release 1.4's figure less
10 mW) and to at most 1.675 mW of leakage, as goals.

In its release run (commit ab25b94, release 1.5 record) release 1.5 drew
44.97 mW over the same window, of which 26.75 mW are the SRAMs (6.75 mW
from their Liberty), 18.22 mW the standard cells and 1.446 mW leakage. The
two capture buffers took no edge in the window, and each lane's two table
banks together took one edge a clock.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper (``et_sram_256x32``, ``et_sram_256x64``) clocks its macro
through an ``et_clock_gate``, ``u_clock_gate``, whose enable is the
macro's ``ce_in`` and whose test enable is ``scan_en``. The macro then sees
an edge exactly when it reads or writes. ``ce_in`` stays connected, so the
macro stores and returns on those edges what it did before.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Wrapper (macro ``u_macro``)
     - Gate
     - Enable (``ce_in``)
     - Registers of the terms
   * - ``u_align.u_env_buffer``
     - ``u_clock_gate``
     - ``capture_write | sweep_env_read | (buffer_read & ~buffer_read_select)``
     - capture write ``u_align.u_capture.write``, sweep read
       ``u_align.u_correlator.env_read``, buffer read
       ``u_align.buffer_read`` and ``u_align.buffer_read_select``
   * - ``u_align.u_power_buffer``
     - ``u_clock_gate``
     - ``capture_write | sweep_power_read | (buffer_read & buffer_read_select)``
     - capture write ``u_align.u_capture.write``, sweep read
       ``u_align.u_correlator.power_read``, buffer read
       ``u_align.buffer_read`` and ``u_align.buffer_read_select``
   * - ``u_main_path.g_lane[0].u_shaper.u_table.g_bank[0].u_sram``
     - ``u_clock_gate``
     - ``(bank == 0 && path_open) || (access[0] && access_bank == 0 && bank != 0)``
     - active bank ``u_command.bank_q``, ``path_open`` (below), table
       access ``u_main_path.access[0]`` and ``u_main_path.access_bank``
   * - ``u_main_path.g_lane[0].u_shaper.u_table.g_bank[1].u_sram``
     - ``u_clock_gate``
     - ``(bank == 1 && path_open) || (access[0] && access_bank == 1 && bank != 1)``
     - active bank ``u_command.bank_q``, ``path_open`` (below), table
       access ``u_main_path.access[0]`` and ``u_main_path.access_bank``
   * - ``u_main_path.g_lane[1].u_shaper.u_table.g_bank[0].u_sram``
     - ``u_clock_gate``
     - ``(bank == 0 && path_open) || (access[1] && access_bank == 0 && bank != 0)``
     - active bank ``u_command.bank_q``, ``path_open`` (below), table
       access ``u_main_path.access[1]`` and ``u_main_path.access_bank``
   * - ``u_main_path.g_lane[1].u_shaper.u_table.g_bank[1].u_sram``
     - ``u_clock_gate``
     - ``(bank == 1 && path_open) || (access[1] && access_bank == 1 && bank != 1)``
     - active bank ``u_command.bank_q``, ``path_open`` (below), table
       access ``u_main_path.access[1]`` and ``u_main_path.access_bank``

``path_open = path_enable || path_enable_q || reset`` is the enable of the
main path's gate ``u_path_gate`` in ``fethiye_et``. ``path_enable`` is the
shadow register ``u_command.path_enable``, and ``path_enable_q`` is the
register in ``fethiye_et`` that holds the gate open for one edge after a
disable. ``u_main_path.access[lane]`` is set for the edge at which the
lane's macro takes a table access.

Every term is the output of a ``clk`` register except ``reset``, the
internal reset of the ``clk`` domain. ``u_reset_bridge`` forms it in logic,
as ``!test_mode && (!rst_n_sync || (reset_q && !(reset_request_q &&
reset_ack)))``, from four ``clk`` flip-flops (the second stages of
``u_rst_sync`` and ``u_reset_ack_sync``, ``reset_q`` and
``reset_request_q``) and the ``test_mode`` pin, which is static in both
modes. It is the same reset term that every other ``clk`` gate takes. No
term comes from the ``pclk`` domain or from a data port.

For the active bank ``accessed`` is always low, because it requires the
bank to be inactive, so the active bank's enable is ``path_open`` and its
gate passes exactly the edges that the path's gate passes. The inactive
bank is enabled only on the edge at which it takes a table access. The
capture buffers are enabled on the edges of a capture write, a sweep read
or a buffer read, which the command unit never lets overlap.

An SRAM gate's enable is ``ce_in`` and nothing more, so unlike the other
gates it takes no reset term of its own (the active bank has one through
``path_open``). A macro holds nothing that a reset clears, and its gate
must pass only the edges on which ``ce_in`` is high. In ``shift`` ``scan_en``
holds every SRAM gate open, as it holds every other gate. The six gates
add six clock-gate latches that are on no chain.

A stopped table bank
~~~~~~~~~~~~~~~~~~~~

While a gate is closed its macro sees no edge, so the macro's output
register keeps the word of its last enabled edge. For the active bank
that is the read at the edge at which the path stopped. A bank that
becomes active through a SWAP while the path is stopped keeps the word of
its last table access instead, which need not be defined (a four-state
simulation shows it as unknown).

The table is read in stage 13. The macro takes the entry from the stage-12
register at the edge that ends stage 12, and the stage-14 registers
(``level_14``, ``slope_14``) take the word at the next edge of the path.
The bank select clones beside the macro address run on the free clock, so
after a SWAP they already select the new active bank when the path
starts. With the active bank's gate and the path's gate on the same
enable, the word held while the path is stopped is taken by the path once
and never used:

* An APPLY that clears ENABLE at edge A leaves ``path_open`` high for edge
  A + 1 through ``path_enable_q``. At A + 1 ``clear`` zeroes every path
  register, the live bits included, and the active bank reads once more.
  That read is the word it then holds. From A + 2 both gates are closed.
* An APPLY that sets ENABLE at edge A opens both gates for edge A + 1. At
  that edge the stage-14 registers take the held word, because the macro's
  new read appears only after the edge. They take ``live_13`` with it,
  which is 0 since the clear, and a fraction of 0.
* The held word moves to stage 15 at A + 2 with ``live_15`` at 0, and the
  stage-16 register is forced to zero at A + 3, as for every sample that
  entered before a clear (section Clear and fill). It never reaches the
  slew limiter.
* From A + 1 the bank reads on every edge. The stage-14 registers hold
  fresh reads of entry 0, since the stage-12 registers are clear, until
  the sample captured at A + 1 reaches stage 12 at A + 13. The macro takes
  its entry at A + 14 and its word reaches stage 14 at A + 15. Lane 1
  stays forced to zero for its first seven pairs by the fill rule.

The outputs after an enable are therefore those of the model, which reads
every sample at or before the last clear as zero and invalid. A four-state
simulation shows the held word, possibly unknown, in the stage-14 and
stage-15 registers for one clock each, and never beyond stage 15.

Clock stage
~~~~~~~~~~~

Up to release 1.4 each SRAM clock pin was taken off the clock net before
the tree was built and joined to the register tree afterwards through a
buffer of its own at the pin (``flow/cts.tcl``). The buffer was tried in
three sizes on the nets one, two and three levels above the leaf buffer
nearest the pin, and kept where the pin was clocked closest to 10 ps ahead
of the registers' mean arrival at SS. The lead is kept for the hold into
the SRAM inputs, whose Liberty asks 50 ps.

From release 1.5 the SRAM's gate takes the place of that buffer:

* Its clock input is taken off the clock net before the tree is built, as
  the pin was, so that the tree builder gives the SRAM no tree of its own.
* It is placed in the row of the macro's clock pin, just outside the halo
  on the pin's edge, so that its output is a short stub to one load. The
  table channels' partial blockages keep the legalizer from moving a cell
  into them, so that row is cut out of any blockage under the gate first.
* It is sized for that load, the pin's 25 fF in both macros' Liberty and
  the stub, among ``ICGx2`` to ``ICGx6p67DC``.
* Its clock input is tapped from the register tree on the net, one to four
  levels above the leaf buffer nearest the pin, on which the SRAM pin
  comes closest to 10 ps ahead of the register mean at SS. Gates that
  share a feed load it for each other, so each gate is chosen a second
  time with the others in place.

The gate takes the buffer's place in the tree, so the clock report's
insertion delay, SRAM leads and skew are compared with release 1.4's.

Leakage stage
~~~~~~~~~~~~~

ASAP7 gives every cell in three threshold flavours with the same
footprint and pins: SLVT (``_SL``), LVT (``_L``) and RVT (``_R``), in
falling order of speed and leakage. A scripted stage on the routed
database swaps cells in place, LVT to RVT and SLVT to LVT, so that no cell
moves and no wire changes.

* A cell is swapped only where its worst setup slack at SS stays above
  60 ps after the swap. A later metal-only fix on this base must be able
  to spend one spare ``AO22x1``, about 38 ps at SS, and a 12 um wire to
  it, about 11 ps (section Spare cells). The 60 ps holds those 49 ps with
  about 11 ps beside them.
* No clock network cell is swapped: the tree buffers, every clock gate and
  the SRAM gates. A slower clock cell takes hold margin from the
  registers it clocks, and moves the insertion delay, the SRAM leads and
  the skew of the port registers, which the timing models carry. An LVT
  ``ICGx2`` into 23 fF is 6.7 ps slower at FF as RVT, against a worst
  hold of +11.6 ps at FF (Design review, section Release 1.5 review).
* Spare cells and revision tie cells keep their flavour. A fix's timing is
  reckoned with LVT spares, and the spare report compares the master of
  every spare and revision cell with the one the spare stage wrote.
* Cells are swapped in groups of 2,000, from the most slack down. After
  each group, every swapped cell at or under 60 ps goes back, and setup at
  SS and hold at SS and FF are timed. Setup is judged at its 0 ps margin
  and hold 1.5 ps above its 10 ps margin, since the sign-off's own
  extraction reads hold up to about 1 ps lower. A group that misses first
  gives back its cells on the failing paths and the loads of their nets,
  and goes back whole if hold still misses.
* The flow reads the RVT LEF and Liberty, and every stage but this one
  bars RVT cells. Synthesis is unchanged. The equivalence of a layout, the
  scan shift and the clock gate watch read the RVT Liberty too.

Checks
~~~~~~

* The clock gate watch on the RTL and on the final netlist, with its
  monitor on every clock gate cell, SRAM gates included, counts the edges
  that pass a gate at rest with the path stopped. A monitor on each SRAM
  macro fails an edge while ``ce_in`` is low, and one on each table fails
  its two banks clocked together on two edges in a row.
* The testbench's ``test=enable`` compares every output after each enable
  with the model, after disables in traffic, back to back and with a
  capture between.
* The sign-off's power and ir checks over the window, and its goals.
* The sign-off's timing at SS and FF, and the clock report's insertion,
  SRAM leads and skew against release 1.4's.
* The leakage stage's final check of every swapped cell against the 60 ps,
  and the leakage before and after the stage.

Speed grade
-----------

A second grade runs the block at 1228.8 MHz (10 x 122.88 MHz) for an
envelope DAC at 2457.6 MS/s. It has the same ports, pins, outline,
function and latency, so the top can take either grade into the same
hole. There is one layout, built and repaired against the grade's clock
and signed off at both clocks.

=============  ==========  =========================  ====================
Grade          ``clk``     Configuration and design    Envelope rate
=============  ==========  =========================  ====================
1105.92 MHz    904.2 ps    ``fethiye_et.toml``,        at least 2211.84
                           ``design.json``             MS/s
1228.8 MHz     812 ps      ``fethiye_et_1228.toml``,   at least 2457.6 MS/s
                           ``design_1228.json``
=============  ==========  =========================  ====================

The two func SDCs differ only in the ``clk`` period, and one shift SDC
serves both, since the common SDC bounds the crossings and the reset pins
at 800 ps. The grade's limits allow 813.8 ps. We use 812 ps because the
testbench keeps ``pclk`` edges half of the common step of 4000 ps and the
``clk`` period away from ``clk`` edges. That step is 1 ps at 813 ps, so a
``pclk`` edge would fall on a ``clk`` edge and the simulator's order
would decide a timed access. At 812 ps the step is 4 ps and every ``pclk``
edge stays 2 ps clear. Hold is one figure of the layout, because no path
is a multicycle path and the crossings are false for hold.

Stage budget
~~~~~~~~~~~~

A main-path stage launches and captures on ``SDFHx1`` flip-flops (about
91 ps clock to output and 35 ps setup at SS). Sign-off applies 27 ps of
setup uncertainty and 5% OCV to cells and wires. On the clock, 5% late at
launch and 5% early at capture cost about 20 ps on the 200 ps or so of
insertion that two registers do not share. With the 30 ps skew aim the
logic and wire of a stage may take

  (812 - 27 - 35 - 30 - 20) / 1.05 - 91 = about 575 ps

against about 664 ps at 904.2 ps, so every stage loses about 90 ps.

Trial and short stages
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's RTL was placed and routed against the grade's SDC before any
RTL change, with synthesis's leakage price lowered so that SLVT could
reach the cap (runs folder, release_1_6/trial). The flow's stage report
and its worst paths by class (``flow/path_classes.tcl``) gave:

* With ideal clocks at placement, stage 7 (gain partial products) at
  -72.5 ps and stage 8 at -6.2 ps, and every other stage met. The worst
  broadcast path was a gain clone into stage 7 at -56.5 ps.
* After routing, with the tree built, every stage met, the tightest at
  +10.4 ps (CORDIC stage 5), +10.9 ps (halfband stage 10), +13.1 ps (slew
  stage 17) and +14.1 to +19.3 ps for stages 3, 15, 18 and 20 to 24. The
  sign-off read +15.9 ps of setup at SS at 812 ps on the same layout.

The repairs and SLVT on the short cones closed the routed trial, but with
little margin and with run-to-run swings of about 20 ps. Each short stage
was then taken up in its unit:

=======  ===============================  ==================================
Stage    Trial (placed, routed)           Change
=======  ===============================  ==================================
1-6      CORDIC: +125.7 to +13.6 ps,      rotation 0 joins the fold in stage
         +55.8 to +10.4 ps                1, each later stage forms both
                                          outcomes of its second rotation so
                                          that the late sign only chooses,
                                          and Y is cut to its bound
7-8      gain: -72.5 and -6.2 ps,         none in the RTL, closed by the
         +21.1 and +54.9 ps               repairs (see below)
9-12     halfband: +43.9 to +67.0 ps,     rounding adds the half into the
         +10.9 to +31.8 ps                sum, and a tie clears bit 0, so
                                          stage 12 loses its increment
20-25    Farrow: +40.7 to +194.1 ps,      the same rounding in stage 25, C1
         +14.2 to +197.9 ps               and C0 finished in stage 21, and
                                          stage 24 summed in two column
                                          groups
=======  ===============================  ==================================

A carry-save form of the gain (17 rows to sum and carry words in stage 7,
one add in stage 8) took stage 7 to +99.7 ps routed, but raised the
function to 55.04% of the core at the floorplan, over the 54% +-1 that
the frozen outline holds. Carry-save forms of halfband stage 11 and Farrow
stage 24 (about 750 cells) and of the Farrow's Horner steps (about 1,800
cells) were measured too. They gained about 20 ps on stages 11 and 24 and
4 to 6 ps on stages 21 to 23, and were left out for the same reason. With
them out the grade's netlist starts at 54.98% of the core.

Synthesis builds its own adders only as fast as its estimate of the
layout asks, so its leakage price (0.01, against 0.1 before) decides how
much SLVT it offers the repairs. It already builds each sum of products
as one tree of adders with one carry-propagate add, which is the
carry-save form the review asked for. The full and half adder cells stay
barred, as before.

The broadcast registers were judged again from placed timing at 812 ps
on the final layout. Their worst path at placement was a Farrow shift
clone into stage 20 at +36.8 ps, and the clone report found at most 15
loads a bit, so the clone counts stay as they were.

Slew loop
~~~~~~~~~

The loop runs from ``out1`` (the previous output p) through three
compares of p against the bounds that stage 17 formed, a one-hot select
of six candidates, and back into ``out0`` and ``out1``. The candidates
that depend on p (p - f, p + r and the like) are formed beside the
compares, so the path is one compare and one select. In the trial it met
at +45.4 ps placed and +17.6 ps routed, and nothing in it can be moved to
stage 17 without a second clamp step. The two clamp steps stay in one
cycle, and the loop is closed by SLVT on its cone.

Clock tree
~~~~~~~~~~

* Each SRAM gate hangs on the nearest tap of the register tree that
  reaches the pin ahead of the aim (10 ps before the register mean at SS),
  behind one or two sized delay buffers (``BUFx2`` to ``BUFx6f``, LVT or
  SLVT) that make up the difference. A tap higher up is tried only if no
  chain gets within 1 ps, because every load on a high net slows the
  registers below it.
* After detailed routing the route stage extracts the tree, chooses a
  24 ps window at SS that holds the most leaf branches whole, and resizes
  the leaf buffer of each branch outside it, then up to three buffers
  above it that clock no SRAM. The changed nets are routed again and the
  tree is extracted again, for at most three rounds. The 6 ps left under
  the 30 ps aim are for the ECO and leakage stages.
* The tree builder's skew bound is 30 ps. At 20 ps it padded the tree to
  8 ps of skew on placed wires, with 257 to 266 ps of insertion, over
  release 1.5's 253.6 ps. At 30 ps it gives about 200 to 212 ps, and the
  routed repair evens the rest out.
* Hard blockages from each table halo to the far edge of its relief strip,
  and over each table channel, keep new tree buffers away from the halos
  while the tree is built. The rails there end at the halos and run 8 to
  10 um to their first strap, and a leaf buffer at lane 0's east halo took
  the ``VSS`` drop to 1.99% at 904.2 ps (section Power grid).
* The clock report fails where skew at SS is over 30 ps, insertion over
  release 1.5's 253.6 ps, or an SRAM pin is not ahead of the register
  mean.

Flavours and leakage
~~~~~~~~~~~~~~~~~~~~

SLVT goes only where the timer shows a short cone: synthesis offers it,
and the repairs at placement, after the tree and at global route keep it
only on paths that need it. The SLVT share is judged at placement and on
the final database against the 28% cap. Release 1.5's leakage goal
(1.675 mW) does not carry over, because at the 60 ps floor at 812 ps it
would hold SLVT near 10% (Design review, section Release 1.6 review). The
power goals at both clocks bound the total instead, and leakage is
recorded after synthesis, after routing and after the leakage stage,
which keeps its 60 ps floor, now at 812 ps. In the release run SLVT fell
from 20.2% after synthesis to 13.2% placed and 11.4% routed, and the
leakage stage left 10.76% SLVT and 37.06% RVT. Over the sustained window
leakage is 1.549 mW at 812 ps, against release 1.5's 1.446 mW.

Functional ECO
--------------

Release 1.2 added the neighbour sums to release 1.1 by a functional ECO on
release 1.1's final layout. The pins, outline, placement and clock tree
that the top had already taken stayed as they were, and only the new logic
and the nets that it touched were placed and routed. The stages that did
it stay in the flow for later changes of this kind, and are described
below as release 1.2 used them. Release 1.2 itself is built from its
release commit (see the README). From release 1.3 its function is part of
the head's RTL, model and testbench, and the patches, targets and
configuration that built it at the head are gone.

Start and synthesis
~~~~~~~~~~~~~~~~~~~

The ECO starts from release 1.1's database after its timing ECO stage, as
the head builds it (``build/eco``). The rebuilt start has to be release
1.1's layout exactly, so the DEF, the final netlist and the GDS of two
builds of release 1.1 were compared by SHA-256. The record of release 1.1
holds the table.

Release 1.1's synthesis is run a second time with its choices recorded.
Its netlist must equal release 1.1's byte for byte, and the build stops
if it does not. The patched RTL is then synthesized with the same script
and constraints, following those choices, to keep the logic that did not
change as release 1.1 has it.

Comparison
~~~~~~~~~~

The equivalence checker compares the two netlists register by register,
with registers paired by name. The new registers and clock gates are cut
out first, and their outputs become inputs of both netlists. The run must
decide every point. The register pins that differ are the change, 40 in
this release:

===================  ====  ==================================================
Unit                 Pins  Registers
===================  ====  ==================================================
``et_command``       32    ``answer_rdata`` (answer data)
``et_apb_regs``      6     ``busy_q``, ``pending_q``, ``ready_q``,
                           ``request_toggle_q``, ``slverr_q``, ``rdata_q[0]``
``et_apb_regs``      2     enables of ``u_rdata_gate`` and ``u_request_gate``
===================  ====  ==================================================

Patch
~~~~~

``flow/eco_patch.py`` writes the edit list. It adds the new registers and
clock gates. For each changed pin it then copies the new netlist's input
cone gate by gate, back to a net that the start layout already carries
with the same structure. Buffers and inverter pairs are looked through.
The match is made on the layout's own netlist, not on the synthesis names.
Repair moved inverters in release 1.1, so a net name of the start need
not keep its function (the net of an inverted address bit in synthesis
carried the true bit in the layout).

Layout
~~~~~~

``flow/eco_functional.tcl`` applies the edit list to the start database:

* Filler is removed and the edits are applied. Gates of the start that
  then drive nothing are removed.
* Each new cell is first placed at the mean place of its neighbours.
* A new clock gate joins the tree beside the nearest start gate of the
  same clock and takes that gate's size. The new flops behind it are
  clocked from its output.
* Each new flop is stitched into the scan chain of its domain right after
  the nearest start flop. It never goes at a chain's end, so every chain
  keeps its last flop and there are still 16 chains.
* Start cells are locked and kept from repair around every legalization.
* Setup and hold are repaired on the new cells. Repair cells take the
  prefix ``eco_``.
* Only the touched nets are routed again, and filler is placed again.

The timing ECO stage then runs unchanged (``flow/eco.tcl``) through
``flow/eco_timing_locked.tcl``, which locks and holds the start cells
around its detailed placement and its repair.

Checks
~~~~~~

* The sign-off configuration of release 1.2 included the same locked limits file,
  names release 1.2's design file list and takes the patched netlist as
  ``files.synth``. Its ``[frozen]`` table compares the layout with the
  start and keeps the pins, pin order, outline, placement and clock tree.
  The ECO's cells and the removed dead gates are listed under
  ``except``. The goals are ``ir_drop_pct`` at most 1.5 and
  ``cells_moved`` 0.
* The logic is not kept in ``[frozen]``. With the ECO's cells, and then
  also the 40 changed register inputs, under ``except``, that item still
  failed on 115 start registers, one for each new flop, each reported as
  differing from a new flop's output. The sign-off's ``equiv`` and ``rtl``
  checks prove the final netlist against the patched netlist and RTL
  instead.
* The project's own equivalence check compares the final netlist with the
  patched RTL.
* ``flow/compare_views.py`` compares the views with release 1.1's. The
  abstract's pins, their order and the size must be equal, and every
  Liberty arc must be present in both. The report lists each table that
  changed.
* The failure cases of the ECO scripts and of the view comparison
  (``tests/cases/view_compare_breaks.sh``) give each script spoiled
  inputs, and each case must stop with its own message. The cases of the
  patch script need release 1.2's build and left the head with it.

The figures of release 1.2's runs are in its release record.

Base for metal-only changes
---------------------------

Releases 1.1 and 1.2 each changed every mask. Once a base is on wafers, a
fix in metal and vias alone costs a small part of a mask set, but only if
the base already holds unused cells near where the fix lands and a
revision field that metal can change. Release 1.3 is such a base. It is a
new full-layer layout at release 1.1's outline and pins, with:

* release 1.2's function in the head's RTL, model and testbench, as it was
  released (neighbour registers, the answer multiplexer on
  ``request_address[3:0]``, the error range from 0x068);
* the function revision, ``ID`` bits 7:0, from tie cells that metal can
  rejoin (``et_revision``);
* spare cells in clusters over the whole core.

Nothing else changes at the ports or in the main path, whose latency stays
26. ``ID`` reads 0x45540101 as in release 1.2, because the function is the
same. A metal-only change on this base uses the spare report and the
revision cells of its release.

Revision cells
~~~~~~~~~~~~~~

``et_revision`` gives each of the eight revision bits a ``TIEHIx1`` and a
``TIELOx1`` cell, and its parameter ``VALUE`` joins the bit's net to one of
them. ``et_apb_regs`` sets it to 0x01. Synthesis keeps the wrapper's ports
(no constant passes into the ``ID`` read logic) and both cells of every
bit, and stops if it does not find all 16. The spare stage puts the two
cells of each bit side by side next to the gate that reads the bit, fixed
and do-not-touch, with the joined net do-not-touch as well. A new revision
then needs only the bit's wire moved from one cell's pin to the other's in
metal. The spare report names the cell that each bit is joined to.

Spare cells
~~~~~~~~~~~

A fix lands next to the logic it changes, and its wire to a spare costs
time: 12 um of wire on a small gate costs about 11 ps at SS. So every
placed cell must have a cluster within 12 um in a straight line. On the
frozen core (191.70 x 94.77 um) a grid of 12 by 6 clusters has a pitch of
15.98 x 15.80 um, and no point lies farther than half a diagonal, 11.2 um,
from a grid point. A grid of 10 by 5 would leave 13.5 um. The SRAMs (8.36
and 16.72 um wide) are too narrow to skip a grid point, so a point that
falls on a macro, its halo or another fixed cell moves to the nearest free
sites of the same rows, or of the rows next to them.

The contents follow the fixes that a cluster and its neighbours must take.
A region of one pitch around a fix (17 um) holds about 3.6 grid clusters.
Control logic, where most late fixes land, may need up to 8 flops and
about 60 gates in one region. Elsewhere a fix takes a few gates. So the
grid clusters are small, and a denser part is added over the command, APB
and correlator logic: the 12 inner grid corners with the most of those
units' cells within half a pitch, as global placement leaves them, take a
larger cluster each. A region there holds about 3.6 clusters of each kind,
which gives about 11 flops and 86 gates.

=====================  ==================  ==================  =======
Cell                   Grid cluster (72)   Dense cluster (12)  Total
=====================  ==================  ==================  =======
``SDFHx1`` (``clk``)   1                   2                   96
``SDFHx1`` (``pclk``)  1 in 2 near APB     1 in 2 near APB     4
``NAND2x1``            2                   3                   180
``NOR2x1``             2                   3                   180
``INVx1``              2                   2                   168
``AOI22x1``            1                   1                   84
``OAI22x1``            1                   1                   84
``XOR2x1``             1                   1                   84
``AO22x1`` (2:1 mux)   1                   1                   84
``BUFx2``              1                   1                   84
``ICGx1``              every second        every second        42
``TIELOx1``            1                   1                   84
=====================  ==================  ==================  =======

That is 1,174 cells (146 um2), about 2.3% of the cells and 0.8% of the
core. Every spare is LVT at small drive. The flop is the design's own scan
flop. The 2:1 multiplexer is built from the AO22 and an inverter.

* Every input of a cluster's gates and clock gate, and each spare flop's
  D, is tied low by the cluster's ``TIELOx1``. Outputs are left open.
* Spare flops are clocked by ``clk`` and stitched into the ``clk`` chains,
  so they shift in test and hold 0 in function. The four ``pclk`` flops
  are on the ``pclk`` chain. The stitch balances the chains within each
  domain, spares included.
* The spares are placed by a stage of their own between global placement
  and the rest of the place stage, by query on the core, the rows, the
  macros with their halos and the fixed cells, and are fixed there. The
  table channels' partial blockages get a gap for each row of spares that
  stands in them, since the detailed placer refuses a fixed cell under a
  blockage.
* Spare gates, clock gates, ties and tie nets are marked do-not-touch at
  once. The place stage's removal of cells that drive nothing passes over
  do-not-touch cells.
* Spare flops take the mark once the chains and the scan enable tree are
  built, before repair, and leave it only while the tree builder connects
  their clocks.
* Repair, the timing ECO stage and filler never move, resize or remove a
  spare. The spare report compares every spare and revision cell of the
  final database with the places, masters and orientations that the spare
  stage wrote.

The floorplan check counts the spares apart. The function's cells must
still fill 54% of the frozen core within 1%, and the spares' share is
printed beside it (their planned area at the floorplan, their own once
placed).

Release 1.4: metal-only change
------------------------------

Release 1.4 refuses a SWEEP while CAPTURED is clear (Fethiye-ET interface,
section Sweep without a complete capture). The change lies in the command
unit's start logic, so it is made in metal and vias alone on release 1.3's
final layout, with a spare gate and the revision cells. The head keeps
release 1.3's RTL, model, testbench, constraints and flow, and the
patches in ``eco/`` give release 1.4's copy (one line of
``et_command``, the revision parameter of ``et_apb_regs``, the model's
command outcomes and the testbench).

Start
~~~~~

The start is release 1.3's final database as the head builds it at 7
threads. Its GDS, DEF, database and netlist (written from the database as
the views write it) must hash to the release run's files, whose SHA-256
stand in ``eco/release_1_3.sha256``, and the stage stops otherwise. The
mask list and ``[frozen]`` compare against that same start.

Netlist change
~~~~~~~~~~~~~~

We derive the change from release 1.3's final netlist, not from the RTL.
Synthesis kept sweep start as a net of its own: an ``INVx2`` (``_79693_``)
on an ``OR4x1`` (``_79692_``) whose output (``_39818_``) is high for any
reason not to start (no command write, SWEEP bit clear, CAPTURE in the
same write, capture or sweep busy). The refusal is not a net of its own.
An ``OR3x1`` (``_83022_``) forms its complement from the command, the
SWEEP bit and sweep start, and drives both the SWEEP_REFUSED register's
hold logic and the error terms of the answer and the APPLY answer. DONE's
clear, the sweep counters and the correlator's clock gate enables all
load sweep start. So a term ORed into ``_39818_`` changes sweep start,
the refusal, the error response and the clear of DONE together, as the
RTL patch does.

CAPTURED is an ``SDFHx1``, which has only QN, so its output net
(``_06671_``) reads 1 while no complete capture is held. It drives the
STATUS read, the register's own hold logic and a hold buffer on the path
to the next scan input. That polarity is the one the new term needs.

The new term is an OR2. The spares hold no OR2, but an ``AO22x1`` with
both pins of each pair joined is one:

* ``spare_g17_ao22_0`` in grid cluster g17, 1.7 um from ``_79693_``, with
  A1 and A2 on ``_39818_`` and B1 and B2 on ``_06671_``;
* its output on a new net, ``eco14_sweep_start_n``, which takes
  ``_79693_``'s input.

Sweep start is then the old start and CAPTURED. The stage finds each of
these cells by query from the SWEEP_REFUSED and CAPTURED registers, checks
their masters and loads, and stops if the netlist does not have that
structure. It takes the nearest free spare ``AO22x1`` to the inverter, so
that the sweep start path stays short, and the CAPTURED net, which has
most of a cycle to spare, runs the 18 um to it.

Revision bits 0 and 1 move to the other cell of their pairs: bit 0 from
its tie-high to its tie-low cell and bit 1 the other way, so ``ID`` reads
0x45540102. Each move swaps the two cells' output nets.

No cell is added, removed, moved or resized, and the used spare stays
fixed and do-not-touch. Unused spares keep their tie nets. Eight nets
change their pins: the cluster's tie net (which loses four pins), the
no-start net, the CAPTURED net, the new net and the four revision nets
(two of which keep a single pin and no wire).

Routing
~~~~~~~

A changed net is routed again whole, so its start wiring must lie on M1
to M4, and the stage checks that by query before any edit. The router
moves regular wires that are in the way of new ones, whatever their
type, so the changed nets are routed in a scratch design read from the
patched DEF, in which every other net is special with its wiring copied
as special shapes. Only the changed nets are routed there, on M2 to M4.
The scratch session checks that every special shape is unchanged, that
every changed net with two pins or more is routed, and that its wiring
lies on M1 to M4 with the vias between them. Their wiring is then spliced
into the patched DEF, and a comparison with the start's DEF requires
every component, pin, special net and other net to be equal. The final
database is the patched one with the changed nets' wiring encoded from the
spliced DEF, so it keeps what DEF does not hold (do-not-touch marks, the
FIRM status, the order of the pins, which the abstract follows). Written
out, it must give the spliced DEF byte for byte.

Timing
~~~~~~

Timing is repaired only by the choice of spares and by spare buffers. The
stage reports each changed net's length, layers and worst slack at SS and
FF, and stops if setup or hold misses the flow's margins. The sweep start
path gains one AO22 and about 4 um of wire, against some 300 ps of setup
slack through it.

Checks
~~~~~~

* The start hashes, before the change.
* The DEF comparison and the scratch session's checks, above.
* The sign-off configuration of release 1.4, with ``[frozen]`` from
  release 1.3's final DEF keeping the base layers, placement, clock tree,
  pins, pin order and outline, and M5 to M9 with the vias above M4.
  Goals hold the cells added, removed, moved and resized at 0. ``equiv``
  compares the final netlist with the patched RTL's synthesis, and
  ``rtl`` with the patched RTL, whose testbench is the patched one.
* The project's equivalence of the final netlist with the patched RTL.
* The mask list, which compares release 1.3's GDS with release 1.4's
  layer by layer and fails on any change outside M1 to M4 and V1 to V3.
* The spare report, which lists the spares in use with the function of
  each and fails on a used spare not in the stage's list, the counts that
  remain free and the reach of the free ones.
* The revision report, the scan shift on every chain, the clock gate
  watch on the final netlist and the views compared with release 1.3's
  (the LEF must be equal).

RTL freeze
----------

The RTL is frozen at ``LAGS`` = 10, after the first whole sign-off runs
(recorded in the runs folder under first_pass). The outline above is fixed
with it. From here an RTL change needs a reason from a report, a review or
a failing test. Three have been made since. The clone report of the first
complete run found fraction, coefficient and shift clone bits with 17 or
18 loads, so those sets took 24, 4 and 14 clones. Then a directed test of
burst edges showed the first valid sample of each burst marked invalid
with no window shift, and ``env_valid`` took the rule given under Farrow
interpolator. Last, the clone report widened to every setting copy found
the gain copy and the table bank selects above 16 loads, so each took
three clones. The gain product is now formed as three partial products in
stage 7 and summed in stage 8, which leaves the latency at 26. Release 1.6
changed the arithmetic inside the CORDIC, the halfband and the Farrow for
the faster grade, from the stage report of a trial at 812 ps, with no
change at the ports (section Speed grade).
