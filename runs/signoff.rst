Whole sign-off runs
===================

Release 1.2
-----------

Release 1.2 is release 1.1's layout with the functional ECO of STATUS.CUT
(run record "Functional ECO 1"). It was cut on commit d38ce15, in two steps
in one clean clone beside the locked limits, on a machine that was also
running other jobs:

- ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran from the RTL. It
  wrote the release 1.1 routed DEF again (MD5 325056b6...) and the ECO DEF of
  the development build (MD5 8dd78ff8...), and signed off all four
  configurations with ``--release``, one after the other::

     SIGNOFF PASS rdc_929: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     PASS  frozen       7 of 7 items passed, 554 s
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS rdc_929_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
     SIGNOFF PASS rdc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  The call took 148 minutes and exited 0. The own checks passed on the
  release layout, and each failed on its bad input (nine runs of the own
  checks, and ``FAIL: shapes on removed layers`` for a GDS with one M8
  shape). The LMS reset proof passed in 781 s of its 900 s budget, on a
  loaded machine. On the ECO layout the own checks passed: ``core_clk``
  insertion 315.4, 252.0 and 219.7 ps at SS, TT and FF, ``reg_clk`` 276.0 ps
  at SS, skew 63.0, 55.5 and 53.2 ps, SLVT 20.5%, M7 28.3% (28.4%), M6 13.8%
  (15.6%), loop 10 register stages, utilization 56.8%, scan shift through
  eight chains of 921 to 932 flops with 0 wrong bits, no unknown control
  output after reset in the patched RTL, and no shape on a removed layer.
  The release's placed netlist proved equal to the release RTL, the XNOR
  fault gave a difference and the x fault ended on its budget with the
  planted x named. The ECO netlist proved equal to the patched RTL
  (``Verdict: EQUIVALENT (exit 0)``).
- ``make -k -j2 THREADS=3 handoff handoff-checks`` ran beside it, from the
  ECO database, in 74 minutes with exit 0. The LEF equals the one written from
  the release 1.1 database byte for byte, and a copy with one pin moved by
  0.001 um fails the compare. The twelve SDC cases of each grade give the
  project's slacks to 0.001 ps, and both SDC faults fail. Every model arc lies
  within 1.27 ps of flat timing both at an ideal ``clk`` and at the PHY's clock
  slew (26, 17 and 13 ps at SS, TT and FF), the worst being ``axi_awaddr[8]``
  setup at SS, and the model fault fails on ``adc_read_gate``.

=============================  ==============  ==============  ==============  ==============
figure                         rdc_929         rdc             rdc_929_eco1    rdc_eco1
=============================  ==============  ==============  ==============  ==============
layout                         release 1.1     release 1.1     ECO             ECO
setup, SS                      +25.532 ps      +42.467 ps      +25.537 ps      +42.472 ps
hold, FF                       +7.392 ps       +7.392 ps       +7.388 ps       +7.388 ps
power, TT, workload            87.081 mW       85.383 mW       87.089 mW       85.390 mW
static drop, VDD               2.912%          2.836%          2.913%          2.837%
placed cells                   56,838          56,838          56,887          56,887
=============================  ==============  ==============  ==============  ==============

Figures of the delivered layout
-------------------------------

The integration notes describe the ECO layout, from which the views of
release 1.2 are written, but their clock table, scan chains and clock slew
had been taken on release 1.1's layout. They were taken again on 2026-12-22
on commit bf2178d, whose build inputs are those of d38ce15, in a fresh build
of this repository on an idle machine:

- ``make eco1 THREADS=8`` wrote the release DEF (MD5 325056b6...) and the
  ECO DEF (MD5 8dd78ff8...) again.
- ``signoff run signoff/rdc_929_eco1.toml`` on that build, without
  ``--record``, took about 26 minutes::

     PASS  frozen       7 of 7 items passed, 348 s
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS rdc_929_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  Its drop reports give 2.91% (20.4 mV) on VDD and 2.41% (16.8 mV) on VSS,
  and its shift timing 1.476 ns of setup slack at SS on ``scan_en``.
- ``make eco1-checks`` on that run's parasitics passed. From its log::

     SS reg_clk: 140 sinks (0 SRAM), insertion min 272.6 max 276.0 mean 274.7 ps, skew 3.3 ps
     SS core_clk: 7290 sinks (8 SRAM), insertion min 252.4 max 315.4 mean 272.4 ps, skew 63.0 ps
     TT reg_clk: 140 sinks (0 SRAM), insertion min 210.6 max 213.5 mean 212.2 ps, skew 3.0 ps
     build/rdc_929/eco1/pnr/6_final.def: 551914 instances, 7430 registers and macros
     chain 0: 929 flops, delay 930 cycles, inverted, 1137 bits compared, 0 wrong
     chain 1: 932 flops, delay 933 cycles, not inverted, 1134 bits compared, 0 wrong

- ``make -k -j2 THREADS=4 handoff handoff-checks`` passed, and a second call
  on the same build exited 0. The model lies
  within 1.27 ps of flat timing at both judged points and within 1.14 ps at
  40 ps on every input (``rdc_929``, SS, ``axi_awaddr[8]``).
- Two figures came from short sessions that are not part of the flow. An sta
  session on the hand-off netlist, SPEF and functional SDC of each corner
  read the slew at ``clock_root/A`` behind the SDC's driving cell: 25.62 and
  21.35 ps rising and falling at SS, 16.99 and 14.76 ps at TT, 12.94 and
  11.69 ps at FF, through 0.351 fF and 141 ohm of wire. A trace of the
  hand-off netlist's clock pins back through buffers and inverters found 430
  registers behind a clock gate and 7,000 fed from ``clk`` alone.

=================================  ========================  ========================
figure in the integration notes    before                    ECO layout
=================================  ========================  ========================
scan chains                        seven of 928, one of 921  929, 932, five of 928,
                                   (7,417)                   921 (7,422)
registers, SRAMs included          7,425                     7,430
registers behind clock gates       429                       430
``reg_clk`` mean at TT             212.1 ps                  212.2 ps
drop on VSS                        2.40%                     2.41%
``clk`` slew, falling, SS/TT/FF    21.3, 14.7, 11.6 ps       21.4, 14.8, 11.7 ps
=================================  ========================  ========================

The other figures of the notes were the same on both layouts. The earlier
slew figures have no record, so the cause of their 0.1 ps difference was not
found. The ECO leaves the ``clk`` net and the root buffer as they were, and
the check's rounded slews (26, 17 and 13 ps) stand. The scan chain trace of
``make eco1-checks`` gives chains 0 and 7 as inverted and the other six as
not inverted. Each scan flip-flop inverts, so a chain of odd length inverts,
where the notes had said that every chain inverts.

Release 1.1
-----------

The 1.076 ns layout of commit 7ff8251 (``make gds``, eight threads, in this
repository's build) was signed off with ``--record`` under both
configurations, one run after the other, and the own checks ran on the same
build. The ``rdc_929`` run took 21 minutes. Excerpts::

   PASS  lock         3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS rdc_929: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS 0.025644 ns (at least 0), scan_in[4] to u_retry_buffer.u_sram_3.wdata_q[61]$_DFF_N_/SI
   hold/func/FF 0.007425 ns (at least 0), u_tentative_vd.branch_q[2][0]$_SDFF_PP0_/QN to u_tentative_vd.branch_q[28][2]$_SDFF_PP0_/SI
   port_skew/func/SS/core_clk 0.039873 ns (at most 0.0538); 0 of 58 port registers over
   drop/VDD 2.9016 % (at most 3), 20.3 mV at clkbuf_0_clock_tap_1_out (79.11, 52.65)
   drop/VSS 2.3963 % (at most 3), 16.8 mV at clkbuf_3_0__f_clock_tap_1_out (70.092, 74.52)

The same layout under ``rdc`` (1.111 ns, the bench and workload at 1.111 ns)::

   SIGNOFF PASS rdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS 0.04258 ns (at least 0), scan_in[4] to u_retry_buffer.u_sram_3.wdata_q[61]$_DFF_N_/SI
   hold/func/FF 0.007425 ns (at least 0), u_tentative_vd.branch_q[2][0]$_SDFF_PP0_/QN to u_tentative_vd.branch_q[28][2]$_SDFF_PP0_/SI
   port_skew/func/SS/core_clk 0.039873 ns (at most 0.05555); 0 of 58 port registers over
   drop/VDD 2.8257 % (at most 3), 19.8 mV at clkbuf_0_clock_tap_1_out (79.11, 52.65)

Both runs wrote their figures to ``runs/signoff.csv`` with ``--record``, and
the rows of ``rdc`` replaced those of release 1.0. They were written on the
kit's ten-level extraction and renewed at commit daf67a7 (section "Release
runs of daf67a7"). The own checks of the build
passed (their bad-input runs were left to the release run): insertion 313.4 ps on
``core_clk`` and 274.8 ps on ``reg_clk`` at SS, skew 62.3 ps, SLVT 20.5%, M7
28.3% (28.4% in the worst window), M6 13.8% (15.6%), loop 10 register stages,
utilization 56.8%, the four-state and scan shift simulations and the LMS
reset proof. ``make equivalence`` proved the placed netlist equal to the RTL
with x free.

Three runs failed on the way to this layout, each on a different check:

- Commit aac8f91, with the workload at the bench's 1.111 ns: power and IR
  were not run (``period/clk: the workload test=workload runs clk at 1.111
  ns``). The configuration of the grade now passes ``+period_ns=1.076`` to
  the workload run. The same layout passed every check under ``rdc`` but
  the record (wire length 4.716e+05 um against 4.0067e+05).
- Commit 40e8fd9: ``port_skew/func/SS/core_clk 0.061248 ns (at most
  0.0538)``, three chain heads behind a 28 ps RVT clock buffer. Only heads
  that stand early enough now get a buffer, of the SLVT flavour.
- Commit 11c7835: ``drop/VDD 3.0014 % (at most 3), 21 mV at
  clkbuf_0_clock_tap_1_out``, at 87.0 mW. A trial on it with 0.504 um M5
  straps in the core, not committed, read 3.0231% at another place of a new
  placement. The M7 straps now stand every 4.992 um in place of 5.12 um.

Release runs of the candidate f4012e3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a clean clone of
commit f4012e3 beside the locked limits, from the RTL (the flow to the GDS
took 3 minutes on this machine, and the whole call 72). It wrote the same
routed DEF as the run above, and both configurations passed with the
release bars, with the same figures::

   PASS  lock         3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rdc_929: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed and failed on its bad input. The equivalence proved
the placed netlist equal, the XNOR fault gave a difference on
``ldpc_decision[1]``, and the x fault ended on its 600 s budget with no pass,
no trace and 7,258 differing points listed, its cause not shown, which the
target counted. Its
``make handoff`` then stopped (run record "Hand-off views", section "Grade
of 1.076 ns"), so f4012e3 is not the release.

Release runs of 74a743d
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 was first cut on commit 74a743d. ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` ran on it in a clean clone beside the locked limits, from the
RTL, in 74 minutes. It wrote the same routed DEF as the clone of f4012e3
(MD5 325056b6...), and both configurations passed with the release bars::

   PASS  lock         3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 94 (control): rtl/rdc_lms.sv:56: 'sign_line[i] <= '0' stuck at 0, in the logic of u_lms.sign_line
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rdc_929: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  =====================  =====================
figure                          rdc_929 (1.076 ns)     rdc (1.111 ns)
==============================  =====================  =====================
setup at SS, func               +25.644 ps             +42.580 ps
hold at FF                      +7.425 ps              +7.425 ps
port skew at SS                 39.9 ps                39.9 ps
static drop, VDD                2.90%                  2.83%
power at TT, SRAM share         86.8 mW, 53.0 mW       85.2 mW, 52.4 mW
placed cells                    56,838                 56,838
lines, branches                 99.6%, 99.4%           99.6%, 99.4%
==============================  =====================  =====================

The own checks in the same call: insertion 313.4 ps on ``core_clk`` and
274.8 ps on ``reg_clk`` at SS, skew 62.3 / 54.8 / 52.5 ps at SS / TT / FF,
SLVT 20.5%, M7 28.3% (28.4% in the worst window), M6 13.8% (15.6%), loop
10 register stages, utilization 56.8%, the four-state power-up, the scan
chain trace and shift, the LMS reset proof and no shape on a removed layer,
each with its bad-input run failing. The placed netlist proved equal to the
RTL and the XNOR fault gave a difference on ``ldpc_decision[1]``. The x
fault ended on its 600 s budget without a pass and with its cause not shown,
as the target now says (its line is in the tools README, section
"Equivalence check").

``make -k -j2 THREADS=4 handoff handoff-checks`` then ran in the same clone
and passed with the figures of the build of 975ba4a (run record "Hand-off
views", section "Grade of 1.076 ns"), the same to the last digit.

Release runs of ed319da
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 was re-cut on commit ed319da, which adds to 74a743d the
hand-off views of both grades and the hand-off SPEF from sign-off's
extraction; the flow and constraints are unchanged. In a clean clone beside
the locked limits, ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran
from the RTL in 69 minutes and wrote the same routed DEF (MD5
325056b6...). Both configurations passed with the release bars, with every
figure of the runs of 74a743d::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1212 s
           note: survivor 94 (control): rtl/rdc_lms.sv:56: 'sign_line[i] <= '0' stuck at 0, in the logic of u_lms.sign_line
   PASS  ir           2 of 2 items passed, 1346 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdc_929: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=86.848 period_ns=1.076 setup_slack_ns=0.025644 hold_slack_ns=0.007425 ...
   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=85.156 period_ns=1.111 setup_slack_ns=0.04258 hold_slack_ns=0.007425 ...

The own checks in the same call gave the figures of 74a743d again
(insertion 313.4 and 274.8 ps, skew 62.3 / 54.8 / 52.5 ps, SLVT 20.5%, M7
28.3%, M6 13.8%, loop 10, utilization 56.8%), each with its bad-input run
failing. The placed netlist proved equal to the RTL, the XNOR fault gave a
difference, and the x fault ended without a pass, its cause not shown.

``make -k -j2 THREADS=3 handoff handoff-checks`` ran in the same clone
beside the sign-off, in 56 minutes, and exited 0 with the figures of run
record "Hand-off views", section "Both grades and sign-off's parasitics":
the three hand-off SPEFs equal the sign-off run's below the date, all twelve
stand-alone SDCs give the project's slacks to 0.001 ps, the six timing
models lie within 1.31 ps of flat timing, and the four bad-input runs
failed as they must.

Release runs of 8740127
~~~~~~~~~~~~~~~~~~~~~~~

Commit 48df40c found that sign-off's extraction, which took the kit's
ten-level rules by default, misreads them against the seven-level technology
and gave the release layout 4.2% too little wire capacitance (run record
"Hand-off views", section "Extraction rules of the cut stack"). Each corner
of both configurations now names the stack's own rules, and the hand-off
SPEF is extracted with them. Release 1.1 was re-cut on commit 8740127, which
adds these and the hand-off shift reports over every register to ed319da;
the RTL, the flow and the constraints are unchanged.

In a clean clone beside the locked limits, ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` ran from the RTL in 85 minutes and wrote
the same routed DEF (MD5 325056b6...). Both configurations passed with the
release bars, and the record check found every figure within 2% of the rows
of 7ff8251::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  corners      14 of 14 items passed, 489 s
           note: SS takes the project's own build/rdc_929/platform/asap7_7m/rcx_patterns.rules as given
   PASS  ir           2 of 2 items passed, 1522 s
   PASS  mutants      2 of 2 items passed, 1561 s
           note: survivor 94 (control): rtl/rdc_lms.sv:56: 'sign_line[i] <= '0' stuck at 0, in the logic of u_lms.sign_line
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdc_929: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=87.081 period_ns=1.076 setup_slack_ns=0.025532 hold_slack_ns=0.007392 ...
   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=85.383 period_ns=1.111 setup_slack_ns=0.042467 hold_slack_ns=0.007392 ...

=================================  ===============  ===============
figure                             ed319da          8740127
=================================  ===============  ===============
wire capacitance                   77.07 pF         80.43 pF
setup at SS, rdc_929 / rdc         +25.6 / +42.6    +25.5 / +42.5
hold at SS / FF                    +28.2 / +7.4     +28.2 / +7.4
drop on VDD, rdc_929               2.90%            2.91%
drop on VSS, rdc_929               2.40%            2.40%
power at TT, rdc_929 / rdc         86.8 / 85.2 mW   87.1 / 85.4 mW
core_clk insertion, SS / TT / FF   313.4 / 250.2 /  315.4 / 252.0 /
                                   217.9 ps         219.7 ps
reg_clk insertion, SS              274.8 ps         275.9 ps
skew, SS / TT / FF                 62.3 / 54.8 /    63.0 / 55.5 /
                                   52.5 ps          53.2 ps
=================================  ===============  ===============

The own checks in the same call read the clock tree on the new parasitics,
as the table gives, and the rest as before (SLVT 20.5%, M7 28.3%, M6 13.8%,
loop 10, utilization 56.8%), each with its bad-input run failing. The
placed netlist proved equal to the RTL, the XNOR fault gave a difference,
and the x fault ended on its budget without a pass, its cause not shown.

``make -k -j2 THREADS=3 handoff handoff-checks`` then ran in the same clone,
in 58 minutes, and exited 0. The three hand-off SPEFs equal the sign-off
run's below the date, all twelve stand-alone SDCs give the project's slacks
to 0.001 ps (setup at SS +25.5317 ps under ``rdc_929`` and +42.4673 ps
under ``rdc``), the six timing models lie within 1.30 ps of flat timing, the
six shift reports of each grade time all 7,425 registers, and the four
bad-input runs failed as they must.

Release runs of cb74d97
~~~~~~~~~~~~~~~~~~~~~~~

The CI run of ``.ci/run`` on a clean checkout of the commits after 8740127,
with an empty home, stopped in two seconds, because sign-off looks for each
corner's extraction rules before any check and ``make ci`` had not yet
derived the platform::

   ERROR bench        0 of 1 items passed, 0 s
           error run: corner SS: there is no file build/rdc_929/platform/asap7_7m/rcx_patterns.rules

Commit 21f8b39 makes the bench target derive the platform first, and the
same CI run then passed in 11.2 minutes. A ``make handoff`` on a clean
checkout also stopped at once, with ``No rule to make target
'build/rdc_929/handoff/rdc_SS.spef'``, since no rule named the routed DEF
that the fill stage writes beside the database; commit cb74d97 adds it, and
the same call then started the flow. Release 1.1 was re-cut on cb74d97.

In one clean clone, ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran
from the RTL in 90 minutes and wrote the same routed DEF (MD5
325056b6...). Both configurations gave SIGNOFF PASS with 29 checks and the
figures of 8740127 to the last digit (setup +0.025532 ns under ``rdc_929``
and +0.042467 ns under ``rdc``, hold +0.007392 ns, 87.081 and 85.383 mW),
and every own check passed with its bad-input run failing. In a second
clean clone, ``make gds THREADS=8`` wrote the same routed DEF in 3.7
minutes, and ``make -k -j2 THREADS=3 handoff handoff-checks`` then ran in
68 minutes and exited 0 with the figures of 8740127.

Release runs of daf67a7
~~~~~~~~~~~~~~~~~~~~~~~

A reading of the constraints after cb74d97 found that the flow's
multicycle on ``scan_en`` claimed, as its proof, that the shift mode times
the same paths in one 10 ns cycle, while the shift SDC held ``scan_en`` at 1,
so no mode timed them. Commit 3fd3c43 leaves ``scan_en`` free in shift, sets
the functional test pins ahead of the port budgets, and adds the ``P / 62``
half-cycle loss to the hold uncertainty between opposite edges as well.
``signoff run signoff/rdc_929.toml --only`` with the timing checks and
crossings, on the release layout, passed at once::

   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   figures: period_ns=1.076 setup_slack_ns=0.025532 hold_slack_ns=0.007392 timed_endpoints=39523 exceptions=3 excepted_endpoints=0

The worst shift setup is now the path from ``scan_en`` itself::

   setup/shift/SS | 1.476 ns (at least 0), scan_en to u_retry_buffer.u_sram_2.wdata_q[44]$_DFF_N_/SE

The layout scripts also moved the place-and-route program's own options
into procedures under ``tools/`` (commits 5177264 and 9e37883). ``make gds
THREADS=8`` after both changes wrote the routed DEF of 7ff8251 again, byte
for byte, with the same synthesized netlist.

The first release run of these changes, on commit d895155, failed its
record under ``rdc_929``, since the record still held the figures of the
older shift mode::

   FAIL  record       16 of 18 items passed, 0 s
           fail exceptions: 3, recorded as 4 (within 0.02)
           fail timed_endpoints: 39523, recorded as 32106 (within 642)
   SIGNOFF FAIL rdc_929 (not signed off): 28 passed; failed: record; ...

We stopped that run and renewed the rows of both configurations with
``signoff run ... --only timing,power --record`` on the same layout (commit
daf67a7). That also brought the power, setup and hold rows, which had been
written on the kit's ten-level extraction, to the seven-level rules: 87.081
and 85.383 mW, setup +0.025532 and +0.042467 ns, hold +0.007392 ns.

Release 1.1 was then cut on daf67a7. In one clean clone, ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` ran from the RTL in 86 minutes and
wrote the routed DEF of 7ff8251 (MD5 325056b6...). Both configurations
passed::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdc_929: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  =====================  =====================
figure                          rdc_929 (1.076 ns)     rdc (1.111 ns)
==============================  =====================  =====================
setup at SS, func               +25.532 ps             +42.467 ps
setup at SS, shift              +1.476 ns              +1.476 ns
hold at FF, func and shift      +7.392 ps              +7.392 ps
port skew at SS                 40.4 ps                40.4 ps
clock-pin slew at TT            21.96 ps               21.96 ps
static drop, VDD / VSS          2.91% / 2.40%          2.84% / 2.34%
power at TT, SRAM share         87.08 mW, 53.04 mW     85.38 mW, 52.41 mW
timed ends, exceptions          39,523, 3              39,523, 3
placed cells                    56,838                 56,838
lines, branches                 99.6%, 99.4%           99.6%, 99.4%
==============================  =====================  =====================

The own checks in the same call, with ``make clock-tree`` on the run's
parasitics::

   SS reg_clk: 139 sinks (0 SRAM), insertion min 272.6 max 275.9 mean 274.7 ps, skew 3.2 ps
   SS core_clk: 7286 sinks (8 SRAM), insertion min 252.4 max 315.4 mean 272.4 ps, skew 63.0 ps
   SS core_clk: SRAM clock pins min 279.6 max 295.9 ps
   TT reg_clk: 139 sinks (0 SRAM), insertion min 210.6 max 213.5 mean 212.1 ps, skew 2.9 ps
   TT core_clk: 7286 sinks (8 SRAM), insertion min 196.5 max 252.0 mean 217.6 ps, skew 55.5 ps
   TT core_clk: SRAM clock pins min 225.5 max 240.3 ps
   FF reg_clk: 139 sinks (0 SRAM), insertion min 178.0 max 180.8 mean 179.3 ps, skew 2.8 ps
   FF core_clk: 7286 sinks (8 SRAM), insertion min 166.5 max 219.7 mean 188.3 ps, skew 53.2 ps
   FF core_clk: SRAM clock pins min 196.1 max 210.6 ps

SLVT 20.5%, M7 28.3% (28.4% in the worst window), M6 13.8% (15.6%), loop 10 register stages, utilization 56.8%, the four-state
power-up, the scan chain trace and shift through all eight chains, the LMS
reset proof and no shape on a removed layer, each with its bad-input run
failing. The placed netlist proved equal to the RTL, the XNOR fault gave a
difference, and the x fault ended on its budget without a pass, its cause
not shown.

In a second clean clone, ``make gds THREADS=8`` wrote the same routed DEF,
and ``make -k -j2 THREADS=3 handoff handoff-checks`` then ran in 58 minutes
and exited 0. The three hand-off SPEFs equal those of the sign-off run
below their headers, the twelve stand-alone SDCs give the project's slacks
to 0.001 ps (the shift cases now carry 16 figures each, with the paths from
``scan_en``), the six timing models lie within 1.30 ps of flat timing at
0 ps and 5 fF, and the four bad-input runs failed as they must.

Runs of 0ba821c
~~~~~~~~~~~~~~~

Commit 33c4648 moved the declaration of ``frequency_q`` ahead of its first
use, and synthesis wrote the release's netlist byte for byte. On commit
0ba821c, in a clean clone beside the locked limits, ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` ran from the RTL in 67 minutes and wrote
the routed DEF of 7ff8251 (MD5 325056b6...) again. Both configurations
passed with the figures of the release runs::

   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=87.081 period_ns=1.076 setup_slack_ns=0.025532 hold_slack_ns=0.007392 timed_endpoints=39523 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS rdc_929: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=85.383 period_ns=1.111 setup_slack_ns=0.042467 hold_slack_ns=0.007392 timed_endpoints=39523 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks gave the figures of the release run and failed on their bad
inputs. The x fault ended on its budget as before, and its diagnosis listed
``axi_rresp[0]`` parting on an open net of the reference alone, which the
x-fault target now requires (tools README, section "Equivalence check").
``make -k -j2 THREADS=3 handoff handoff-checks`` then ran in the same clone
in 49 minutes and passed as in the release run: the SPEFs equal sign-off's,
the twelve SDC cases agree to 0.001 ps, the models lie within 1.30 ps
(``axi_awaddr[8]``, setup), and the four bad inputs failed.

Runs of 4725a76
~~~~~~~~~~~~~~~

Commit 4725a76 changes only the hand-off's SDC writer, SDC check and reports
(run record "Hand-off views", section "Reference registers of the shift
SDCs"). On a new machine, in a clean clone of that commit beside the locked
limits, ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran from the RTL
in 73 minutes, wrote the release's routed DEF again (MD5 325056b6...) and
exited 0. Both configurations passed with the figures of the release runs::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=87.081 period_ns=1.076 setup_slack_ns=0.025532 hold_slack_ns=0.007392 timed_endpoints=39523 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS rdc_929: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=85.383 period_ns=1.111 setup_slack_ns=0.042467 hold_slack_ns=0.007392 timed_endpoints=39523 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of the same call passed, and each failed on its bad input:
``core_clk`` insertion 315.4, 252.0 and 219.7 ps at SS, TT and FF and
``reg_clk`` 275.9 ps at SS, skew over registers and SRAM clock pins 63.0,
55.5 and 53.2 ps, SLVT 20.5%, M7 28.3% (28.4% in the worst window), M6 13.8%
(15.6%), loop 10 register stages, scan shift through all eight chains with
0 wrong bits, no unknown control output after reset, the LMS reset proof,
and no shape on a removed layer. The placed netlist proved equal to the RTL,
and the x fault ended on its budget with the planted ``axi_rresp[0]`` named
in its diagnosis (``{"open net 8538":1}``), as the target requires.

The 1.111 ns build
~~~~~~~~~~~~~~~~~~

After the release runs, ``make gds GRADE=rdc THREADS=8`` built the layout of
the 1.111 ns grade alone, from the same RTL, floorplan and flow, into
``build/rdc`` (the ECO stage inserted 69 hold buffers), and
``signoff run signoff/rdc.toml -D layout=build/rdc --only slack,electrical``
passed on it::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=1.111 setup_slack_ns=0.028124 hold_slack_ns=0.004195
   SIGNOFF PARTIAL rdc (not signed off): 2 passed; not run: lock, design, ...

So the grade stays buildable. A whole sign-off of this build under ``rdc``
then passed every check but the record, which compared its figures with the
rows of the 1.076 ns layout::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rdc-alone: ...

That run already named the layout ``rdc-alone``. ``signoff/rdc.toml`` now
takes its name from a variant, empty for the release layout, and make passes
``-D variant=-alone`` for ``GRADE=rdc``, so this layout's figures have rows of
their own. ``make signoff GRADE=rdc SIGNOFF_FLAGS=--record THREADS=8`` on
the same build, with the change of commit 98dd975 in place, gave::

   SIGNOFF PASS rdc-alone: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=51674 ... power_mw=85.439 period_ns=1.111 setup_slack_ns=0.028124 hold_slack_ns=0.004195

Its own checks passed and failed on their bad inputs: insertion 328.6 ps on
``core_clk`` and 270.3 ps on ``reg_clk`` at SS, skew 70.7, 59.2 and 53.3 ps
at SS, TT and FF, SLVT 16.9%, M7 28.3% (28.4% in the worst window), M6 13.8%
(15.6%), loop 10 register stages, utilization 56.7%, scan shift through all
eight chains, no unknown control output after reset, no shape on a removed
layer. The placed netlist proved equal to the RTL, the XNOR fault gave a
difference, and the x fault ended without a pass, its cause not shown.

After commit 48df40c named the stack's extraction rules, ``make signoff
GRADE=rdc SIGNOFF_FLAGS=--record THREADS=8`` ran again on the same build at
commit 8740127 and renewed the rows of ``rdc-alone``::

   SIGNOFF PASS rdc-alone: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=51674 ... power_mw=85.682 period_ns=1.111 setup_slack_ns=0.02873 hold_slack_ns=0.004598

The clock-tree check of that call read the parasitics of an older
``--only`` run of the build, which it found first, so we removed that folder
and ran ``make clock-tree GRADE=rdc`` again on sign-off's new extraction:
insertion 330.3 ps on ``core_clk`` and 271.4 ps on ``reg_clk`` at SS, skew
71.1, 59.7 and 53.8 ps at SS, TT and FF. Commit c29712e has the check take
the newest sign-off run of the same layout, and with a stale folder put back
under a name that sorts last it read ``full_rdc`` and gave the same figures. The other own checks gave the
figures above again, and the equivalence runs the same exits.


After the release runs of daf67a7, ``make gds GRADE=rdc THREADS=8`` in a
clean clone of that commit wrote the DEF of this build again (MD5
797eaf2f...), and ``signoff run signoff/rdc.toml -D layout=build/rdc -D
variant=-alone --only timing,power --record`` renewed the two rows that the
shift mode's free ``scan_en`` moved. Every check that it ran passed::

   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   figures: power_mw=85.682 period_ns=1.111 setup_slack_ns=0.02873 hold_slack_ns=0.004598 timed_endpoints=39523 exceptions=3 excepted_endpoints=0


Closure and release
-------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ee696a8 in a clean clone
beside the locked limits, so the lock check compared the project's limits
with the locked copy, with the goals of the frozen outline and the 12-cycle
loop. The RTL is that of R17 (no x in the retry buffer's unpack read or the
zero-phase half select), and the flow repairs hold to 12 ps in routing and in
the ECO stage. It took 28 minutes for the sign-off run on eight threads, with
the flow before it and the own checks after it. Excerpts of the report::

   PASS  lock         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS rdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS 0.031815 ns (at least 0), u_final_vd.g_acs[14].u_acs.path_metric[1]$_SDFF_PP0_/QN to u_final_vd.g_acs[15].u_acs.margin[0]$_SDFF_PP0_/D
   hold/func/FF 0.013266 ns (at least 0), u_lms.y1_delay[4][5]$_DFF_P_/QN to u_lms.y1_delay[5][6]$_DFF_P_/SI
   port_skew/func/SS/core_clk 0.032543 ns (at most 0.05555); 0 of 59 port registers over
   drop/VDD 2.7129 % (at most 3), 19 mV at rebuffer3283 (155.628, 59.67)
   drop/VSS 2.1046 % (at most 3), 14.7 mV at u_retry_buffer.pair_data_q[283]$_DFFE_PP_ (192.321, 81)
   goals: 12 (at most 12) loop latency, 36579 (at most 36579) die area

==========================  ==============  ==============  ==============
figure                      75f52be         e9ea18d         ee696a8
==========================  ==============  ==============  ==============
setup at SS, func           +13.8 ps        +31.8 ps        +31.8 ps
hold at FF                  +6.3 ps         +8.6 ps         +13.3 ps
drop on VDD, VSS            2.77%, 2.26%    2.71%, 2.10%    2.71%, 2.10%
power at TT, workload       84.6 mW         83.4 mW         83.6 mW
synthesized cells           53,861          53,488          53,488
placed cells                58,123          58,456          59,941
utilization                 56.6%           56.4%           56.7%
clock skew (sign-off)       46.1 ps         51.1 ps         51.1 ps
port registers from mean    20.6 ps         32.5 ps         32.5 ps
==========================  ==============  ==============  ==============

The own checks of the same ``make signoff`` passed with their bad-input runs:
core_clk insertion 304.4, 245.7 and 216.0 ps at SS, TT and FF, reg_clk 273.7
ps at SS, skew over registers and SRAM clock pins 52.2, 44.8 and 42.6 ps,
SLVT 6.6% of instances, grid share M6 13.8% (worst window 15.5%) and M7 27.5%
(28.1%), loop latency 10 register stages, utilization 56.7%, four-state
power-up, scan shift through all eight chains, the LMS reset proof, the
unpack-slot assertion on its fault, no shape on a removed layer, and the
equivalence of the placed netlist with its XNOR fault. The one exception was
the x fault of the equivalence, whose 300 s budget ran out under the load of
the run with the differing output found but not yet traced to the x; commit
b6f5ccb gave it 600 s and takes a found difference as the evidence (the
tools README, section "Equivalence check"), and ``make equivalence-x-fault`` then passed on the same
build.

Release run
~~~~~~~~~~~

``signoff run signoff/rdc.toml --release`` ran on commit 2d686e0, which
records the run above, in the same clone with its build (the commits between
change no input of the build)::

   PASS  lock         2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run of e9ea18d passed sign-off too, and recorded; its own check of the
x fault ran out of budget under the load of the run (run record "Post-route
ECO stage" and the tools notes), and its hold at FF stayed under 10 ps, which
led to the ECO stage's margin. The worst setup path is now the final
detector's add-compare-select, since the changed RTL synthesized differently
(run record "Worst paths by class").

After the review cases
----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 75f52be in a clean
clone, from the RTL to the GDS, every sign-off check and the project's own
checks, in about 35 minutes on eight threads. It recorded
``runs/signoff.csv``. The RTL is that of the review cases R13 to R16 (gate
qualification, replay adaptation, AXI readies in core reset), and the flow's
SDC no longer puts ``scan_in`` under the shift multicycle (run record "Gate,
replay and core-reset rules"). As before, the clone had no locked limits beside
it, so the lock check printed N/A. Excerpts of the report::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: 80184 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PASS rdc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS 0.013813 ns (at least 0), scan_in[4] to u_retry_buffer.u_sram_2.wdata_q[17]$_DFF_N_/SI
   hold/func/FF 0.006261 ns (at least 0), u_retry_buffer.u_sram_4.wdata_q[55]$_DFF_N_/QN to ...wdata_q[50]$_DFF_N_/SI
   port_skew/func/SS/core_clk 0.02064 ns (at most 0.05555); 0 of 58 port registers over
   drop/VDD 2.7677 % (at most 3), 19.4 mV at clkbuf_1_1_0_clock_tap_4_out (238.464, 76.95)
   drop/VSS 2.263 % (at most 3), 15.8 mV at clkbuf_leaf_33_clock_tap_3_out (192.564, 78.3)

==========================  ==============  ==============
figure                      f436efa         75f52be
==========================  ==============  ==============
setup at SS, func           +27.5 ps        +13.8 ps
hold at FF                  +5.9 ps         +6.3 ps
drop on VDD, VSS            2.96%, 2.28%    2.77%, 2.26%
power at TT, workload       83.5 mW         84.6 mW
synthesized cells           52,783          53,861
placed cells                56,825          58,123
utilization                 55.9%           56.6%
clock skew (sign-off)       54.6 ps         46.1 ps
port registers from mean    28.3 ps         20.6 ps
==========================  ==============  ==============

The worst setup path is now the one from the record above, a scan input into
the first flop of its chain, a falling-edge SRAM input flop, which the flow
times as sign-off does since the change. It met by 13.8 ps. The new
``core_rst_hold`` flop takes ``rst_n`` on the register clock, and the port
registers of ``rst_n`` stay within the limit (0 of 137 on ``reg_clk`` over).
The drop on VDD fell to 2.77% with a different placement, although the power
rose by 1.1 mW.

Own checks of the same run: core_clk insertion 303.4 ps at SS, 241.3 at TT
and 209.2 at FF (latest register or SRAM pin), reg_clk 280.0 ps at SS, skew
over registers and SRAM clock pins 49.7, 37.6 and 32.1 ps, SLVT 16.5% of
instances, grid share M6 13.8% (worst window 15.5%) and M7 27.5% (28.1%),
loop latency 10 register stages, utilization 56.6%, four-state power-up and
scan shift through all eight chains pass, no shape on a removed layer. Each
check failed on its bad input, as it must.

At RTL freeze
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit f436efa in a clean
clone, from the RTL to the GDS and then every sign-off check, in 31 minutes on
eight threads. It recorded ``runs/signoff.csv``. The clone had no locked
limits beside it, so the lock check printed N/A there. Every later release
run ran beside the locked limits and printed ``PASS  lock``. Excerpts of the report::

   PASS  bench        12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: 80439 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS rdc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   drop/VDD: 2.9591 % (at most 3), 20.7 mV at clkbuf_3_5__f_clock_tap_2_out (154.278, 75.87)
   drop/VSS: 2.2751 % (at most 3), 15.9 mV at u_retry_buffer.u_sram_4.wdata_q[17]$_DFF_N_ (192.591, 90.18)
   all      100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Two runs came before it. On commit b75fccd, at the outline of the estimate,
the same run passed with 51.0 ps of setup slack and 2.89% of drop. On the
frozen outline (commit f1bf9f0) electrical failed on one port,
``axi_araddr[3]``, whose input buffer the timing repair had removed; the clock
tree stage now holds every port's buffer, and that run was stopped.

The drop on VDD is the figure with the least margin. It rose from 2.89% to
2.96% with the larger core, in the channels between the SRAM pairs, where the
retry buffer's clock gates and their trees sit. The SRAMs take 52 mW of the
83 mW.

Against the hand calculation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's calculation per SRAM column, at the plan's 57 mW, put the
peak at 1.3% on M7 and the dense M5 over the SRAMs, and about 1.8% with the
rails and vias. Sign-off's 2.96% comes at 83 mW, with each SRAM at its
Liberty's own power plus 4 mW, and it peaks in the channels between the pairs
rather than over the macros, where the calculation assumed no logic. Scaled
to 57 mW, the measured peak would be about 2.0%, near the calculation. The
calculation did not foresee the channel's clock load, which the wider M5
straps now carry.
