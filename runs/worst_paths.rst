Worst paths by class
====================

The routed block of commit f6672be is timed here one class of paths at a
time. The layout and its parasitics come from the whole sign-off run of that
commit in a clean clone (``make signoff`` on eight threads, SIGNOFF PASS with
29 checks passed). The commits since 75f52be changed documents and the model
only, so the layout is the same as in the run after the review cases (run
record "Whole sign-off runs"), with the same worst figures, setup +13.8 ps at
SS and hold +6.3 ps at FF. Every figure below is from this run unless a
paragraph says otherwise.

Method
------

``scripts/worst_paths.tcl`` loads the layout as sign-off does, in one
OpenROAD session for each mode and corner. It reads the kit's Liberty of the
corner (the SRAM has its typical view only), the routed ``6_final.def`` with
the seven-metal LEFs and sign-off's extracted SPEF, then the mode's SDC from
the clone's root with the tree marked as built, so that the port budgets count
from the mean clock arrival. Clocks are propagated, on-chip variation is on
with recovery, removal and clock-gating checks, and the SPEF is read again
after the SDC. The kit's sequential views give the clock gate's arc to GCLK a
``when`` condition, which the timer evaluates under case analysis, so a gate
that ``test_mode`` holds open would pass no rising edge and leave its
registers untimed in shift mode. The script reads copies of those views
without the condition, as sign-off does.

A class is one search from its start points to its end points, and the script
writes the worst path of each class with its logic levels (buffers and
inverters not counted), cell and wire delay, launch and capture clock
latency, reconvergence credit, library check and port budget. One session::

   PLATFORM_DIR=build/platform/asap7_7m PATHS_DEF=build/pnr/6_final.def \
   PATHS_SPEF=build/signoff/full/parasitics/SS.spef PATHS_CORNER=SS \
   PATHS_MODE=func PATHS_SIDES=max,min PATHS_OUT=DIR \
   openroad -no_init -no_splash -threads 2 -exit scripts/worst_paths.tcl

The four sessions (``func`` and ``shift`` at SS and FF) took about half an
hour, two at a time on two threads each.

Agreement with sign-off
-----------------------

The worst slack of each mode and corner equals sign-off's timing figures.

============  ==========  ===========  ========  ==========
mode, corner  setup       sign-off     hold      sign-off
============  ==========  ===========  ========  ==========
func, SS      13.81 ps    13.813 ps    22.88 ps  22.878 ps
func, FF      54.88 ps    54.884 ps    6.26 ps   6.261 ps
shift, SS     1858.04 ps  1858.040 ps  22.88 ps  22.878 ps
shift, FF     1899.38 ps  1899.384 ps  6.26 ps   6.261 ps
============  ==========  ===========  ========  ==========

The worst end point of every class also has sign-off's slack within 0.01 ps,
or a lower one where that end point's worst path starts in another class. The
SRAM read into ``word_b_q[48]``, for example, has 338.4 ps from the macro,
and sign-off lists 220.5 ps there, from the read select registers, which is a
retry controller path.

Classes
-------

Slack is in ps, in the functional mode. Shift mode times the same paths with
a 10 ns clock and 3 ns port budgets, so its setup slack is at least 1,858 ps.
Its hold slack equals the functional figure except on the AXI ports and the
register block, where the shift figure is given as well.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, SS
     - Hold, FF
     - Hold, SS
     - Limiter
   * - Scan input into the falling-edge SRAM input flops
     - 13.8
     - 504.9
     - 497.2
     - Setup, ``scan_in[4]`` to ``u_sram_2.wdata_q[17]``, half a cycle after
       the 400 ps port budget. The flop stands 115 um from its pin (input
       buffer 28.7 ps, wire 14.5 ps) and is clocked 35 ps before the reference
       register.
   * - Scan inputs into the other flops
     - 434.0
     - 13.2
     - 52.8
     - Hold, ``scan_in[2]`` into a final-detector flop, with a 0 ps budget from
       the mean arrival and three hold buffers on it already.
   * - Scan outputs
     - 479.3
     - 47.3
     - 104.9
     - Setup, the 450 ps port budget
   * - Scan shift, QN into the next SI
     - 229.2
     - 6.3
     - 22.9
     - Hold, ``u_sram_4.wdata_q[55]`` to ``wdata_q[50]``, with QN wired
       straight to the next flop's SI. Its 29.5 ps clock-to-output meets 10 ps
       of uncertainty, a 9.2 ps hold time and 4.1 ps of skew between two
       leaves.
   * - Tentative detector, add-compare-select
     - 143.9
     - 23.9
     - 58.1
     - Setup, ``metric_q[2][0]`` to ``metric_q[0][1]``, with 17 levels and 809
       ps of full adders and majority gates against 3.4 ps of wire.
   * - Final detector, add-compare-select
     - 138.5
     - 23.3
     - 73.2
     - Setup, state 10's ``path_metric[1]`` to state 14's ``margin[0]``, with
       19 levels, 844 ps of cells and 4.8 ps of wire.
   * - ADC in (with ``rst_n`` and ``reg_clk_phase``)
     - 422.3
     - 10.8
     - 44.4
     - Hold, ``adc_read_gate`` to ``gate_pin``, with a 0 ps budget from the
       mean arrival and the flop clocked 22 ps after the reference register.
   * - PHY out
     - 346.3
     - 67.4
     - 152.8
     - Setup, the 450 ps port budget, with ``phase_q[19]`` 46 um from the west
       edge
   * - LDPC out
     - 366.1
     - 55.2
     - 105.0
     - Setup, the 560 ps port budget
   * - AXI in
     - 528.8
     - 21.9 (shift 8.8)
     - 62.4 (shift 29.2)
     - Hold in shift mode, ``axi_awaddr[4]`` to ``tap_write_index[2]``. The
       budget counts from the mean of ``core_clk``, while the register block
       hangs behind the divider gate, 21 ps later at FF.
   * - AXI out
     - 803.4
     - 39.5 (shift 36.0)
     - 84.2 (shift 89.4)
     - Setup, the 1,100 ps port budget on ``reg_clk``
   * - SRAM read (clock-to-output into logic)
     - 338.4
     - 206.0
     - 226.8
     - Setup, ``u_sram_1`` ``rd_out[48]`` to ``word_b_q[48]``, with 239.8 ps
       from the typical view and its 10% derate, then two INVx1 repeaters on a
       long net (239 ps, 177 ps of slew).
   * - SRAM input (flops into the macro pins)
     - 226.7
     - 510.8
     - 550.1
     - Setup, ``u_sram_7.ce_q`` to ``ce_in`` in half a cycle, with an SDFLx1
       driving 6.9 fF (101 ps) and the macro's 50 ps setup. Hold has half a
       cycle.
   * - ``reg_clk`` to ``core_clk``
     - 149.9
     - 29.6
     - 87.4
     - Setup, ``u_regs.target[4]`` to ``u_timing_loop.phase_error0_q[11]``,
       with 20 levels of ideal-sample arithmetic in one core cycle.
   * - ``core_clk`` to ``reg_clk``
     - 586.8
     - 38.7
     - 85.9
     - Setup, the read-back mux into ``axi_rdata`` (3 levels)
   * - FIR
     - 117.8
     - 26.4
     - 64.5
     - Setup, the LMS tap ``accumulator_q[2][12]`` into
       ``u_fir.product1_q[2][13]``, with 13 levels and 791 ps of cells.
   * - LMS
     - 187.0
     - 16.8
     - 52.4
     - Setup, ``direction_q`` into ``accumulator_q``, with 14 levels. Hold, a
       delay-line step through one NOR2 and a buffer.
   * - Timing loop
     - 151.7
     - 20.0
     - 55.3
     - Setup, a CORDIC step (``cordic_index_q[1]`` to ``cordic_y_q[0][19]``),
       with 23 levels and 796 ps of cells.
   * - Other core registers (detectors outside the add-compare-select, retry
       controller, sample input, output stream)
     - 151.4
     - 13.7
     - 38.2
     - Setup, the FIR output into the tentative branch metrics, with 14 levels.
       Hold, ``word_b_q[111]`` to ``word_a_q[111]`` through one INVx1.
   * - Register block on ``reg_clk``
     - 1439.6
     - 23.5 (shift 27.6)
     - 59.2 (shift 68.3)
     - Setup has two core cycles.
   * - Clock-gate enables
     - 437.4
     - 58.2
     - 121.1
     - Setup, the retry controller into a gate's enable, with 49 ps of wire

On the worst paths of the detectors, the FIR, the LMS, the timing loop and
the crossing, wire takes 3 to 18 ps against 760 to 850 ps of cells, so logic
depth sets them. Hold on register paths comes from short paths that the
flow's repair left above its 5 ps margin at FF. The ports and the scan inputs
are set by their budgets and by where their flops sit. Cells and wires carry
the 5% derates, and the SRAM's own delays 10%, since its view is typical
only.

The lowest setup path::

   400.00  669.94 v input external delay
     2.77  672.71 v scan_in[4] (in)
    28.68  701.39 v input5336/Y (BUFx3_ASAP7_75t_SL)
    11.69  713.08 v u_retry_buffer.u_sram_2.wdata_q[17]$_DFF_N_/SI (SDFLx1_ASAP7_75t_L)
   555.50  555.50   clock core_clk (fall edge)
     1.47  790.39 v u_retry_buffer.u_sram_2.wdata_q[17]$_DFF_N_/CLK (SDFLx1_ASAP7_75t_L)
   -35.00  755.39   clock uncertainty
   -28.50  726.89   library setup time
            13.81   slack (MET)

The lowest hold path, at FF::

    29.45  764.17 ^ u_retry_buffer.u_sram_4.wdata_q[55]$_DFF_N_/QN (SDFLx1_ASAP7_75t_L)
     0.09  764.26 ^ u_retry_buffer.u_sram_4.wdata_q[50]$_DFF_N_/SI (SDFLx1_ASAP7_75t_L)
     1.15  763.82 v u_retry_buffer.u_sram_4.wdata_q[50]$_DFF_N_/CLK (SDFLx1_ASAP7_75t_L)
    10.00  773.82   clock uncertainty
   -25.01  748.81   clock reconvergence pessimism
     9.19  757.99   library hold time
             6.26   slack (MET)

Fixes below 10 ps
-----------------

Two classes have less than 10 ps, both on hold at FF.

- Scan shift. 302 scan inputs have less than 10 ps at FF, in both modes, all
  of them on links from one flop's QN to the next flop's SI, and 236 of them
  in the SRAM wrappers. No other end point of the functional mode is below
  10 ps. The fix is one BUFx2 in front of each of these SI pins. In the flow
  it belongs to ``flow/route.tcl``, in the repair on global routes, as a hold
  margin of 10 ps in place of 5 (``repair_timing -setup -hold -hold_margin
  10``). That repair ended at 6.2 ps at FF in this run, and sign-off found
  6.26 ps, so the margin carries through.
- AXI in, shift mode only. ``axi_awaddr[4]`` and ``axi_wdata[3]`` reach
  ``u_regs`` flops with 8.8 and 9.9 ps. The flow's repair never sees them,
  since the flow's SDC counts the AXI inputs from the mean of ``reg_clk``.
  The fix is a BUFx2 in front of each of the two D pins, or, in
  ``flow/route.tcl`` after the same repair, a second hold repair with
  ``constraints/rdc_shift.sdc`` read, and the flow's SDC read back after it.

We measured both on a copy of the layout. 304 BUFx2
(``BUFx2_ASAP7_75t_R``) went in front of the 302 SI pins and the two D pins,
and detailed placement, with every other cell locked, put them within 1.0 um
of their flops. The router then stopped twice with ``DRT-1231`` on pins of
nets that the change had not touched, so the copy was not routed. Its
parasitics are sign-off's SPEF with each moved pin's node given to the new
buffer's input, and a net of 0.3 fF and 60 ohm (about 1 um of M2 with its
vias) from the buffer to the pin.

===============================  ==========  ==========
figure                           before      after
===============================  ==========  ==========
hold at FF, scan shift           6.26 ps     10.01 ps
hold at SS, scan shift           22.88 ps    28.70 ps
hold at FF, AXI in, shift mode   8.77 ps     10.18 ps
hold at FF, AXI in, func mode    21.87 ps    23.27 ps
hold at SS, LMS                  52.41 ps    51.38 ps
setup at SS, worst (func)        13.81 ps    13.81 ps
setup at SS, scan shift          229.19 ps   229.19 ps
cells, area                                  +304, +22.2 um2
===============================  ==========  ==========

Both classes now end at the next pin that was above 10 ps, so further margin
needs more buffers. The LMS hold fell by 1 ps because a flop's QN lost the
load of an SI pin, and no other class moved by more than 0.2 ps. The buffers
take 0.27% of the 8,343.6 um2 of cells.

The scan input into the SRAM flops has 13.8 ps, so it needs no fix under
this rule, but it is the lowest setup path and the first to fail at a faster
clock. ``flow/scan_stitch.tcl``, in the placement stage, orders the
falling-edge flops by the serpentine of the rising ones, split at the middle
of the whole stripe. In chain 4 every falling flop lies east of that line, so
the chain starts at the north end of its only column, 115.2 um from
``scan_in[4]``, while its last falling flop, ``u_sram_2.addr_q[7]``, stands
56.7 um from the pin. The fix is to reverse a chain's falling run when its
last flop lies nearer the chain's scan input than its first. Chains 3, 5, 6
and 7, the others with falling flops, already start at, or within 0.5 um of,
their nearest falling flop.

We did not route this change either. On a copy of the netlist we swapped
the head with ``u_sram_2.we_q`` (56.4 um from the pin) and timed both with
placement parasitics. The head path went from -1.9 to +38.0 ps at SS
(+39.9 ps), and the four relinked scan paths kept at least 40.4 ps of hold
at FF. Chain 5, whose head stands 53.9 um
from its pin, has 38.2 ps after extraction. The class would then be set by
chain 3 at 25.2 ps, whose head is already its nearest falling flop, so the
class gains about 11 ps.

Toward a faster clock
---------------------

A period 35 ps shorter (1.076 ns) takes 35 ps from every path of one core
cycle, 17.5 ps from the half-cycle paths around the SRAM wrappers and 70 ps
from the register block's two-cycle paths. The port budgets, the 35 ps of
uncertainty and the derates stay, since the budgets are the customer's and
locked. Hold does not change, except on the half-cycle paths, which have
about 500 ps. With the layout as it stands:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup now (ps)
     - At 1.076 ns (ps)
     - What 35 ps takes
   * - Scan input into the SRAM flops
     - 13.8
     - -3.7
     - The chain head fix above gives +7.7 (chain 3). The 400 ps budget
       cannot move, so more needs the flops' clock no earlier than the
       reference register, or a faster input buffer and a shorter wire.
   * - Add-compare-select, tentative and final
     - 143.9, 138.5
     - 108.9, 103.5
     - Nothing. The loops are recursions and take no retimed stage. Beyond
       that, one level less (a full-adder arc is 40 to 80 ps at SS) or SLVT:
       the tentative path has 7 SLVT cells of 22, the final one 11 of 21.
   * - FIR
     - 117.8
     - 82.8
     - Nothing. Its worst path, 12 of 19 cells RVT, is the LMS tap into the
       product, which is not on the timing loop.
   * - Timing loop
     - 151.7
     - 116.7
     - Nothing. The bench measures the loop at 12 cycles, its bound, so no
       stage may be added from the ADC pins to ``phy_phase``. Its path is
       already 14 SLVT cells of 26.
   * - ``reg_clk`` to ``core_clk``
     - 149.9
     - 114.9
     - Nothing. 14 of its 22 cells are SLVT.
   * - LMS, other core registers
     - 187.0, 151.4
     - 152.0, 116.4
     - Nothing
   * - SRAM read, SRAM input
     - 338.4, 226.7
     - 303.4, 209.2
     - Nothing. The read path's two INVx1 repeaters alone cost 239 ps.
   * - Ports (ADC, PHY, LDPC, AXI in and out, scan out)
     - 346.3 and more
     - 311.3 and more
     - Nothing. Only the share inside the block moves.
   * - Scan shift, register block, crossings to ``reg_clk``, clock gates
     - 229.2 and more
     - 211.7 and more
     - Nothing

So only the scan input class needs work for 35 ps, and by the estimate above
the chain head fix is enough, with 7.7 ps left. The next limit after it is
the FIR at 82.8 ps. The SLVT share is 16.5% (9,586 of 58,123 cells, by the
own check of the same clone), so about 10,750 more cells could be swapped
under the 35% limit.

Final layout
------------

The RTL of R17 changed synthesis, and the flow then took both hold fixes in
its own stages rather than as the buffers above: routing repairs hold to
12 ps in place of 5 (commit e9ea18d), and the ECO stage repairs hold to 12 ps
on the extracted wires (commit ee696a8). The same script ran on the whole
sign-off runs of both commits in clean clones, in the functional mode at SS
and FF; the worst figures again equal sign-off's.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, SS, e9ea18d
     - Setup, SS, ee696a8
     - Hold, FF, e9ea18d
     - Hold, FF, ee696a8
     - Hold, SS, ee696a8
   * - Scan input into the SRAM flops
     - 32.2
     - 32.1
     - 498.6
     - 498.6
     - 483.2
   * - Scan shift, QN into the next SI
     - 226.1
     - 226.0
     - 8.6
     - 13.3
     - 36.2
   * - Add-compare-select, tentative
     - 41.3
     - 41.3
     - 35.6
     - 35.6
     - 84.1
   * - Add-compare-select, final
     - 31.8
     - 31.8
     - 28.6
     - 28.6
     - 87.8
   * - ADC in
     - 385.7
     - 385.2
     - 25.6
     - 43.3
     - 89.8
   * - AXI in
     - 528.0
     - 527.1
     - 26.9
     - 30.8
     - 76.3
   * - ``reg_clk`` to ``core_clk``
     - 33.2
     - 33.0
     - 24.6
     - 27.0
     - 78.6
   * - Timing loop
     - 34.3
     - 34.4
     - 20.4
     - 20.4
     - 55.7
   * - LMS
     - 52.5
     - 52.5
     - 13.9
     - 14.0
     - 51.3
   * - FIR
     - 72.3
     - 72.3
     - 24.5
     - 23.6
     - 57.5
   * - Retry controller
     - 247.5
     - 247.5
     - 11.6
     - 15.6
     - 41.9
   * - SRAM read, SRAM input
     - 435.5, 247.5
     - 435.5, 247.5
     - 213.9, 510.2
     - 213.8, 510.2
     - 246.2, 544.0

The routing margin moved the scan shift class from 6.0 ps (run of a5b3d6d,
223 scan inputs under 10 ps, all of them SI pins) to 8.6 ps, with six SI
pins left under 10 ps. The ECO stage then read the fast corner's hold at
10.2 ps on its own extraction, found 62 ends under 12 ps and inserted 1,485
hold buffers and resized 117 cells, with no DRC marker after the incremental
route; sign-off read 13.3 ps at FF in both modes. That is far more than one
buffer for each end, and a repair limited to the SI pins, as measured above,
would do with fewer. Setup did not move (31.8 ps). The AXI inputs in shift
mode, 8.8 ps in the run of f6672be, are above 13.3 ps now, since no shift
mode end lies below the functional worst.

On this layout the logic-deep classes lie far closer to the period than in
the run of f6672be: the final add-compare-select at 31.8 ps against 138.5,
the crossing from ``reg_clk`` at 33.0 against 149.9 and the timing loop at
34.4 against 151.7, with the same logic depth. Synthesis of the changed RTL
mapped these cones differently (53,488 cells against 53,861). For a 35 ps
shorter period, four classes now need work, the scan input into the SRAM
flops, the final add-compare-select, the crossing from the register block and
the timing loop's CORDIC step, and the conclusion above that only the scan
input class needs work holds for the run of f6672be only.

Not checked
-----------

- The TT corner. Sign-off's hold there is 12.4 ps, below that at SS.
- The measured buffers and the chain head change above did not go through
  the flow; the hold fixes that did are those of Final layout. The chain
  head change was timed with placement parasitics only and is not made.
- A faster clock was not run. The figures at 1.076 ns assume the layout as
  it stands, while the flow would size and place against the new period.
- Crosstalk. The timer takes the extracted coupling as capacitance to
  ground, as sign-off's timing does.
- Whether the SRAM's real slow view differs from its typical view with the
  10% derate.

Release 1.1 at 1.076 ns
-----------------------

The released layout, built at 1.076 ns (``rdc_929``), is timed here the same
way, one class at a time, in both modes at SS and FF, from ``6_final.def``
and sign-off's extraction of the release runs of commit daf67a7, which uses
the stack's seven-level rules (run record "Whole sign-off runs"). The SDCs
are those of that commit for the grade, so every check between opposite
edges of ``core_clk`` carries the 17.4 ps of the turned phase on top of the
35 ps of setup and the 10 ps of hold uncertainty, and the shift mode leaves
``scan_en`` free. The four sessions ran two at a time on two threads each.

.. list-table::
   :header-rows: 1

   * - class
     - setup, SS
     - hold, FF
     - hold, SS
     - shift setup, SS
     - shift hold, FF
     - worst end (func)
   * - ``scan_in_to_sram_flops``
     - 25.53
     - 459.91
     - 443.83
     - 1904.89
     - 4940.20
     - ``u_retry_buffer.u_sram_3.wdata_q[61]$_DFF_N_/SI``
   * - ``scan_in_other``
     - 379.67
     - 26.80
     - 60.10
     - 6703.67
     - 27.73
     - ``u_final_vd.g_acs[9].u_acs.runner_up[0]$_SDFF_PP0_/SI``
   * - ``test_pins``
     - none
     - none
     - none
     - 1475.98
     - 51.75
     -
   * - ``scan_out``
     - 405.21
     - 47.24
     - 100.09
     - 6779.21
     - 46.31
     - ``scan_out[1]``
   * - ``scan_shift``
     - 277.54
     - 7.39
     - 28.21
     - 4756.90
     - 7.39
     - ``u_tentative_vd.branch_q[28][2]$_SDFF_PP0_/SI``
   * - ``tentative_acs``
     - 124.21
     - 30.06
     - 68.28
     - 9048.21
     - 30.06
     - ``u_tentative_vd.survivor_q[3][3]$_SDFF_PP0_/D``
   * - ``final_acs``
     - 121.93
     - 25.06
     - 76.80
     - 9045.93
     - 25.06
     - ``u_final_vd.g_acs[12].u_acs.path_metric[7]$_SDFF_PP0_/D``
   * - ``adc_in``
     - 387.63
     - 22.81
     - 64.85
     - 6711.64
     - 23.75
     - ``u_sample_in.live_sample1[3]$_DFF_P_/D``
   * - ``phy_out``
     - 416.39
     - 41.47
     - 110.13
     - 6790.39
     - 40.54
     - ``phy_phase[4]``
   * - ``ldpc_out``
     - 212.71
     - 57.74
     - 110.23
     - 6696.71
     - 56.81
     - ``ldpc_reliability[1]``
   * - ``axi_in``
     - 491.81
     - 24.74
     - 58.68
     - 6416.75
     - 18.98
     - ``u_regs.target[17]$_DFFE_PP_/D``
   * - ``axi_out``
     - 669.83
     - 47.92
     - 99.40
     - 6615.17
     - 38.63
     - ``axi_rdata[27]``
   * - ``sram_read``
     - 381.89
     - 209.07
     - 237.06
     - 9305.89
     - 209.07
     - ``u_retry_buffer.word_b_q[12]$_DFFE_PP_/D``
   * - ``sram_input``
     - 151.78
     - 476.33
     - 512.49
     - 4631.13
     - 4955.68
     - ``u_retry_buffer.u_sram_5.u_macro/wd_in[39]``
   * - ``reg_to_core``
     - 125.06
     - 25.36
     - 82.56
     - none
     - none
     - ``u_lms.accumulator_q[7][14]$_DFFE_PP_/D``
   * - ``core_to_reg``
     - 482.06
     - 44.28
     - 93.47
     - none
     - none
     - ``u_regs.axi_rdata[24]$_DFFE_PP_/D``
   * - ``reg_fir``
     - 155.43
     - 20.69
     - 52.19
     - 9079.43
     - 20.69
     - ``u_fir.y_replay$_DFF_P_/D``
   * - ``reg_lms``
     - 160.01
     - 15.15
     - 49.45
     - 9074.09
     - 15.15
     - ``u_lms.y1_delay[10][3]$_DFF_P_/D``
   * - ``reg_timing_loop``
     - 142.99
     - 18.64
     - 55.19
     - 9049.06
     - 18.64
     - ``u_timing_loop.y1_delay[1][0]$_SDFF_PP0_/D``
   * - ``reg_tentative``
     - 161.75
     - 40.71
     - 85.23
     - 9085.75
     - 40.71
     - ``u_tentative_vd.td0$_SDFF_PP0_/D``
   * - ``reg_final``
     - 174.72
     - 15.91
     - 54.92
     - 9098.72
     - 15.91
     - ``u_final_vd.branch_metric[10][33]$_SDFF_PP0_/D``
   * - ``reg_retry``
     - 151.78
     - 11.81
     - 46.63
     - 4631.13
     - 11.81
     - ``u_retry_buffer.word_a_q[82]$_DFFE_PP_/D``
   * - ``reg_falling_sram``
     - 193.87
     - 493.48
     - 509.42
     - 4673.22
     - 4972.83
     - ``u_retry_buffer.u_sram_7.wdata_q[9]$_DFF_N_/D``
   * - ``reg_other``
     - 466.50
     - 21.97
     - 56.78
     - 9390.39
     - 21.97
     - ``u_ldpc_out.ldpc_reliability[6]$_DFF_P_/D``
   * - ``reg_regs``
     - 1336.06
     - 23.25
     - 57.43
     - 9184.06
     - 33.50
     - ``u_clock_reset.axi_stage2_q$_DFF_P_/D``
   * - ``gate_enables``
     - 329.61
     - 82.35
     - 159.11
     - 9253.61
     - 82.35
     - ``clockgate$_5/ENA``

Slacks are in ps, and ``none`` marks a class with no path in that mode.

Worst of each mode and corner:

============  ==========  ==========
mode, corner  setup (ps)  hold (ps)
============  ==========  ==========
func, SS      25.53       28.21
func, FF      50.82       7.39
shift, SS     1475.98     28.21
shift, FF     1701.47     7.39
============  ==========  ==========

They equal sign-off's figures of the same run (setup +25.532 ps at SS and
hold +7.392 ps at FF in the functional mode, shift setup +1.476 ns at SS).

Against the same sessions on the extraction of 8740127 with the SDCs of that
commit, which gave the same functional setup figures, two things moved. The
class ``test_pins`` now has paths in the shift mode, from ``scan_en`` into
the scan-enable pins of 7,417 flops, and its setup into a falling-edge SRAM
input flop (1,476 ps) is the worst of the mode, where the scan hops gave
1,905 ps before. The hold of the three half-cycle classes
(``scan_in_to_sram_flops``, ``sram_input``, ``reg_falling_sram``) fell by
17.4 ps with the turned-phase loss on hold, and they keep 443 ps or more.
The other classes read the same in both modes.

The same sessions on sign-off's extraction with the kit's ten-level rules
(release runs of ed319da) read every class with 0.1 to 7.9 ps more setup
slack. The most was lost on paths into the final detector's registers
(``reg_final`` 7.9 ps, ``final_acs`` 6.6 ps) and on the scan shift (6.1 ps),
whose wires run between two levels of other wires, and 0.1 ps on the worst
path, which is mostly cell delay. Hold moved by -1.5 to +1.7 ps.

The half-cycle classes are the scan input into the falling-edge SRAM input
flops and the SRAM input (flops into the macro pins); both carry the
half-cycle loss. The scan input is the worst path of the block, and three of
the five chain heads have an SLVT buffer in front of their clock pin, which
the clock-tree stage adds (run record "Setup margin of the deep paths"). The
add-compare-select recursions, the CORDIC step and the crossing from
``reg_clk`` now keep 100 ps or more. Hold is least on scan hops between
neighbouring flops at FF, which the ECO stage repairs to 12 ps on its own
extraction.

Not checked here: the TT corner, and crosstalk, as above.
