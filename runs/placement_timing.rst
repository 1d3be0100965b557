Placement timing and the number of FIR taps
===========================================

These runs set ``FIR_TAPS`` and brought the placed worst slack at SS within
the goal of -55 ps (5% of the 1.111 ns period), with scan flops swapped in,
clock gates, 5% OCV and 35 ps of setup uncertainty. Each was ``make place``
from a clean build folder on four threads. Timing is the placer's estimate
with ideal clocks.

FIR length
----------

The first synthesis at ten taps (commit b1f176a) gave 50,904 cells, 7,287 of
them registers, and 53,777 cells after placement, taps left out. The
synthesis with its hierarchy kept put the FIR at about 3,200 cells and the
LMS at about 2,300, so each tap costs about 550 cells. The final detector,
at about 29,500 cells against the 20,000 of the plan (specification,
section "Size"), is what puts the block over 50,000. Eight taps come
nearest 50,000 placed cells, so ``FIR_TAPS`` is 8. The zero-phase start added
later brought about 2,000 cells back.

====================  ==========  ===========  ==============================
run                   taps        synthesis    placed cells (taps left out)
====================  ==========  ===========  ==============================
b1f176a               10          50,904       53,777
b1f176a, margin 130   10          52,305       55,104
fd71aa4, margin 130   8           51,318       54,275
f36add9               8           53,760       56,336
====================  ==========  ===========  ==============================

Worst paths
-----------

At ten taps the worst path was the FIR's final sum, a ripple of full adders
from ``u_fir.partial1_q`` to ``u_fir.y1`` that synthesis had judged met with
19 ps to spare::

   u_fir.partial1_q[0][0]  ->  u_fir.y1[0]    arrival 1115.76 ps   slack -76.86 ps

Synthesis times the netlist before the scan swap and without placed wires,
so it now builds against 130 ps of setup uncertainty. The worst path moved to
the final detector's add-compare-select::

   u_final_vd.branch_metric[10][22]  ->  g_acs[6].u_acs.path_metric[10]   slack -55.97 ps  (margin 95)
   g_acs[9].u_acs.path_metric[1] endpoint                                slack -47.76 ps  (margin 130)

A ban on the FAx1 full adder made it worse (-89.7 ps) and was dropped.

At eight taps with the zero-phase start, the new 20-bit differences of the
start's angles were ripple adders again::

   u_timing_loop.cordic_z_q[0][0]  ->  u_timing_loop.difference_q[17]   slack -134.71 ps, TNS -8657 ps

Against 220 ps of synthesis margin these paths met and the add-compare-select
loops were left, at -127.95 ps (TNS -1261 ps), because placement spreads the
sixteen cells of each loop. Setup repair at placement, before the clock tree,
then sized and buffered them.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cell area (um2)
     - utilization
   * - b1f176a, 10 taps, margin 35
     - -76.86
     - -1116.83
     - -5.08
     - 19,153
     - 61%
   * - b1f176a, 10 taps, margin 130
     - -47.76
     - -681.18
     - -0.38
     - 19,258
     - 61%
   * - fd71aa4, 8 taps, margin 130
     - -134.71
     - -8657.11
     - -3.54
     - 19,234
     - 61%
   * - fd71aa4, 8 taps, margin 220
     - -127.95
     - -1261.19
     - -1.58
     - 19,441
     - 62%
   * - f36add9, 8 taps, margin 220, repair at placement
     - +51.29
     - 0
     - -1.58
     - 19,438
     - 62%

The repair resized 25,751 cells, most of them between the RVT and LVT
flavours, and SLVT stays at 4.5% of the cells. Hold is left to the repair
after the clock tree.
