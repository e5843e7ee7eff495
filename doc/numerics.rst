==================
Scarp-FPE numerics
==================

Samples are held in the banks as 16-bit signed components, and each pass of a frame has one
store shift. The FFT itself never scales: its input is FFT_WIDTH (W) bits wide and every stage
adds one bit, so a line leaves the FFT at W + 7 bits. The store shift brings the results back
to 16 bits. It is fixed before the pass's first store from a bound on the pass's outputs, the
largest sum of magnitude estimates over the pass's input lines, so no store can overflow. The
drain normalizes by the largest magnitude that pass 4 stored and applies the
output chirp. The shifts of the four passes and the drain add up to the block exponent ``E`` in
the output header, and ``output * 2^E`` approximates the double-precision result.

.. list-table:: Scaling by pass
   :header-rows: 1
   :widths: 10 30 35 25

   * - Pass
     - FFT input
     - Line sum ``S``
     - Accumulators
   * - 1
     - input sample times input chirp
     - row bound of the frame header
     - one (row check)
   * - 2
     - pass 1 store
     - largest column sum of the pass 1 stores
     - 128, one per column
   * - 3
     - pass 2 store times middle chirp
     - largest column sum of the pass 2 stores
     - one and a running maximum
   * - 4
     - pass 3 store
     - largest row sum of the pass 3 stores
     - 128, one per row
   * - drain
     - pass 4 store times output chirp
     - largest magnitude estimate ``Mx`` of the pass 4 stores
     - one

Arithmetic
==========

Every step below is bit-exact, and the RTL and the reference model must agree on every output
bit. Values are two's complement integers, ``>>`` is an arithmetic (floor) shift, ``sat16``
clamps to [-32767, 32767] and ``clog2(v)`` is the smallest ``n >= 0`` with ``2^n >= v``. The
magnitude estimate is

``mag_est(re, im) = max(|re|, |im|) + ceil(min(|re|, |im|) / 2)``

which is never below the true magnitude and at most 1.118 times it. ``|-32768|`` is 32768, so
the estimate fits 16 bits unsigned and never exceeds 49,152.

Chirp generation
----------------

A chirp has five 40-bit fields: phase seed ``PS``, line increment seed ``LI``, line rate
``LR``, sample increment seed ``SI`` and sample rate ``SR``. All accumulators are 40 bits and
wrap modulo 2^40. At the start of a pass (the drain, for the output chirp) the line phase is
loaded with ``PS`` and the line increment with ``LI``. At the first sample of a line the sample
phase is loaded with the line phase and the sample increment with ``SI``, after which the line
phase adds the line increment and the line increment adds ``LR``. At every later sample the
phase adds the increment and the increment adds ``SR``. Sample ``j`` of line ``l`` therefore
has the phase

``phase(l, j) = PS + l*LI + LR*l*(l-1)/2 + j*SI + SR*j*(j-1)/2  (mod 2^40)``

Line and sample follow the pass: in pass 1 and the drain the line is the row and the sample the
column, in pass 3 the line is the column and the sample the row.

Phase to phasor
---------------

The phasor approximates ``exp(+j * 2*pi * phase / 2^40)`` and is formed by a 16-step CORDIC in
rotation mode on the top 20 phase bits. The quadrant is ``q = phase[39:38]``, and the angle
register starts at ``z = phase[37:20]`` (21 bits signed, non-negative at the start). The
rotation starts from ``x = 79594`` (``2^17`` times the CORDIC gain correction of 16 steps,
rounded) and ``y = 0``. Step ``i`` (0 to 15) uses ``A_i = floor(atan(2^-i) * 2^20 / (2*pi) +
0.5)``, which gives ``A_0 = 131072``:

* if ``z >= 0``: ``x, y, z = x - (y >> i), y + (x >> i), z - A_i``
* otherwise: ``x, y, z = x + (y >> i), y - (x >> i), z + A_i``

``x`` and ``y`` are 20-bit signed registers and never overflow. Then ``c0 = sat((x + 2) >> 2)``
and ``s0 = sat((y + 2) >> 2)``, saturated to [-32767, 32767], and the quadrant gives ``(c, s)``
as ``(c0, s0)``, ``(-s0, c0)``, ``(-c0, -s0)`` and ``(s0, -c0)`` for ``q`` = 0 to 3. Over all
2^20 phase tops the angle error is below 1.2e-4 rad and the magnitude lies between 32,766.3
and 32,770.0.

Pre-FFT multiply
----------------

The sample ``x`` (16 bits) is multiplied by the phasor ``(c, s)`` and rounded to W bits:

* ``re = (x_re*c - x_im*s + 2^(31-W)) >> (32-W)``
* ``im = (x_re*s + x_im*c + 2^(31-W)) >> (32-W)``

In passes 2 and 4 the multiplier is bypassed with ``c = 32768`` and ``s = 0`` exactly. One FFT
input LSB is therefore ``2^(17-W)`` sample units. A full-scale sample has a magnitude of at
most 46,341, which takes 0.7072 of the W-bit range, so the result always fits. For W below 17
the multiply drops the lowest ``17 - W`` bits of every stored sample, which shows in the SNR
table below.

FFT
---

The FFT is an unscaled radix-2^2 decimation-in-frequency transform of 128 points, natural order
in and bit-reversed order out. Butterflies are exact. Stage ``s`` (1 to 7) produces W + s
bits, and only the three twiddle multiplications round. With ``x`` the 128 values of a line
in input order, the stages run as follows::

    for q in 0, 1, 2:
        M = 128 >> 2q                         # block of 128, 32, 8
        for every block at base B:
            for n < M/2:                      # stage 2q+1
                a, b = x[B+n], x[B+n+M/2]
                x[B+n], x[B+n+M/2] = a + b, a - b
            for h in 0, 1:                    # stage 2q+2
                for n < M/4:
                    a, b = x[B+h*M/2+n], x[B+h*M/2+n+M/4]
                    if h == 1: b = -j*b       # (re, im) -> (im, -re)
                    x[B+h*M/2+n], x[B+h*M/2+n+M/4] = a + b, a - b
            for t = h*M/2 + g*M/4 + n in the block:
                x[B+t] = twiddle(x[B+t], n*(h + 2g), M)
    for even B:                               # stage 7
        x[B], x[B+1] = x[B] + x[B+1], x[B] - x[B+1]
    X[bitrev7(p)] = x[p]

The twiddle for exponent ``m`` of a block of ``M`` has ``c = floor(32768*cos(2*pi*m/M) + 0.5)``
and ``d = floor(-32768*sin(2*pi*m/M) + 0.5)`` (17 bits signed, +-32768 included). None of
these values lies within 1e-6 of a rounding tie. The product is

* ``re = (a*c - b*d + 2^14) >> 15``
* ``im = (a*d + b*c + 2^14) >> 15``

kept at the width of its input. Output position ``p`` of a line holds frequency
``bitrev7(p)``, so positions ``2m`` and ``2m + 1`` hold ``k`` and ``k + 64`` with
``k = bitrev7(2m) < 64``.

Store
-----

Pass ``p`` stores with

``st_p = max(0, clog2(S_p + 2048) + W - 32)``

which lies between 0 and W - 9 for any line sum up to 128 x 49,152. A header row bound
above 8,386,560 gives W - 8, which still fits the 4-bit field. ``S_1`` is the row bound of
the frame header, or 128 x 49,152 when the header gives 0. ``S_2`` to ``S_4`` are the largest line sums of ``mag_est`` over the
lines that pass ``p`` reads, taken while pass ``p - 1`` stores. The stored component is
``sat16((out + 2^(st-1)) >> st)``, or ``sat16(out)`` when ``st`` is 0. Pass 1 also sums the
magnitude estimates of its own input rows, and a row sum above a non-zero header bound sets the
bound-exceeded bit of the trailer. The stores of such a frame saturate. Pass 4 keeps ``Mx``, the
largest ``mag_est`` of its stored values.

Drain
-----

The drain shift ``dn`` is -1 when ``Mx`` exceeds 32,767, and otherwise the largest ``d`` from 0
to 14 with ``Mx * 2^d <= 32767`` (14 when ``Mx`` is 0). With the stored sample ``s`` and the
output chirp phasor ``(c, s)``:

* ``out_re = sat16((s_re*c - s_im*s + 2^(14-dn)) >> (15-dn))``
* ``out_im = sat16((s_re*s + s_im*c + 2^(14-dn)) >> (15-dn))``

Block exponent
--------------

``E = st_1 + st_2 + st_3 + st_4 - 4*(W - 17) - dn``

is sent as a signed 8-bit field in the output header. It lies between -18 and 33 for every
legal W.

Store shift bound
=================

The shift rule keeps every FFT output within ``2^(st+15)``, so a store never wraps and clamps
by one LSB at most. Let a line hold the samples ``x_j`` with ``sum mag_est(x_j) <= S``. The
CORDIC phasor magnitude is at most 1 + 6.1e-5 of 32,768 and a quantised twiddle at most
1 + 1.5e-5, and each rounding adds at most 0.71 LSB of complex error. The pre-FFT rounding
reaches an output through all 128 inputs, the rounding after stage 2 through 32 values, after
stage 4 through 8 and after stage 6 through 2. Together this gives, in FFT output LSB,

``|X_k| <= 2^(W-17) * S * (1 + 1.04e-4) + 121``

The relative term is at most 654 sample units at the largest ``S`` of 128 x 49,152, which
leaves at least 1,394 of the 2,048 units of margin, or 174 FFT LSB at W = 14 against the 121
needed. Hence ``|X_k| <= 2^(W-17) * (S + 2048)``. With ``st = clog2(S + 2048) + W - 32``
this is at most ``2^(W-17) * 2^clog2(S+2048) = 2^(st+15)``, and the rounded value lies in
[-32768, 32768], which ``sat16`` clamps by one LSB at most. When the rule gives a negative
shift and ``st`` is clamped to 0, the bound is below ``2^15`` already. The same argument
bounds every stage: an FFT input is at most 0.7072 of the W-bit range, so stage ``s`` stays
within W + s bits.

The bound only assumes that the line sum ``S`` is not understated. An understated header bound
is detected by the row check of pass 1 and flagged, and the line sums of passes 2 to 4 are
exact.

SNR against the reference
=========================

The reference is

``Y = C3 .* F2( C2 .* F2( C1 .* x ) )``

where ``F2`` is the unnormalized forward 2D DFT and ``Cn = exp(j*2*pi*phase_n(r, c) / 2^40)``
are the chirps with the exact accumulator phases in double precision (``C2`` takes the column
as its line). The SNR of a frame is ``10*log10( sum|Y|^2 / sum|out*2^E - Y|^2 )``.

Rates are the coefficient a of a centred chirp a (n - 64)^2 turns, in units of 1/256 turn, so
rate 1 reaches half a turn per sample at the line ends. The line rate and sample rate fields
carry 2a. Every chirp set also has random seeds and random low bits in every field, so the
whole 40-bit range of the accumulators is used. The first table gives the lowest SNR of each
input class over three chirp sets.

.. list-table:: Chirp sets (line rate and sample rate)
   :header-rows: 1

   * - Set
     - Input chirp
     - Middle chirp
     - Output chirp
   * - near
     - 0.8, 0.8
     - -0.5, -0.5
     - 0.3, 0.3
   * - far
     - -0.6, -0.6 (with tilt)
     - 0.9, 0.9
     - -0.45, -0.45
   * - anisotropic
     - 0.95, 0.6 (with tilt)
     - 0.5, -0.7
     - 0.45, -0.2

The inputs are full scale. The random-phase image is a synthetic picture (disc, ring, bars and
a ramp) with uniformly random phase, and the amplitude image is the same picture with zero
phase. The plane waves have non-integer frequencies. The focusing hologram is the field that the
chirp set focuses onto one output sample. Its phase is that of a lens, and its amplitude follows
the discrete chirp transform. The phase-only hologram keeps that phase at constant amplitude.
The corner frames hold +-32767 in both components of every sample (random signs and three
constant sign patterns), and the vertical line holds 32767 in both components, or -32767 and
32767, in one column and zero elsewhere. Every frame carries its exact row bound.

=============================  ======  ======  ======  ======  ======
Input                          W = 14  W = 15  W = 16  W = 17  W = 18
=============================  ======  ======  ======  ======  ======
random-phase image               51.9    57.2    61.5    67.2    67.9
amplitude image                  47.1    52.6    57.1    63.5    64.5
plane wave                       45.8    51.2    55.8    61.3    62.6
focusing hologram                45.5    52.4    62.9    81.2    82.0
focusing hologram, phase only    35.0    40.3    44.7    49.0    49.9
full-scale corners               46.3    51.8    56.2    62.9    63.9
full-scale vertical line         49.9    55.3    59.6    64.5    65.2
=============================  ======  ======  ======  ======  ======

FFT_WIDTH is 18, the widest accepted width. On the three sets of the table W = 17 holds 60 dB
with 1.3 dB to spare on the plane wave, and W = 18 with 2.6 dB. The first synthesis already
exceeds 50,000 cells at W = 16, so the SNR rule alone sets the width. A width above 17 gains
only about 1 dB, because the error is then set by the 16-bit stores and not by the FFT.

The store rule costs most of the SNR. The line sum is the coherent worst case, and a line
whose values are spread in phase, as every chirped line is, reaches only about 1/sqrt(128) of
it. Such lines are stored about 3.5 bits below full scale in every pass.

The phase-only hologram does not reach 60 dB at any width. It focuses only part of its energy
into the spot (``model/snr_table.py --focus`` prints the share for each chirp set), and the
rest is spread thinly over the field. The spot sets the exponent of pass 4 and of the drain, so
the other 16,383 samples carry the rounding noise of one LSB step (1/6 LSB^2 a sample). With the
spot at full scale this limits the SNR to ``10*log10(6 * 32767^2 / 16384)``, or 56 dB, whatever
the width. The complex hologram escapes this limit because its background rounds to zero in
pass 4, which leaves a single non-zero output sample.

A frame sent without a row bound is stored in pass 1 with the largest shift, W - 9. This suits
full-scale rows but stores pass 1 one bit lower for every halving of the true largest row sum.

Chirp sets that miss 60 dB
--------------------------

The required classes (the random-phase and amplitude images, the plane wave, the focusing
hologram and the full-scale corners) do not hold 60 dB on every chirp set, and no range of
rates within -1 to 1 was found over which they do. A weak input chirp leaves the field
concentrated after the first 2D transform, so a few samples set the store shift of pass 2 and
the rest are stored with few bits. The second table weakens the input chirp of the near set.

.. list-table:: W = 18, near set with the input line and sample rates weakened to r
   :header-rows: 1

   * - Input
     - r = 0
     - r = 0.1
     - r = 0.2
     - r = 0.3
   * - random-phase image
     - 67.9
     - 67.9
     - 67.9
     - 67.8
   * - amplitude image
     - 57.9
     - 62.0
     - 62.0
     - 62.1
   * - plane wave
     - 53.3
     - 59.8
     - 59.9
     - 63.7
   * - focusing hologram
     - 84.4
     - 84.4
     - 84.5
     - 84.4
   * - focusing hologram, phase only
     - 50.0
     - 50.0
     - 50.0
     - 50.0
   * - full-scale corners
     - 65.6
     - 58.4
     - 61.4
     - 61.4
   * - full-scale vertical line
     - 73.5
     - 66.4
     - 66.2
     - 66.2

Random chirp sets miss too. Each set below has input line and sample rates on a grid of 0.05
from -1 to 1, middle and output rates drawn uniformly from -1 to 1, input tilts up to 0.1 turn
a line, random seeds, and one frame of each required class (the amplitude image of the table and
a second picture with a large bright area, a random-phase image, a plane wave of random
frequency, a focusing hologram onto a random sample and a random full-scale corner frame), each
with its exact row bound. Sets are grouped by the weaker of the two input rates.

.. list-table:: W = 18, 4,410 random chirp sets
   :header-rows: 1

   * - Weaker input rate
     - Sets
     - Every class at 60 dB or more
     - Lowest SNR (dB)
     - Class
   * - 0 to 0.1
     - 800
     - 36.8%
     - 47.0
     - plane wave
   * - 0.1 to 0.3
     - 1,360
     - 43.3%
     - 52.4
     - focusing hologram
   * - 0.3 to 0.6
     - 1,440
     - 92.5%
     - 50.2
     - focusing hologram
   * - 0.6 to 1
     - 810
     - 85.7%
     - 49.2
     - focusing hologram

The worst figure found is 47.0 dB. At the ports, the testbench case ``weak_chirp`` (input,
middle and output rates 0.225, -0.225 and -0.325, then 0.15, -0.375 and -0.375) returns
59.0 dB on an amplitude image and 59.8 dB on a plane wave.

No scaling within 16-bit stores and one block exponent per pass reaches 60 dB at input rate 0.
With the store shift of every pass chosen in hindsight from that pass's own FFT outputs (the
best SNR over every shift within one step of the smallest shift that does not clamp, clamping
allowed), the near set at r = 0 gives 58.2 dB on the amplitude image and 54.8 dB on the plane
wave (3.3, -7.6). On four of the random sets with strong input chirps that the store rule
leaves at 54.6 to 57.8 dB, the same search reached 63.9 to 76.5 dB (a probe with the functions
of ``model/snr_range.py``). A pass's outputs are not known before its first store, however, and
an input that the chirp focuses reaches the line sum, so no rule fixed ahead of the pass can take
that gain without risking overflow.

The tables are printed by ``python3 model/snr_table.py`` and ``python3 model/snr_range.py -j 4``
(the hindsight figures with ``--hindsight``), which run the bit-true model of
``model/fpe_model``.

Pair write schedule
===================

The schedule model (``model/fpe_model/schedule.py``) follows every bank access of a frame, cycle
by cycle: pass 1 writing from the input FIFO, passes 2 to 4 reading and writing the banks, and
the drain reading them while pass 1 of the next frame writes behind it. It uses the bank map and
the pair write engine of "Scarp-FPE design plan". The store of output position ``p`` of a line
comes L + ``p`` cycles after the line's first read, and a pair can be issued from the cycle
after its second store. Every slot carries the number of the pass that last wrote it, and every
pass and drain read checks that number. A pair written after the next pass reads it, or a slot
rewritten by the next frame before the drain reads it, therefore stops the model.

The sweep covers L from 150 to 190 at G = 200. In the full runs the next pass 1 may start 0, 1,
2, 3, 5, 13, 64, 128, 129, 384 or 1,000 cycles after the drain's first read, and the random
waits take four seeds per latency. The drains that wait a fixed number of cycles before every
line are also scanned with a reduced model of the drain phase, at every offset from 0 to 255
and from 256 up to 128 x (wait + 8) cycles in steps of 13.

.. list-table:: Pair queue, L from 150 to 190, G = 200
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Runs
     - Waiting at an arrival
     - Held in one cycle
     - Longest wait (cycles)
     - Waiting at an arrival, bank ``a[3:0] ^ b[3:0]``
   * - no waits between lines
     - 2
     - 3
     - 5
     - 3
   * - random waits between the lines of pass 1, the drain and the next pass 1
     - 3
     - 4
     - 6
     - 4
   * - drain waiting 1 cycle before every line
     - 3
     - 4
     - 6
     - 62
   * - drain waiting 2 cycles before every line
     - 2
     - 3
     - 4
     - 120
   * - drain waiting 3 cycles before every line
     - 2
     - 3
     - 4
     - 3
   * - drain waiting 10 cycles before every line
     - 2
     - 3
     - 4
     - 3
   * - drain waiting 40 cycles before every line
     - 2
     - 3
     - 4
     - 3

No run found a hazard, and at most three pairs were waiting when a pair arrived, so the
eight-entry queue keeps a margin of four. The RTL assertion on a full queue stays in every bench
run.

The upper bank bits carry ``a[5:4] ^ b[5:4]`` because of the last column. Pairs ``4j`` to
``4j+3`` of a line share ``k[3:0]``. With ``a[3:0] ^ b[3:0]`` alone they share a bank, which
takes one pair every two cycles, the rate at which they arrive, so a read of that bank during the
group is made up only where the next group starts on another bank. Waits between drain lines
move the drain reads against the groups so that the loss recurs on every line. A drain waiting
two cycles before every line then left seven pairs waiting at an arrival, a full queue, at every
latency. A next pass 1 that starts about 800 cycles or more after a drain waiting one or two
cycles never catches up with it, and the losses add up over the frame to an overflow (120 pairs
waiting at L = 151). With the four pairs in four banks the engine can issue in consecutive
cycles, and a conflict is made up within the group.

``python3 model/schedule_sweep.py`` runs every set, in about 20 minutes with two processes
(``-j 2``). The reduced model of the drain phase is held to the full model on one case by the
unit tests.

Model and test cases
====================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Result
   * - ``python3 -m pytest model/tests``
     - unit tests of the model (FFT against numpy, CORDIC bound, store bound, bank map, stream
       parser, schedule)
   * - ``python3 model/snr_table.py``
     - the SNR tables above
   * - ``python3 model/snr_range.py -j 4``
     - the random chirp sets above, and with ``--hindsight`` the best store shifts
   * - ``python3 model/schedule_sweep.py``
     - the schedule figures above
   * - ``python3 model/gen_cases.py``
     - the testbench cases in ``tests/cases`` at the FFT_WIDTH of ``rtl/fpe_pkg.sv``

The stream model in ``model/fpe_model/stream.py`` takes input beats and returns the expected
output packets. It splits packets by their header length, skips unknown packets and counts
them, commits a configuration at its last beat and runs each frame with the configuration in
staging when its header arrives. The pass cycle fields of a trailer depend on timing and are
masked in the expected output. Resets are handled at packet level only. After a core reset the
rest of the input packet in progress is dropped, and after a stream reset the next beat is
taken as a header. What a reset does to an output packet in flight depends on timing and is
written into the case that causes it.

.. list-table:: Test cases
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Content
   * - ``workload``
     - one configuration, then a random-phase image, an amplitude image and a focusing hologram
       back to back, SNR on all three
   * - ``single``
     - one plane wave without a row bound, SNR measured
   * - ``gap``
     - two frames 40,000 idle stream cycles apart
   * - ``config_change``
     - three frames, each after a configuration that changes all 15 chirp fields and both pitch
       codes. The last frame understates its row bound, so its trailer flags it
   * - ``stalls``
     - two frames, for source and sink stalls added by the testbench
   * - ``reset_core_input``
     - core reset after 1,000 sample beats of frame A, the rest of A is discarded and only
       frame B is returned
   * - ``reset_core_drain``
     - frame A returned whole, then a core reset after 2,000 output beats of frame B, which is
       completed with zero samples and an aborted trailer, then frame C, whose header is
       presented right after the reset
   * - ``reset_stream``
     - stream reset after 500 sample beats of frame A, whose remaining zero beats are decoded
       as unknown headers of length 0, then a new configuration and frame B
   * - ``packets``
     - an unknown packet, a configuration packet inside a frame (taken as samples, and the
       frame's last eight zero beats decoded as unknown headers), a core reset inside a
       configuration packet, then a frame that uses the previous complete configuration
   * - ``snr_corner``
     - a full-scale corner frame and a full-scale vertical line, SNR on both
   * - ``store_shift``
     - a sparse frame of four small points whose passes 1 to 3 store at a shift of 0, and a
       frame tuned so that two of its line sums plus 2,048 are exactly powers of two
   * - ``weak_chirp``
     - an amplitude image with a large bright area under input, middle and output rates 0.225,
       -0.225 and -0.325, then a plane wave under 0.15, -0.375 and -0.375, SNR on both. It is
       run by ``make snr-weak-chirp`` and not by sign-off's bench, and fails on the 60 dB goal

Every case file starts with a comment line beginning with ``//``. ``case.txt`` also gives
``errors``, the number of unknown packet headers that the case sends.
