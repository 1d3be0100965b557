Reference model runs
====================

We ran the reference model in closed loop with its Lorentzian channel
(PW50/T = 2.5, noise 0.05 of the transition peak, PHY latency 4 cycles) to
check the loop signs and defaults, fit the firmware's FIR taps, find the
tentative detector's target range and generate the test cases::

    python3 model/make_cases.py          # cases and figures, 55 s
    python3 model/make_cases.py --scan   # lock against phase, offset, target, 13 s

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
limit of about 0.1 for that delay. The zero-phase gain kz = 14 steps about
three times the measured error. We swept the gains over 30 starts (offset +-0.2%, start phase
-0.2 to 0.2 T, gain error 0.8 to 1.2) and over target 1 2 -2 -1 0.

==========  ===================  ===================  ======================
register    field                before               after
==========  ===================  ===================  ======================
LOOP_ACQ    kp, ki, kg, kz       13, 6, 7, 14         11, 5, 8, 12
            value                ``0x0E07060D``       ``0x0C08050B``
LOOP_TRACK  kp, ki, kg           9, 2, 4              10, 1, 4
            value                ``0x00040209``       ``0x0004010A``
==========  ===================  ===================  ======================

The firmware's EPR4 taps from the least-squares fit are
-2, 5, -21, 4, 64, 4, -21, 5, -2, 0. LMS from the default taps (main tap only,
mu = 3) reaches -2, 4, -19, 4, 64, 4, -19, 4, -2, 0 in 12,000 cycles.

Capture range
-------------

The phase error is usable only within about 0.25 T of the right phase. Further
out the tentative decisions fail, the mean error changes sign and the loop
settles half a bit off with 25 to 30% of the decisions wrong. Because the
zero-phase start uses the same error term, it does not widen this range.

==================  =====================================  ==================
offset              start phases that lock (step 0.05 T)   lock time, cycles
==================  =====================================  ==================
0                   -0.25 to +0.25 T                        0 to 54
+0.2%               -0.20 to +0.40 T                        77 to 224
+-0.1%, +-0.2%      every start of -0.1, 0, +0.1 T          0 to 121
+-0.3%              5 of 6 starts                           96 to 135
+-0.4%              2 of 6 starts                           270, 287
+-0.5%, +-1%        none                                    \-
==================  =====================================  ==================

A 1% offset moves the phase by 0.3 T during the 15 cycles of loop delay, more
than the usable range, and the frequency register is not pulled in. The cases
therefore run at +0.2% and -0.2%.

Target range
------------

Each target was run with taps fitted to it, two starts at +0.2%.

=====================  ==========  =====================  =================
target                 locks       tentative errors       final errors
=====================  ==========  =====================  =================
1 1 -1 -1 0 (EPR4)     yes         0                      0
1 2 -2 -1 0            yes         1.1%                   0
2 1 -1 -2 0            no          22 to 25%              2%
0 1 -1 0 0             no          28 to 36%              17 to 30%
1 2 0 -2 -1            no          48 to 49%              48%
2 3 0 -3 -2            no          48 to 49%              48 to 49%
1 0 -1 0 0             no          47 to 48%              46 to 47%
1 1 0 -1 -1            no          48%                    48 to 49%
2 2 -2 -2 0            no          47 to 48%              48%
=====================  ==========  =====================  =================

Cases
-----

Errors count the decisions over the sync mark and data against the written
bits. Phase error is measured against the phase at which the fitted FIR meets
the target, in tracking.

==========  =======  =======  =========  ==========  ==========  ========  ========
case        cycles   lock     phase      tentative   final       gain      replay
                     cycles   mean, rms  errors      errors      code      pairs
==========  =======  =======  =========  ==========  ==========  ========  ========
workload    18,661   108      -0.004,    0 / 36,136  0 / 36,136  32 to 33  18,500
                              0.006 T
partial     1,161    95       +0.023,    0 / 1,136   0 / 1,136   32        1,000
                              0.006 T
full        22,161   105      -0.002,    0 / 43,136  3 / 43,136  32 to 33  21,504
                              0.006 T
acquire     3,161    114      +0.004,    0 / 5,136   0 / 5,136   26 to 27  \-
                              0.009 T
lms         12,161   152      -0.004,    0 / 23,136  0 / 23,136  46 to 32  \-
                              0.007 T
target      6,161    69       -0.003,    124 /       0 / 11,136  35 to 37  6,000
                              0.013 T    11,136
rstmid      5,397    108, 83  -0.005,    0 / 8,272   0 / 8,272   32 to 33  \-
                              -0.015,
                              0.004,
                              0.019 T
==========  =======  =======  =========  ==========  ==========  ========  ========

Every frame carries one pair, two decisions, a cycle. ``rstmid`` gives one
``ldpc_abort`` and a clean second frame of 2,500 pairs.

- Drift over a full sector: in ``workload`` (LMS on, mu = 0, trained taps)
  no tap accumulator moved more than 201 (256 is one tap step) from cycle
  1,000 to the end of the gate, and ``phy_gain`` stayed at 32 and 33.
- Replay: every replayed frame has exactly LENGTH pairs and one
  ``ldpc_last``, and the same frame came out for replays started 6 and 40
  cycles after the request. The detector state was unchanged over the idle
  cycles before each request, so the frame does not depend on the start.
- The idle state is fixed, but it depends on the data before the idle
  period, since EPR4 has zero-output sequences that keep their path metrics.
  The replayed frame of ``partial`` and ``full`` therefore differs from the
  live one in its first two pairs only (with LMS off).
- Path metrics spread by at most 2,328 (tentative) and 3,151 (final) in runs
  with noise up to 0.15 and gain errors of 20%. With a branch adding at most
  1,984, candidates stay within 5,135 of each other, so the 14-bit modulo
  compare (8,192) has margin.
- ``full`` has three final errors where the tentative decisions are right: the
  final detector reads state 0 after 24 steps, and on long runs of 1010 data
  the survivors have not merged by then.

Not settled
-----------

- A frequency offset beyond 0.3% is not acquired from ``F = 0``, and a start
  phase beyond 0.25 T can lock half a bit off. Both come from the
  decision-directed error term and the loop delay. A zero-phase start that
  measures the phase of the preamble directly, or acquisition against the
  known preamble pattern, would widen both, but needs a change to the timing
  loop.
- The target range is two targets wide. 1 2 0 -2 -1 does not lock with the
  EPR4 tentative detector.
