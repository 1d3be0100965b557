Hand-off views
==============

``make handoff`` writes the views that chip integration takes from the routed
database into ``build/rdc_929/handoff``, and ``make handoff-checks`` checks
them. Every view is meant to be usable with the hand-off folder and the
installed ASAP7 kit alone. The figures of the first sections come from the
routed layout of a whole flow run of commit f6672be (58,131 instances in the
hand-off netlist, taps and fillers left out), and those of the section
"Release layout" from the release layout of commit ee696a8. The later
sections use the 1.076 ns release layout (the routed DEF of commit 7ff8251),
and each names its run. Make ran on four threads a session, two sessions at
a time::

    make -k -j2 THREADS=4 handoff handoff-checks

A whole call takes about 18 minutes. On the layout of f6672be the timing
models were also written a second time, into a copy of the hand-off folder,
with the router's timing of inputs that switch together turned off (see
Timing models); that setting is now part of the tools' settings.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rdc.v``
     - netlist without taps and fillers
   * - ``rdc_SS.spef``, ``_TT``, ``_FF``
     - parasitics of the routed wires, one set of extraction rules (the stack's since commit 48df40c)
   * - ``rdc_func_SS.sdc`` ... ``rdc_shift_FF.sdc``
     - stand-alone SDC for each mode and corner
   * - ``rdc_SS.lib``, ``_TT``, ``_FF``
     - timing model, one corner a session
   * - ``rdc.lef``
     - abstract with pins, M7 supply pins and obstructions on M1 to M7
   * - ``rdc.gds``
     - copy of the final GDS, checked for removed layers
   * - ``stack/stack.py``, ``stack/README.rst``
     - the script that derives the seven-metal platform, with its note
   * - ``reports/rdc_MODE_CORNER.rpt``
     - timing reports of the hand-off netlist and parasitics

The GDS copy passed the removed-layer check in the hand-off folder::

    PASS: no shape on V7 75/0, M8 80/0, M8.LABEL 80/2, M8.PIN 80/251, V8 85/0, M9 90/0, M9.LABEL 90/2, M9.PIN 90/251

Stand-alone SDCs
----------------

The project's SDCs take their port budgets from ``at_mean_arrival``, a
procedure of the sign-off program that picks the register clock pin nearest
the mean clock arrival.
``flow/handoff_sdc.tcl`` reads the project's SDC as sign-off does, in
openroad with the tree built, one corner a session, and writes the SDC again
with the sourced file in place and each budget's reference pin as a plain
``-reference_pin [get_pins {...}]``. The pick depends on the corner, so each
mode has one file a corner. The clock arrival at the pin is given in the
file's head.

======  =========  ==========================================  ===============
mode    corner     core_clk reference pin                      late arrival
======  =========  ==========================================  ===============
func    SS         ``u_final_vd.second_metric[181]``           245.0 ps
func    TT         ``u_retry_buffer.read_select1_q[7]``        190.4 ps
func    FF         ``u_lms.y1_delay[2][1]``                    161.6 ps
shift   SS         ``u_retry_buffer.pair_data_q[117]``         244.8 ps
======  =========  ==========================================  ===============

``reg_clk`` counts from ``u_regs.axi_rdata[30]``, ``[13]`` and ``[23]`` at
SS, TT and FF. One file for all corners would not give sign-off's slacks:
the SS file timed at FF moves the worst core_clk setup slack from 54.02 to
55.68 ps and the ADC hold slack from 9.92 to 8.54 ps.

``make check-handoff-sdc`` times each stand-alone SDC in sta with the
hand-off netlist, SPEF and the kit's Liberty only, and the project's SDC in
openroad with the platform LEFs, on the same netlist and SPEF. The worst
setup and hold slack of every clock and of every port interface must agree
to 0.001 ps. All six cases passed (18 slacks each in func, 16 in shift).

======  ======  ===========================  ===========================
mode    corner  setup core_clk / reg_clk     hold core_clk / reg_clk
======  ======  ===========================  ===========================
func    SS      11.3322 / 484.4888           23.1765 / 34.2903
func    TT      35.6184 / 543.5533           12.5683 / 18.6693
func    FF      54.0222 / 575.8828           6.4936 / 10.7303
shift   SS      1856.0213                    23.1766
shift   TT      1879.7579                    12.5686
shift   FF      1898.2098                    6.4935
======  ======  ===========================  ===========================

Worst slack in ps, the same from both SDCs in every case.

``make check-handoff-sdc-fault`` gives the ``scan_in`` budget of the func SS
file 410 ps in place of 400, and failed as it must::

    FAIL: SS setup core_clk: 11.3322 against 1.3322 ps
    FAIL: SS setup scan_in ports: 11.3322 against 1.3322 ps

The picks hold for the hand-off SPEF. With sign-off's own parasitics of the
same layout the procedure picks ``u_final_vd.reliability[5][32]`` and
``u_regs.axi_rdata[18]`` at SS, so the stand-alone files match sign-off
exactly only on the hand-off SPEF.

Timing models
-------------

The model of each corner is written by the place-and-route program from the
stand-alone func SDC of that corner without driving cells.
``make check-handoff-lib`` sets every port delay to 0 against ``core_clk``
and compares the slack of each port, data edge and check in two sta
sessions: the flat hand-off netlist with its SPEF, and a wrapper whose one
instance is the model. The slack difference is the difference of the
setup or hold constraint at an input and of the clock-to-output delay at an
output. It is judged at the SDC's conditions (ideal input slew, clock
included, and 5 fF on outputs) with a tolerance of 1.5 ps, and shown at
40 ps of input slew.

The tolerance covers the model's rounding to 0.01 ps, the clock-to-output
delays at 5 fF, which lie between the pin's own load and the next table point
and differ by up to 0.6 ps, and the remaining differences of the two delay
calculators, which reach 1.1 ps on AXI address inputs. It is 0.14% of the
period and a sixth of the 10 ps hold uncertainty.

With the router's timer at its default, the models failed at every corner.
Every failing arc was an AXI input, where the model's constraints were larger
than the flat ones. The router's timer counts inputs of one gate that carry
one signal as switching together, which sign-off's timer does not, and the
AXI address and data decode has such gates. The tools' settings file for the
models now turns that off (the tools README, section "Hand-off timing
models"), and all three models pass:

=======  ===================  ===================  ===================  ===================
corner   setup constraint     hold constraint      clock to output,     clock to output,
                                                   late                 early
=======  ===================  ===================  ===================  ===================
SS       +1.06 (+16.10)       -0.14 (+20.94)       +0.59 (+0.59)        -0.40 (-0.40)
TT       +0.78 (+11.76)       -0.10 (+14.28)       +0.41 (+0.41)        -0.32 (-0.32)
FF       +0.84 (+8.97)        -0.08 (+10.58)       +0.37 (+0.37)        -0.26 (-0.26)
=======  ===================  ===================  ===================  ===================

Largest model minus flat difference in ps over 152 input and 144 output
arcs, with inputs that carry one signal timed separately and, in brackets,
at the timer's default. No port path touches an SRAM, so no arc is an
estimate.

At 40 ps of input slew the two part further. With inputs that carry one
signal timed separately, at SS the model's late clock-to-output is up to
8.6 ps early, its setup constraints up to 9.1 ps small and its hold
constraints up to 10.0 ps large (6.1, 7.6 and 8.3 ps at TT, 4.5, 6.1 and
6.7 ps at FF). The model therefore
follows a slew at ``clk`` less than the flat timing does, and is optimistic
for setup there. This point is not judged.

``make check-handoff-lib-fault`` makes the setup arc of ``adc_read_gate`` in
the SS model 20 ps longer, and failed on that arc as it must. With inputs
that carry one signal timed separately it was the only failure::

    FAIL: 0ps/5fF adc_read_gate rise setup constraint: model +19.91 ps from flat

Abstract LEF
------------

``flow/handoff_lef.py`` writes the abstract from the pin shapes of the routed
database. The outline is 268.272 x 136.35 um. Every signal pin stays on its
edge and layer as placed, VDD and VSS are the M7 pins at both ends of the
chip straps, and M1 to M7 are obstructed everywhere else, 0.072 um clear of
the pins on M4, M5 and M7 (the widest spacing of those layers)::

    edge   layer kind   shapes
    east   M4    signal     13
    north  M5    signal    107
    north  M7    supply    103
    south  M5    signal     18
    south  M7    supply    103
    west   M4    signal     30

      PIN axi_araddr[0]
        DIRECTION INPUT ;
        USE SIGNAL ;
        PORT
          LAYER M5 ;
            RECT 79.296 136.266 79.32 136.35 ;
        END
      END axi_araddr[0]
      ...
      PIN clk
        DIRECTION INPUT ;
        USE SIGNAL ;
        PORT
          LAYER M4 ;
            RECT 0 4.128 0.084 4.152 ;
        END
      END clk
      ...
      PIN VDD
        DIRECTION INOUT ;
        USE POWER ;
        PORT
          LAYER M7 ;
            RECT 5.696 0 6.24 1 ;
        END
      ...
      OBS
        LAYER M1 ;
          RECT 0 0 268.272 136.35 ;

OpenROAD reads it back as one block of 170 pins. The writer refused a copy
of the pin list with ``adc_read_gate`` moved 0.5 um into the block.

Reports
-------

Each report holds the worst slack of every clock and port interface, the
clock latency and skew with each SRAM clock pin, the slew and capacitance
limits and the largest fanouts, and the worst setup and hold path of each
clock and interface. From the func reports (ps):

======  ========  ========  ==============================  ==================
corner  setup     hold      core_clk latency late           SRAM clock pins,
        core_clk  core_clk  min / mean / max, skew          late
======  ========  ========  ==============================  ==================
SS      11.3      23.2      220.9 / 244.9 / 278.3, 57.4     241.0 to 256.0
TT      35.6      12.6      170.3 / 190.7 / 211.7, 41.4     189.4 to 199.8
FF      54.0      6.5       142.9 / 161.6 / 177.6, 34.8     160.0 to 170.7
======  ========  ========  ==============================  ==================

::

    reg_clk: 139 registers, latency early min 230.2, late min 270.6 mean 271.4 max 272.2
    limit violations: none
    _086132_/B3                           320.0  252.3   67.7 (MET)
    _091761_/Y                             23.0    8.9   14.1 (MET)
    nets by fanout: 32696 with 0 or 1, 28458 with 2 to 8, 3108 with 9 to 32, 117 above 32

Until commit 3d0a5f9 the shift reports timed 6,996 registers. The other
429, such as ``u_clock_reset.axi_port_q``, sit behind clock gates that
``test_mode`` holds open, which pass no clock edge in OpenSTA. Those shift
reports also showed no path to the PHY ports or to and from the AXI ports.
The section "Shift reports over every register" gives the reports since
that commit.

Release layout
--------------

``make -k -j2 THREADS=4 handoff handoff-checks`` ran again in the clean clone
of commit ee696a8, on the layout of its whole sign-off run, with the timer
settings of the tools in place. Every view was written and every check
passed, and both bad-input runs failed as they must::

    PASS: no shape on V7 75/0, M8 80/0, M8.LABEL 80/2, M8.PIN 80/251, V8 85/0, M9 90/0, M9.LABEL 90/2, M9.PIN 90/251
    PASS: 18 slacks equal within 0.001 ps        (func, SS, TT and FF)
    PASS: 16 slacks equal within 0.001 ps        (shift, SS, TT and FF)
    FAIL: SS setup scan_in ports: 29.3349 against 19.3349 ps        (SDC fault)
    PASS: every arc at 0ps/5fF within 1.5 ps of flat timing        (SS, TT and FF)
    FAIL: 0ps/5fF adc_read_gate rise setup constraint: model +19.93 ps from flat        (model fault)

=======  ===================  ===================  ===================  ===================
corner   setup constraint     hold constraint      clock to output,     clock to output,
                                                   late                 early
=======  ===================  ===================  ===================  ===================
SS       +1.39                +0.11                +0.64                -0.41
TT       +0.95                -0.09                +0.42                -0.32
FF       +1.01                +0.08                +0.33                -0.08
=======  ===================  ===================  ===================  ===================

The worst setup slack of ``core_clk`` at SS on the hand-off SPEF is 25.8 ps,
against 31.8 ps from sign-off's own extraction of the same layout; the two
extractions differ, and the stand-alone SDCs are checked on the hand-off
SPEF, with which they are delivered.

Grade of 1.076 ns
-----------------

In the clean clone of commit f4012e3, ``make -k -j2 THREADS=4 handoff
handoff-checks`` stopped on the first view of the grade: the period's
comment in the timing SDC named the grade variable, and
``flow/handoff_sdc.tcl`` refuses any line that still names it::

    Error: handoff_sdc.tcl, 86 line left with the grade variable: # configuration, which the flow and sign-off give in RDC_GRADE.

With that comment reworded (commit c5a3229), the SDCs were written, and the
check of the timing models then stopped on its own clock-only SDC, which had
dropped ``set core_period`` and ``set half_cycle_loss``::

    Error: port_constraints_model_SS.sdc, 1 can't read "core_period": no such variable

Commit 975ba4a keeps those two variables. Its build (``make gds`` on eight
threads, which wrote the same routed DEF as the clone of f4012e3, then the
same make call) wrote every view, and every check passed; both bad-input
runs failed as they must::

    PASS: no shape on V7 75/0, M8 80/0, M8.LABEL 80/2, M8.PIN 80/251, V8 85/0, M9 90/0, M9.LABEL 90/2, M9.PIN 90/251
    PASS: 18 slacks equal within 0.001 ps        (func, SS, TT and FF)
    PASS: 16 slacks equal within 0.001 ps        (shift, SS, TT and FF)
    FAIL: SS setup scan_in ports: 14.7449 against 4.7449 ps        (SDC fault)
    PASS: every arc at 0ps/5fF within 1.5 ps of flat timing        (SS, TT and FF)
    FAIL: 0ps/5fF adc_read_gate rise setup constraint: model +19.94 ps from flat        (model fault)

Each SDC carries the period as a number (``set core_period 1076``) and the
half-cycle uncertainty of the constraints. Reference pins and worst slacks
on the hand-off netlist and SPEF (ps):

======  =========================================  ========  ==============  ========  ========
corner  core_clk reference pin                     arrival   reg_clk         setup     hold
                                                   late      arrival late    core_clk  core_clk
======  =========================================  ========  ==============  ========  ========
SS      ``u_final_vd.branch_metric[15][5]``        249.4     267.6           14.74     31.04
TT      ``u_final_vd.first_metric[303]``           193.4     202.7           33.06     19.89
FF      ``u_final_vd.g_acs[8].u_acs.winner[0]``    163.5     169.2           45.84     12.04
======  =========================================  ========  ==============  ========  ========

The worst setup slack of ``core_clk`` at SS on the hand-off SPEF, 14.7 ps,
lies 10.9 ps under the 25.6 ps of sign-off's own extraction of the same
layout, and the FF hold slack, 12.0 ps, 4.6 ps over sign-off's 7.4 ps: as at
release 1.0, the two extractions differ. Shift mode: setup 1,894.4 ps and
hold 32.5 ps at SS.

The timing models of the grade, model minus flat in ps over 152 input and
144 output arcs at the judged point (0 ps input slew, 5 fF):

=======  ===================  ===================  ===================  ===================
corner   setup constraint     hold constraint      clock to output,     clock to output,
                                                   late                 early
=======  ===================  ===================  ===================  ===================
SS       +1.22                -0.08                +0.70                -0.33
TT       +0.95                -0.11                +0.50                -0.26
FF       +0.93                +0.10                +0.38                -0.26
=======  ===================  ===================  ===================  ===================

At 40 ps of input slew the SS model's setup constraints read up to 9.2 ps
small, its hold constraints up to 10.1 ps large and its late clock to
output up to 9.0 ps early, as at 1.111 ns; this point is not judged. Each
model is written in a session with one corner loaded, from an SDC without
driving cells.

The release run of commit 74a743d, in a clean clone (``make -k -j2
THREADS=4 handoff handoff-checks`` after its ``make signoff``), gave every
figure of this section again, the same to the last digit, and exit 0.

Both grades and sign-off's parasitics
-------------------------------------

Two gaps were left at commit 74a743d. The views were written for the
1.076 ns grade only, though the release layout is signed off under both
grades, and the hand-off SPEF came from the router's own extraction, which
read the worst setup at SS 10.9 ps under sign-off's and the hold at FF
4.6 ps over it. On the release layout the three extractions held, summed
over every net (SS file, pF):

=====================================================  ==========
extraction                                             wire cap
=====================================================  ==========
router, stack's cut rules (hand-off SPEF until now)    86.48
OpenRCX, stack's cut rules                             80.43
OpenRCX, kit's rules (sign-off's ``parasitics/``)      77.07
=====================================================  ==========

OpenRCX with the kit's rules, run on the routed DEF, wrote sign-off's SPEF
again, equal below the header line that holds the date. The per-net
capacitance of the cut rules over the kit's has a median of 1.047 (1.000 at
the tenth percentile, 1.160 at the ninetieth). The stack script's cut,
applied at other levels to the kit's ten-level rules, gave 78.50 pF when cut
to nine levels (the pad layer alone removed) and 79.15 pF at eight, so each
level taken off adds capacitance, M8 and M9 no more than the pad layer.
We first took that for an extractor that treats the top level of its rules
as a plane over wires with nothing above them. The section "Extraction rules
of the cut stack" below shows that it is not. Commit db54c6f takes the
hand-off SPEF from OpenRCX with the kit's rules, and writes the SDCs, models
and reports of each grade into a subfolder named after it. On this machine's
build of the release layout (the routed DEF of 7ff8251, MD5 325056b6...),
``make -k -j2 THREADS=3 handoff handoff-checks`` wrote every view and exited
0. The three SPEFs equal sign-off's SPEFs of the release run below the date.
All twelve SDC cases passed and both SDC faults failed as they must::

    PASS: 18 slacks equal within 0.001 ps        (func, SS, TT and FF, each grade)
    PASS: 16 slacks equal within 0.001 ps        (shift, SS, TT and FF, each grade)
    FAIL: SS setup scan_in ports: 25.6443 against 15.6443 ps        (rdc_929 SDC fault)
    FAIL: SS setup scan_in ports: 42.5798 against 32.5798 ps        (rdc SDC fault)
    PASS: every arc at 0ps/5fF within 1.5 ps of flat timing        (SS, TT and FF, each grade)
    FAIL: 0ps/5fF adc_read_gate rise setup constraint: model +20.04 ps from flat        (model fault, each grade)

Worst slacks of ``core_clk`` and ``reg_clk`` on the hand-off netlist and
SPEF (ps). The hold figures do not depend on the grade:

=======  ===============  ===============  ==============  ==============  ================
corner   setup core_clk,  setup core_clk,  setup reg_clk,  setup reg_clk,  hold core_clk
         rdc_929          rdc              rdc_929         rdc
=======  ===============  ===============  ==============  ==============  ================
SS       25.64            42.58            437.20          472.20          28.19
TT       40.28            57.22            491.03          526.03          17.44
FF       51.67            68.61            521.41          556.41          7.42
=======  ===============  ===============  ==============  ==============  ================

These are sign-off's figures of the release runs: setup +25.6 ps under
``rdc_929`` and +42.6 ps under ``rdc`` at SS, hold +28.2 ps at SS and
+7.4 ps at FF. With the new parasitics the budgets count from other
registers: ``u_retry_buffer.u_sram_3.wdata_q[109]`` (a falling-edge SRAM
input flop), ``u_final_vd.decision[9][6]`` and
``u_final_vd.reliability[15][32]`` on ``core_clk`` at SS, TT and FF, the same
in both grades.

The models of the two grades are the same file but for the library name
(``rdc_929_SS`` against ``rdc_SS``): the model holds the block's arcs from
its ports to its registers and back, and none of them depends on the
period. Model minus flat timing at the judged point, the same for both
grades within 0.01 ps:

=======  ===================  ===================  ===================  ===================
corner   setup constraint     hold constraint      clock to output,     clock to output,
                                                   late                 early
=======  ===================  ===================  ===================  ===================
SS       +1.31                +0.09                +0.89                -0.45
TT       +0.93                +0.12                +0.58                -0.16
FF       +1.01                +0.11                +0.44                -0.26
=======  ===================  ===================  ===================  ===================

The release run of commit ed319da, in a clean clone beside its ``make
signoff`` (``make -k -j2 THREADS=3 handoff handoff-checks``, 56 minutes),
gave every figure of this section again, the same to the last digit, and
exit 0. There too the three SPEFs equal those of the sign-off run in the
same clone below the date.

Extraction rules of the cut stack
---------------------------------

The cause of the 4.4% is in the kit's rules, not in the cut. We extracted
small DEFs of one 50 um net with OpenRCX, each with the seven-level
technology LEF and the kit's rules, then the stack's rules, and with the
kit's ten-level technology LEF and the kit's rules. A lone wire on any level
from M2 to M7, wires beside it on its own level at 36 to 144 nm pitch, and
crossing wires on one other level gave the same capacitance with every
combination. A wire with shapes both below and above it did not (fF):

=============================================  ============  ============  ============
net                                            kit rules,    stack rules,  kit rules,
                                               kit's LEF     7-level LEF   7-level LEF
=============================================  ============  ============  ============
M3 over M2 crossings, nothing above            4.568         4.568         4.568
M3 over M2 crossings, under an M5 strap        4.996         4.996         4.137
M3 over M2 crossings, under an M7 strap        4.269         4.269         5.000
M5 over M4 crossings, under an M7 strap        4.966         4.966         4.040
=============================================  ============  ============  ============

To see which table each net reads, we scaled the fringe column of one table
of a rules file by 100 and extracted again. With the kit's rules against the
seven-level technology, the M3 net under the M7 strap read the table
``Metal 3 OVER 2 UNDER 4``, the M3 net under the M5 strap read ``Metal 3
OVER 1 UNDER 9``, and the M5 net under the M7 strap read ``Metal 5 OVER 2
UNDER 8``. Each is the table at the place where the wanted one would stand if
the file held only the technology's seven levels. The extractor counts its
over-and-under tables by the technology's levels, so rules laid out for ten
levels are misread wherever a wire has shapes above and below. With the
stack's rules the same nets read ``OVER 2 UNDER 7``, ``OVER 2 UNDER 5`` and
``OVER 4 UNDER 7``.

On the release layout, the kit's ten-level technology with the kit's rules
gave 80.47 pF, and the seven-level technology with the stack's rules
80.43 pF. The routed DEF was read with the ten-level LEF after adding M8 and
M9 entries to its two non-default rules, which that LEF requires. Per net the
two agree to a median ratio of 1.000, and 96 of the 20,833 nets above 0.5 fF
differ by more than 1%, which we did not trace. The kit's rules on the
seven-level technology gave 77.07 pF (74.46 against 76.05 pF with the supply
straps taken out), and the nine- and eight-level cuts of the previous
section were the same misreading with a smaller shift of the tables. So the
stack's rules are right, and sign-off, which took the kit's rules by
default, timed the block 4.2% light on wire capacitance, a little optimistic
for setup.

Commit 48df40c names the platform's rules for every corner of both sign-off
configurations, and the hand-off SPEF is extracted with them. Sign-off then
notes that each corner takes the project's own rules. Timing, power and
drop of the release layout under the configurations of that commit
(``signoff run ... --only timing,power,ir`` on six threads each, both
configurations side by side):

======================================  ==============  ==============
figure                                  kit's rules     stack's rules
======================================  ==============  ==============
wire capacitance, every corner          77.07 pF        80.43 pF
setup at SS, rdc_929 (1.076 ns)         +25.644 ps      +25.532 ps
setup at SS, rdc (1.111 ns)             +42.580 ps      +42.467 ps
hold at SS                              +28.19 ps       +28.21 ps
hold at FF                              +7.425 ps       +7.392 ps
setup at SS, shift                      +1904.8 ps      +1904.9 ps
power at TT, rdc_929 / rdc              86.85 / 85.16   87.08 / 85.38
static drop on VDD, rdc_929 / rdc       2.90% / 2.83%   2.91% / 2.84%
======================================  ==============  ==============

Every check of the timing, power and drop groups passed under both
configurations. The worst paths lie in logic, with little wire, so they
moved by about 0.1 ps.

Shift reports over every register
---------------------------------

The shift reports timed 6,996 of the 7,425 registers, because the clock
gate's arc to ``GCLK`` carries the condition ``(ENA) + (!ENA * SE)``, and
OpenSTA, with ``test_mode`` holding ``SE`` at 1 by case analysis, passed no
edge through it. Commit 3d0a5f9 has the report script read copies of the
sequential views without that condition, in the hand-off work folder, as the
worst-path script and sign-off do. On this machine's build of the release
layout, ``make -k -j2 THREADS=3 handoff handoff-checks`` ran in 70 minutes
and exited 0, and each of the six shift reports times all 7,425 registers
and shows the paths at the AXI and PHY ports that were missing before.
Worst shift slacks of ``core_clk`` (ps):

=======  ===============  ===============  ===============  ===============
corner   setup, report    setup, sign-off  hold, report     hold, sign-off
=======  ===============  ===============  ===============  ===============
SS       1905.2           1904.9           28.2             28.2
TT       1919.8           1920.0           17.4             17.4
FF       1931.1           1931.6           7.4              7.4
=======  ===============  ===============  ===============  ===============

The setup figures stand up to 0.5 ps from sign-off's. The stand-alone shift
SDCs, the SDC writer and the SDC check still read the kit's views, so their
reference registers for the port budgets were chosen without the 429
registers (section "Reference registers of the shift SDCs"). Every
functional figure equals sign-off's.

Shift mode with ``scan_en`` free
--------------------------------

Commit 3fd3c43 leaves ``scan_en`` free in the shift SDC, so the shift views
now time the capture paths and the paths from ``scan_en`` at 10 ns (run
record "Whole sign-off runs", section "Release runs of daf67a7"). In the
release run of daf67a7, in a clean clone, ``make -k -j2 THREADS=3 handoff
handoff-checks`` ran in 58 minutes after ``make gds THREADS=8`` and exited
0. The three SPEFs equal sign-off's below their headers, each shift SDC
case now compares 16 figures with the project's, all within 0.001 ps, and
the models lie within 1.30 ps of flat timing (``axi_awaddr[8]``, setup). The
worst shift slacks of ``core_clk`` (ps), where setup is now the path from
``scan_en`` into a falling-edge SRAM input flop:

=======  ===============  ===============  ===============  ===============
corner   setup, report    setup, sign-off  hold, report     hold, sign-off
=======  ===============  ===============  ===============  ===============
SS       1476.3           1476.0           28.2             28.2
TT       1628.9           1629.2           17.4             17.4
FF       1701.0           1701.5           7.4              7.4
=======  ===============  ===============  ===============  ===============

The reports still stand up to 0.5 ps from sign-off's on shift setup, as
before. The next section gives the cause.

Reference registers of the shift SDCs
-------------------------------------

The stand-alone shift SDC takes its port budgets from one register, the one
whose clock arrival lies nearest the mean of every register's, as the
project's SDC does in sign-off. The SDC writer, and the SDC check that
compares both files, still read the kit's sequential views. With
``test_mode`` held at 1 they clock 6,996 registers, so the writer chose its
reference among those, while sign-off and the reports, which read the views
with the clock gate's condition taken out, average over all 7,425. The
budgets of every shift port then counted from a register a fraction of a
picosecond off sign-off's, and the check could not see it, because both of
its sides read the same views.

Commit 4725a76 moves the copying of the sequential views into one procedure
(``scripts/open_gate_views.tcl``), which the SDC writer, the SDC check, the
reports and the worst-path script now share. On this machine's build of the
release layout at that commit (``make gds``, routed DEF MD5 325056b6...,
then ``make -k -j2 THREADS=3 handoff handoff-checks``, 48 minutes, exit 0),
the shift SDCs of both grades name sign-off's reference registers, every
functional SDC is unchanged, and the shift reports give sign-off's setup.
The references before were found by running the writer of the previous
commit on the same build:

=======  ======================================  ======================================
corner   reference before                        reference now (sign-off's)
=======  ======================================  ======================================
SS       ``u_tentative_vd.branch_q[29][3]``      ``u_timing_loop.cordic_x_q[0][16]``
TT       ``u_final_vd.decision[13][17]``         ``u_final_vd.reliability[4][25]``
FF       ``u_final_vd.decision[15][18]``         ``u_retry_buffer.u_sram_7.wdata_q[111]``
=======  ======================================  ======================================

Worst shift setup of ``core_clk`` (ps), the same in both grades:

=======  ===============  ===============  ===============
corner   report before    report now       sign-off
=======  ===============  ===============  ===============
SS       1476.3           1476.0           1476.0
TT       1628.9           1629.2           1629.2
FF       1701.0           1701.5           1701.5
=======  ===============  ===============  ===============

The other figures of the run are those of the release run of daf67a7: all
twelve SDC cases within 0.001 ps (18 figures in each functional case, 16 in
each shift case), both SDC faults failed as they must (``FAIL: SS setup
scan_in ports: 25.5317 against 15.5317 ps`` under ``rdc_929``), and every
model arc within 1.5 ps of flat timing (worst +1.30 ps, ``axi_awaddr[8]``
setup at SS), with the model fault failing on ``adc_read_gate``.

Timing models at the PHY's clock slew
-------------------------------------

The model check now also judges the slew that the PHY's clock driver gives at
``clk`` (integration notes, section "Timing models"), with ideal data
inputs. Its first run, on the release 1.1 layout at SS with 21 ps on
``clk``, failed by up to 6.0 ps: model minus flat -4.85 ps on input setup
constraints (``axi_wdata[21]``), +5.39 ps on input hold (``axi_araddr[10]``),
+5.97 ps on late clock to output (``axi_bvalid``) and +4.75 ps on early clock
to output (``axi_rdata[25]``).

The flat side was wrong. ``scripts/port_slacks.tcl`` times its points one
after another in one sta session, and once the flat design has been timed,
sta keeps the clock tree's arrivals after a new slew at ``clk`` and the
parasitics reduced with the first output load. The arrival at ``axi_bvalid``
stayed 556.176 ps after 21 ps was set on ``clk``, where a session that starts
at 21 ps gives 561.486 ps, and the root buffer's delay in ``report_dcalc``
grows by the same 5.3 ps once derated. After ``set_load 0`` the arrival at
``scan_out[2]`` stayed 441.479 ps, and only a new ``read_spef`` gave the
432.022 ps of a session that starts at 0 fF. The model session has no SPEF
and gave the same figures to 0.00 ps with one point a session. The script now
reads the SPEF again before every flat point, and its flat tables then equal
the one-point sessions to 0.00 ps.

On the release 1.1 layout after the fix, largest model minus flat in ps
(setup constraint, hold constraint, late and early clock to output):

=======  ============================  ============================  ============================
corner   ideal ``clk``                 ``clk`` at the PHY's slew     40 ps on every input
=======  ============================  ============================  ============================
SS       +1.30, +0.10, +0.91, -0.45    +1.31, +0.09, +0.66, -0.66    +1.19, +0.14, +0.99, +0.23
TT       +0.93, +0.12, +0.58, -0.17    +0.94, -0.10, +0.51, -0.24    +0.83, +0.12, +0.64, +0.17
FF       +1.01, +0.10, +0.45, -0.26    +1.01, +0.08, +0.38, -0.33    +0.91, +0.11, +0.49, +0.12
=======  ============================  ============================  ============================

These runs took 21, 15 and 12 ps at ``clk``, the falling slews. The check now
takes the rising ones, 26, 17 and 13 ps. The earlier statements of this
record and of the integration notes that the model parts from flat timing by
up to 10 ps at 40 ps of input slew came from the same stale flat timing, and
the model fault still fails on ``adc_read_gate`` at +20.05 ps.

Not checked
-----------

- The LEF was not routed to from a top, and it carries no antenna figures.
- The timing models' minimum period, pulse width and clock tree arcs.
- The 96 nets whose capacitance differs by more than 1% between the kit's
  ten-level technology with its rules and the seven-level technology with
  the stack's rules.
