Weathervane-FTM specification
=============================

Weathervane-FTM is the fine timing measurement engine of a 2x2 Wi-Fi 7 and
Bluetooth combo chip. It takes the channel estimates of two receive chains,
removes the clock and frequency offset from their phase, transforms them into
an impulse response, finds the first path of each chain to 1/64 of a 3.125 ns
tap, and adds the arrivals to the frame's receive timestamp for the MAC. The
block is one flat ASAP7 macro, ``ftm_engine``, with six 256x128 SRAMs, closed
at 1.0 GHz. The ports, registers and stream rules are in the interface
description. This document gives the arithmetic, which the Python model in
``model/`` follows bit for bit, and the structure and budgets that the RTL and
the layout are built to.

Arithmetic
----------

All quantities are integers. ``>>`` is an arithmetic shift (floor division by
a power of two) and ``sat16(x)`` clamps to [-32768, 32767]. "Round half up" of
``x / 2^n`` is ``(x + 2^(n-1)) >> n``.

Phase is an unsigned 16-bit word with 2π at 65,536. Tone ``i`` of ``N`` (``N`` =
512 or 1,024 a chain) has frequency index ``k = i - N/2``.

CORDIC
~~~~~~

One pipeline serves both passes. Its data path is 20 bits signed, its angle
16 bits modulo 2^16, and it has 16 iterations with the arctangent table
``A[j] = round(65536 * atan(2^-j) / 2π)`` for ``j`` = 0 to 15:
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Vectoring (pass 1) takes ``(I, Q)`` and gives the phase:

1. ``x = I << 2``, ``y = Q << 2``, ``z = 0``. If ``I < 0`` then ``x = -x``,
   ``y = -y``, ``z = 0x8000``.
2. For ``j`` = 0 to 15: if ``y >= 0`` then ``x, y, z = x + (y >> j),
   y - (x >> j), z + A[j]``, else ``x, y, z = x - (y >> j), y + (x >> j),
   z - A[j]``, all from the values before the step, ``z`` modulo 2^16.
3. The phase is ``z``.

Rotation (pass 2) takes ``(I, Q)`` and an angle ``θ`` and gives ``(I, Q)``
rotated by ``θ``:

1. ``x = I << 2``, ``y = Q << 2``, ``z = θ`` as a signed 16-bit value. If
   ``z >= 16384`` or ``z < -16384`` then ``x = -x``, ``y = -y``,
   ``z = z - 32768`` modulo 2^16, taken signed again.
2. For ``j`` = 0 to 15: if ``z >= 0`` then ``x, y, z = x - (y >> j),
   y + (x >> j), z - A[j]``, else ``x, y, z = x + (y >> j), y - (x >> j),
   z + A[j]``, ``z`` as a signed 16-bit value.
3. The gain is removed with ``G = 39797`` (0.60725 with 16 fraction bits):
   ``I' = sat16((x * G + 2^17) >> 18)`` and ``Q' = sat16((y * G + 2^17) >> 18)``.

The 20-bit data path does not overflow: the largest magnitude entering the
iterations is 2^17, and the gain of 1.647 and the √2 of a corner keep every
value below 2^19.

Unwrap
~~~~~~

For each chain, ``u[0] = 0`` and ``u[i] = u[i-1] + d[i]``, where ``d[i]`` is
``phase[i] - phase[i-1]`` modulo 2^16, taken as a signed 16-bit value, which
wraps it to [-π, π). The RTL keeps ``u`` in a 24-bit register that adds
``d[i]`` in one cycle, and counts the register's signed overflows in a 3-bit
counter one cycle later, which together give ``u`` exactly as a 27-bit value.
``|u|`` stays under 1,023 x 32,768 < 2^25.

Line fit
~~~~~~~~

With ``m[i] = 2i - (N - 1)`` (odd, symmetric about the band's centre):

* ``S = Σ u[i]`` over all tones,
* ``M = Σ m[i] u[i]``, computed without a multiplier as
  ``M = (N - 1) S - 2 Σ_{j=0}^{N-2} P[j]`` with the running sums
  ``P[j] = Σ_{i<=j} u[i]``,
* slope with 8 fraction bits, ``s8 = (M * R_N + 2^43) >> 44``, where
  ``R_N = round(2^53 / Σ m^2)`` and ``Σ m^2 = N (N^2 - 1) / 3``, which gives
  ``R_512`` = 201,327,360 and ``R_1024`` = 25,165,848,
* mean with 8 fraction bits, ``a8 = ((S << 8) + N/2) >> log2(N)``,
* intercept at ``k = 0`` with 8 fraction bits,
  ``c8 = ((phase[0] << 8) + a8 + (s8 >> 1)) mod 2^24``.

The intercept holds because the fitted line passes through ``a8`` at the
band's centre ``i = (N - 1)/2``, half a tone below ``k = 0``.

Rotation angle
~~~~~~~~~~~~~~

Pass 2 rotates tone ``i`` by ``θ[i] = -((r[i] + 128) >> 8)`` modulo 2^16,
where ``r[i] = (c8 + s8 * k) mod 2^24`` is kept by accumulation: ``r`` starts
at ``(c8 - s8 * N/2) mod 2^24`` and adds ``s8`` for each tone.

Transform
~~~~~~~~~

Tone ``i`` after rotation is transform point ``n = k mod 2048``. Points not
covered by a tone are zero. The transform is a 2,048-point inverse radix-2
decimation in frequency, in place, with 11 stages. Stage ``t`` (0 to 10) has
span ``h = 1024 >> t``. For every point ``p`` with bit ``log2(h)`` of ``p``
clear, with ``a = x[p]``, ``b = x[p + h]``, ``e = (p mod h) << t`` and the
twiddle ``W = (Wr, Wi)``:

* ``x'[p] = ((ar + br + 1) >> 1, (ai + bi + 1) >> 1)``,
* with ``dr = ar - br`` and ``di = ai - bi``,
  ``x'[p + h] = (sat16((dr Wr - di Wi + 2^15) >> 16),
  sat16((dr Wi + di Wr + 2^15) >> 16))``.

The twiddle is ``e^(+j 2π e / 2048)`` with 15 fraction bits, from two tables
of 257 entries, ``C[v] = round(32768 cos(2π v / 2048))`` and
``S[v] = round(32768 sin(2π v / 2048))`` for ``v`` = 0 to 256. With
``q = e >> 9`` and ``r = e mod 512``, take ``(c, s) = (C[r], S[r])`` for
``r <= 256``, else ``(S[512 - r], C[512 - r])``. Then ``(Wr, Wi)`` is
``(c, s)``, ``(-s, c)``, ``(-c, -s)`` or ``(s, -c)`` for ``q`` = 0, 1, 2 or 3.
``C[0]`` is 32,768, so the twiddle needs 17 bits signed. Python's ``round``
is used for the tables; no entry lies on a half.

After the last stage, memory point ``n`` holds tap ``bitrev11(n)``.

First-path search
~~~~~~~~~~~~~~~~~

Tap ``τ`` (0 to 2,047) has power ``P[τ] = I^2 + Q^2``, 32 bits unsigned, and
signed position ``τ`` for ``τ < 1024``, else ``τ - 2048``. With ``w`` =
``WINDOW_START``:

1. The noise mean is ``(Σ P[(w + j) mod 2048] for j = 0 to 511) >> 9`` and
   the peak is the largest ``P`` over all 2,048 taps.
2. The threshold is ``T = max(min((noise * NOISE_FACTOR) >> 4, 2^32 - 1),
   (peak * PEAK_FACTOR) >> 16)``.
3. The search runs over the 1,536 taps after the window, in order
   ``τ = (w + 512 + j) mod 2048`` for ``j`` = 0 to 1,535. The crossing is the
   first tap of that order with ``P > T``. If there is none, the chain has no
   path.
4. The first path is at the first tap ``m`` of the crossing and the 7 taps
   after it (counted modulo 2,048, so near the end of the search order they
   may lie in the window) with ``P[m] >= P[m+1]``, where ``m + 1`` is taken
   modulo 2,048. If none of those 8 taps qualifies, ``m`` is the crossing
   plus 7.
5. With ``y1 = P[m-1]``, ``y2 = P[m]``, ``y3 = P[m+1]`` (indices modulo
   2,048), ``num = 32 (y3 - y1)`` and ``den = 2 y2 - y1 - y3``, the fraction
   is ``f = 0`` if ``den <= 0``, else
   ``f = sign(num) * min(32, (2|num| + den) // (2 den))``.
6. The position is ``pos = 64 * signed(m) + f`` in 1/64 tap.

The peak term keeps a strong path's sidelobes (about -13 dB) from crossing
before the path itself, and the noise term keeps noise out when the peak is
weak.

Arrival and result
~~~~~~~~~~~~~~~~~~

A chain's arrival in 1/64 tap is ``arr = pos - ((s8 + 64) >> 7)``, since a
path delayed by ``d`` taps gives a slope of ``-32 d`` phase units a tone. In
picoseconds it is ``(arr * 3125 + 32) >> 6``. The result's ``time`` is the
timestamp plus that, modulo 2^48. The earliest arrival is the smaller ``arr``
of the chains that found a path, chain 0 on a tie.

For example a single path at 100 ns (32 taps) gives ``s8`` = -262,144
(-1,024 a tone), a peak at tap 0 and an arrival of +2,048 in 1/64 tap, which
is 100,000 ps.

Clipped estimates
~~~~~~~~~~~~~~~~~

From release 1.3 each result reports whether the frame's estimates were at
full scale. An estimate part of -32,768 or +32,767 means that the PHY's
transform clipped, and a first path found on a clipped response can be
several taps off. The flag ``CLIPPED`` (bit 9) is set on beat 1 when some beat
that the frame took into its measurement had ``i0`` or ``q0`` at full scale,
and on beat 2 when some such beat had ``i1`` or ``q1`` at full scale and the
frame's ``TWO_CHAINS`` is 1. Beat 0 carries the OR of beats 1 and 2.

The beats that count are those that the frame takes into the ingress SRAMs.
They run from the first beat up to and including the one with ``est_last``
when that comes early, or the first ``N`` beats otherwise. The discarded beats
of a late frame and beats outside a frame never count, and a frame cut by a
new first beat passes nothing to the new frame. The flag is reported with
``FRAMING_ERROR`` and ``TIMESTAMP_MISSING`` as well, because it describes the
estimates that came in and not the search. Values one step inside full scale
(-32,767 and +32,766) do not count.

For example a two-chain frame of 1,024 beats whose beat 700 carries
``q1`` = -32,768, and no other full-scale part, gives ``CLIPPED`` 0 on beat 1
and 1 on beats 0 and 2, and ``LAST_FLAGS`` then reads bit 9 set. The same
frame with ``TWO_CHAINS`` 0 gives 0 on all three beats. Releases 1.0 to 1.2
give 0 in bit 9.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - ``estimate_ingress``
     - skid buffer on the estimate port, framing, four tones a chain into one
       128-bit word, writes ING0 (chain 0) and ING1 (chain 1) every fourth
       beat, latches the frame's configuration at its first beat, keeps the
       numbers of dropped frames and, from release 1.3, one clipping bit a
       chain for the frame
   * - ``offset_sequencer``
     - runs pass 1 and pass 2 through ``cordic``, ``phase_unwrap`` and
       ``line_fit``, keeps the rotation angle, writes set A with zero fill
   * - ``fft_sequencer``
     - the transform's stage and address order, with ``fft_crossbar``,
       ``butterfly`` and ``twiddle_table`` (one of each a butterfly)
   * - ``path_search``
     - tap power, noise and peak, threshold, crossing and first peak, with
       ``parabolic_interpolator``
   * - ``result_formatter``
     - arrivals to picoseconds, timestamp slot, three result beats, output
       register
   * - ``measurement_control``
     - one measurement in flight, the order of the steps below, the SRAM port
       selection
   * - ``ring_node``, ``control_registers``
     - the register ring and the registers in the ``ring_clk`` domain
   * - ``config_crossing``, ``status_crossing``
     - the two four-phase handshakes between the domains

SRAMs, clock gates and synchronisers sit behind wrappers: ``sram_256x128``,
``clock_gate`` (ICGx1 with its enable ORed with the domain's reset),
``synchronizer`` and ``reset_synchronizer``.

Memories
~~~~~~~~

``sram_256x128`` registers every input of the macro and registers its read
data, so a request presented to the wrapper before edge ``k`` is performed by
the macro at edge ``k + 1``, and its read data is on the wrapper's output after
edge ``k + 2``. Units present requests from their own registers or through one
level of selection in ``ftm_engine``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Written by
     - Read by
   * - ``u_ram_ing0``, ``u_ram_ing1``
     - tones of chain 0 and chain 1, word ``i >> 2``, tone ``i mod 4`` in bits
       ``32 (i mod 4) + 31 : 32 (i mod 4)`` as ``{q, i}``
     - ingress
     - pass 1, pass 2
   * - ``u_ram_xa0``, ``u_ram_xa1``
     - transform set A, banks 0 and 1
     - pass 2, transform stages 1, 3, 5, 7, 9
     - transform stages 0, 2, 4, 6, 8, 10
   * - ``u_ram_xb0``, ``u_ram_xb1``
     - transform set B, banks 0 and 1
     - transform stages 0, 2, 4, 6, 8, 10
     - transform stages 1, 3, 5, 7, 9, search

A transform set holds point ``n`` in word ``w = n >> 2``, lane ``n mod 4``
(bits ``32 l + 31 : 32 l`` as ``{q, i}``), bank ``b`` = XOR of the nine bits of
``w``, row ``w >> 1``. Two words whose numbers differ in one bit are in
different banks, so the two words of every butterfly pair are read in one
cycle. Stages with spans 1 and 2 find both operands in one word and read the
pair ``(w, w XOR 1)``.

After the last stage, word ``w`` of set B holds taps ``t``, ``t + 1024``,
``t + 512`` and ``t + 1536`` in lanes 0 to 3, with ``t = bitrev9(w)``. The
search reads word ``bitrev9(t)`` for ``t`` = 0 to 511, which gives four
quarter streams in tap order.

Transform timing
~~~~~~~~~~~~~~~~

A stage reads 256 word pairs, one pair every ``4 / BUTTERFLIES`` cycles, and
writes each result pair back to the same addresses in the other set. A pair's
write request reaches the wrapper at most 14 cycles after its read request
did, and the next stage starts its reads only after the last write of the
current stage, so a stage takes ``1024 / BUTTERFLIES + 14`` cycles at most.
An assertion in ``fft_sequencer`` holds the 14-cycle bound on every pair.

Schedule
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at ``BUTTERFLIES`` = 2
   * - Ingress, 1,024 beats
     - 1,024
   * - Configuration handshake, overlapping ingress
     - 0
   * - Pass 1, 2,048 phases and the pipeline's fill
     - about 2,080
   * - Fit, both chains
     - about 100
   * - Pass 2 of chain 0, with zero fill
     - about 1,050
   * - Transform of chain 0, 11 x (512 + 14)
     - 5,786
   * - Search of chain 0, beside pass 2 of chain 1
     - about 1,100
   * - Transform of chain 1
     - 5,786
   * - Search of chain 1
     - about 1,100
   * - Timestamp match and three result beats
     - about 10
   * - Total
     - about 18,100

The limit is ``12,700 + 22,600 / BUTTERFLIES`` cycles from the first accepted
estimate beat to the last result beat, which is 24,000 at two butterflies and
35,300 at one. The block is built with one butterfly, which is the count that
comes nearest the planned 50,000 cells (see the trial synthesis record in
``runs/``). The transform then takes 11 x (1,024 + 12) cycles a chain, and the
testbench's workload measures 29,203 cycles a measurement, 6,097 inside the
limit. At two butterflies the same workload took 17,939 cycles.
