SUTTON-RDC specification
========================

SUTTON-RDC is the detector front end of one read channel of a dual-actuator
nearline drive controller. It runs on the PHY's sampling clock divided by two,
at up to 929 MHz in the 1.076 ns grade. Every core cycle it takes two 6-bit
ADC samples, equalizes them with an adaptive two-phase FIR, closes the timing
and gain loops back to the PHY, and sends two decisions with 4-bit
reliabilities to the LDPC decoder. A retry buffer of eight 256x128 SRAMs
records the raw samples of one sector and replays them into the FIR at full
rate. Registers sit behind AXI4-Lite on a register clock at half the core
clock, divided from it inside the block.

The block is one flat level, top module ``rdc``, on ASAP7 with the stack cut to
seven metals. Ports and registers are in the interface document.

Number formats
--------------

All datapath words are two's complement unless they are called unsigned.

- ``sat(v, w)`` clamps ``v`` to ``[-2**(w-1), 2**(w-1)-1]``.
- ``clip(v, m)`` clamps ``v`` to ``[-m, m]``.
- ``rsh(v, k)`` is a right shift with rounding half up:
  ``(v + 2**(k-1)) >> k`` with an arithmetic shift for ``k >= 1``, and ``v``
  for ``k = 0``.
- ``sgn(v)`` is +1, 0 or -1.
- A bit ``b`` maps to the bipolar symbol ``a = 2b - 1``.
- Sample ``n`` of the stream is ``x[n]``. In core cycle ``c`` the block takes
  ``x[2c]`` on ``adc_sample0`` and ``x[2c+1]`` on ``adc_sample1``. Decision
  ``b[n]`` belongs to sample ``n``.
- Path metrics are 14-bit unsigned and wrap (modulo normalization). Metric
  ``p`` is smaller than ``q`` when bit 13 of ``(p - q) mod 2**14`` is set.
  Where several candidates are equal, the one with the lowest index wins.

Pipeline
--------

Edges count core clock rising edges. A sample pair on the pins is captured at
edge 1. Every unit below is placed on this table, and a unit that needs a
signal from another stage delays it with registers of its own.

==========  ==================  =============================================
edge        unit                work
==========  ==================  =============================================
1           sample input        capture ``adc_sample0``, ``adc_sample1`` and
                                ``adc_read_gate``
2           FIR                 live or replay select, delay line, tap
                                products
3           FIR                 partial sums
4           FIR                 final sum, rounding, saturation (``y``)
5           tentative detector  radix-4 branch metrics
6           tentative detector  add-compare-select, survivors updated in the
                                same cycle
7, 8        tentative detector  survivors move two steps a cycle
9           tentative detector  decision pair from the best state
10          timing loop         ideal samples from decisions, phase and gain
                                error terms
11          timing loop         error sums, proportional term, frequency
                                register, zero-phase sums and CORDIC
12          timing loop         phase and gain accumulators, which drive
                                ``phy_phase`` and ``phy_gain``
5, 6        final detector      per-step branch metrics, radix-4 sums
7           final detector      add-compare-select, reliability of the
                                decision
8 to 19     final detector      survivor and reliability exchange, 24 steps
20          final detector      decision pair from state 0
21          output stream       ``ldpc_*`` registers
22          LMS                 error from final decisions, tap update
==========  ==================  =============================================

The timing loop therefore takes 12 core cycles from ``adc_*`` to
``phy_phase``: a pair captured at edge 1 moves ``phy_phase`` at edge 12. A
pair captured at edge 1 leaves on the ``ldpc_*`` pins after edge 21.

Gate flags travel with the samples. The gate bit captured at edge 1 with a pair
is the pair's *live flag*. A replayed pair carries a *replay flag* instead.
The two flags are never set together, and a pair with either set is a *valid*
pair.

Sample input
------------

At edge 1 ``rdc_sample_in`` registers the two samples and the gate. The pins
are read every cycle, so the FIR delay line holds the last live samples
whenever no replay is running.

The gate counts only from a rise that the block sees. A copy of the pin,
``gate_pin``, is registered every edge and never reset, and the registered
gate, which gives the live flag, follows::

    gate = pin and (gate or (not gate_pin and not replaying and not replay_start))

where ``replaying`` is the retry buffer's state before the edge and
``replay_start`` is high at the edge where a replay request is accepted. Reset
clears ``gate``. A gate that is already high when the core reset ends, or that
rises during a replay or at the edge where one starts, therefore stays
ignored until the pin falls. Its pairs are not live, so they are not recorded,
the loops hold through them, LMS does not adapt and the output stream gives no
frame.

FIR
---

``rdc_fir`` has ``FIR_TAPS`` taps ``c[0]`` to ``c[FIR_TAPS-1]``, 8 bits each,
where 64 stands for 1.0. The main tap is ``M = FIR_TAPS/2 - 1`` (3 at eight
taps).

At edge 2 the input pair is the replay pair while a replay is running and the
live pair otherwise. The delay line holds the last ``FIR_TAPS - 1`` input
samples. For each output ``n`` of the pair the sum is::

    S[n] = sum over k of c[k] * x[n - k]        (full precision)
    y[n] = sat((S[n] + 8) >> 4, 8)              (arithmetic shift)

With only the main tap at 64, ``y[n] = 4 * x[n - M]``. The tap products are
registered at edge 2, partial sums at edge 3 and ``y`` at edge 4. The taps used
at edge 2 are the tap registers as they stand before that edge.

For a Lorentzian channel with PW50/T = 2.5 the firmware programs the taps
3, -21, 7, 64, 1, -20, 5, -2 (``c[0]`` first), a least-squares fit to EPR4
with the ADC scaled so that the main tap stays at 64. From the default taps
(main tap only) the timing loop does not lock reliably, so the firmware
programs the fitted taps before a read. A start that fails to lock still
enters tracking by its pair count, and LMS then adapts against wrong
decisions and takes the taps away from the fit. When the loop locks, LMS with
``mu = 3`` takes the taps near 3, -19, 3, 64, 3, -20, 5, -2 in about 7,000
cycles. The two taps beside the main tap end equal, because they move
together and their difference keeps its programmed value.

Target and ideal samples
------------------------

The five-tap target ``g[0..4]`` is programmed in the TARGET register, 4 bits
signed per tap, default EPR4 (1, 1, -1, -1, 0). The ideal level of sample
``n`` for decisions ``b`` is::

    u[n] = g[0]*a[n] + g[1]*a[n-1] + g[2]*a[n-2] + g[3]*a[n-3] + g[4]*a[n-4]
    ideal[n] = 16 * u[n]

So one target unit is 16 LSB of ``y``, and the EPR4 levels are 0, +-32 and
+-64. Every ideal sample in the block, in the final detector, the timing loop
and the LMS, is formed through the programmed target. Only the tentative
detector assumes EPR4.

Branch metrics
--------------

Both detectors use the same step metric for a sample ``y`` and an ideal
``i``::

    e = clip(y - i, 63)
    bm = (e * e) >> 2                           (0 to 992, 10 bits)

A radix-4 branch covers two steps, sample ``2c`` (first step) and sample
``2c+1`` (second step), and its metric is the sum of the two step metrics
(11 bits).

Tentative detector
------------------

``rdc_tentative_vd`` is an 8-state EPR4 detector, radix 4, with
register-exchange survivors.

- State ``s`` after sample ``n`` is ``{b[n], b[n-1], b[n-2]}``, with ``b[n]``
  in bit 2. The ideal of a step is ``16 * (a[n] + a[n-1] - a[n-2] - a[n-3])``.
- A branch from state ``s`` with new bits ``b1`` (sample ``2c``) and ``b2``
  (sample ``2c+1``) ends in ``s' = {b2, b1, s[2]}``. The four predecessors of
  ``s'`` are ``s = {s'[0], x}`` for ``x = 0..3``.
- Edge 5 registers the 32 radix-4 branch metrics, one for each ``s``, ``b1``
  and ``b2``, from ``y`` of edge 4.
- Edge 6, add-compare-select: for each ``s'`` the candidates are
  ``pm[s] + BM`` for the four predecessors (index ``x``), and the smallest
  becomes ``pm[s']``. The survivor register of ``s'`` (6 bits, bit 0 the
  newest) becomes ``{survivor of the winner, bits 3:0} << 2 | {b1, b2}``, so
  bit 1 holds ``b[2c]`` and bit 0 holds ``b[2c+1]``. The survivors update in
  the same cycle as the metrics.
- Edge 9: the best state is the smallest ``pm`` as it stands after edge 8
  (lowest index on a tie), and its survivor bits 5 and 4 are registered as the
  tentative decisions of samples ``2c`` and ``2c+1``, together with the pair's
  flags.
- Reset clears every metric and survivor.

Because only this detector assumes EPR4, the programmed target must leave its
decisions good enough for the timing and gain loop to lock. The tolerated
range is EPR4 and 1 2 -2 -1 0 (TARGET ``0x0000FE21``), each with the FIR taps
fitted to it (for 1 2 -2 -1 0: 1, -11, -33, 127, -33, -11, 2, -2). With
1 2 -2 -1 0 the loop locks in 60 to 100 cycles at a frequency offset of 1% and
about 1.5% of the tentative decisions are wrong, against none with EPR4.
Targets with another phase or a larger amplitude on the preamble do not lock:
1 2 0 -2 -1, 2 3 0 -3 -2, 1 0 -1 0 0, 1 1 0 -1 -1, 2 1 -1 -2 0, 2 2 -2 -2 0
and 0 1 -1 0 0 were tried.

Final detector
--------------

``rdc_final_vd`` is a 16-state detector on the programmed target, radix 4,
with soft-output survivors.

- State ``s`` after sample ``n`` is ``{b[n], b[n-1], b[n-2], b[n-3]}``, with
  ``b[n]`` in bit 3. The ideal of a step for state ``s`` and new bit ``b`` is
  ``ideal`` of the pattern ``{b, s[3], s[2], s[1], s[0]}``, that is 32 values.
- A branch from ``s`` with ``b1`` and ``b2`` ends in
  ``s' = {b2, b1, s[3], s[2]}``. The predecessors of ``s'`` are
  ``s = {s'[1], s'[0], x}`` for ``x = 0..3``.
- Edge 5 registers the 32 step metrics of sample ``2c`` and the 32 of sample
  ``2c+1``. Edge 6 registers the 64 radix-4 sums. The first step uses the
  pattern ``{b1, s}`` and the second ``{b2, b1, s[3], s[2], s[1]}``.
- Edge 7, add-compare-select, as in the tentative detector. For each ``s'``
  it also registers the winner ``w``, the runner-up ``r`` (the smallest of the
  other three, lowest index on a tie) and the quantized margin
  ``d = min(15, ((cand[r] - cand[w]) mod 2**14) >> 6)``.
- Edge 8 onwards, survivor and reliability exchange, one cycle behind the
  metrics and using the registered ``w``, ``r`` and ``d``. Each state holds 24
  decision bits and 24 reliabilities of 4 bits (bit 0 the newest). For state
  ``s'`` with winner predecessor ``pw`` and runner-up predecessor ``pr``::

      bit[0] = b2, bit[1] = b1, rel[0] = rel[1] = 15
      for k in 2..23:
          bit[k] = bit_pw[k-2]
          if bit_pw[k-2] != bit_pr[k-2]:
              rel[k] = min(rel_pw[k-2], d)
          else:
              rel[k] = rel_pw[k-2]

  This is the Hagenauer rule with the runner-up as the competing path.
- Edge 20: bits 23 and 22 of state 0, with their reliabilities, are the
  final decisions of samples ``2c`` and ``2c+1``.
- Reset clears every metric, survivor and reliability.

Output stream
-------------

``rdc_ldpc_out`` registers the final decision pair at edge 21.
``ldpc_decision[0]`` and ``ldpc_reliability[3:0]`` belong to the earlier
sample, ``ldpc_decision[1]`` and ``ldpc_reliability[7:4]`` to the later one.

- ``ldpc_valid`` is high for every valid pair.
- ``ldpc_last`` is high with the last pair of a run of valid pairs, that is
  when the next pair, one stage behind, is not valid.
- ``ldpc_decision`` and ``ldpc_reliability`` are zero in every cycle with
  ``ldpc_valid`` low.
- A frame is the run of pairs from a valid pair that follows an invalid one up
  to the pair with ``ldpc_last``. It is open between them.
- When the core reset reaches the output stream while a frame is open,
  ``ldpc_abort`` is high for exactly one cycle, in the first cycle in which
  ``ldpc_valid`` is forced low, and the frame is closed. A frame is open at a
  reset edge when the output registers hold a valid pair without
  ``ldpc_last``.

So a live read gate held for ``G`` cycles gives one frame of ``G`` pairs, 21
cycles after the gate, and the replay of it gives another frame of LENGTH
pairs, which is ``G`` for a gate of up to 21,504 cycles.

Timing and gain loop
--------------------

``rdc_timing_loop`` forms the errors from the tentative decisions and the
equalized samples that produced them, and runs every cycle.

Error terms, edge 10, for the pair ``n = 2c, 2c+1`` with ``y`` delayed to line
up with the decisions and ``u`` from the tentative decisions through the
programmed target::

    pe[n] = y[n-1] * u[n] - y[n] * u[n-1]          (Mueller-Muller)
    ge[n] = sgn(u[n]) * (y[n] - 16 * u[n])         (decision directed)

``pe`` is positive when the samples are taken late and ``ge`` when the signal
is too large, so both loops subtract their error. ``u[2c-1]`` comes from the
decisions ``b[2c-1]`` to ``b[2c-5]`` through the target as it stands, like
``u[2c]`` and ``u[2c+1]``. The loop keeps the last five tentative decisions
and the last ``y`` in registers that shift every cycle, whether the pair is
valid or not, and reset clears them (a cleared decision is the symbol -1).

Edge 11 registers the sums ``PE = pe[2c] + pe[2c+1]`` and
``GE = ge[2c] + ge[2c+1]`` with the pair's live flag.

Loop state. A counter ``t`` counts the pairs since the live flag at edge 11
rose, starting at 0 with the first flagged pair. With ``S`` the length of the
zero-phase start (below) and ``A`` the acquisition length (LOOP_TIME
register):

- flag low: the loop holds (``P``, ``F`` and ``G`` keep their values);
- ``t < S``: zero-phase start;
- ``S <= t < S + A``: acquisition, with the gains of LOOP_ACQ;
- ``t >= S + A``: tracking, with the gains of LOOP_TRACK, until the flag
  falls.

``t`` counts up to ``S + A`` and stays there, following A when A changes. It
is held to the ``S + A`` of the current edge, so a smaller A brings it down to
the new bound, and a larger A returns the gate to acquisition until ``t``
reaches it. During a replay the live flag is
low, so the loop holds its codes. The pair's *adapt flag* for the LMS is set
when the pair is live and in tracking, or when it is a replayed pair at or
after the recording's tracking point (Retry buffer).

The state is decided for the pair at edge 11 and registered with it, and edge
12 acts on that registered state, so a pair's ``P`` update follows its own
state.

Update in acquisition and tracking, with the gain fields ``kp``, ``ki`` and
``kg`` of the state's register (4 bits each, so each gain is a power of two
from 2**-6 to 2**9)::

    edge 11: PT = rsh(PE * 2**kp, 6)
             F  = sat(F + rsh(PE * 2**ki, 6), 20)
    edge 12: P  = (P - PT - F) mod 2**20
             G  = G - rsh(GE * 2**kg, 6), clamped to 0 .. 2**14 - 1

``P`` is 20-bit unsigned, ``F`` 20-bit signed, ``G`` 14-bit unsigned, and
only ``PT mod 2**20`` is kept. ``phy_phase = P[19:12]`` and
``phy_gain = G[13:8]``. Reset sets ``P = 0``, ``F = 0`` and ``G = 32 * 256``,
so the codes leave reset at 0 and 32. Note that ``PT`` and ``F`` used at edge
12 are the values registered at edge 11, which already include the pair's own
``PE``. The gain field ``kg`` at edge 12 is the one of the pair's registered
state.

Zero-phase start
~~~~~~~~~~~~~~~~

The Mueller-Muller error is usable only within 0.25 T of the right phase, and
a 1% frequency offset moves the phase by 0.3 T during the 15 cycles of loop
delay, so the decision-directed loop alone cannot acquire it. The zero-phase
start therefore measures the phase and the frequency on the 2T preamble
directly. There the equalized samples are a sine of period 4T, so ``y[2c]``
and ``y[2c+1]`` are in quadrature, and one bit is a quarter turn, which is
2**20 in units of ``P``. The phase is only needed modulo one bit, because the
detectors do not care which bit boundary they lock to.

The window is ``W = 2**floor(log2(Z))`` pairs, with ``Z`` from LOOP_TIME, so
a value that is not a power of two acts as the next lower one. Its halves are
``H = W/2 = 2**h`` pairs long. ``Z = 0`` or ``1`` turns the zero-phase start
off (``S = 0``), and otherwise ``S = W + 36``. The schedule follows the pair
count ``t`` at edge 11:

=================  ==========================================================
``t``              action at edge 11
=================  ==========================================================
0 to 3             none, while the FIR delay line fills with gated samples
4 to H + 3         sums of the first half, ``I0`` and ``Q0``
H + 4 to W + 3     sums of the second half, ``I1`` and ``Q1``
W + 4              both CORDICs loaded, with the pre-rotation
W + 5 to W + 16    CORDIC iterations ``i = 0`` to 11
W + 17             angle difference ``D`` and angle ``R``
W + 18             frequency preset and step sum
W + 19             the step, ``PT`` loaded
W + 20 to W + 35   coast, ``PT = 0``
=================  ==========================================================

Sums. ``y[2c]`` and ``y[2c+1]`` are the pair's samples as used for ``pe`` at
edge 10. For the pairs of one half::

    I = sum of (-1)**t * y[2c]
    Q = sum of (-1)**t * y[2c+1]

Both are 16-bit signed, and the first pair of a half loads its term instead
of adding it. They cannot overflow, since ``|I|`` and ``|Q|`` stay within
64 * 128.

CORDIC. Each half has its own, and both run together. ``x`` and ``y`` are
20-bit signed, ``z`` is 20-bit unsigned and wraps, ``>>`` is an arithmetic
right shift (floor) and ``a[i]`` is the arctangent table::

    load:      x = 16 * I,  y = -16 * Q,  z = 0
               x < 0 and y >= 0:   (x, y) = (y, -x)
               x < 0 and y < 0:    (x, y) = (-x, -y)
               x >= 0 and y < 0:   (x, y) = (-y, x)
    step i:    y >= 0:   x, y, z = x + (y >> i), y - (x >> i), z + a[i]
               y < 0:    x, y, z = x - (y >> i), y + (x >> i), z - a[i]
    a[i] = round(atan(2**-i) * 2**21 / pi), i = 0 to 11:
               524288, 309505, 163534, 83012, 41667, 20854,
               10430, 5215, 2608, 1304, 652, 326

The pre-rotation turns the vector by a multiple of a quarter turn into the
first quadrant, which changes the angle by whole bits only, so it is not
recorded. ``x`` and ``y`` stay below 2**19 in magnitude. After the last step
``z`` of each half is its phase ``R0`` or ``R1`` modulo one bit, which grows
when the samples are taken later.

Frequency and step::

    t = W + 17:   D = (R1 - R0) mod 2**20, as 20-bit signed;  R = R1
    t = W + 18:   F = rsh(D, h);  R = (R + rsh(D, 1)) mod 2**20
    t = W + 19:   PT = (R + 31 * F) mod 2**20
    t > W + 19:   PT = 0

``F`` is the measured phase drift per pair, and edge 12 applies
``P = (P - PT - F) mod 2**20`` from the step on, so ``P`` moves by ``F`` every
cycle of the coast. The step carries the angle of the second half forward
from the half's centre to the first pair sampled after the step, 15 pairs
later. The loop delay alone gives 0.5H + 29.5 pairs, and we use 0.5H + 31
(``rsh(D, 1) + 31 * F``), which in the model centres the phase after the step
at an offset of 1% because the measured drift comes out a few percent low.
The coast keeps the Mueller-Muller error out until the pairs at edge 11 were
sampled after the step and have passed the tentative detector.

Through the whole zero-phase start ``G`` holds, ``P`` holds until the step,
and ``F`` holds except at ``t = W + 18``, where it is replaced. If the flag
falls before ``t`` reaches ``S``, the start is abandoned and the next flagged
pair begins again at ``t = 0``. LOOP_STATE shows the zero-phase start (code
1) from ``t = 0`` up to the end of the coast.

Defaults and capture range. The defaults (LOOP_ACQ ``kp``, ``ki``, ``kg`` =
11, 4, 8, LOOP_TRACK 10, 1, 4, ``Z = 32``, ``A = 192``) come from the
reference model, with a PHY that applies a code to the pair captured four
edges later. The zero-phase start then takes 68 pairs and acquisition ends
260 pairs into the gate. With the model's noise the loop locks from every
start phase tried (-0.5 to +0.45 T in steps of 0.05 T) at offsets of 0,
+-0.5%, +-1% and +-1.25% with the scan's noise seeds, within 180 cycles of the
gate. Over the scan's seeds and six more sets, 973 of 980 such starts locked,
and the seven lost ones settled half a bit off. It locks from 34 of 40
starts at +-1.5%. The limit is ``|D| < 0.5`` bit, an offset of
``0.25 / H``, 1.56% at the default window. With the gain 20% low or more noise
(0.07 of the transition peak) one start in 10 to 15 at +-1% is lost, because
the drift measured over a half window of 16 pairs is then too noisy.

PHY codes. The phase code is the sampling phase in 1/256 of the bit period
``T``, modulo one bit, and a larger code samples later. The PHY turns its
sampling clock continuously. It takes the change between successive codes as
the shortest step, from -128 to +127 codes, so 255 followed by 0 is one code
later. ``clk`` is the sampling clock divided by two, so every core cycle
carries exactly two samples however far the phase has turned, and a wrap
repeats or skips no sample. With a frequency offset the code turns steadily,
by 5.12 codes a cycle at 1%, and ``clk`` follows the data rate. Over a full
sector the code wraps 370 to 440 times, and the model's decisions line up with
the written bits at one alignment from the sync mark to the end. The gain code
scales the signal by ``2**((code - 32) / 24)``. The reference model takes both
codes into the PHY with a fixed latency, given with its cases.

Clock period. A step of ``d`` codes makes that core cycle
``2 * Tref * (1 + d / 512)`` long, where ``Tref`` is the bit period of the
PHY's reference. The period that the block is timed at is the shortest core
cycle it accepts, offset and rotation included. In tracking at 1% no step
exceeds 9 codes, and 99.8% of them are 4 to 6 codes, but the zero-phase step
and a core reset, which returns ``phy_phase`` to 0, ask for up to 128 codes in
one cycle. The PHY must therefore turn toward earlier by at
most 16 codes a cycle and carry the rest over to the next cycles. With that
limit the model locks as with an unlimited PHY (973 of 980 starts each, at
offsets up to 1.25%). With 8 codes it loses starts, because at -1% the PHY
already spends 5.12 codes a cycle on the offset and a step then takes 44
cycles, against the 16 of the coast. So ``2 * Tref * (1 - 16 / 512)`` must be
at least the period that the block is timed at. The block has two speed
grades, each a sign-off configuration of its own:

=========  ==========  ===========  ===================  =====================
grade      ``clk``     ``reg_clk``  PHY reference        ``clk`` at 1% offset
=========  ==========  ===========  ===================  =====================
rdc        1.111 ns    2.222 ns     871.9 MHz at most    881 MHz on average
rdc_929    1.076 ns    2.152 ns     900 MHz at most      909 MHz on average
=========  ==========  ===========  ===================  =====================

The grades share the RTL, the outline and the floorplan, and differ only in
the period of the constraints. A layout closed at 1.076 ns meets 1.111 ns too.

The 16-code limit bounds the whole core cycle, but a step may fall on either
of its two sampling edges. A step of 16 codes at one edge shortens that half
of ``clk`` to ``Ts * (1 - 1 / 16)``, where ``Ts`` is the sampling period,
while a clock with equal halves at the shortest cycle ``2 * Ts * 31 / 32``
has ``Ts * 31 / 32``. The half is ``Ts / 32`` short, which is ``P / 62`` for
a timed period ``P``: 17.4 ps at 1.076 ns and 17.9 ps at 1.111 ns. The
constraints add it to the setup uncertainty of every check between a rising
and a falling edge of ``core_clk``, so the PHY may take its step at either
edge.

LMS
---

``rdc_lms`` adapts every tap but the main one by sign-sign LMS against the
final detector's decisions.

Each tap has a 16-bit signed accumulator ``acc[k]``, and
``c[k] = acc[k][15:8]``. The final decisions ``bF`` of edge 20 are taken
through the programmed target, with ``y`` and the FIR input samples ``x``
delayed to line up with them::

    uF[n] = g[0]*aF[n] + ... + g[4]*aF[n-4]
    e[n]  = y[n] - 16 * uF[n]
    v[k]  = sgn(e[2c]) * sgn(x[2c - k]) + sgn(e[2c+1]) * sgn(x[2c+1 - k])

``v[k]`` runs from -2 to 2. Edge 21 registers ``v`` with the pair's adapt flag,
and edge 22 updates the accumulators. The decisions ``bF[2c-1]`` to
``bF[2c-4]`` come from registers that shift every cycle, whether the pair is
valid or not, and reset clears them. ``e`` is not clipped.

- The main tap ``M`` is never adapted.
- The taps beside it take one common step, so that ``c[M+1] - c[M-1]`` stays
  as programmed: ``v[M-1]`` and ``v[M+1]`` are both replaced by
  ``v[M-1] + v[M+1]``. A sampling shift would otherwise be absorbed there as an
  odd change of these two taps.
- Update: ``acc[k] = sat(acc[k] - v[k] * 2**mu, 16)`` with ``mu`` from the LMS
  register. The update at edge 22 uses CONTROL.LMS and ``mu`` as they stand
  before that edge.
- The update is applied for a pair only when LMS is enabled (CONTROL) and the
  pair's adapt flag is set, so LMS is frozen through zero-phase start and
  acquisition, live or replayed. A replay has no acquisition of its own, since
  the loops hold, so it adapts only on the pairs that were recorded after the
  live loop reached tracking.
- No update is applied at an edge at which the core reset clears the core, so
  the update of the pair then at edge 22 is dropped.
- An AXI write of a tap in the cycle of an LMS update of the same tap wins, and
  that update is lost.
- The taps are registers of the register map: ``axi_aresetn`` sets them to
  their defaults, ``rst_n`` leaves them.

Retry buffer
------------

``rdc_retry_buffer`` records the raw samples of one read gate in eight
``rdc_sram_256x128`` wrappers and replays them.

Word format. A word holds 21 samples, sample ``i`` of the word in bits
``6i+5:6i`` (sample 0 the earliest). Bits 127:126 are written as zero. Word
address ``w`` (0 to 2047) is row ``w[7:0]`` of macro ``w[10:8]``, so recording
fills macros 0 to 7 in order, one macro enabled at a time.

Recording.

- Recording starts with the first live pair at edge 1 when RECORD is enabled
  in CONTROL, no replay is running and the previous gate has ended. RECORD is
  read as it stands before the edge after the pair is captured, the edge at
  which RECORDING rises, so a write of RECORD taken at the capture edge
  decides whether the gate is recorded.
- Every live pair is packed. A word is written when its 21st sample arrives,
  every 10 or 11 cycles.
- When the gate falls, the partial last word is written with its unused
  samples as zero, and recording stops.
- When the 21,504th pair completes word 2047, recording stops and the FULL
  status bit is set. Later pairs of that gate are not recorded. A gate of
  21,503 pairs writes word 2047 as a partial word at its fall and leaves FULL
  at 0, LENGTH at 21,503 and WORDS at 2,048.
- LENGTH counts the recorded cycles. It is cleared when a new recording starts.
- The tracking point is the index (0 for the first recorded pair) of the first
  pair that the loop took in tracking. The loop decides a pair's state at
  edge 11, ten edges after the pair was recorded, so at the next edge the index
  is LENGTH less ten, and it is kept only while the recording still runs and
  LENGTH is at least ten. Since RECORDING falls at the edge after the gate's
  fall is captured, a gate of ``G`` pairs can keep pair ``G - 10`` at the
  latest and a full buffer pair 21,493. A gate that reaches tracking in its
  last nine pairs, or a full buffer in its last ten, keeps no tracking point.
  A new recording and the core reset clear it.

Replay.

- A write of 1 to CONTROL.REPLAY starts a replay when the gate pin was
  captured low at the edge before (``gate_pin`` low, whether the gate counts or
  not), no recording is running, no replay is running and LENGTH is not zero.
  Otherwise the request is dropped and STATUS.REFUSED is set. The live pairs of
  the last gate are ahead of the replayed ones in the same pipeline, at least
  seven cycles ahead, so the live frame closes with its own ``ldpc_last``
  before the replayed frame begins.
- Each replayed pair carries an adapt flag, set from the tracking point on. With
  no tracking point no replayed pair adapts.
- Replay reads the words in order into a two-word buffer ahead of the unpacker,
  whose slot (0 to 20) selects the pair's two samples, the second from the
  next word when the slot is 20. Slots 21 to 31 never occur and select zero,
  so no x reaches the netlist's reference, and every bench run asserts the
  bound. Replay feeds exactly LENGTH pairs, one a cycle and without a gap, into the FIR
  with the replay flag. For a gate that fits the buffer the replayed stream
  therefore has the live stream's length, and ``ldpc_last`` falls on the same
  decision. A longer gate gives a live frame of its own length and a replayed
  frame of 21,504 pairs.
- The macros take one access a cycle, and the controller never reads and
  writes in one cycle.
- AXI has no path into the macros.

Memory timing. The wrapper launches the macro's inputs from falling-edge
flip-flops, so the macro samples half a cycle after the controller's rising
edge. Read data is registered at the next rising edge after the macro's clock
edge.

Registers
---------

``rdc_regs`` is an AXI4-Lite slave on ``reg_clk`` with a 12-bit address and
32-bit data. The map is in the interface document. Configuration registers are
read by the core domain directly, because the register clock's edges are core
clock edges. Writes that the core domain must see once, a tap write and a
replay request, cross as a toggle and a payload held stable for two core
cycles.

Clocks and resets
-----------------

``core_clk`` enters at ``clk`` on the west edge, at its south end. ``reg_clk``
is ``core_clk`` divided by two at ``rdc_clock_gate``, a wrapper on the ASAP7
ICG cell. The gate's enable is ``reg_clk_phase`` registered once on
``core_clk`` (``phase_q``, never reset).

``reg_clk`` rises at core edge ``k + 1`` exactly when ``reg_clk_phase`` was 1
at core edge ``k``. The chip's divider drives ``reg_clk_phase`` high on every
other cycle, ahead of the AXI master's own clock edge, so the register clock's
phase is fixed at the boundary. It runs through every reset. In shift mode
``test_mode`` forces every gate open.

Resets are synchronous and active low. Each is registered at its port and
fanned out through two more register stages, so it acts three edges of its
clock after the pin.

- ``rst_n`` alone clears the datapath, both loops, both detectors, the retry
  buffer's controller (LENGTH and status included) and the output stream.
  The value of ``rst_n`` captured at core edge ``k`` decides whether these
  registers are cleared at edge ``k + 3``. Every register of the core domain
  is cleared, the sample input, the FIR delay line and the branch metric
  registers included, except these:

  - the taps, CUT and the receivers of the register domain's toggles, which
    are on the register reset (FULL and REFUSED are on both resets)
  - ``gate_pin``, ``phase_q`` and the core reset's own stages, which have no
    reset
  - the final detector's table of ideal levels, which has no reset and
    follows TARGET one edge behind at every edge, so the first step metrics
    after the reset already use the programmed target
  - the retry buffer's memory address, command and write data registers, its
    read-ahead words and its replay counters, which are loaded before each
    use, and the SRAM wrappers' input flops, which take the cleared enables
    at the next falling edge

  The output stream alone is cleared from edge ``k + 2``, one edge ahead of
  the rest, through the last edge at which the core is cleared, so a pair
  left in the pipeline by a one-cycle reset never follows the abort. After a
  power-up with ``rst_n`` low, its registers are then known before the first
  edge at which the abort flag reads them, so ``ldpc_abort`` is never
  unknown.
  ``phy_phase`` and ``phy_gain`` return to 0 and 32, ``ldpc_valid`` stays low,
  and ``ldpc_abort`` closes an open frame. The RW registers and the taps keep
  their values. The SRAM contents are not cleared.
- ``axi_aresetn`` alone returns every RW register and every tap to its
  default, and clears STATUS bits FULL, REFUSED and CUT.
  ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
  ``axi_rvalid`` are low from the first registered stage of the reset until
  the last stage releases, so no transfer is accepted or answered while any
  part of the register domain is in reset. The core keeps running and uses the
  defaults from the next cycle.
- The register domain also sees the core reset. A ``reg_clk`` flop,
  ``core_rst_hold``, registers ``not (rst_n and core_port_q and core_stage2_q)``,
  the pin and the next values of the core reset's stages, and holds
  ``axi_awready``, ``axi_wready`` and ``axi_arready`` low while it is set. A
  request taken at a ``reg_clk`` edge reaches the core at the next core edge,
  and the core is then never in reset. The hold cannot act before ``rst_n``
  is captured at its port, so a replay request taken at the ``reg_clk`` edge
  at or right after that capture starts and is then cleared by the core
  reset, with no frame and no REFUSED. From release 1.2 such a replay sets
  STATUS.CUT (below). A tap write taken at that edge is kept, because the
  taps are on the register reset. The responses are not held. The exact
  cycles are in the interface document.
- STATUS.CUT reports a replay that the core reset ended. The retry buffer
  counts the replays in flight, each from the edge that accepts it to the
  edge that registers its frame's last pair at the ``ldpc_*`` outputs while
  the output stream is out of reset. A count is needed because a short
  recording can be replayed again before the last replay's frame has left,
  and with one accept every seven edges at most, four replays can be open.
  CUT is set at the first edge at which the core reset acts with the count
  above zero. It sits on the register reset alone, so ``rst_n`` keeps it.
  A write of 1 clears it at one core edge through the same toggle as FULL
  and REFUSED, and a set at that edge wins.

Timing constraints
------------------

The constraints are arranged by mode. ``func`` times ``core_clk`` at the
grade's period (1.111 ns for ``rdc``, 1.076 ns for ``rdc_929``, named by
``RDC_GRADE``) and ``reg_clk`` as a clock generated at the divider gate's
output, with the port budgets counted from the mean clock arrival at the port
registers. It holds ``test_mode`` and ``scan_en`` low, and sets them ahead of
the port budgets, since the mean arrival is read from the clock tree.
``shift`` times ``core_clk`` at 10 ns with ``test_mode`` high and every port
at 3 ns. It leaves ``scan_en`` free, so the one mode times the shift, a
capture cycle at the shift clock and the paths from ``scan_en`` itself. Both
functional SDCs, the flow's and sign-off's, source one file of clocks,
derates and port budgets. The flow's leaves the test pins free, so that shift
paths through clock gates get hold repair.

Uncertainty is the requirements' 35 ps for setup and 10 ps for hold. Checks
between opposite edges of ``core_clk`` carry ``P / 62`` more, for setup and
for hold, as derived under the timing loop: the short half of a turned clock
can lie before the capture edge or before the launch edge.

The sign-off SDCs have no multicycle or false path. The exceptions that
sign-off counts in them are the three case analyses of the test pins, both
pins in ``func`` and ``test_mode`` in ``shift``. The flow's SDC adds one
multicycle:
paths from ``scan_en`` into ``core_clk`` registers get a second cycle for
setup, and hold keeps its first-edge check. The proof is by the modes. In
functional use ``scan_en`` is held at 0, so no data travels on these paths
at the functional period. In test, where it changes, the shift mode times
the same paths in one 10 ns cycle at every corner. The exception only keeps
placement from sizing the ``scan_en`` tree for a transfer at the functional
period that never takes place. ``scan_in`` had the same exception until a
run showed that it hides the paths that sign-off's functional mode still
times: each ``scan_in`` bit feeds the first flop of its chain, often a
falling-edge SRAM input flop with half a cycle, and with the exception the
flow let placement put 115 ps of inverters on one of them (run record
"Gate, replay and core-reset rules").

Size
----

The plan column is the estimate of "SUTTON-RDC architecture", section
"Units and data flow", which we correct here from synthesis. The counts
come from the synthesis of the whole block with its hierarchy kept, at ten
taps and before the zero-phase start was added, except the timing loop, which
was synthesized alone afterwards. The function is as specified throughout.

========================  ========  ===========
unit                      plan      synthesis
========================  ========  ===========
``rdc_final_vd``          20,000    31,175
``rdc_retry_buffer``      2,500     5,475
``rdc_tentative_vd``      5,000     4,395
``rdc_timing_loop``       4,000     4,766
``rdc_fir`` (10 taps)     7,500     3,353
``rdc_lms`` (10 taps)     2,500     2,258
``rdc_regs``              3,500     1,153
``rdc_sample_in``         300       39
``rdc_clock_reset``       200       33
``rdc_ldpc_out``          200       31
========================  ========  ===========

The final detector is half again its plan: its add-compare-select needs 96
four-operand comparators and 64 candidate adders, and the soft-output
survivors about 1,330 flip-flops with their selects. A tap costs about 550
cells, so ``FIR_TAPS`` is 8, which came nearest 50,000 placed cells. The
frozen RTL synthesized to 52,791 cells, and with the changes of review cases
R14 to R16 it synthesized to 53,861, and with those of R17 to 53,488.

Floorplan
---------

The RTL is frozen, and the outline with it. From the freeze on, every RTL
change needs a reason from a report, a review or a failing test. Two changes
have been made: review cases R14 to R16, and the two x sources that synthesis
reported (R17), which became plain selects. Both left the outline as it was.

The outline first came from the estimate: 5,500 um2 of standard cells and
11,236 um2 of SRAM (eight macros of 16.72 x 84 um) at 53% utilization gave a
core of 251 x 126 um. At the freeze it comes from the synthesis of the frozen
RTL instead, 52,791 cells of which 7,382 are registers, in 7,225.6 um2 of
standard cells:

- core area at 53%: (7,225.6 + 11,235.8) / 0.53 = 34,833 um2;
- a 2:1 core, long east to west: 263.94 x 131.97 um, on the site grid
  263.952 x 132.03 um (4,888 sites of 0.054 um and 489 rows of 0.27 um);
- the die adds 40 sites and 8 rows on each side, 2.16 um, for 268.272 x
  136.35 um and a ``die_area_um2`` of 36,579.

Scan flip-flops, taps, the clock tree and repair then add about 9 points of
utilization in the layout.

- The SRAMs form four facing pairs along the north edge of the east 70% of
  the core, flush with it. The left macro of a pair is rotated by 180 degrees
  (pins east) and the right one mirrored about the x axis (pins west), so each
  pair's pins face a channel of about 10 um and its clock, enable and address
  pins sit at the bottom, next to the strip below.
- The west 73 um holds the latency-bound units next to the ADC and PHY pins
  (FIR, LMS, tentative detector, timing loop), the registers under the AXI
  pins and the retry controller at the west end of the SRAM row, where replay
  meets the FIR input.
- The south strip under the SRAMs, about 40 um tall, holds the final detector,
  which flows west to east into the ``ldpc_*`` pins on the east edge.
- ``clk``, ``rst_n``, ``reg_clk_phase``, ``adc_*`` and ``phy_*`` are on the
  west edge, south half, with ``clk`` at the south end. AXI pins are on the
  north edge over the register block, scan pins on the south edge.

Power grid
----------

The supply enters from the chip grid as M7 straps on the north and south
edges. Rails on M1 and M2 follow the rows, vertical M5 straps reach the SRAMs'
M4 supply pins, horizontal M6 straps take at most 20% of the M6 tracks and
vertical M7 straps at most 30% of the M7 tracks. A track counts as taken when a
grid shape or its required spacing blocks it, so a 0.544 um M7 strap takes 11
tracks of 0.064 um. The M7 straps stand in pairs every 4.992 um. A pair
takes 22 of the 78 tracks under it, and the straps take 28.3% of the core's
M7 tracks. At 1.076 ns the block draws 87 mW, and with pairs every 5.12 um
(27.5%) the drop on VDD was 3.0014% in the sign-off run of commit 11c7835
(run record "Whole sign-off runs", section "Release 1.1").

Drop per SRAM column. We take the typical corner at 0.7 V, so 3% is 21 mV.
The architecture plans 25 mW of logic and 32 mW of SRAM ("SUTTON-RDC
architecture", section "Power grid and stack"), 81 mA per rail. One SRAM pair's
column is 43.4 um wide (two macros and the channel) and carries 8 mW of SRAM in
its north 84 um and about 1.5 mW of detector logic in the 42 um below. With a
15% share per rail on M7 and 85% of the blocked width as metal, each rail has
5.5 um of M7 across the column, 0.072 ohm per um of height at 0.401 ohm a
square. Fed from both ends, the column then drops 16.9 mV (2.4%) on M7 alone,
at about 67 um from the south edge. Dense M5 straps over the SRAMs, a quarter
of the column's width per rail at 0.463 ohm a square, bring the north part to
0.027 ohm per um, and the column's peak falls to 9.1 mV (1.3%). The rails, M5
to M6 vias and the SRAM pins add about 0.5% ("Design review", row R9), for
about 1.8% in all. For the whole core under a uniform 81 mA the M7 straps alone
drop 16 mV (2.3%), which is why the north part is strengthened and the grid
keeps its full M7 share.

Clocking
--------

The clock tree is built from the ``clk`` pin east along the south strip as a
trunk on M6 and M7 under a non-default rule of 0.16 um width and double
spacing, with taps about every 50 um feeding local trees, and short branches to
the SRAM clock pins at the bottom of each channel. Targets at every corner are
an insertion delay of at most 350 ps for ``core_clk`` and 420 ps for
``reg_clk``, a skew of at most 80 ps over all registers and SRAM clock pins,
and a clock-pin slew of at most 60 ps at the typical corner.

The SRAM inputs are launched from falling-edge flip-flops in the wrappers,
which gives half a period of hold margin against the macros' 50 ps hold time.
The architecture estimates that setup on these paths needs about 185 ps of
the half period ("SUTTON-RDC architecture", section "Clock tree"), which is
555 ps at 1.111 ns and 538 ps at 1.076 ns.

Test
----

Every flip-flop is a scan flip-flop, in at most eight chains from
``scan_in[7:0]`` to ``scan_out[7:0]`` on the south edge, stitched by location
after the first global placement. ``scan_en`` has its own buffer tree. Every
clock gate has its test enable on ``test_mode`` or ``scan_en``, and
``test_mode`` forces the divider gate open, so in shift mode every flip-flop
shifts on ``clk`` at 10 ns. The falling-edge flip-flops of the SRAM wrappers
stand first in their chains. The functional sign-off SDC holds both test
pins low and the shift SDC holds ``test_mode`` high with ``scan_en`` free,
while the flow's SDC leaves both free so that shift paths through gated
clocks still get hold repair.
