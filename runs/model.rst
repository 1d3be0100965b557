Reference model runs
====================

We ran the reference model in closed loop with its Lorentzian channel
(PW50/T = 2.5, noise 0.05 of the transition peak, PHY latency 4 cycles) to
check the loop signs and defaults, fit the firmware's FIR taps, find the
tentative detector's target range and generate the test cases::

    python3 model/make_cases.py          # cases and figures, 60 s
    python3 model/make_cases.py --scan   # lock against phase, offset, target, 40 s

Loop signs
----------

With the error terms and update equations as first written, the loop ran away
from a correct start phase: the Mueller-Muller term was negative for late
samples, so ``P - PT`` moved the phase further late, while ``F - PE`` had the
opposite sense. We made ``pe`` positive for late samples and let ``F`` add it.

=====================================  ================  ================
run from the right phase, no offset    before            after
=====================================  ================  ================
cycles until the phase is 0.45 T off   80                never
largest phase error                    0.50 T            0.04 T
final decision errors                  1,406 / 3,136     1 / 3,136
=====================================  ================  ================

The before column also has the first defaults, the after column the new ones.

Defaults
--------

The first defaults are unstable with this loop, which is 15 cycles long from
the sample pins through the PHY. A proportional gain of 2**7 (kp = 13) moves
the phase by about 0.09 of its error per cycle on the preamble, close to the
limit of about 0.1 for that delay. We swept the gains over 30 starts (offset
+-0.2%, start phase -0.2 to 0.2 T, gain error 0.8 to 1.2) and over target
1 2 -2 -1 0, and later, with the zero-phase start below, over 60 to 100
starts per setting at +-1% (start phase -0.5 to 0.4 T, gain error 0.8 to 1.2,
noise 0.05 to 0.07). With the phase and frequency preset, acquisition needs
less integral gain than before.

==========  ===================  ===================  ===================
register    field                first                now
==========  ===================  ===================  ===================
LOOP_ACQ    kp, ki, kg           13, 6, 7             11, 4, 8
            value                ``0x0E07060D``       ``0x0008040B``
LOOP_TRACK  kp, ki, kg           9, 2, 4              10, 1, 4
            value                ``0x00040209``       ``0x0004010A``
LOOP_TIME   Z, A                 16, 256              32, 192
            value                ``0x00010010``       ``0x0000C020``
==========  ===================  ===================  ===================

In the sweep at +-1%, kp = 9 or 10 in acquisition lost 3 to 10 of 60 starts
to a slip in tracking, kp = 12 and 13 lost up to 29 of 60, and kp = 11 with
ki = 4 lost none at noise 0.05. ``A`` = 192 and 256 gave the same results,
and the shorter one leaves 140 cycles of preamble in tracking before the sync
mark.

FIR with eight taps
-------------------

The FIR has eight taps (main tap 3) to meet the cell count. The least-squares
fit to EPR4 gives 3, -21, 7, 64, 1, -20, 5, -2 (residual 18.0 against 17.5
with ten taps), and for 1 2 -2 -1 0 it gives 1, -11, -33, 127, -33, -11, 2,
-2. LMS from the default taps (main tap only, mu = 3, no offset) settles near
3, -19, 3, 64, 3, -20, 5, -2 after about 7,000 cycles. The two taps beside the
main tap move together, so they stay equal. The final detector makes 1 to 6
errors in about 2,300 decisions on some data seeds with eight taps and with
ten alike, on seeds that the cases do not use.

Zero-phase start
----------------

The Mueller-Muller error is usable only within about 0.25 T of the right
phase. Further out the tentative decisions fail, the mean error changes sign
and the loop settles half a bit off with 25 to 30% of the decisions wrong. A
1% offset moves the phase by 0.3 T during the 15 cycles of loop delay, so from
``F = 0`` the loop never acquired more than 0.4%.

The zero-phase start now measures the phase of each half of a 32-pair window
of the preamble with a 12-step CORDIC, presets ``F`` from the difference and
steps ``P`` once. Three changes came out of the model runs:

- The first four pairs of a gate are left out of the sums. With them the FIR
  delay line still held samples from before the gate, the first half's angle
  moved by up to 0.025 T and the drift came out 10% low.
- The step carries the phase forward with ``0.5H + 31`` times the drift. The
  loop delay alone gives 0.5H + 29.5. Without noise, at +-1% and ten start
  phases, the mean phase just after the step is +0.017 and -0.027 T with 30,
  and -0.043 and +0.031 T with 33, so 31 sits in the middle.
- For 16 pairs after the step the loop only coasts at ``F``. When
  acquisition started right after the step, the 14 pairs still in flight
  from before the step pushed the phase by 0.06 T the wrong way.

After the step the phase is within 0.07 T without noise and within about
0.15 T at noise 0.05 (the drift of one half window then has an error of about
0.02 T, which the step carries forward 2.9 times).

Capture range
-------------

One run per start phase, -0.5 to +0.45 T in steps of 0.05 T, 2,000 cycles,
noise 0.05. A start locks when the phase stays within 0.1 T of its final value
and at most a few tentative decisions are wrong.

==================  ============================  ============================
offset              before (from ``F = 0``)       now (zero-phase start)
==================  ============================  ============================
0                   -0.25 to +0.25 T, 0 to 54     every start, 0 to 132
+-0.5%              none                          every start, 46 to 136
+-1%                none                          every start, 58 to 153
+-1.25%             not tried                     every start, 61 to 176
+-1.5%              not tried                     34 of 40, 61 to 152
==================  ============================  ============================

Lock times are in cycles from the gate. These are the scan's own noise seeds.
With six more seed sets over 0 to +-1.25% (840 starts, ``phase_study.py
lockscan``), 7 starts were lost, at 0% and +0.5% among others, each settling
half a bit off, so "every start" holds for the scan's seeds only. The limit is
an angle difference of half a bit between the halves, an offset of 1.56% with
16-pair halves. With
the gain 20% low, 4 of 60 starts at +-1% were lost, and with noise 0.07, 6 of
60. With the gain 20% high none were lost.

Phase code, wraps and the clock
-------------------------------

The PHY model samples bit time ``n + phase(n)`` for sample ``n`` of core cycle
``n/2``, with the code unwrapped by the shortest step, so its core clock
follows the turned sampling clock. We measured the code steps in each loop
state and ran full sectors through many wraps (``phase_study.py steps`` and
``sectors``, 46 and 47 s). A step is ``code[n] - code[n-1]``, negative toward
earlier, over the seven cases and 20 start phases at each of +-1%.

=======  ===================  ========  =========  ========  ============
offset   loop state           cycles    earliest   latest    0.1 to 99.9%
=======  ===================  ========  =========  ========  ============
+1%      the step             24        -127       +118
+1%      coast                384       +4         +6
+1%      acquisition          4,608     +3         +7
+1%      tracking             82,749    +1         +9        +4 to +6
-1%      the step             23        -119       +107
-1%      coast                368       -6         -4
-1%      acquisition          4,416     -6         0
-1%      tracking             40,520    -6         -2        -6 to -3
=======  ===================  ========  =========  ========  ============

Before the step the code holds. The tracking tails come from the target
1 2 -2 -1 0. One of the 40 start phases (-1%, -0.10 T, seed 711) did not lock
and settled with 1,362 final errors, a lost start like those of the seed sets
above. A core reset in mid-sector returns the code to 0, a jump
of up to 128 codes (34 in ``rstmid``).

Full sectors, final-detector errors from the sync mark to the end, and the
best bit alignment found separately in each quarter of the sector:

==================  ======  =====  ====  ===========  ============  =========
offset, phase,      cycles  wraps  lock  final        last quarter  alignment
seed                                                                by quarter
==================  ======  =====  ====  ===========  ============  =========
+1%, +0.30, 1       18,500  368    117   0 / 36,136   0 / 9,034     2 2 2 2
+1%, -0.20, 3       22,000  440    94    3 / 43,136   3 / 10,784    3 3 3 3
+1%, -0.40, 21      18,500  370    66    4 / 36,136   0 / 9,034     3 3 3 3
-1%, +0.15, 22      18,500  370    66    8 / 36,136   0 / 9,034     0 0 0 0
-1%, -0.45, 23      18,500  369    98    2 / 36,136   0 / 9,034     0 0 0 0
+1%, +0.05, 24      18,500  369    66    2 / 36,136   0 / 9,034     2 2 2 2
==================  ======  =====  ====  ===========  ============  =========

No sector slipped: the alignment is the same in every quarter, and the
tentative decisions have no error in any of them. The first two rows are the
``workload`` and ``full`` cases. The final errors are single events in one
quarter each. We did not look at their data patterns.

A step of ``d`` codes makes that core cycle ``1 + d/512`` of the reference's
two bit periods. The step of the zero-phase start (up to -128) would make one
cycle 0.75 of it, so the PHY must spread such a step. With the option
``--rotation-limit S`` the PHY turns toward earlier by at most ``S`` codes a
cycle and carries the rest over. Lock scans over 0 to +-1.25%, start phases
-0.5 to +0.45 T (``make_cases.py --scan --rotation-limit S`` and
``phase_study.py lockscan``, 38 s to 4 min each):

====================  ==============  ===========================
PHY                   locked          worst lock, cycles
====================  ==============  ===========================
unlimited             973 of 980      216
S = 16                973 of 980      216 (the same 7 lost)
S = 12                972 of 980      216
S = 16 both ways      973 of 980      231
S = 12 both ways      969 of 980      214
====================  ==============  ===========================

S = 8 was scanned over three of the seed sets only: 413 of 420 starts locked,
and 407 with both ways limited, against 418 unlimited, with locks up to 270
cycles.

At -1% the PHY already spends 5.12 codes a cycle on the offset, so a step of
-128 takes 128 / (S - 5.12) cycles: 44 at S = 8, 19 at 12 and 12 at 16. The
coast after the step leaves about two cycles beyond the PHY's latency and the
pipeline, so at S = 8 acquisition starts on pairs sampled mid-step. With the
limit the four new full sectors gave the same wraps, errors and alignment, and
lock at -1% (seed 22) took 74 cycles at S = 16 against 66. The shortest cycle
measured from the PHY's sample times was exactly ``1 - S/512``.

So the interface asks for S = 16, and the shortest core cycle is
``2 * Tref * (1 - 16/512)``. For it to be at least 1.111 ns the PHY's reference
runs at 872 MHz at most (879 at S = 12, 886 at S = 8), and the core clock
averages 881 MHz at a 1% offset. Tracking alone at -1% would allow 884 MHz. A
reference at 900 MHz would need the block timed at 1.076 ns.

Target range
------------

Each target was run with taps fitted to it, two starts (-0.3 and +0.2 T) at
+1% and two at -1%.

=====================  ==========  =====================  =================
target                 locks       tentative errors       final errors
=====================  ==========  =====================  =================
1 1 -1 -1 0 (EPR4)     4 of 4      0                      0
1 2 -2 -1 0            4 of 4      0.7 to 2.2%            0
2 1 -1 -2 0            no          22 to 24%              0.7 to 2.4%
0 1 -1 0 0             no          17 to 43%              2 to 39%
1 2 0 -2 -1            no          48 to 49%              48 to 49%
2 3 0 -3 -2            no          48%                    47 to 49%
1 0 -1 0 0             no          47 to 49%              46 to 47%
1 1 0 -1 -1            no          47 to 48%              47%
2 2 -2 -2 0            no          43 to 48%              36 to 49%
=====================  ==========  =====================  =================

Cases
-----

The workload runs at +1% and ``acquire`` at -1%. ``lms`` runs without offset,
see below. Errors count the decisions over the sync mark and data against the
written bits. Phase error is measured against the phase at which the fitted
FIR meets the target, in tracking.

==========  ===========  ========  =======  =========  ==========  ==========  ========
case        offset,      cycles    lock     phase      tentative   final       gain
            start phase            cycles   mean, rms  errors      errors      code
==========  ===========  ========  =======  =========  ==========  ==========  ========
workload    +1%, +0.30   18,661    117      +0.000,    0 / 36,136  0 / 36,136  32 to 33
                                            0.006 T
partial     -1%, -0.35   1,161     61       -0.020,    0 / 1,136   0 / 1,136   33
                                            0.009 T
full        +1%, -0.20   22,161    94       +0.002,    0 / 43,136  3 / 43,136  32 to 33
                                            0.006 T
acquire     -1%, +0.40   3,161     66       -0.005,    0 / 5,136   0 / 5,136   26
                                            0.006 T
lms         0, +0.10     12,161    132      +0.042,    0 / 23,136  0 / 23,136  47 to 33
                                            0.006 T
target      +1%, -0.30   6,161     66       +0.004,    172 /       0 / 11,136  34 to 36
                                            0.013 T    11,136
rstmid      +1%, +0.25   5,397     58, 66   +0.002,    0 / 8,272   0 / 8,272   32 to 33
            -1%, -0.45                      0.003,
                                            -0.010,
                                            0.007 T
==========  ===========  ========  =======  =========  ==========  ==========  ========

Against the previous cases at +-0.2% and start phases within 0.2 T, lock
times went from 69 to 152 cycles to 58 to 132, the phase error in tracking
stayed at 0.003 to 0.013 T RMS, and the error counts are the same (0
everywhere but 3 final errors in ``full`` and the tentative errors of
``target``). Every frame carries one pair, two decisions, a cycle.
``rstmid`` gives one ``ldpc_abort`` and a clean second frame of 2,500 pairs.

- Drift over a full sector: in ``workload`` (LMS on, mu = 0, trained taps)
  no tap accumulator moved more than 237 (256 is one tap step) from cycle
  1,000 to the end of the gate, against 201 before, and ``phy_gain`` stayed at
  32 and 33.
- ``lms`` ends 0.042 T from the fitted phase, because LMS from the default
  taps finds another equalizer (see above). From the default taps at +-1%
  it lost 2 of 4 starts in 12,000 cycles, because the tentative decisions on
  the unequalized signal cannot hold the phase at that offset while LMS is
  still frozen. The firmware programs the fitted taps before a read.
- Replay: every replayed frame has exactly LENGTH pairs and one
  ``ldpc_last``, and the same frame came out for replays started 6 and 40
  cycles after the request. The detector state was unchanged over the idle
  cycles before each request, so the frame does not depend on the start.
- The idle state is fixed, but it depends on the data before the idle
  period, since EPR4 has zero-output sequences that keep their path metrics.
  The replayed frame of ``partial``, ``full`` and ``target`` therefore differs
  from the live one in its first two to seven pairs (with LMS off). In
  ``workload`` the taps adapt during the replay, and 2,085 of 18,500 pairs
  differ, in their reliabilities.
- Path metrics spread by at most 2,328 (tentative) and 3,151 (final) in runs
  with noise up to 0.15 and gain errors of 20%. With a branch adding at most
  1,984, candidates stay within 5,135 of each other, so the 14-bit modulo
  compare (8,192) has margin. This was measured with ten taps and not
  repeated.
- ``full`` has three final errors where the tentative decisions are right: the
  final detector reads state 0 after 24 steps, and on long runs of 1010 data
  the survivors have not merged by then.
- The PHY phase is unwrapped over a whole case, so at +1% the second gate of
  ``rstmid`` starts 50 bits from where the first sample of a fresh channel
  would. The error count now searches the bit alignment around that offset.

Not settled
-----------

- The step and the frequency preset rest on one 32-pair window. At a gain 20%
  low or noise 0.07, one start in 10 to 15 at +-1% is lost, mostly where the
  drift is measured a few percent low. A longer window would halve the noise
  but also the range (0.78% at 64 pairs). A second, shorter zero-phase pass
  after the step, or a gain preset from the CORDIC magnitude, would help.
- The zero-phase step needs a PHY that spreads a large step toward earlier
  (16 codes a cycle), because the core clock follows the sampling clock. The
  coast has only about two cycles of slack for a slower PHY. Taking the step
  always toward later, which the loop allows since it needs the phase modulo
  one bit, would let the PHY's limit cover only the offset and tracking.
  Not tried.
- The model's rotation limit carries the rest of a step along the code's
  shortest path. A PHY that takes the shortest path from where it stands
  differs when the rest is near 128 codes. Not modelled.
- The step assumes the PHY applies a code to the pair captured four edges
  later. Each cycle of a different PHY latency moves the phase after the step
  by 0.02 T at 1%.
- LMS from the default taps does not acquire reliably at +-1%.
- The target range is two targets wide. 1 2 0 -2 -1 does not lock with the
  EPR4 tentative detector.
