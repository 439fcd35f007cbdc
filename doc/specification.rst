margao-etm specification
========================

margao-etm is the envelope tracking modulator of one 5G transmit chain. It
takes the transmit I/Q stream from the digital front end, computes its
envelope, shapes it through a programmable table, interpolates it to twice the
sample rate and turns it into two 5-bit codes per cycle. Each code is
expanded into 31 unit switch-stage enables for the supply modulator. The same
I/Q stream leaves towards the RF DAC path, delayed by the envelope latency plus
a programmed number of samples, so that envelope and RF meet at the power
amplifier.

The block is one flat ASAP7 hard macro, ``margao_etm``, clocked at 1.1 GHz
(``clk``) with an AHB-Lite slave on the 400 MHz fabric clock (``hclk``). What
is seen at the ports and registers is specified in the interface description;
this document gives the arithmetic, the pipeline, the memories, the floorplan
and the clocking.

Number formats
--------------

Fixed-point formats are written Qm.f for signed and Um.f for unsigned values,
with m integer bits (sign included for Q) and f fraction bits. Every
requantization rounds half up, that is ``(v + 2^(s-1)) >> s`` with an
arithmetic right shift. Every right shift in this document is arithmetic
(floor), and every clamp is inclusive.

.. list-table:: Formats at the unit boundaries
   :header-rows: 1

   * - boundary
     - signal
     - format
     - range
   * - input register
     - I, Q
     - Q1.15 (16 bits)
     - -32768 to 32767
   * - CORDIC internal
     - x, y
     - signed 22 bits, 4 fraction guard bits
     - -2^21 to 2^21 - 1
   * - CORDIC output
     - magnitude
     - U16 (65,535 is \|z\| = sqrt(2))
     - 0 to 65535
   * - shaper output, halfband input
     - y
     - U5.11 (16 bits)
     - 0 to 65535
   * - halfband output, fractional-delay input
     - z0, z1
     - signed 18 bits, 11 fraction bits
     - -33661 to 99196
   * - fractional-delay coefficient
     - f[t]
     - Q2.14 (16 bits, 0x4000 is 1.0)
     - -32768 to 32767
   * - requantizer input
     - x0, x1
     - U5.11 (16 bits)
     - 6141 to 57347
   * - requantizer error state
     - e
     - U0.11
     - 0 to 2047
   * - codes
     - c0, c1
     - unsigned 5 bits
     - 0 to 31

Datapath
--------

One complex sample enters per cycle. The envelope path produces two codes per
cycle, the earlier one (index 0) and the later one (index 1). In every formula
below, ``n`` is the sample index, counted from the first sample after the
datapath starts, and a sample with a negative index is zero.

Input
~~~~~

The input register captures ``tx_i``, ``tx_q`` and ``tx_valid`` on every edge.
While ``tx_valid`` is low, I and Q are captured as zero. The envelope path
always runs, so a gap in the valid stream is processed as a zero sample.

CORDIC magnitude
~~~~~~~~~~~~~~~~

The CORDIC follows the pipelined CORDIC of *The Regularized Fast Hartley
Transform*, chapter 7 (Design of Arithmetic Unit for Resource-Constrained
Solution), section 7.4 (CORDIC Approach), here in vectoring mode. Its rule
for L-bit accuracy is L iterations with two guard bits on the MSB and log2 L
on the LSB, which for the 16-bit magnitude gives 16 iterations, 2 MSB and 4
LSB guard bits.

1. Fold to the first quadrant: ``x = |I| << 4`` and ``y = |Q| << 4`` in signed
   22 bits. The magnitude of -32768 is 32768, which fits.
2. Sixteen vectoring iterations, ``i = 0`` to ``15``, two per register stage.
   If ``y >= 0`` then ``x' = x + (y >> i)`` and ``y' = y - (x >> i)``,
   otherwise ``x' = x - (y >> i)`` and ``y' = y + (x >> i)``. Both updates use
   the values before the iteration. The angle is not computed.
3. Gain compensation by sqrt(2)/K, K = 1.6467602579 being the gain of 16
   iterations, scaled so that \|z\| = sqrt(2) maps to 65,535. The factor is
   written in canonical signed digits as
   1 - 2^-3 - 2^-6 - 2^-11 - 2^-13 + 2^-17, that is the integer
   C = 112561 over 2^17:
   ``magnitude = (x * 112561 + 2^20) >> 21``.

Guard bits. The fold gives at most 2^15 x 16 = 2^19. The CORDIC gain K and the
first-quadrant factor sqrt(2) give at most 2.33 times that, 1,221,000, below
2^21, so two integer guard bits above the 17-bit magnitude and the sign bit
suffice and no iteration overflows. The four fraction guard bits keep the
accumulated truncation of 16 shifted adds below one output LSB, since each
iteration loses at most one sixteenth of an input LSB in each of x and y.
The factor C differs from 65535 / (sqrt(2) x 32768 x K) by 5e-8. The
largest input, (-32768, -32768), gives exactly 65,535, and (32767, 32767)
gives 65,533. An exhaustive run over every folded input pair found no
magnitude above 65,535, so the result always fits U16 and no clip is built.
Full-scale (32767, 0) gives 46,339.

Shaper
~~~~~~

The magnitude addresses the active bank of the shaping table. The table has
256 words; word ``a`` holds the value in bits 15:0 (U5.11) and the slope in
bits 31:16 (signed 16 bits, in value LSB per 256 magnitude LSB).

1. ``a = magnitude[15:8]``, ``f = magnitude[7:0]``.
2. ``p = slope[a] * f``, signed.
3. ``t = clamp(value[a] + ((p + 128) >> 8), 0, 65535)``, the saturation at the
   shaping output.
4. Trough floor: ``t = max(t, FLOOR)``.
5. Slew limit on the previous output: ``y[n] = y[n-1] + clamp(t - y[n-1],
   -SLEW, SLEW)``. Before the first sample, ``y[-1]`` is the FLOOR that is in
   force (the slew register is loaded with FLOOR while the fill bit is low).

Because both t and y[n-1] lie in 0 to 65535, y[n] does too. SLEW = 0 holds the
output at its start value.

Halfband interpolator
~~~~~~~~~~~~~~~~~~~~~

A 23-tap halfband filter interpolates by two. Its centre tap is one half and
its other nonzero taps are at odd distances from the centre, so in polyphase
form the later phase is a pure delay and the earlier phase is a 12-tap
symmetric filter. With gain two for the interpolation, per cycle ``n``:

``z0[n] = (sum over k = 0..5 of G[k] x (y[n-5+k] + y[n-6-k]) + 2^15) >> 16``

``z1[n] = y[n-5]``

.. list-table:: Halfband coefficients of the earlier phase (over 2^16)
   :header-rows: 1

   * - k
     - taps
     - G[k]
     - canonical signed digits
   * - 0
     - y[n-5], y[n-6]
     - 41342
     - 2^15 + 2^13 + 2^9 - 2^7 - 2^1
   * - 1
     - y[n-4], y[n-7]
     - -12580
     - -(2^14 - 2^12 + 2^8 + 2^5 + 2^2)
   * - 2
     - y[n-3], y[n-8]
     - 6418
     - 2^13 - 2^11 + 2^8 + 2^4 + 2^1
   * - 3
     - y[n-2], y[n-9]
     - -3370
     - -(2^12 - 2^10 + 2^8 + 2^5 + 2^3 + 2^1)
   * - 4
     - y[n-1], y[n-10]
     - 1839
     - 2^11 - 2^8 + 2^6 - 2^4 - 2^0
   * - 5
     - y[n], y[n-11]
     - -881
     - -(2^10 - 2^7 - 2^4 + 2^0)

The coefficients sum to 32,768, so the earlier phase has a DC gain of exactly
one. They were fitted for a passband edge of 0.2 and a stopband edge of 0.3 of
the output rate, where the filter has 0.6% ripple and 44.8 dB of rejection.

Guard bits. The word grows by up to one bit with each stage of adders, as
section 7.2 (Accuracy Considerations) of the same book sets out for its
butterfly, so the registers widen along the filter. A pre-added pair is 17
bits unsigned. The positive coefficients
sum to 49,599 and the negative ones to -16,831, so the accumulator lies
between -16,831 x 131,070 and 49,599 x 131,070, within a signed 34-bit word.
After rounding, z0 lies between -33,661 and 99,196, which needs a signed 18-bit
word; overshoot of the halfband on steep envelope edges is kept, not clipped.

Fractional-delay filter
~~~~~~~~~~~~~~~~~~~~~~~

The halfband output forms one stream at twice the sample rate,
``u[2n] = z0[n]`` and ``u[2n+1] = z1[n]``. A ``FD_TAPS``-tap FIR with
programmable coefficients f[0] to f[FD_TAPS-1] (Q2.14) filters it, with the
same set on both phases:

``w[m] = sum over t = 0..FD_TAPS-1 of f[t] x u[m-t]``

``x0[n] = clamp((w[2n] + 2^13) >> 14, 6141, 57347)`` and
``x1[n] = clamp((w[2n+1] + 2^13) >> 14, 6141, 57347)``.

Products are 34 bits and their sum at most 37 bits. The clamp limits the
output to the requantizer's no-overload range (below), since programmed
coefficients can overshoot. The default set is f[0] = 0x4000 and zero
elsewhere. ``FD_TAPS`` is 4 (range 2 to 6); the section on size gives the
reason.

Requantizer
~~~~~~~~~~~

A fourth-order error-feedback requantizer turns each U5.11 sample into a 5-bit
code. Its noise transfer function is ``1 - sum c[i] z^-i`` with
``c = (2, -2, 2, -1)``:

``NTF(z) = 1 - 2 z^-1 + 2 z^-2 - 2 z^-3 + z^-4 = (1 - z^-1)^2 (1 + z^-2)``

Every coefficient is a signed power of two and they sum to 1. The set gives a
double zero at DC and a pair at a quarter of the code rate. The binomial set
(1 - z^-1)^4 would need a coefficient of 6 and would shrink the no-overload
range from 25 codes to 17, since that range is 32 minus the sum of the
coefficients' magnitudes.

The quantizer truncates. With coefficients that sum to 1 this is exactly the
round-half-up error-feedback quantizer, whose state e is the rounding error
plus one half, so the four error registers reset to 1024 (one half). Per cycle,
with the state ``(a1, a2, a3, a4)`` holding the last four errors, latest
first:

``v0 = x0 + 2 a1 - 2 a2 + 2 a3 - a4``, ``c0 = v0 >> 11``, ``e0 = v0 mod 2048``

``v1 = x1 + 2 e0 - 2 a1 + 2 a2 - a3``, ``c1 = v1 >> 11``, ``e1 = v1 mod 2048``

and the state becomes ``(e1, e0, a1, a2)``. Since the coefficients are
integers, each error is exactly the low 11 bits of its sum, and only those
bits are in the loop. The bracket ``x1 - 2 a1 + 2 a2 - a3`` is formed beside
the first sum, so the loop is one five-input and one two-input 11-bit
addition. The codes are formed one cycle later from the registered errors.

No-overload range. With every error between 0 and 2047, v0 and v1 lie between
``x - 3 x 2047`` and ``x + 4 x 2047``. For the code to stay within 0 to 31
without clipping inside the loop, x must lie between 6141 and 57347, which is
2.9985 to 28.0015 codes. The fractional-delay clamp holds x there.

Data-weighted averaging
~~~~~~~~~~~~~~~~~~~~~~~

A rotation pointer p (0 to 30, reset 0) selects where each code's thermometer
starts among the 31 unit stages:

``mask0 = rotate_left(2^c0 - 1, p)``, ``p1 = (p + c0) mod 31``,
``mask1 = rotate_left(2^c1 - 1, p1)``, ``p' = (p1 + c1) mod 31``

where rotate_left works on 31 bits. ``sm_enable[30:0]`` carries mask0 and
``sm_enable[61:31]`` mask1. A code of 31 turns every stage on and leaves the
pointer where it was.

Pipeline and latency
--------------------

The envelope latency L counts clock edges from the input register to the
``sm_enable`` register: the sample captured by the input register at edge n
leaves as codes in the ``sm_enable`` register at edge n + L. L = 32. The table
lists the register stage that captures at each edge; 33 stages span 32 edges.

.. list-table:: Envelope pipeline
   :header-rows: 1

   * - edge
     - unit
     - register
   * - 0
     - ``etm_input``
     - input register (I, Q, valid)
   * - 1
     - ``etm_cordic``
     - fold
   * - 2 to 9
     - ``etm_cordic``
     - iterations 0-1, 2-3, ... 14-15
   * - 10
     - ``etm_cordic``
     - gain compensation, partial sums
   * - 11
     - ``etm_cordic``
     - magnitude, rounded
   * - 12
     - ``etm_shaper``
     - table address (inside the SRAM)
   * - 13
     - ``etm_shaper``
     - value and slope from the active bank, fraction
   * - 14
     - ``etm_shaper``
     - product slope x fraction
   * - 15
     - ``etm_shaper``
     - interpolated, clipped and floored target (reads FLOOR)
   * - 16
     - ``etm_shaper``
     - slew register y (reads SLEW, and FLOOR while the fill bit is low)
   * - 17
     - ``etm_shaper``
     - route stage towards the filters (retiming stage)
   * - 18
     - ``etm_halfband``
     - tap line y[n] to y[n-11]
   * - 19
     - ``etm_halfband``
     - pre-added pairs
   * - 20
     - ``etm_halfband``
     - partial sums
   * - 21
     - ``etm_halfband``
     - z0, z1
   * - 22
     - ``etm_fracdelay``
     - history of u
   * - 23
     - ``etm_fracdelay``
     - partial products (reads the coefficients)
   * - 24
     - ``etm_fracdelay``
     - products (retiming stage)
   * - 25
     - ``etm_fracdelay``
     - tap sums
   * - 26
     - ``etm_fracdelay``
     - x0, x1, rounded and clamped
   * - 27
     - ``etm_requantizer``
     - input register
   * - 28
     - ``etm_requantizer``
     - error state (the modulator loop)
   * - 29
     - ``etm_requantizer``
     - codes c0, c1
   * - 30
     - ``etm_dwa``
     - pointer (the pointer loop), codes
   * - 31
     - ``etm_dwa``
     - rotated masks
   * - 32
     - ``etm_dwa``
     - ``sm_enable``

The table of the plan held 31 stages (L = 30). Two retiming stages are added:
the route stage at edge 17, which carries the shaper output from the table
banks in the north towards the filters, and the product stage at edge 24,
which splits the fractional-delay multipliers. L = 32 leaves two edges below
the limit of 34 and four below the ceiling of 36.

The latency is structural. No handshake or counter phase changes it, so it is
the same after every reset and every restart.

Fill bit and start-up
~~~~~~~~~~~~~~~~~~~~~

A fill bit travels beside the pipeline, one register per stage. It is cleared
by the datapath reset and a one enters at the input register on every edge out
of reset. Where the fill bit of a stage is low, that stage substitutes:

- the shaper's slew register loads FLOOR (edge 16);
- the halfband tap line shifts in zero (edge 18);
- the fractional-delay history shifts in zero (edge 22);
- the requantizer input is zero (edge 27), which leaves every error at 1024;
  the input register is also cleared by the datapath reset;
- the DWA pointer holds (edge 30);
- the table read enable is low (edge 12), so no unknown address reaches an
  enabled SRAM;
- the ``sm_enable`` register loads zero (edge 32); it is also cleared by the
  datapath reset, so the safe code appears at the first edge of a reset.

Stateful registers reset to defined values: halfband and fractional-delay taps
and the DWA pointer to zero, the requantizer errors to 1024, the slew register
to FLOOR. Pure pipeline registers have no reset. The sample captured at the
first edge out of reset is therefore processed at latency L and matches the
model started from these values.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

FLOOR, SLEW, DELAY and the fractional-delay coefficients are written to a
pending set and applied together by COMMIT, which also names the active table
bank. COMMIT and ENABLE take effect at a frame boundary, every 64 clock edges
of the core, so that a change lands on a cycle that can be known in advance.

The datapath's edges are numbered from its start: datapath edge 0 is the edge
at which the input register captures the first sample. A change applied at a
frame boundary is seen by every register stage that captures at datapath edge
64m or later (m = 1, 2, ...), and by none before. For a sample captured at
input edge n, a unit therefore reads the new value when n plus the edge of the
stage that reads it (table above) is at least 64m. The active bank is read at
edge 12, FLOOR at edges 15 and 16, SLEW at edge 16, the coefficients at edge
23, and DELAY as the I/Q delay section gives.

The core's frame counter starts when the core leaves reset. Core edge 0 is the
first clock edge at which the core's synchronous logic is out of reset, and
the frame boundaries are core edges 0, 64, 128 and so on. A COMMIT or ENABLE
that the core receives before core edge 64k is applied at 64k. The datapath
starts one edge after a boundary: after ``rst_n`` (ENABLE resets to 1) at core
edge 1, and after an ENABLE written 1 while stopped at core edge 64k + 1.
Datapath edge e is therefore core edge 64k + 1 + e, and datapath edges 64m are
again one edge after a boundary.

ENABLE written 0 and applied at boundary 64k resets the datapath at core edge
64k + 1, so that the outputs carry the safe code (every ``sm_enable`` and
``dac_*`` bit low) from that edge. The datapath clock stops two edges later.

Reset
~~~~~

Both resets are active low, asserted asynchronously and released through a
two-flop reset synchronizer in their own domain. The synchronizer's output is
then passed through two more flip-flops on the same clock before any
synchronous logic uses it, so both edges of the reset are synchronous to that
logic. With ``rst_n`` rising clear of a clock edge, core edge 0 is the fifth
rising edge of ``clk`` after the rise.

Event flags
-----------

From release 1.2 the configuration unit holds three sticky flags that tell
software whether its table, FLOOR, SLEW and coefficients drive the datapath
into its limits. You read and clear them in the EVENTS register, which the
interface description gives with its access rules. Release 1.1 has no flags.
The flags only observe the datapath, so the codes, the I/Q stream and the
latency are those of release 1.1.

.. list-table:: Events
   :header-rows: 1

   * - flag
     - event on sample n
     - flag set at datapath edge
     - samples that count
   * - SATURATED
     - The clip of shaper step 3 changed the interpolated value, at 0 or at
       65535.
     - n + 15 (target register)
     - every sample
   * - SLEW_LIMITED
     - The slew limit of shaper step 5 changed the step, in either direction
       (\|t - y[n-1]\| > SLEW).
     - n + 16 (slew register)
     - every sample
   * - RANGE_CLIPPED
     - The fractional-delay clamp to 6141..57347 changed x0[n] or x1[n].
     - n + 26 (x0, x1 register)
     - n >= 11 + floor((FD_TAPS - 1) / 2)

Sample n is the one captured by the input register at datapath edge n, so the
flag edges follow from the pipeline table. A sample with ``tx_valid`` low is
a zero of the stream and counts like any other. SATURATED reports the clip
itself, so a value clipped at 0 sets it even where FLOOR then lifts the
target. Because the slew register starts at FLOOR, the first sample after a
reset or a start sets SLEW_LIMITED when its target lies more than SLEW away
from FLOOR. This is intended, since the limiter did act on that sample.

The flags are three flip-flops on the ungated ``clk``, beside the frame
counter, so a write to EVENTS also executes with the datapath stopped. Of the
two resets only the core reset clears them. The datapath reset clears every
fill bit and the edge count below, so a stopped datapath sets no flag.

Start of RANGE_CLIPPED
~~~~~~~~~~~~~~~~~~~~~~

The reset zeros of the halfband tap line drive x below 6141 for the first
samples whatever is programmed. For example, with FLOOR 8192, the default
coefficients and a table that gives 20480 everywhere, the first sample after
ENABLE is written 0 and then 1 gives z1 = 0 and z0 = -275, both clamped to
6141, and the first five samples are clamped in both phases. RANGE_CLIPPED
therefore counts a sample only when its sums read no value formed from a
reset zero.

The earlier phase z0[k] reads y[k-11] to y[k], so it is free of reset zeros
from k = 11, and the later phase z1[k] = y[k-5] from k = 5. The sums of
sample n read u[2n+1-FD_TAPS] to u[2n+1]. Their oldest z0 is
z0[n - floor((FD_TAPS - 1) / 2)] and their oldest z1 is
z1[n - floor(FD_TAPS / 2)], and the z0 term is the one that decides. The first
sample that counts is n0 = 11 + floor((FD_TAPS - 1) / 2).

.. list-table:: First sample that sets RANGE_CLIPPED
   :header-rows: 1

   * - ``FD_TAPS``
     - 2
     - 3
     - 4
     - 5
     - 6
   * - first sample n0
     - 11
     - 12
     - 12
     - 13
     - 13
   * - first datapath edge, n0 + 26
     - 37
     - 38
     - 38
     - 39
     - 39

In edges from the datapath's reset release, the first sum without reset zeros
is loaded after 1 edge for the input register, 11 for the CORDIC, 6 for the
shaper, 12 to fill the tap line (sample 11 at the first tap, sample 0 at the
last), 3 to z0, 1 to load the history, floor((FD_TAPS - 1) / 2) to move z0[11]
to the oldest z0 word that the sums read, and 3 for the partial products, the
products and the sums. That is 37 + floor((FD_TAPS - 1) / 2) edges, 38 at
``FD_TAPS`` = 4. The configuration unit counts the edges from the datapath's
reset release, stops at that number, and admits RANGE_CLIPPED from the next
edge, which registers the clamp of that sum. Note that at even ``FD_TAPS``
the oldest history word holds a z1, which is free of reset zeros six samples
before z0, so the count grows with the oldest z0 word,
floor((FD_TAPS - 1) / 2), and not with the depth of the history,
floor(FD_TAPS / 2). The count restarts at every release of the datapath
reset, after ``rst_n`` and after ENABLE is written 1 while stopped.

I/Q delay
---------

The I/Q stream (I, Q and valid, 33 bits a sample) is delayed by exactly L + D
edges, D = 0 to 511 being the programmed DELAY. The sample captured by the
input register at edge n appears on ``dac_i``, ``dac_q`` and ``dac_valid`` at
edge n + 32 + D. While ``dac_valid`` is low, ``dac_i`` and ``dac_q`` are zero.

The delay splits into a word offset M = D div 4 (0 to 127) and a sample
offset r = D mod 4. Edges below count from the input register of sample n.

.. list-table:: I/Q delay schedule
   :header-rows: 1

   * - edge
     - action
   * - n + 1 to n + 11
     - plain pipeline stages along the west-to-east route
   * - n + 12
     - packing register slot n mod 4 captures the sample
   * - 4j + 16
     - word j (samples 4j to 4j + 3) is written at address j mod 128
   * - 4j + 17 + 4M
     - word j is read (normal read slot, edges 1 mod 4)
   * - 4j + 18 + 4M
     - the word enters the unpacking window; the previous word moves to its
       second half
   * - n + 19 + D
     - the output select register captures sample n from the 8-sample window
   * - n + 20 to n + 32
     - plain pipeline stages; the last is the ``dac_*`` output register

Word j is rewritten at edge 4j + 528, and the latest read of it (M = 127) is
at 4j + 525, so no address is ever read in the edge at which it is written.
The window holds the last two words read. At an output-select edge e the
wanted sample lies at window position ``4 + ((e + 1) mod 4) - r``, counted from
the first sample of the older word, which is 1 to 7.

The I/Q data words hold four samples of 16 bits, so the valid bits live in a
128 x 4 flip-flop array beside the words, written and read with them and reset
to zero by the datapath reset. A word that was never written after a start is
therefore read as invalid.

Changing D. A change of DELAY applied at a frame boundary is seen from
datapath edge E = 64m. The schedule of the old delay continues until the old
window is used up, while the new one is fetched in the free read slots:

.. list-table:: Delay change from E = 64m
   :header-rows: 1

   * - edge
     - action
   * - E + 1
     - last normal read with the old M
   * - E + 3
     - extra read, with the new M, of the word before the next one (a read
       slot at edges 3 mod 4, otherwise unused)
   * - E + 5
     - first normal read with the new M
   * - E + 6
     - the window is loaded with both new words at once
   * - E + 7
     - first output-select edge with the new D

So every sample captured by the output select at edge E + 6 or earlier is
delayed by the old D, and every one from E + 7 on by the new D, with the valid
it entered with. Samples are skipped or repeated at the change as the
difference between the delays requires. The extra read happens at every
DELAY change, also when M stays the same.

Memories
--------

.. list-table:: Memories
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_table_bank0``, ``u_table_bank1``
     - ``fakeram7_256x32`` (1RW)
     - 8.36 x 42.0
     - shaping table, one active bank and one shadow bank
   * - ``u_delay_ram_i``, ``u_delay_ram_q``
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - I/Q delay line, four samples a word

Both macro kinds have typical-only Liberty, so their paths carry a 10% derate
and every timing figure that rests on them is an estimate. The kit's model of
``fakeregfile_128x64`` has the wrong ports, and that of ``fakeram7_256x32`` ORs
each write into the old word and clears the array on an unknown address. The
project's own models overwrite plainly and return unknown data for an unknown
address.

The active bank's port belongs to the shaper and the shadow bank's port to the
configuration logic; COMMIT swaps them at the boundary. Because a COMMIT is
answered only after it has been applied, and commands are executed one at a
time, no table access is in flight when the ports swap.

SRAM clocks
~~~~~~~~~~~

From release 1.1 every SRAM clock pin has its own clock gate inside the
memory's wrapper, an ``etm_clock_gate`` like those of the datapath. The gate of
a table bank (``u_clock_gate`` in ``etm_table_ram``) is enabled by the bank's
``ce``. A delay RAM has two, ``u_read_gate`` on ``rclk``, enabled by ``ren``,
and ``u_write_gate`` on ``wclk``, enabled by ``wen``. The same signals still
drive the macro's own enables (``ce_in``, ``ren_in`` and ``wen_in``), so every
access is enabled twice, and a gate that is held open changes nothing but the
macro's clock power. The test enable is ``scan_mode``, which reaches each
wrapper on its ``test_enable`` port. The clock gates table under Scan and clock
gating gives each enable.

The gates are there for power. The Liberty views of both macro kinds charge
1.345 pJ on every edge of every clock pin, whether the edge accesses the macro
or not. With ungated clocks the four SRAMs drew 18.33 mW of the block's
45.98 mW on the workload at TT (sign-off ``power`` of release 1.0): 3.10 mW in
each table bank and 6.07 mW in each delay RAM. The shadow bank, which only the
AHB side accesses, drew as much as the active bank, and each delay RAM drew its
full figure on both its clocks, although it is written in one edge of four and
read in one edge of four.

How much a gate saves depends on its enable:

- The active bank's ``ce`` is the fill bit of the table read (edge 12), so once
  the datapath has filled, that bank is clocked on every edge. Its gate saves
  only while the datapath is stopped or filling.
- The shadow bank's ``ce`` is high for one edge for each table read or write
  from the AHB side, so that bank is clocked only then.
- The delay RAMs are clocked on the write slot and on the read slot, one edge in
  four each, and once more for the extra read of a DELAY change.

Every SRAM gate takes the ungated ``clk``, not the gated clock of a datapath
unit. This matters for the table banks, because the table window must work
while ENABLE is 0 and the datapath clocks are stopped. While the datapath is
stopped its reset holds the fill bit, ``ren`` and ``wen`` low, so the active
bank's gate and all four delay RAM gates stay closed, and the shadow bank's gate
still opens for each table command.

Configuration path
------------------

The AHB slave sits in the ``hclk`` domain. Every access that needs the core
travels as one command over a single ordered channel: a four-phase request and
acknowledge handshake with two-flop synchronizers on both sides, whose command
word (write flag, word address, data) and response word (read data) are held
stable while they cross. Writes, reads, COMMIT and ENABLE therefore take effect
in bus order. The slave inserts wait states while a command is outstanding and
keeps no copy of any core value.

Command timing. The slave raises the request of a write three ``hclk`` edges
after it takes the command word, and that of a read at the edge at which it
takes the word. The core samples the request through two flip-flops,
executes the command and raises the acknowledge. A register or table command is
executed at the first core edge after the synchronized request is seen. A
COMMIT or ENABLE is executed at the next frame boundary, so the acknowledge can
wait up to 64 core edges.

Commands cut off by ``hresetn``. A master in reset drives undefined write data
from the fall of ``hresetn``, and the slave sees the fall only through its
retimed reset, two to three ``hclk`` edges later. The slave therefore drops a
write whose retimed reset is set at any of the three edges between taking its
word and raising its request. A write taken at or after the fall is never
sent, whatever the phase of the fall, so a write that ``hresetn`` cuts off
leaves its target with the old or the written value. A command sent before the
slave sees the fall completes in the core. A read needs no such wait: it
changes no register, table word or flag, so a read that ``hresetn`` cuts off
leaves the core as it was whether or not it is executed, its response never
reaches a master in reset, and the guard after ``hresetn`` covers its late
acknowledge.

Core reset seen from the slave. A flag that the core is in reset is set
asynchronously by ``rst_n`` and released through two ``hclk`` flip-flops
(a reset synchronizer), followed by two more ``hclk`` flip-flops. While the
flag is set, the slave answers every access that needs the core with ERROR and
abandons any outstanding command.

After its own reset, the core acts on a request only after it has seen the
flag through its own synchronizer for two edges and then the request low. The
first condition matters for short pulses of ``rst_n``: between the fall of
``rst_n`` and the slave seeing its flag (two to three ``hclk`` edges) the slave
can still raise a new request, which the freshly reset core would otherwise
execute while the slave answers ERROR. So a request that a reset killed is
never executed afterwards. The core copies the command word when it accepts a
request, and an accepted command completes even if the request then drops.

Guard after ``hresetn``. After its own reset, the slave starts no request
until the synchronized acknowledge has been low for 40 consecutive ``hclk``
cycles (100 ns). The core's worst time from a request to the release of its
acknowledge is 3 edges to synchronize the request, 1 to decode, 64 to reach a
boundary, 1 to acknowledge, 3 to see the request low and 1 to drop the
acknowledge, 73 edges or 66.4 ns at 0.909 ns. Adding 3 ``hclk`` cycles for the
acknowledge synchronizer gives 73.9 ns, below the 100 ns guard, so a stale
acknowledge of a killed request can never complete a new one. The guard
assumes a ``clk`` period of at most 1.2 ns.

Address phase during the slave's reset release. The address-phase register has
no reset and samples the bus on every ``hclk`` edge, also while the slave is
held in reset by its synchronizer. An access whose address phase ends in the
four ``hclk`` edges between the rise of ``hresetn`` and the slave's release is
therefore kept: the slave holds ``hreadyout`` low for its data phase and
executes it once released and past the guard.

From the first ``hclk`` edge after power-up, ``hreadyout`` is high while
``hresetn`` is low, as AHB-Lite requires. It is forced by the first stage pair
of the reset synchronizer, which follows ``hresetn`` at once, and not by the
retimed reset, which lags by two edges.
Only an address phase that ends while that flag is set pulls ``hreadyout``
low, so that its data phase waits for the release. In the cycle of the fall,
an address phase that ended at the edge before it also holds ``hreadyout`` low
until the next edge, and its access is dropped.

Short pulses of ``hresetn``. A master and an interconnect that restart before
the slave's retimed reset has acted can start a transfer while the slave still
holds ``hreadyout`` low for an older one. The slave takes ``hready`` high
against its own wait state as that restart: it drops the old access and holds
the new one behind the guard. A restarted write that the slave starts before
its retimed reset has acted is dropped within the three edges before its
request, kept, and executed once after the guard. A restarted read is kept and
executed after the guard in the same way, and may also be executed before it,
which changes nothing. A glitch that falls and
rises within the resolving time of the synchronizer's first stage, just ahead
of an ``hclk`` edge, can delay the retimed reset by one more edge. An access
whose address phase ends at that edge is then dropped and answered OKAY.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop except those of the three reset
synchronizers, whose asynchronous reset has no scan twin in the kit. Eight
chains are stitched by location after global placement, chains 0 to 6 on
``clk`` and chain 7 on ``hclk``. Once the clock tree is built, each chain is
reordered so that the flip-flops of one clock leaf form one run, since a link
inside a leaf sees no skew and needs no hold delay for it. No chain ends on a
synchronizer's first stage.
``scan_mode`` bypasses the reset synchronizers with the reset pins and forces
the clock gates' test enable; ``scan_en`` selects the shift path.

Clock gates (``ICGx2`` cells behind ``etm_clock_gate``) stop the clock of
every group of flip-flops that loads only on a known condition, and from
release 1.1 the clock of every SRAM pin. Each gate of a register group drives
enough flip-flops to get its own branch of the clock tree, and each SRAM gate
drives one macro clock pin. Every gate's test enable is ``scan_mode``, so all
of them are open in scan mode.

.. list-table:: Clock gates
   :header-rows: 1

   * - gate
     - clock
     - enable
     - drives
   * - ``u_dp_gate_input`` to ``u_dp_gate_iq_delay``, one for each datapath
       unit
     - ``clk``
     - ``dp_run``: the core reset, or ENABLE as applied, held open for two
       edges after a stop
     - the unit's registers (the flow splits ``u_dp_gate_iq_delay`` into
       copies, see Clock tree)
   * - ``u_iq_delay.g_slot[s].u_slot_gate``, s = 0 to 3
     - the delay line's datapath clock
     - the datapath reset, or the slot's edge (one in four)
     - one packing slot, 33 each
   * - ``u_config.u_pending_gate``
     - ``clk``
     - the core reset, or any write but ENABLE and COMMIT, table writes
       included (``write_now``)
     - the pending FLOOR, SLEW, DELAY and coefficients, 105 at ``FD_TAPS`` = 4
   * - ``u_config.u_apply_gate``
     - ``clk``
     - the core reset, or a COMMIT at the boundary that applies it
       (``apply_commit``)
     - the active bank and the applied FLOOR, SLEW, DELAY and coefficients,
       106 at ``FD_TAPS`` = 4
   * - ``u_table_bank0.u_clock_gate``, ``u_table_bank1.u_clock_gate``
     - ``clk``
     - ``ce``: for the active bank the fill bit of the table read, for the
       shadow bank a table command from the AHB side, one edge each
     - ``clk`` of the bank's macro
   * - ``u_delay_ram_i.u_read_gate``, ``u_delay_ram_q.u_read_gate``
     - ``clk``
     - ``ren``: the read slot, one edge in four, and the extra read of a DELAY
       change, never in the datapath reset
     - ``rclk`` of the macro
   * - ``u_delay_ram_i.u_write_gate``, ``u_delay_ram_q.u_write_gate``
     - ``clk``
     - ``wen``: the write slot, one edge in four, never in the datapath reset
     - ``wclk`` of the macro

The two configuration gates take the registers' load conditions as their
enables, and the core reset opens them so that the registers see it. The
applied set therefore has no enable multiplexer. The pending set keeps one per
register for the address decode: a write edge clocks the whole set, and each
register that the write does not address reloads its own value. ENABLE and
COMMIT writes never open the pending gate, and a COMMIT opens the applied gate
only at the boundary that applies it.

Size
----

``FD_TAPS`` sets the size. The plan estimates 5,000 cells a tap and 25,000 for
the rest. The first synthesis and the setting chosen from it are recorded in
the run records.

Floorplan and clocking
----------------------

Data flows from west to east. The CORDIC stands next to the west pins, the
shaper, the halfband and the fractional-delay filter through the middle, and
the requantizer and the DWA against the east edge beside the ``sm_enable``
pins, which are centred on that edge so that the modulator loop, the pointer
and the 62-wire bus are short together. The ``dac_*`` pins sit in the south
part of the east edge, the AHB pins in the middle of the north edge, ``clk``
and ``rst_n`` in the middle of the south edge.

The table banks stand back to back against the north edge, about a third of
the way east, next to the AHB pins and the shaper, pins facing outward (bank 0
west, bank 1 east). The delay RAMs stand back to back against the south edge,
about two thirds of the way east. The two pairs never share an x range, so no
wall of macros crosses the core. Macros sit flush with the core edge, and
channels beside them are 14 um or more, or none. A gap under one row (0.27
um) holds no cell and counts as none.

The power grid has M1/M2 rails, M5/M6 straps at 5.4 um over logic and
macros, M7 straps at 10.8 um, and an M8/M9 mesh at 10.8 um whose straps are
the block's supply pins. Each SRAM has its own grid on top: M5 straps at 2.16
um that land on its M4 supply bars, and M7 straps at 2.7 um that carry its
current from the M6 straps straight up to M8. With the ungated clocks of
release 1.0 a delay RAM drew about 8.7 mA (6.1 mW at 0.7 V), and without its
own M7 straps that current ran up to 9 um sideways in M6 to the nearest core
M7 strap. At the 10.8 um pitch every SRAM has an M9 pair over it. Signals
route on M1 to M7. The clock root is the ``clk`` pin in the middle of the
south edge.

Sizes
~~~~~

The outline is set from 54% starting utilization: the standard-cell area of
synthesis plus the macro area, over the core area. At ``FD_TAPS`` = 4 the
cells take 6,070.6 um2 and the four macros 1,264.0 um2 (2 x 8.36 x 42.0 plus
2 x 8.36 x 33.6), so the core needs 13,583 um2, which at 2:1 is 164.8 x 82.4
um. The core height is rounded to a multiple of 2.16 um, the smallest height
that holds a whole number of both the 0.27 um rows and the 0.048 um M4
tracks. The pin margin is 2.16 um west and east and 1.08 um north and south,
so that the die is 2:1 as the core is. Because the north and south margin is
half a track step, each macro moves inward to the nearest y on the M4 track
grid (0.024 um from the core edge), so that its M4 pins land on tracks.

.. list-table:: Outline
   :header-rows: 1

   * - figure
     - value
   * - core
     - 164.16 x 82.08 um (38 steps of 2.16 um high)
   * - die
     - 168.48 x 84.24 um (14,193 um2, aspect 2.00), pin margins of 2.16 um
       west and east and 1.08 um north and south
   * - starting utilization
     - 54.4%, the step nearest 54%

.. list-table:: Macro placement (lower-left corner, die coordinates in um)
   :header-rows: 1

   * - instance
     - x
     - y
     - orientation
   * - ``u_table_bank0``
     - 48.45
     - 41.14
     - R0, pins west
   * - ``u_table_bank1``
     - 56.81
     - 41.14
     - MY, pins east
   * - ``u_delay_ram_i``
     - 103.31
     - 1.10
     - R0, pins west
   * - ``u_delay_ram_q``
     - 111.67
     - 1.10
     - MY, pins east

Each pair stands back to back and flush with its core edge (within 0.024
um), so there is no channel beside a macro at all; the nearest free edge is 48 um away. The table
pair spans 48 to 65 um across (a third of the width) and the delay pair 103
to 120 um (two thirds), so their x ranges never overlap. Their heights (42.0
and 33.6 um) leave 6.43 um between the bottom of the table pair and the top of
the delay pair in height, and the rest of each column is free for the
west-to-east flow.

Pins sit on M4 (east and west edges) and M5 (north and south edges), in the
order of the interface: ``tx_*`` over the west edge, ``sm_enable`` centred on
the east edge with ``dac_*`` below it, the AHB group in the middle of the
north edge with ``hclk`` and ``hresetn`` at its centre, and ``clk``,
``rst_n`` and the scan ports in the middle of the south edge.

Clock tree
~~~~~~~~~~

The ``clk`` tree starts at the ``clk`` pin and gives every clock gate a branch
of its own, with leaves of up to 30 flip-flops within 20 um. The tree builder
pads the shallower branches with delay buffers to the deepest one, so the
largest gated group sets the insertion delay. On the third routed database
(release 1.0) that group was the I/Q delay unit, 1,704 registers behind
``u_dp_gate_iq_delay`` with five buffer levels under the gate, and 23 delay
buffers lifted the other branches to it, for 307 ps at SS.

To make that branch shallower, the clock tree stage splits
``u_dp_gate_iq_delay`` before the tree is built. Its sinks are grouped by
location into as few groups as keep each one at or below ``cts_clone_size``
sinks, and every group gets its own copy of the gate, with the same clock,
enable and test enable, placed at the group's centroid. The copies are named
``u_dp_gate_iq_delay_u_cell_split1`` and so on. The RTL and the synthesized
netlist keep one gate, so the copies exist only from the clock tree stage on.
``cts_clone_size`` is 250, which gives seven copies of the gate.

Registers behind no clock gate hang on free leaves, which the tree builder
delays through its chain of delay buffers to match the gated branches. Once
the tree is built, every free leaf that arrives late is fed from higher up
the tree, aiming 20 ps ahead of the estimated register mean
(``cts_leaf_lead``). The lead is needed because on extracted wires the gated
branches come out about 20 ps earlier than the placement estimate, while the
chain of delay buffers does not.

The tree builder's dummy loads (cells that drive nothing, hung on light
leaves to even their delays) are left out. In a tree-stage trial they drew
0.47 mW of a 4.11 mW tree at TT, and leaving them out cost 0.9 ps of skew at
SS.

Registers behind the two configuration gates, ``u_config.u_apply_gate`` and
``u_config.u_pending_gate``, launch the coefficient paths into the fractional
delay filter, whose registers the tree clocks early. The tree builder pads
these two branches to about 35 ps after the register mean, so once the tree
is built their feeds move up the tree in the same way as the free leaves'
(``cts_early_gates``), aiming at the estimated register mean itself. Aimed
20 ps ahead, as the free leaves are, their earliest registers came 49 ps
ahead of the mean, with 73 ps of skew at the tree stage.

The SRAM gates are taken off the clock before the tree is built, because the
tree builder would give them a branch of their own, clocked well before the
registers. Once the tree stands, each SRAM gate is placed just outside the
keep-out in front of its macro pin, beside a ``BUFx16f`` buffer, the SRAM
clock buffer of release 1.0, and drives the pin through it, so the pin keeps
the slew of release 1.0. The gate takes its own clock through a feed buffer
(``BUFx12``, named ``clkbuf_sram_feed_`` after the gate), which stands beside
the driver of the net that feeds it, so that the long wire to the gate loads
that buffer and not the tree. Every net of the ungated part of the tree that
drives no register is a candidate feed. For each gate, the four candidates
whose own arrival, plus the gate's present delay to its pin, comes nearest
the register mean are tried, and the one whose measured pin arrival comes
nearest is kept. A candidate is refused where it would make any register
arrive more than ``cts_feed_shift`` (5 ps) later than before the SRAM gates
were hung. Each choice loads the tree above the other gates, so the feeds
are chosen in two passes. Every SRAM clock pin must be reached within 20 ps
of the mean arrival at the ``clk`` registers at SS.

Both modes hold ``scan_en`` and ``scan_mode`` constant, and the repair of
slew and capacitance leaves a constant net alone, so the clock tree stage
lifts that case analysis while it repairs the design. The ``scan_mode`` port
buffer would otherwise drive every clock gate's test enable and the reset
bypasses, which are spread over the whole core once the SRAM gates stand
beside their pins.
