Shamal-PCC specification
========================

Shamal-PCC is the paired-carrier canceller of the modem. It removes the
station's own delayed downlink copy from the received composite. It builds
an estimate of that copy with a 256-tap complex FIR filter over our own
transmit stream (the reference), subtracts the estimate from the composite
and adapts the taps by block LMS. The block is one flat level,
``shamal_pcc``, on sky130hd at 106 MHz, with eleven SRAM macros.

This document is the plan that the RTL, the reference model and the
testbench are built from. Ports and registers are listed in the interface
description (*Shamal-PCC interface*). Every rule that the testbench relies
on is stated here once.

Data flow
---------

The reference stream enters at the west edge and is written into the
fine-delay window. For each sample index ``n`` the interpolator reads four
window entries and produces one delayed reference sample ``x_d[n]``.
``x_d[n]`` enters the history of lane 0, passes through the eight lanes and
is written into both gradient histories. Each lane multiplies its 32
history samples by its 32 active coefficients, one tap per cycle, and hands
a 36-bit complex partial sum to the canceller at the east edge. The
canceller adds the eight partial sums, subtracts the total from composite
sample ``n``, rounds, saturates and sends the cleaned sample ``e[n]`` out.
``e[n]`` is also the error that goes back to both gradient engines. At the
end of each 64-sample block the updater turns the finished gradients into
coefficient steps, writes the working page of two lanes and swaps their
pages two blocks later.

Every decision in the datapath is made by sample index, not by arrival
time. Memory entries not written since reset read as zero, and the
coefficient banks are cleared after every core reset. The sequence of
cleaned samples therefore depends only on the input samples and the
register writes, and never on the ``tvalid`` and ``tready`` patterns or on
the power-up contents of the SRAMs. The reference model and the testbench
rely on that property.

Sizes and number formats
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock
     - 106 MHz, 9.433 ns
   * - Cycles per sample (one slot)
     - 32, so 3.3125 Msps
   * - Lanes (``NUM_LANES``)
     - 8
   * - Taps
     - 32 per lane, 256 in all
   * - Gradient engines
     - ``NUM_LANES / 4``, so 2
   * - Block
     - 64 samples
   * - Reference and composite samples
     - 12-bit two's complement I and Q
   * - Delayed reference ``x_d``
     - 13-bit two's complement I and Q
   * - Coefficient
     - 16-bit two's complement I and Q, 14 fraction bits (range -2 to 2)
   * - Lane product
     - 29 bits, complex sum 30 bits
   * - Lane accumulator
     - 36 bits per component
   * - Canceller sum
     - 39 bits per component
   * - Gradient accumulator
     - 32 bits per component
   * - Error ``e``
     - 12-bit two's complement I and Q

On every AXI4-Stream port ``tdata[11:0]`` holds I and ``tdata[27:16]``
holds Q. Bits 15:12 and 31:28 are ignored on input. On output they carry
the sign extension of their half.

The lane accumulator needs 30 bits for one complex product, 5 more for 32
taps, and one guard bit. The interpolator can overshoot full scale by up to
25% (see `Fine delay`_), so ``x_d`` carries 13 bits. With
``|x_d| <= 2560`` and ``|c| <= 2``, a lane sum stays below
``2 * 32 * 2560 * 2 * 2^14 = 2^32.3``, inside 36 bits. The sum of eight
lanes needs 39 bits. The gradient term ``e * conj(x_d)`` is at most
``2 * 2048 * 2560`` (24 bits), and 64 of them fit in 32 bits.

Sample indices
--------------

Reference samples, delayed reference samples, composite samples and cleaned
samples are each numbered from 0 after the end of a core reset. Reference
sample ``r`` is the ``r``-th reference transfer accepted. Composite sample
``n`` is the ``n``-th composite transfer accepted, and cleaned sample ``n``
is computed from it. Block ``b`` holds samples ``64b`` to ``64b + 63``.

A reference sample with a negative index reads as zero. So do ``x_d``
samples with a negative index. The hardware carries each index as its
value modulo 1024 with a flag that is set once the index has reached 1024,
so a negative index is found without a wide counter, and the read returns
zero. Every entry from index 0 up to the newest has been written by the
time it is read, so no other read of an unwritten entry occurs.

Fine delay
----------

The fine-delay stage holds the last 512 reference samples in the window
(``sky130_sram_2kbyte_1rw1r_32x512_8``). Reference sample ``r`` is written
at address ``r mod 512`` through port 0, with I in bits 15:0 and Q in bits
31:16, each sign-extended to 16 bits. The interpolator reads through
port 1.

Delay
~~~~~

The delay ``D`` is an unsigned fixed-point number with 9 integer bits and
22 fraction bits. It is held per sample: ``D(n)`` is the delay used for
``x_d[n]``. Let ``i(n) = floor(D(n))`` and ``f(n)`` be the top 10 fraction
bits, ``f = floor(frac(D) * 1024)``.

``D(n)`` is formed in three steps when sample ``n`` is taken:

1. Start from ``D(n-1) + R``, where ``R`` is the delay rate (signed, in
   units of ``2^-22`` sample per sample), or from the value written to the
   ``DELAY`` register if a write is pending. ``D(-1) = 0``.
2. If the result is negative, use 0.
3. If its integer part is above ``imax(n)``, use ``imax(n)`` with a zero
   fraction. ``imax(n) = min(440, n - 2 - L(n-1))``.

``L(n)`` is the protection limit, the running maximum of
``n - i(n) - 2 - 64`` over all samples up to ``n``, with ``L(-1) = -506``.
It is the oldest window entry that any later sample may still need. It is
computed by sample index alone, so the clamp in step 3 never depends on how
far the reference has run ahead. The ``DELAY`` register reads back
``D`` of the last sample taken. A clamp in step 3 sets the ``clamp`` bit of
``IRQ_STATUS``.

The guard of 64 entries lets the delay rise by up to 65 samples from one
sample to the next. A larger rise is clamped once, at the sample that
takes the write, and the delay then moves on from the clamped value by the
rate alone. Software sees the clamp in ``IRQ_STATUS`` and in the read-back
value and can write the delay again.

Reference hold-off
~~~~~~~~~~~~~~~~~~

The reference is accepted (``s_axis_ref_tready`` high) only while the next
reference index ``r`` satisfies ``r < L(m) + 512``, where ``m`` is the last
sample taken (``L(-1)`` before the first). Writing ``r`` then overwrites
entry ``r - 512``, which is older than any entry that a later sample can
need. The hold-off changes only when the reference is accepted, never the
data.

At the largest delay of 440 the window holds the 442 entries that one
sample needs, the guard of 64, and the 4 samples of reference lead:
``440 + 2 + 64 + 4 + 2 = 512``. That is why the integer delay stops at 440.

Interpolator
~~~~~~~~~~~~

The interpolator is a cubic (Catmull-Rom) interpolator in Farrow form.
For ``x_d[n]`` with ``i = i(n)`` and ``f = f(n)`` it reads the four
reference samples

.. code-block:: text

   p0 = x[n - i + 1]    p1 = x[n - i]    p2 = x[n - i - 1]    p3 = x[n - i - 2]

and computes, separately for I and Q, with ``>>>`` an arithmetic shift
right (rounding toward minus infinity):

.. code-block:: text

   k1 = p2 - p0
   k2 = 2*p0 - 5*p1 + 4*p2 - p3
   k3 = -p0 + 3*p1 - 3*p2 + p3
   u2 = k2 + ((k3 * f) >>> 10)
   u1 = k1 + ((u2 * f) >>> 10)
   u0 = (u1 * f + 1024) >>> 11
   x_d = p1 + u0

With ``f = 0`` the result is ``p1`` exactly. At ``f = 512`` the weights
are -1/16, 9/16, 9/16 and -1/16, so a full-scale tone at a quarter of the
sample rate (-2048, 2047, 2047, -2048) gives 2559. The sum of the absolute
weights is at most 1.25 for every ``f``, so ``|x_d| <= 2563`` including the
truncation of the intermediate terms, and ``x_d`` needs no saturation. The
widths are ``k1`` 14 bits, ``k2`` 16 bits, ``k3`` 15 bits, ``u2`` 17 bits
and ``u1`` 17 bits, all signed, and ``f`` is 10 bits unsigned.

The interpolator needs reference samples up to ``n - i + 1``, so up to
``n + 1`` for any delay.

Slot schedule
-------------

One free-running 5-bit slot counter in the sequencer, ``slot_cycle``,
paces every unit. It counts from 0 after a core reset and wraps every 32
cycles. Cycle ``c`` of a slot is the clock period in which ``slot_cycle``
equals ``c``.

Taking a sample
~~~~~~~~~~~~~~~

At the end of cycle 31 the sequencer decides whether the next slot takes
sample ``n`` (the next index). It takes it when all of these hold:

* the window holds reference sample ``n + 1``;
* fewer than three samples have been taken and not yet matched by an
  accepted composite;
* the coefficient banks are not being cleared after reset.

In a slot that takes sample ``n``, the fine delay forms ``D(n)`` and
computes ``x_d[n]``, which is ready before cycle 28. ``x_d[n]`` enters
lane 0 at its last tap and is written into both gradient histories at
address ``n mod 512``. A slot that takes no sample still reads every
coefficient, but leaves the histories and the canceller unchanged.

Tap order and fixed offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every slot each lane fetches its 32 active coefficients in descending
tap order: tap ``t`` is fetched in cycle ``31 - t``, so tap 0 comes last.
Lane ``L`` tap ``t`` multiplies ``x_d[n - 32L - t]``, so lane 0's tap 0 is
the newest sample, and every other tap reads the history flops.

The offsets between the units are design constants:

.. list-table::
   :header-rows: 1

   * - Event for tap ``t``
     - Cycle of the slot
   * - Coefficient read address of tap ``t`` on port 1
     - ``31 - t``
   * - Fetched coefficient of tap ``t`` registered at the lane
     - ``(33 - t) mod 32``
   * - Engine takes the oldest queued error, if there is one
     - 22
   * - History address of tap ``t`` at the engine's macro (port 1)
     - ``(23 - t) mod 32``
   * - Product of tap ``t`` at the engine's accumulator, and the
       updater's readout of the finished gradient at a block's first
       error
     - ``(27 - t) mod 32``
   * - Updater delta of tap ``t`` at the lane's input
     - ``(32 - t) mod 32``
   * - Delta registered at the lane, with the fetched coefficient
     - ``(33 - t) mod 32``
   * - Write of the updated tap ``t`` into the working page (port 0)
     - ``(34 - t) mod 32``

``x_d[n]`` leaves the fine delay in cycle 19 of the slot that takes sample
``n``, and its write into both gradient histories is at the macros' port 0
in cycle 20. An engine sweeps the error that it took in cycle 22 over the
next 32 cycles in the lanes' tap order. Its address, read, regressor and
two multiplier stages bring tap ``t`` to the accumulator in cycle
``(27 - t) mod 32``. The updater takes the gradient there, and its five
register stages (gradient capture, three stages of step multiplication
and rounding, and the final shift and clamp) bring the delta of tap ``t``
to the lane's input in cycle ``(32 - t) mod 32``. The delta bus crosses
from the middle band to the lane rows, so the lane registers it on
arrival, and it meets the lane's registered fetch of tap ``t`` in cycle
``(33 - t) mod 32``. The offsets do not depend on when a composite or a
reference arrives. The lane checks by assertion that the tap index and
the set carried with each delta equal those of the fetch, and the updater
checks that each delta leaves in its cycle.

FIR lanes
---------

Each lane holds 32 history samples of 26 bits in flip-flops and one
256x32 coefficient bank (``sky130_sram_1kbyte_1rw1r_32x256_8``). Its
complex multiply-accumulate forms, per slot,

.. code-block:: text

   acc = sum over t of  h_L[t] * c_L[t]       (complex, exact)

with ``h_L[t] = x_d[n - 32L - t]`` and ``c_L[t]`` the active coefficient of
tap ``t``. The product of a 13-bit sample and a 16-bit coefficient takes
three register stages. The accumulator is a single 36-bit addition with
its clear select in one cycle, cleared by the first product of each slot.
The finished sum is held for the canceller while the lane works on the
next slot.

The history moves one place per taken sample: lane ``L``'s oldest sample
becomes lane ``L + 1``'s newest.

The history flops of a lane are held as two halves of 16 and 15 samples,
oldest first, each behind its own clock gate. In cycles 0 to 15 of a slot
that takes a sample only the first half rotates, in cycles 16 to 30 only
the second, and the head of the rotating half gives the sample of the tap
fetched in that cycle. Tap 0 in cycle 31 is the new sample. In cycle 31
both halves also shift once as one line, and the new sample enters the
second half. A slot that takes no sample leaves them as they are, so a
history flop is clocked in at most 17 cycles of a slot.

Coefficient bank
~~~~~~~~~~~~~~~~

A bank holds four coefficient sets of two pages of 32 taps. The word
address is ``{set[1:0], page, tap[4:0]}`` and a word holds I in bits 15:0
and Q in bits 31:16. Port 1 serves the FIR read, one word per cycle.
Port 0 serves, in this priority, the clearing after reset, the updater's
writes and the AXI4-Lite accesses.

Each lane keeps one active-page bit for each set, four in all, all 0 after
reset. The FIR reads the active page of the current set and the updater
writes the other page (the working page) of the set that the update was
read from.

After every core reset the sequencer clears all 256 words of every bank
through port 0, one word per cycle, in 256 cycles. The streams are held
off and AXI4-Lite coefficient accesses wait until it is done. Register
accesses are served meanwhile.

Canceller
---------

The canceller sums the eight partial sums in three registered stages
(8 to 4, 4 to 2, 2 to 1) behind two register stages that carry the partial
sums east, and queues up to three estimates ``S[n]``. For composite sample
``d[n]`` it computes, for I and Q alike,

.. code-block:: text

   e[n] = sat12( (d[n] * 2^14 - S[n] + 2^13) >>> 14 )

where ``sat12`` limits to -2048 to 2047. Because ``d[n] * 2^14`` has no
bits below bit 14, a stage after the tree negates and rounds the sum and
queues ``(2^13 - S[n]) >>> 14`` as a 26-bit value. The head of the queue
is copied into a register every cycle, and the output stage then only adds
the composite sample to that register and saturates. The copy is current
whenever a composite is in the output stage, because ``s_axis_comp_tready``
comes from a register and accepts are 32 cycles apart, and an assertion
checks that in every run. A saturated component sets the
``sat`` bit of ``IRQ_STATUS`` and counts once per sample in
``SAT_COUNT``.

The composite is accepted (``s_axis_comp_tready`` high) only when the
estimate for its index is queued, at least 32 cycles have passed since the
previous accept, and the cleaned output and its pipeline are empty.
``s_axis_comp_tready`` comes from a register, so each of these conditions
is taken from the cycle before, and it falls in the cycle after an accept.
A composite sample is late when ``s_axis_comp_tvalid`` is high, every
other condition for ``s_axis_comp_tready`` holds, and its estimate is
neither queued nor entering the queue. ``LATE_COUNT`` counts it once and the ``late`` bit of
``IRQ_STATUS`` is set. Composite accept to cleaned ``tvalid`` takes two
cycles, because the composite is registered at the east edge and the
cleaned sample leaves from a register there. The cleaned sample is held
until ``m_axis_clean_tready`` is high.

The output register also carries ``e[n]`` with its sample index to both
gradient engines, in the cycle in which the cleaned ``tvalid`` rises.
Each error enters a two-entry queue of each engine.

Block power monitor
-------------------

The power monitor (``pcc_power_monitor``, beside the canceller) gives
firmware the composite and cleaned power of each block, so that it can
follow the cancellation depth, decide when to freeze adaptation and report
the link margin. For block ``b`` it forms

.. code-block:: text

   COMP_POWER(b)  = sum over n in block b of  d_I[n]^2 + d_Q[n]^2
   CLEAN_POWER(b) = sum over n in block b of  e_I[n]^2 + e_Q[n]^2

exactly, with ``d[n]`` the composite sample as accepted and ``e[n]`` the
cleaned sample as offered on ``m_axis_clean_tdata``, after rounding and
saturation. Each square is at most ``2048^2 = 2^22``, so a sum of 128 of
them fits in 30 bits unsigned. The sums are taken on every block, whether
``ADAPT`` is on or off, and do not depend on the ``tvalid`` and ``tready``
patterns. A 2-bit block tag counts the blocks reported since the core
reset as 1, 2, 3, 1, 2 and so on, and is 0 until the first one.

The monitor works in the slot after each cleaned sample. Let cycle ``t``
be the cycle in which ``m_axis_clean_tvalid`` rises for sample ``n``. The
composite register of the canceller then holds ``d[n]`` and the output
register holds ``e[n]``, and both keep them for at least 30 more cycles,
because composites are accepted 32 cycles apart. An operand register
takes ``d_I``, ``d_Q``, ``e_I`` and ``e_Q`` in cycles ``t`` to ``t + 3``,
and one 12-bit squarer squares each in the next cycle and registers the
square. One 30-bit adder adds the squares into the composite sum in
cycles ``t + 2`` and ``t + 3`` and into the cleaned sum in cycles
``t + 4`` and ``t + 5``. The first sample of a block (``n mod 64 = 0``)
loads its square instead of adding it. For the last sample of block ``b``
(``n = 64b + 63``), the block registers take both sums of block ``b``
(the cleaned one from the adder as it completes it) and the next tag at
the rising edge that ends cycle ``t + 5``. A register read performed in the core domain in cycle ``t + 5``
or earlier returns block ``b - 1``, and from cycle ``t + 6`` block ``b``.
Every path of the monitor is timed in one cycle. The register file holds
the cleaned sum and tag of the block that a ``COMP_POWER`` read returns,
so that firmware reads a consistent pair in two transfers (see
*Shamal-PCC interface*, section Register notes).

A core reset clears the block registers, the tag, the held cleaned sum
and the monitor's step counter, and the sample numbering starts again at
0, so a block cut by a core reset is never reported. ``COMP_POWER`` reads
0 with tag 0 until the first whole block after the reset has ended, and
``CLEAN_POWER`` until the first ``COMP_POWER`` read after that. An AXI
reset alone does not change them.

Depth from the power registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Firmware reads ``COMP_POWER`` and then ``CLEAN_POWER``, and takes the pair
only if both tags (bits 31:30) are equal and not 0. A pair with tag 0, or
with unequal tags after a core reset between the two reads, is discarded.
While fewer than three blocks end between two ``COMP_POWER`` reads, two
pairs in a row with the same tag are the same block, and a tag that
advances by two shows that one block was skipped. Read a pair at least
once every two blocks (4,096 ``core_clk`` cycles at the full rate) to keep
this. The power ratio of
one block is

.. code-block:: text

   ratio_dB = 10 log10(COMP_POWER / CLEAN_POWER)

with the tags masked off. It equals the cancellation depth when the
residual echo is far above the noise. In general, with ``Y`` the echo
power, ``N`` the noise power and ``R`` the residual echo power over the
block,

.. code-block:: text

   ratio_dB ~= 10 log10((Y + N) / (R + N))

so the ratio approaches the echo-to-noise ratio once the canceller has
converged. A ratio that stops rising shows that the noise, not the
filter, limits the depth, and firmware can freeze adaptation from that
point. Early in convergence, or with no echo, the ratio can be 0 dB or
negative, since the cleaned sum then holds the whole composite and the
rounding of the estimate. The sums count whole LSB^2, so the ratio's step
is ``10 log10(1 + 1 / CLEAN_POWER)`` dB, below 0.005 dB for a
``CLEAN_POWER`` of 1,000 or more. A fixed-point log2 with a leading-zero
count and a 256-entry table of the next eight bits adds at most 0.017 dB
of truncation. A ``CLEAN_POWER`` of 0 (an all-zero cleaned block) has no
finite ratio, so report it as at least ``10 log10(COMP_POWER)`` dB. A
``COMP_POWER`` of 0 means the composite was silent, and no ratio is
reported. To average ``k`` blocks, add the ``k`` pairs of distinct tags in
64-bit words.

The depth run of the verification plan checks the registers against this
formula. Over its last 64 blocks (4,096 samples), the ratio of the summed
pairs must lie within 0.1 dB of ``10 log10((Y + N) / (R + N))`` formed
from the echo, the noise and the residual echo that the testbench
measures. The cross products of the residual echo with the noise, about
0.04 dB rms over that span, are the reason for the margin.

Gradient engines and updater
----------------------------

Engine ``e`` (0 or 1) serves lanes ``4e`` to ``4e + 3`` and holds a
512x32 gradient history of ``x_d`` (written at ``n mod 512`` in the slot
that takes sample ``n``). In block ``b`` it accumulates the segment of
lane ``L = 4e + (b mod 4)``:

.. code-block:: text

   g_L[t](b) = sum over n in block b of  e[n] * conj(x_d[n - 32L - t])

The engine takes one queued error per slot, reads its 32 taps in the
lanes' order and keeps 32 complex 32-bit accumulators. A tap's
accumulator is loaded, not added to, by the first product of a new block,
and the updater reads the finished value in that same cycle. The
gradient of block ``b`` is therefore read out during the slot in which the
engine processes ``e[64b + 64]``.

Power and step
~~~~~~~~~~~~~~

The power of the regressors that lane ``L`` used in block ``b`` is

.. code-block:: text

   P_L(b) = sum over n in block b of  |x_d[n - 32L]|^2 = Q(2b - L) + Q(2b + 1 - L)

where ``Q(q)`` is the sum of ``|x_d|^2`` over samples ``32q`` to
``32q + 31`` (zero for negative ``q``). The updater keeps the last nine
quarter sums, so ``P`` of both engines is known as soon as the slot of
sample ``64b + 63`` has ended, long before the gradient is read out.

For each engine and block the updater then computes:

.. code-block:: text

   E     = P + max(EPS, 4096)                      31 bits
   z     = leading zeros of E in 31 bits
   R     = floor((2^46 - 1) / (E << z))            16 bits, sequential
   step  = (MU * R) >> 16                          16 bits
   delta = (step * g + 2^(31 - z)) >>> (32 - z)    per component
   delta = clamp(delta, -65536, 65535)
   c_new = clamp(c + delta, -32768, 32767)

``MU`` is 16 bits (``mu = MU / 2^16``). This gives
``delta ~= mu * g * 2^14 / E`` in coefficient steps, which is the
normalized step ``mu * g / E`` in coefficient units.

Update rules
~~~~~~~~~~~~

Let ``ADAPT``, ``SET``, ``MU``, ``EPS`` and ``POWER_FLOOR`` be the values
latched at the start of each block (when its first sample is taken). The
gradient of block ``b`` is written for lane ``L`` only when all of these
hold:

* ``ADAPT`` was 1 in block ``b``;
* ``SET`` was the same in blocks ``b`` and ``b + 1``;
* ``P_L(b) >= POWER_FLOOR`` of block ``b``;
* block ``b`` started after the last core reset.

The update uses ``MU``, ``EPS`` and ``POWER_FLOOR`` of block ``b``.
It is written into the working page of set ``s = SET(b + 1)`` during the
slot of ``e[64b + 64]``, each tap as ``c_new`` of the active coefficient
fetched in that slot. The swap of lane ``L``'s page bit for set ``s``
takes effect from the first sample of block ``b + 2``, tagged with ``s``,
whatever set is selected then.

Cancellation depth and convergence
----------------------------------

The cancellation depth is the power of the echo in the composite over the
power of the echo that is left in the cleaned output. It is set by the
step size, by the noise in the composite and by the number formats. This
section states the depth and the convergence time for one transponder
echo, with the register settings that give them. The figures come from the
reference model, and the bench run ``depth`` shows the same depth on the
RTL.

Echo
~~~~

The echo is a fixed transponder response applied to ``x_d``. The path
delay drifts, and ``DELAY_RATE`` makes the fine delay follow it, so the
response that the FIR must learn stays the same.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Reference
     - white Gaussian, 500 LSB rms in I and in Q (12 dB below full scale)
   * - Path delay
     - 20.9 samples at sample 0, rising by ``26 * 2^-22`` sample per
       sample, so that the integer delay steps from 20 to 21 at sample
       16,132
   * - Transponder response
     - 256 taps, a main path of gain 0.7 at 40 degrees on tap 100, with
       the group-delay and amplitude ripple given below
   * - Noise
     - white Gaussian, 40 dB below the echo power (SNR 40 dB)
   * - Composite
     - echo plus noise, each rounded to 12 bits, never clipped
   * - Length
     - 24,576 samples (384 blocks, 7.4 ms)

With ``f`` in cycles per sample, the response is

.. code-block:: text

   H(f)   = 0.7 exp(j 40 deg) exp(-j 2 pi 100 f) exp(j phi(f)) (1 + 0.05 cos(2 pi 45 f))
   phi(f) = 0.25 sin(2 pi 6 f) + 0.08 sin(2 pi 29 f + 1) + 0.03 sin(2 pi 83 f + 2)

A phase term of ``b`` radians with a period of ``1 / tau`` in frequency
gives a group-delay ripple of ``b * tau`` samples peak and a pair of echoes
of about ``b / 2`` at ``tau`` samples either side of the main path. The
ripple is therefore 1.5, 2.3 and 2.5 samples peak (0.45, 0.70 and
0.75 us), and the echoes reach from tap 17 to tap 183. Sampled on 1,024
points, the response holds 62.8 dB less energy beyond tap 255 than within
it, and that part is dropped.

Noise means everything in the composite other than the echo, the distant
station's carrier included. Because the echo is formed on ``x_d``, the
interpolator's own error against a continuous path delay is not part of
these figures. For a white reference that error is about 8 dB below the
signal at a fraction of one half, because the cubic interpolator is exact
only at a zero fraction. The depth on a real path therefore also depends
on the bandwidth of the transmit stream, and it is not stated here.

Register settings
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Value
     - Reason
   * - ``DELAY``
     - 0x0539_999A (20.9 samples), before the first sample
     - the path delay at sample 0
   * - ``DELAY_RATE``
     - 26
     - the path's drift
   * - ``CTRL``
     - 1 (``ADAPT`` on, set 0)
     -
   * - ``MU``
     - 0x3333 (0.2) from block 0, then 0x1000 (1/16) from block 192
     - the fastest convergence first, then a deeper steady state
   * - ``EPS``
     - 0x1000 (reset value)
     - adds 0.013% to a block power ``P`` of about ``3 * 10^7``
   * - ``POWER_FLOOR``
     - 0x1_0000 (reset value)
     - 27 dB below that block power, so every block updates

Convergence and steady depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a white reference, the normalized step takes each coefficient error
down by the factor ``1 - mu`` on average, where ``mu = MU / 2^16``. The
gradient of a tap sums only 64 products, while the residual echo of all
256 taps adds to each of them. Each update therefore also adds noise of
``4 mu^2`` times the residual echo and noise power, where 4 is 256 taps
over 64 samples. Every tap is updated once in four blocks, so over each
256 samples the residual echo power ``R`` follows

.. code-block:: text

   R  <-  ((1 - mu)^2 + 4 mu^2) R  +  4 mu^2 N

where ``N`` is the noise power. The residual falls fastest at
``mu = 0.2``, by about 1 dB per four blocks. It settles at about
``SNR + 10 log10((2 - 5 mu) / (4 mu))`` dB below the echo, and it does not
converge for ``mu >= 0.4``. A smaller step settles deeper but converges
more slowly, which is why the settings above start at 0.2 and change to
1/16 once the residual is within a few dB of the first steady state. The
model agrees with the formula on this echo. Its convergence is the slope
over samples 1,024 to 6,143 from zero coefficients, and its steady depth
is taken over samples 4,096 to 12,287 of a run that starts from the
response rounded to 16 bits.

.. list-table::
   :header-rows: 1

   * - ``MU``
     - Convergence, dB per four blocks (formula, model)
     - Steady depth at 40 dB SNR, dB (formula, model)
   * - 0x4000 (0.25)
     - 0.90, 0.91
     - 38.8, 38.6
   * - 0x3333 (0.2)
     - 0.97, 0.99
     - 41.0, 40.8
   * - 0x2000 (0.125)
     - 0.82, 0.82
     - 44.4, 43.9
   * - 0x1000 (0.0625)
     - 0.48, 0.48
     - 48.3, 47.3

At 40 dB SNR the noise sets the depth. The number formats set the floors
below, each measured in the model on the same echo:

.. list-table::
   :header-rows: 1

   * - Condition
     - Depth
     - Limited by
   * - 40 dB SNR, the settings above
     - 46.9 dB
     - the noise
   * - No noise, the settings above
     - 51.2 dB
     - the 12-bit composite and cleaned samples, whose rounding drives
       the gradient like noise, and the rounding of each coefficient step
       to ``2^-14``
   * - No noise, no adaptation, coefficients equal to the response
       rounded to 16 bits
     - 61.5 dB
     - the rounding of the composite and of the cleaned output to 12 bits
   * - Coefficient rounding alone
     - 69.7 dB
     - the 14 fraction bits of the coefficients

Depth and convergence time
~~~~~~~~~~~~~~~~~~~~~~~~~~

The depth is measured as ``10 log10(sum |y|^2 / sum |e - (d - y)|^2)``
over the last 4,096 samples, where ``y`` is the echo as rounded into the
composite, ``d`` the composite and ``e`` the cleaned sample, so
``d - y`` is the composite's noise. The convergence time is the first
sample from which the depth over 1,024 samples comes within 1 dB of the
final depth.

.. list-table::
   :header-rows: 1

   * - Result
     - Value
   * - Depth over samples 20,480 to 24,575
     - 46.9 dB, in the model and on the RTL
   * - Convergence time
     - 17,920 samples (280 blocks, 5.4 ms)
   * - Depth and convergence time over seven reference and noise seeds
     - 46.6 to 47.3 dB, 16,640 to 19,200 samples
   * - Depth that the bench run ``depth`` requires
     - at least 46.0 dB

The workload run reports only 5.3 dB, because it stops long before it has
converged. Its 2,048 samples give each tap at most eight updates, its
first two blocks carry no estimate, and at ``MU`` 0x4000 the residual
falls by about 0.9 dB per four blocks. It also measures the residual
against the composite, whose wanted signal and noise lie 27 dB below its
echo.

Registers
---------

The AXI4-Lite slave runs on ``axil_clk``. The register file
(``pcc_regs``) runs on ``core_clk``. Register fields and addresses are in
*Shamal-PCC interface*. A write to ``DELAY`` or ``DELAY_RATE`` reaches the datapath at the
next sample taken. Block values (``ADAPT``,
``SET``, ``MU``, ``EPS``, ``POWER_FLOOR``) act from the next block start.

With both streams held, the FIR rests after sample ``min(C + 2, Rf - 2)``,
where ``C`` is the number of composite samples accepted and ``Rf`` the
number of reference samples accepted. A register write made while the
streams are held thus takes effect from a known sample index, which is how
the testbench and the model align writes.

Latency and the reference lead
------------------------------

The reference arrives at least four samples, 128 cycles, ahead of the
composite: reference ``m`` is accepted no later than 128 cycles before
composite ``m`` is offered, and the streams run at the same rate.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles before composite ``n``
   * - Reference ``n + 1`` accepted (96 cycles after ``n + 1 - 4``)
     - 96
   * - Written into the window
     - 95
   * - Next slot start, at worst 31 cycles later
     - 63
   * - Last tap fetched (cycle 31)
     - 32
   * - Partial sum held (6 cycles after the last fetch)
     - 26
   * - Two transfer stages and the first two tree stages
     - 22
   * - Last tree stage
     - 21
   * - Negated and rounded, estimate queued
     - 20

The margin at the minimum lead is therefore 20 cycles. The take rule
allows three samples outstanding so that the reference, not the
canceller's room, decides when a sample is taken. With only two, the take
of sample ``n + 2`` waits for the accept of composite ``n`` and then for the
next slot start, up to 33 cycles, and the 42 cycles of sweep and pipeline
that follow exceed the 64 cycles between composites ``n`` and ``n + 2``.
A later estimate holds ``s_axis_comp_tready`` low and counts as late.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 9.433 ns
     - 40 ns
   * - ``axil_clk``
     - ``axil_clk``
     - 18.866 ns, ``core_clk`` divided by 2, rising edges aligned
     - 40 ns

The clocks are synchronous and every path between them is timed. There is
no synchroniser on data. The hand-off between the AXI slave and the
register file is a four-phase handshake on registered levels, which works
at either phase of ``axil_clk``, so the core domain needs no phase
information.

Each domain has its own active-low reset, ``core_rst_n`` and
``axil_rst_n``, and receives a copy of the other's. Each copy goes through
a ``pcc_reset_sync`` on the clock of the domain that uses it. Only the AXI
reset clears the AXI slave's outputs at once. A core reset reaches the
slave through a synchroniser on ``axil_clk`` at the second rising edge of
``axil_clk`` after ``core_rst_n`` falls, and ``awready``, ``wready`` and
``arready`` are low from the third, so while ``axil_rst_n`` is high the
readies change only at ``axil_clk`` edges. A request taken at the first or
second edge gets SLVERR, unless the register file answered it before the
second edge, in which case it gets its normal response. ``bvalid`` and
``rvalid`` with their payload are cleared only by an AXI reset. A response
already offered is held through a core reset until it is taken. The
registers that carry data between the two domains, and the logic that
drives them, take a reset whose assertion and release are both
synchronised on their own clock.

A request that the slave takes must be done before the logic that serves
it enters the core reset. The last such handshake is at the fourth
``core_clk`` edge after ``core_rst_n`` falls. ``core_rst_n`` therefore
enters the core domain through ``u_core_late``, a ``pcc_reset_late``: a
two-stage synchroniser followed by eight delay stages. Its output falls at
the ninth ``core_clk`` edge after ``core_rst_n`` falls, however short the
low, stays low while every stage holds the low, and rises at the second
edge after ``core_rst_n`` rises. While the reset is on its
way (``pending``, from the synchroniser's second stage) each lane stops its
bank clearing and its updates and gives port 0 to a coefficient access at
once, so an access taken at the fourth edge is done in its bank by the
eighth edge and answered to the register file by the tenth.

The output does not drive the logic directly. The register file and each
unit (the sequencer, the fine delay, each lane, the canceller, each
gradient engine and the updater) take their reset from a
``pcc_reset_copy``, a further stage that registers ``u_core_late``'s
output. The copies are placed among their unit's registers, so that the
release reaches every cleared register within one cycle. All copies
assert at the tenth ``core_clk`` edge after ``core_rst_n`` falls and
release on the same edge, three ``core_clk`` edges after ``core_rst_n``
rises. The power monitor, added in release 1.1, takes the canceller's
copy.

Only the stream handshakes close at once. Two stream gates, ``ref_open``
and ``stream_open``, are cleared by ``core_rst_n`` and hold
``s_axis_ref_tready``, ``s_axis_comp_tready`` and ``m_axis_clean_tvalid``
low, and the units see the streams through the same gates. The gates open
once no low is left in ``u_core_late``, which is during the bank clearing,
while the units hold their own readies low.

While only the AXI domain is in reset the datapath keeps running, its
registers keep their values, and any hand-off in progress is dropped.
While the core domain is in reset no stream transfer is accepted, and from
the third ``axil_clk`` edge after ``core_rst_n`` falls until after the
release no AXI request is accepted.

Each reset must be held low for at least 4 cycles of ``axil_clk``
(8 of ``core_clk``, 75.5 ns). That covers the two-stage synchronisers on
the slower clock and the hand-off registers behind them. With the shortest
reset, ``u_core_late``'s output falls as the last low reaches its second
stage, so the copies are low for one cycle and release on their usual
edge.

In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run
at 25 MHz. ``scan_mode`` bypasses every reset synchroniser. Every register
group with an enable is clock gated through ``pcc_clock_gate``, whose test
enable is ``scan_en``. There are eight scan chains of near-equal length,
stitched by location after global placement, through ``scan_in[7:0]`` and
``scan_out[7:0]``.

The clock of each SRAM port has a gate of its own, with the same test
enable. It runs in the cycle of an access, in the cycle after it and while
the core reset is asserted. The kit's macros keep the word line of a
selected edge open for as long as their clock stays low, so the edge after
an access registers the deselect, and the edges during a reset deselect
every port from its power-up state before the banks are cleared.

Power plan
----------

Release 2.0 must draw at most 327 mW on the workload run, 10% below
release 1.1's 364.05 mW (run 25). The sign-off figure is the sum of the
final netlist's instance power at tt_025C_1v80, on the workload run's
activity with the extracted wires, and of a fixed allowance for each SRAM
(7.2 mW per 256x32 and 9.0 mW per 512x32, the currents that the
specification gives for static IR drop). The allowance is 84.60 mW and no
design change moves it, so the 37 mW must come from the other 279.45 mW.

Release 1.1's power
~~~~~~~~~~~~~~~~~~~

``flow/scripts/power_breakdown.py`` sorts run 25's instance table by kind
and by unit. Synthesis flattens every unit but the lanes, so the logic of
the other units is counted at the top level with the tree and the repair
buffers. Registers keep their names and are counted in their unit.

.. list-table:: Release 1.1 power by kind, run 25 (mW)
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Total
   * - registers
     - 25,419
     - 99.87
     - 19.00
     - 118.88
   * - clock tree and its pads
     - 3,346
     - 30.28
     - 34.67
     - 64.95
   * - SRAM (without the allowance)
     - 11
     - 50.10
     - 0.40
     - 50.62
   * - datapath logic
     - 55,974
     - 12.06
     - 20.90
     - 32.96
   * - repair buffers
     - 15,004
     - 1.65
     - 8.82
     - 10.47
   * - clock gates
     - 355
     - 1.28
     - 0.29
     - 1.57

The sign-off command's own groups give clock 66.75, sequential 118.88,
combinational 43.20 and macro 135.22 mW (50.62 mW of SRAM and the
allowance). Leakage is 0.13 mW. By unit, the eight lanes take 146.96 mW
(registers 85.15, SRAM 32.93, logic 28.30), the two gradient engines
41.00 mW (registers 28.72, SRAM 11.82) and the fine delay 8.77 mW. Every
other unit takes less than 1.1 mW.

Most of the register power is clock pin power of registers that are
clocked in every cycle. Two groups stand out. Each lane's history ring
(806 flops) rotates in every cycle of a sample slot, and in the workload
every slot carries a sample, so the rings take 5.0 mW a lane, 40 mW in
all, and their share of the tree about 9 mW more. Each engine's ring of
32 complex accumulators (2,048 flops) rotates and accumulates in every
cycle, 12.7 mW an engine. The SRAMs are clocked on both ports in every
cycle, and the kit's views charge each edge whether the port is selected
or not: 9.59 pJ an edge for a 256x32 port and 13.81 pJ for a 512x32 port,
2.03 and 2.93 mW a port at 106 MHz.

Measures
~~~~~~~~

.. list-table:: Power measures of release 2.0, saving planned from run 25
   :header-rows: 1

   * - Measure
     - Saving planned
     - Taken
   * - M1. Stop each SRAM port's clock in cycles without an access
     - 27.3 mW
     - yes
   * - M2. Split each lane's history ring into two gated halves
     - about 23 mW
     - yes
   * - M3. Gate the interpolator's pipeline registers
     - about 1.7 mW
     - built and measured, then left out
   * - W1. Split the engines' accumulator rings in the same way
     - about 15 mW
     - no, held in reserve
   * - W2. Operand isolation of the multipliers and adders
     - none on the workload
     - no
   * - W3. A clock tree with fewer and larger leaf buffers
     - 5 to 8 mW
     - no
   * - W4. Cells downsized and repair buffers removed
     - about 3 mW
     - no

With M1 and M2 the plan comes to about 314 mW, 13 mW inside the target,
which covers the error of these estimates. Four sub-rings in M2 would
save about 37 mW, but their selects cost about 13,800 um2 and take the
block out of its utilization band (design review finding DR-26).

**M1.** Each SRAM wrapper puts the clock of each port through its own
``pcc_clock_gate``, enabled while the port is selected (``csb`` low), in
the cycle after (so that the macro registers the deselect) and while the
unit is in reset, and forced on by ``scan_en``. Port 0 of a coefficient bank is used by the
clearing after reset, the updater's writes (32 words a bank every four
blocks, 0.4% of cycles) and register accesses, so 16.2 mW is saved over
the eight banks. Port 0 of the window and of each gradient history is
written once a sample (31 of 32 cycles saved, 2.84 mW each, 8.5 mW), and
the window's port 1 reads in 4 cycles of 32 (2.56 mW). Port 1 of the banks
and of the histories reads in every cycle and saves nothing. Every ``csb``
comes from a register, so the gate's enable is settled early in the cycle
before the edge that the macro samples. The kit's model sets ``dout`` to
X after every rising edge and loads it after the falling edge of a read.
With the clock stopped ``dout`` holds, and no reader takes ``dout`` except
in the cycle after a read. The clock trunk hangs each gate from its
region's tap in place of the buffer that drove the SRAM pin alone, so the
gate's delay takes that buffer's place (design review finding DR-28).
Hold at the SRAM inputs is repaired at the fast corner as before. In scan
shift ``scan_en`` opens every gate, so the macros are clocked as today.
Area: 22 gates and 22 flops, about 1,000 um2. On layouts, M1 took
29.7 mW off the figure (run 26 to run 27) and left the skew at 0.400 ns
and the insertion at 3.561 ns at ss on the flow's extraction. A mutant that
holds a gate open changes only an idle macro's clock, which the sign-off
command sets aside; one that holds it shut loses reads or writes, which
the bench sees.

**M2.** The ring ``R[0..30]`` (``R[0]`` the oldest sample) becomes two
halves, ``R[0..15]`` and ``R[16..30]``. In cycles 0 to 15 of a sample slot
only the first half rotates, in cycles 16 to 30 only the second, and the
fetch reads the head of the rotating half through a 2:1 select. Cycle 31
still reads ``hist_in``. In cycle 31 of a sample slot both halves shift
once, the first half's tail taking the second half's head and the second
half's tail taking ``hist_in``. The clearing shifts zeros through both in
every cycle, as it does today. The samples fetched in a sample slot are
exactly today's. Each ring flop is then clocked in 17 (or 16) of 32
cycles, which saves about 19 mW of register power and about 4 mW of the
tree below the two gates. The fetch path gains the 2:1 select ahead of
``sample_fetch``, which had more than 4 ns to spare at ss after the clock
tree of run 26 (release 1.1's RTL built natively). Each gate's enable is
an AND-OR of registers, and the gates are forced on in scan shift. Area:
26 two-input selects for the fetch, 26 for the first half's tail and one
more gate a lane, about 5,000 um2 over the lanes. A mutant in a window
decode or a tail select fetches a wrong sample in a sample slot, which the
bench's cleaned output shows. So does one that keeps a half clocked,
since the half then turns 31 times before the shift, not 16 or 15. A
mutant in the clearing terms shows only after a core reset that follows
traffic and precedes non-zero coefficients, which the lane unit bench runs
and the top-level bench does not (design review finding DR-27).

**M3.** The interpolator works 4 cycles a sample, but its start value
and its ten Farrow stages took a new value in every cycle. It has no
valid strobe along its pipeline, so one new register opens a shared gate
for the Farrow stages in cycles 8 to 17 of a taken sample, exactly their
depth before the result is taken in cycle 18, and the start value is
clocked only in cycle 0 of a taken sample. About 630 flops are then
clocked in 10 cycles of 32 (40 of them in 1), for about 1.7 mW, with two
gates and one flop more. It was built (commit ``8a5c50c``) and laid out in
trial c2, whose layout came out at 55.70% utilization, over the band,
while trial c1b without it stood at 55.43%. The layout's cell area moves
by up to 18,000 um2 between builds of nearly equal netlists, so M3's own
area does not explain the difference. Its saving is not needed against
the target, so release 2.0 leaves it out (commit ``0be46f0``).

**W1.** The engines' accumulators change in every cycle, so a gate alone
saves nothing. Split into four sub-rings like M2, each accumulator would
be clocked in 9 cycles of 32, for about 15 mW with its tree, but the 4:1
select of 64 bits would sit inside the one-cycle accumulate loop, which
had 0.34 ns to spare at ss after the clock tree of run 26. It is
kept in reserve for the case that M1 and M2 fall short on the layout.

**W2.** In the workload every slot carries a sample, so every product of
the lanes and the engines is used, and isolation saves nothing on the
measured run. It would add a gate ahead of each multiplier input.

**W3.** The tree's switching power (34.67 mW) is mostly the registers'
clock pins and the wires to them, which only fewer clocked registers
reduce. Its internal power (30.28 mW) comes from 3,346 cells, of which
about 1,500 are leaf buffers that each drive about 17 registers, and 940
pads that balance the trunk. Larger clusters would save 5 to 8 mW, but
release 1.1's skew was 0.564 ns against 0.6 ns, and M1 and M2 change the
tree's gated branches. It is left for a later release.

**W4.** Repair adds about 15,000 buffers, 10.47 mW in all, most of it
switching power on nets that the repair split. They sit on paths repaired
for setup at ss and for slew, so taking them out without a change of the
floorplan saves little and risks the timing. The flow's repair settings
stay as in release 1.0, and the figure is measured again on release 2.0.

Spare cells have every input tied and draw leakage only. The reset trees
switch only at a reset. The power figure reads the whole workload run,
66,065 cycles, of which the reset and the clearing after it take about
270 (0.4%) and the sustained stream 65,536.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.4 times as wide as it is high, at 55%
utilization with padding not counted. Utilization counts the macros and
the standard cells against the core area. The macro areas come from the
kit's LEF views, with width and height exchanged because every macro is
turned.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Turned size
     - Area
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (coefficient banks)
     - 8
     - 397.5 by 479.78 um
     - 1.526 mm2
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (window, gradient histories)
     - 3
     - 416.54 by 683.1 um
     - 0.854 mm2
   * - All macros
     - 11
     -
     - 2.379 mm2

With about 1.0 mm2 of cells the core needs (2.379 + 1.0) / 0.55 =
6.144 mm2, which at 1.4:1 is 2,933 by 2,095 um. Rounded to whole sites of
0.46 um and rows of 2.72 um, the core is 6,369 sites by 770 rows, or
2,929.74 by 2,094.4 um (6.136 mm2). A margin of 12.42 um at the west and
east and 13.6 um at the north and south gives a die of 2,954.58 by
2,121.6 um. The first
synthesis gave 0.864 mm2 of cells, so that macros and cells fill 52.9% of
this core. The first placement run, with scan flops, taps and repair
buffers, reports 3.498 mm2 of macros and cells, 57% of the core.

Global routing of that core overflowed, because only about 450 um of
height stays free beside each middle macro for the wires that cross the
die from west to east (run 06 in ``runs/``). The core therefore grew by 5%
in each direction for the layout runs 06 to 13.

The outline was fixed at RTL freeze from the routed layout of run 13,
which holds 1,259,179 um2 of standard cells (taps, fill and padding not
counted) and 2,379,316 um2 of macros, 3,638,495 um2 in all. At 55% the
core needs 3,638,495 / 0.55 = 6,615,445 um2. With the margins of 12.42 um
and 13.6 um, a die of height ``h`` and width 1.4 ``h`` holds a core of
(1.4 ``h`` - 24.84) by (``h`` - 27.2) um, which gives that area at
``h`` = 2,196.3 um. Rounded to rows of 2.72 um and sites of 0.46 um:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Core
     - 6,627 sites by 797 rows, 3,048.42 by 2,167.84 um (6.608 mm2)
   * - Die
     - 3,073.26 by 2,195.04 um, 1.400:1
   * - Die area
     - 6,745,929 um2 (6.746 mm2, within the 7 mm2 limit)
   * - Utilization of run 13's area
     - 55.06%

The later runs measure their own utilization against this core (see the
status table in the README). It must round to 55% at the whole percent
to which the target is given, that is lie from 54.5% to 55.5%. That band
is 18,000 um2 of cells either way of the derivation's 55%, which holds
the rounding of the outline (one row moves the figure by 0.07 points) and
the changes of the routed cell area since run 13 (54.84% in run 17 and
55.27% in run 18, after the corrected wire values added repair buffers).

Macro x phase
~~~~~~~~~~~~~

The technology LEF gives met4 a pitch of 0.92 um at an offset of 0.46 um.
Every fourth track is reserved, so the reserved tracks stand at
``x = 0.46 + 3.68 k`` um, 0.3 um wide, and keep 0.3 um of spacing from any
shape. Turned, all met4 signal pins of a macro stand in two columns at its
west and east edges. For each master and orientation the floorplan script
reads the pin shapes, searches one period of 3.68 um for the distance
from a reserved track to the macro's west edge at which every pin keeps
that spacing, and places each macro at the middle of the widest clear
range. In the first floorplan run the clear range was 1.45 to 2.17 um for
a 256x32 bank and 0.81 to 2.17 um for a 512x32 macro, in both R90 and
R270, so the banks stand at a phase of 1.81 um and the 512x32 macros at
1.49 um. The read port's column is on the west side in R90 and on the east
side in R270.

Regions
~~~~~~~

The coefficient banks stand in a north row and a south row, flush with the
core edge. Banks 0 and 1, and 2 and 3, form the north pairs, and banks 7
and 6, and 5 and 4, the south pairs. Banks 0, 2, 7 and 5 stand in R90 on
the west side of their pair, and the others in R270. The two banks of a
pair face their write-port columns across a channel of 50 um. A west column
of 130 um and an east column of 150 um stay free of banks. That leaves each
lane a column of 269.6 um on its bank's read-port side:

.. code-block:: text

   lane width = (3,048.42 - 130 - 150 - 4 * 397.5 - 2 * 50) / 4 = 269.6 um

Each lane's cells are held by an inclusive placement region of that width,
from the core edge to 280 um past its bank into the middle band (269.6 by
759.7 um). The middle band lies between the two rows, 1,208.28 um high.
The window stands in R270 at the west edge of the band, and the gradient
histories of engine 0 (R270) and engine 1 (R90) stand at 30% and 70% of
the core width, so that their read ports face the engines and the
updater between them. All three are centred in the band on a row
boundary. The canceller is held in a region 300 um wide at the east core
edge, centred on the middle band and as tall as its synthesized cells need
at 30% density (416.2 um in the floorplan of run 14). The relay registers
of the partial sums stay out of that region, so that they settle midway
along the rows. Every macro has a placement halo of 6 um, and taps stand
every 14 um.

Each region's density must stay under about 60% after placement, padding
included. The placement stage writes the density of every region to
``3_1_density.txt`` beside its database.

Pins
~~~~

The reference pins stand on the west edge in the middle band, below the
window. The composite and cleaned pins stand on the east
edge within the middle band, beside the canceller. The AXI4-Lite, ``irq``
and scan pins stand on the south edge below the west column and lane 7's
region, and the
reset pins within 60 um of the middle of the south edge. Pins on the west
and east edges are on met3, and pins on the south edge on met2.

From release 2.0 on every pin stands exactly where release 1.1's abstract
has it. ``flow/pins_release_1_1.tcl`` holds each pin's layer, centre and
size, written by ``flow/scripts/pin_table.py`` from
``views/release_1_1/shamal_pcc.lef``, and the floorplan places the pins
from it and checks each one. Placed by the pin placer within the ranges
above, as in releases 1.0 and 1.1, they moved with every change of the
netlist (run 34).

Clocking
~~~~~~~~

The ``core_clk`` and ``axil_clk`` ports stand 9.2 um apart at the middle
of the south edge, so that each tree starts near the centre of the core.
A tree from a clock pin elsewhere on the south edge to the far SRAM clock
pins was estimated at 3.4 to 3.8 ns at the slow corner, too close to the
limit of 4.0 ns. The two
trees are balanced to each other, because ``axil_clk`` is ``core_clk``
divided by two and every path between them is timed. Their skew must stay
within 0.6 ns and their insertion delay within 4.0 ns. Clock nets above
the leaf level are routed on met3 and met4 only, which the flow's copy of
the kit settings sets for the router. The trunks therefore run on met4
north and south and on met3 east and west.

The tree builder's own tree reached the latest ``core_clk`` register at
5.35 ns at ss (run 15), because it padded every branch to its slowest one.
The clock stage therefore builds the trunk itself:

* An H-tree of ``clkinv_16`` runs from a buffer at the ``core_clk`` port
  to a tap at the middle of each of 8 by 8 regions of the core. Each level
  cuts its box into quarters, so that a tap is four cells from the port.
  Inverters pass the edge faster than buffers over these wires of up to
  1.1 mm, and the even number of levels keeps each tap in phase.
* A clock gate whose registers lie in several regions is copied into each
  of them, with the same enable and test enable, and every gate hangs on
  its region's tap. The registers and SRAM clock pins of a region hang on
  a ``clkbuf_16`` of their own on the tap.
* The tree builder builds only the trees below the taps, the register
  buffers and the gates.
* ``axil_clk`` feeds one tap at the middle of its registers. Both clocks
  are padded, in rounds with fresh timing, to the later of their latest
  arrivals.
* On the routed layout the ECO stage balances both trees again
  (``flow/clock_balance.tcl``). The pads above were chosen on the
  placement's wire estimate, and on routed wires some branches end late
  and others early. Each round measures every sink on the sign-off
  extraction, takes pads out above late sinks, puts pads in front of
  early branches and routes what it changed, until the latest sink is
  within 3.96 ns and the spread within 0.56 ns at ss, or three rounds are
  spent. The margins of 0.04 ns are for the clock pin rerouting and
  repair that follow.

In run 49 the registers see ``core_clk`` 3.412 to 3.955 ns after the
port at ss on the sign-off extraction, with the 5% derates (0.548 ns of
skew).

Reset distribution
~~~~~~~~~~~~~~~~~~

The synchronisers that the reset ports feed stand in the middle of the
core, straight above the reset pins, with their test bypass cells,
because their first stages are bound to the ports by one core period.
Only the stream gates' synchronisers, ``u_ref_gate`` and
``u_stream_gate``, stay where placement puts them, by the stream ports
that they gate. Each reset copy, the register file's ``u_regs_reset``
included, is moved after global placement to the centre of the set and
clear pins that it drives.

Every reset net with four or more set and clear pins then gets a buffer
tree that the placement script builds. A leaf buffer drives at most 24
pins within 300 um and stands at their centre. A net with more than 8
leaves gets branch buffers, each at the centre of up to 8 leaves, and a
net with more than one top buffer gets a root buffer beside its driver.
Each buffer is a ``buf_4``, ``buf_8`` or ``buf_12``, chosen by its
estimated load. A net that runs from a synchroniser in the middle to a
tree, to a unit's cells or to a few set and clear pins (a feeder) gets a
``buf_12`` beside its driver, which is a small bypass cell. After the
first repair the script sizes buffers up on estimated wires, and adds a
repeater halfway along a long wire, until the pins of every tree net see
less than 0.6 ns of slew. The nets and buffers of the trees are marked
dont_touch, so that later repair leaves them. Without the trees, repair
buffered each net as a chain of single-fanout buffers, 29 of them between
the register file's reset and its registers at the clock tree stage.

Repair also buffers the nets ahead of set and clear pins against
crosstalk, which no limit of the sign-off asks for, and its log warns of
the tree nets that it may not buffer. Keep an eye on that count when the
routing changes.

.. list-table:: Reset trees of run 49 (release 2.0)
   :header-rows: 1

   * - Reset net
     - Set and clear pins
     - Buffers (leaf, branch, root)
     - Repeaters
   * - Each lane's copy
     - 36
     - 2 to 6, 0, 1
     - 0
   * - Each gradient engine's copy
     - 13
     - 7, 0, 1 (engine 1: 4, 0, 1)
     - 1 (engine 1: 0)
   * - ``u_canceller_reset`` (with the power monitor)
     - 105
     - 8, 0, 1
     - 0
   * - ``u_fine_delay_reset``
     - 81
     - 8, 0, 1
     - 0
   * - ``u_regs_reset``
     - 197, and 12 behind the AND with the AXI reset
     - 13, 2, 1, and 1, 0, 0
     - 0
   * - ``u_sequencer_reset``
     - 39
     - 6, 0, 1
     - 0
   * - ``u_updater_reset``
     - 282
     - 24, 4, 1
     - 2
   * - ``u_axil_reset``
     - 41
     - 5, 0, 1
     - 1
   * - Two feeders, of ``u_axil_reset_core`` and ``u_axil_reset_link``
     - 1 each
     - 1 each
     - 1 in all

The placement stage lists each tree in ``3_place_reset_trees.txt``, and
every stage from placement on writes the recovery and removal slack of
each reset, with the buffers on its worst path, to ``*_resets.txt``
beside its database.

Spare cells
~~~~~~~~~~~

The placement stage adds 72 groups of spare cells for later metal
changes, 1,008 cells and 8,558 um2 (0.13 points of utilization), after
global placement. Each group holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``inv_2``, ``nand2_1``, ``nor2_1``
     - 2 each
   * - ``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``a22oi_1``, ``o22ai_1``
     - 1 each
   * - ``sdfxtp_1``, ``sdfrtp_1``
     - 1 each
   * - ``conb_1``
     - 1

The groups stand on a square grid centred in the core, at the widest pitch
that gives 72 points outside the SRAMs, their halo and every placement
blockage with 20 um to spare (234 um in run 29). Each grid point
within 320 um of the centre of the canceller's cells, or of the centre of
the register file and AXI slave cells, gets a partner in the middle of a
grid square beside it, so that the density is doubled there. Every cell is
named ``spare_GROUP_KIND``. The tie cell's low output ties every input of
its group, clock and reset included, so that the flops hold still, and
every output is left unconnected. The gates, tie cells and tie nets are
dont_touch. The flops are not, because a dont_touch flop stops the clock
tree builder. The scan stitching leaves the spare flops out of the chains,
and the placement and scan checks skip them by their prefix.
``make check-spares`` holds the final layout to these settings.

Power grid
~~~~~~~~~~

The grid carries VDD and VSS. Signals use met1 to met4, and the grid uses
met1, met4 and met5.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - met1
     - rails along every row
     - 0.48 um
     - 2.72 um
   * - met4
     - vertical straps, a VDD and a VSS strap in each pitch, each midway
       between two reserved tracks
     - 1.6 um
     - 29.44 um (8 reserved periods of 3.68 um)
   * - met5
     - horizontal straps, which are the block's supply pins
     - 1.6 um
     - 27.2 um (10 rows)

The met4 straps sit midway between reserved tracks at a multiple of
3.68 um, so neither a strap nor its via stack covers a reserved track. The
power-grid script checks every met4 strap and stops on one that is off
that phase.

Each turned macro joins the grid through its supply ring, whose met4 sides
run east to west once it is turned. The script lays a met5 strap along
each of the four met4 sides and carries it out to the nearest core met4
strap of its net within 40 um on either side. It first cuts the core met5
straps back over the macro, with a clearance of 2 um, and removes their
vias there, so that no strap of the other net crosses a ring side. Vias
join each new strap to its ring side only midway between reserved tracks,
and to the core met4 straps that it crosses outside the macro. The first
floorplan run laid 44 such straps with 4,840 vias.

Static IR drop must stay under 2% of the supply on each rail, with 4 mA
for each 256x32 macro and 5 mA for each 512x32 macro (47 mA for the
eleven) and the cells' current from the workload's activity. The figures
from the routed layout are recorded in ``runs/``.

RTL freeze
----------

The RTL was frozen at commit ``7f95176`` (2026-12-24), after the layout
runs 11 to 14 and the sign-off checks on them had called for the reset
copies and the registered queue head. The outline in the section
Floorplan was fixed at the same time. From then on an RTL change needs a
reason from a report, a review or a failing test, and each one is listed
in the table below with that reason.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``bdd3e5b``
     - release 1.1's RTL patch folded in: the block power monitor
     - release 2.0 builds the monitor natively (section Block power
       monitor)
   * - ``121d280``, ``c4c3b39``
     - each SRAM port's clock through its own gate, open around each
       access and during a reset (M1)
     - release 2.0's power target (section Power plan)
   * - ``fadadbe``, ``f2757b3``
     - the lanes' history ring in gated parts, four sub-rings and then two
       halves (M2)
     - release 2.0's power target, and the utilization band (design
       review finding DR-26)
   * - ``8a5c50c``, ``0be46f0``
     - the interpolator's Farrow stages gated (M3), then taken out again
     - built for the power target, left out after trial c2 (run 32)
