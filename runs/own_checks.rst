Own checks
==========

These checks measure the plan's targets that sign-off does not: the clock
tree's insertion delay and skew, the SLVT share, the supply grid's share of M6
and M7 tracks, the structural loop latency, the core utilization, a
four-state power-up simulation and a scan shift simulation. ``make
own-checks`` runs all of them (``make -k`` to go on past a failure), and each
also has its own target. Every check prints its figure, and ends with a
``FAIL:`` line and a non-zero exit when a file, a section or a statement
cannot be read or when the figure misses its target.

Results
-------

The figures below are from a routed layout ``6_final.def`` with 56,436
standard cells, 7,386 scan flip-flops and eight SRAMs, and from the RTL as of
the zero-phase start in the timing loop. The commit and run of that layout
are not named in this record.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Measured
     - Result
   * - Clock insertion, ``core_clk`` (SS / TT / FF, max)
     - at most 350 ps
     - 283.8 / 230.8 / 202.6 ps (mean 255.1 / 204.0 / 176.3)
     - pass
   * - Clock insertion, ``reg_clk`` (SS / TT / FF, max)
     - at most 420 ps
     - 274.9 / 210.2 / 175.3 ps
     - pass
   * - Skew over all registers and SRAM clock pins (SS / TT / FF)
     - at most 80 ps
     - 60.1 / 51.7 / 46.9 ps
     - pass
   * - SLVT share of standard cells
     - at most 35%
     - 5.5% (3,095 of 56,436)
     - pass
   * - M6 tracks taken by the grid, core / worst 20 um window
     - at most 20%
     - 13.8% / 15.5%
     - pass
   * - M7 tracks taken by the grid, core / worst 20 um window
     - at most 30%
     - 27.5% / 28.1%
     - pass
   * - Loop latency, ADC pins to ``phy_phase`` (structural)
     - at most 12 cycles
     - 10 cycles
     - pass
   * - Core utilization (cells, taps and SRAMs)
     - at most 70% (start 53%)
     - 61.7%
     - pass
   * - Control outputs known after both resets (four states)
     - no X or Z
     - ``ldpc_abort`` is X for one cycle after core edge 4
     - **fail**
   * - Scan shift through all eight chains
     - every bit out with the chain's delay and polarity
     - 918 to 924 flip-flops a chain, 0 wrong bits of about 9,000
     - pass

What each check does
--------------------

Clock tree (``scripts/clock_tree.tcl``). One timing session a corner reads the
DEF with the functional SDC and propagated clocks. The clock network is
walked from ``clk``. If it holds no buffer or inverter, the tree is not built
and the check fails (the placed layout, with ideal clocks). A sink is every
register clock pin and the clock pin of every SRAM. A register behind the
divider gate counts for ``reg_clk`` alone. Its insertion delay is the late
arrival of its active edge less the edge's time at the source, so the
falling-edge flip-flops of the SRAM wrappers count from the falling edge. Skew
is the spread over every sink of both clocks, since their rising edges
coincide. The parasitics are those of a sign-off run whose copy of the layout
is the same file, otherwise the routed wires are extracted with the
platform's rules, and an unrouted layout is estimated from placement. The
figures above come from that extraction. On an earlier routed layout it gave
a mean ``core_clk`` insertion at TT of 185.7 ps against 184.9 ps from the
sign-off parasitics of the same file.

SLVT share (``scripts/slvt_share.py``). Cells ending in ``_ASAP7_75t_SL``
over all standard cells. Fill and decap (LEF class CORE SPACER), taps (CORE
WELLTAP) and the SRAMs are not counted.

Grid share (``scripts/grid_share.py``). Every supply shape on M6 and M7 in
SPECIALNETS, wires and via metal alike, is clipped to the core. A track is
taken where its wire would come closer to a shape than the required spacing.
The technology LEF's spacing table asks 0.072 um next to wires wider than
0.033 um, so a 0.544 um M7 strap takes 11 or 12 tracks rather than the 10
that the minimum spacing of 0.032 um gives. The check holds the limits on
the table's spacing and also prints the count with the minimum spacing
(M6 9.8%, M7 22.5% of the core). A track counts with the part of its length
that is blocked. Windows are 20 um wide across the layer's direction (along y
for M6, along x for M7) and slide a track at a time.

Loop latency (``scripts/loop_latency.py``). The netlist (the DEF's
connectivity or a structural Verilog netlist) becomes a graph in which
combinational cells pass data at once and a flip-flop passes it from D at its
next active edge. Scan inputs are left out, since ``scan_en`` is low in use,
and an SRAM counts as a rising-edge stage. The check reports the earliest edge
at which any ``adc_sample*`` or ``adc_read_gate`` bit captured at edge 1 can
move a ``phy_phase`` bit, with the path. That edge is 10, two earlier than the
pipeline table's 12::

   u_sample_in.live_sample0[0] -> u_fir.product0_q -> u_fir.partial0_q -> u_fir.y0
   -> u_tentative_vd.branch_q[21][10] -> u_tentative_vd.survivor_q[5][5]
   -> u_tentative_vd.td0 -> u_timing_loop.phase_error1_q -> u_timing_loop.proportional_q
   -> u_timing_loop.phase_q[12]

The path goes from the branch metrics through the add-compare-select into the
oldest bits of a survivor register (bit 5), which the decision register takes
at the next edge. A new sample therefore moves, through the survivor choice,
the decisions of older samples two cycles before its own decision comes out
at edge 9. The pipeline table counts the pair's own decision, so both are
right. The bench's figure ``loop_latency_cycles`` measures the response by
simulation.

Utilization (``scripts/utilization.py``). Standard cells, taps and SRAMs over
the core (the rows' bounding box). Fill and decap are not counted. It is
printed against the 53% start and fails only above 70%, the routability
bound, or when it cannot be computed.

Power-up (``tb/xcheck_tb.sv``, ``make xcheck``). The RTL runs in four states
from time 0 with ``rst_n`` and ``axi_aresetn`` low, ``reg_clk_phase``
toggling every core cycle as the chip's divider drives it, and every other
input at 0. Both resets are released after core edge 12 and the run lasts 60
core cycles. ``rst_n`` is captured at core edge 1, so the core outputs
(``ldpc_valid``, ``ldpc_last``, ``ldpc_abort``, ``phy_phase``, ``phy_gain``)
are checked at every falling edge from core edge 4 on. ``axi_aresetn`` is
captured at the first ``reg_clk`` edge (core edge 2), so the AXI ready and
valid outputs are checked from the fourth ``reg_clk`` edge (core edge 8) on.

Scan shift (``scripts/scan_chains.py``, ``tb/scan_shift_tb.sv``, ``make
scan-shift``). The routed netlist is written from the final database (``make
final-netlist``). The script follows each chain from ``scan_in[k]`` through
buffers and inverters to ``scan_out[k]``. It counts the inverting stages
(every QN output and every inverter) for the chain's polarity and takes the
delay from each flip-flop's active edge. It also writes a copy of the netlist
with the LVT and SLVT cells on their RVT names, since the kit's simulation
models cover RVT only and the function is the same. The bench holds
``test_mode`` and ``scan_en`` high, clocks at 10 ns, drives a separate 16-bit
maximal-length sequence into each chain a quarter period after each rising
edge for twice the longest chain plus 200 cycles, and compares every
``scan_out`` sample taken 1 ns before a rising edge with the sequence delayed
by the chain's delay and inverted where the chain inverts. On this netlist
every chain has an even number of inversions. The cell models run with zero
delay.

Findings
--------

- ``ldpc_abort`` is unknown for one cycle after the core reset acts. At core
  edge 4 the output stream takes ``ldpc_abort <= ldpc_valid & ~ldpc_last``
  in its reset branch while both flags still hold their power-up value, so a
  chip can show an abort pulse at power-up with no frame open. The other nine
  control outputs are known at every checked cycle::

     ERROR: tb/xcheck_tb.sv:90: ldpc_abort is unknown (x) after core edge 4
     core outputs checked from core edge 4 in 56 cycles, AXI outputs from core edge 8 in 52 cycles
     ERROR: tb/xcheck_tb.sv:123: XCHECK FAIL: 1 unknown control outputs

- The structural loop latency is 10 cycles, through the survivor choice of
  the tentative detector, as explained above.
- The first version of the clock check did not read its own extraction back,
  so it timed a routed layout without wire parasitics (114.7 ps mean at TT,
  against 184.9 ps from sign-off). That was fixed before the figures above
  were taken.

Bad inputs
----------

Each check has a target that builds a bad input under
``build/own_checks/faults`` and passes only when the check fails on it with
the expected message. All seven passed.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Output
   * - ``clock-tree-fault``
     - the placed layout ``3_place.def``, with ideal clocks
     - ``FAIL: the clock tree is not built: no buffer or inverter drives clk
       to the registers`` (and insertion 20879.9 ps, skew 13319.7 ps)
   * - ``slvt-share-fault``
     - every RVT and LVT logic cell of the final DEF renamed to SLVT
     - ``FAIL: SLVT share 100.0% exceeds 35%``
   * - ``grid-share-fault``
     - the 0.544 um M7 straps widened to 1.088 um
     - ``FAIL: M7 core share 47.4% exceeds 30%``
   * - ``loop-latency-fault``
     - the D pins of ``u_timing_loop.phase_q`` taken off their nets
     - ``FAIL: no path from the ADC inputs reaches phy_phase[0], ...``
   * - ``utilization-fault``
     - the rows of the north half deleted
     - ``FAIL: utilization 125.3% exceeds the routability bound of 70%``
   * - ``xcheck-fault``
     - a copy of ``rtl/rdc_regs.sv`` without ``bvalid_q <= 1'b0`` in the
       register reset
     - ``axi_bvalid is unknown (x) after core edge 18`` to 36, ``XCHECK
       FAIL: 43 unknown control outputs``
   * - ``scan-shift-fault``
     - the first SI connection of the netlist tied to 0, checked against the
       chains of the intact netlist
     - ``chain 1: scan_out 0 before edge 925, expected 1``, ``SCAN SHIFT
       FAIL: 1 of 8 chains``

Not covered
-----------

- The clock check leaves clock-pin slew to sign-off. All corners share the
  platform's single set of RC rules.
- The grid share ignores end-of-line and corner spacing, and counts a
  polygon by its bounding box.
- The loop latency treats gated registers as clocked on every core edge, so
  it is a lower bound where a path crosses into ``reg_clk``, and it refuses
  latches.
- The power-up run uses one seed with every data input at 0.
- The shift run has zero delays, so it proves the connections and polarity
  of the chains, not hold in shift mode, which is sign-off's ``shift`` mode.

Checks added at closure
-----------------------

The whole sign-off run of commit ee696a8 (``make signoff``) ran the checks
above on its routed layout, and these as well:

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Bad input
     - Result
   * - ``make lms-reset-proof``
     - the LMS unit equals a copy without the reset of sign-line entry 36,
       over all inputs from the power-up reset (run record "LMS input-sign
       reset")
     - entry 0 kept instead: counterexample
     - proof passes, bad input fails
   * - ``make unpack-slot-fault``
     - the bench's assertion that the retry buffer's unpack slot never
       passes 20 stops a copy whose slot steps from 19 to 21
     - itself
     - the ``partial`` run stops on the assertion
   * - ``make equivalence``
     - the placed netlist equals the RTL, with an x of the RTL free and both
       resets named
     - ``equivalence-fault`` (one XOR turned to XNOR) and
       ``equivalence-x-fault`` (an x on ``axi_rresp``)
     - proved; the XNOR gives a difference; the x gives no pass, and the
       diagnosis names ``axi_rresp[0]`` as parting on an open net of the
       reference
   * - ``make handoff-checks``
     - stand-alone SDCs give the project's worst slacks; timing models agree
       with flat timing within 1.5 ps (run record "Hand-off views")
     - a changed ``scan_in`` budget; one model arc 20 ps longer
     - pass, and both bad inputs fail

Of the four-state power-up, scan shift, clock tree, SLVT, grid and loop
checks, the figures of that run are in the README's table. Its scan chains
hold 928 flip-flops each but the last, which holds 921 (7,417 in all), and
every chain flushed with no bit wrong.
