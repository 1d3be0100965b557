SUTTON-RDC integration notes
============================

SUTTON-RDC is one hard block of 268.272 x 136.35 um on the seven-metal ASAP7
stack. It is placed in the north orientation (R0), with the SRAM row along
its north edge and the clock entry at its southwest corner, next to the ADC
and PHY. The chip has no metal above M7, so no chip wire crosses the block:
the abstract blocks M1 to M7 over the whole outline outside the pins.

These notes describe release 1.2, commit d38ce15. Its views are written from
the ECO layout, which is the 1.076 ns layout of release 1.1 with the
functional ECO of STATUS.CUT. Unless stated otherwise, the figures below come
from that layout under the ``rdc_929`` configuration, in the release runs of
d38ce15 and in the runs of 2026-12-22 on the same layout (run record "Whole
sign-off runs", sections "Release 1.2" and "Figures of the delivered
layout"). The same layout is signed off under ``rdc_eco1`` at
1.111 ns, so the views serve both speed grades.

Hand-off folder
---------------

``make handoff`` writes the folder ``build/rdc_929/handoff`` from the ECO
layout's database, and ``make handoff-checks`` checks it. The layout's own
views stand in the folder itself. The SDCs, timing models and reports depend on the
period, so each grade that the layout is signed off under has a subfolder of
its own: ``rdc_929`` for 1.076 ns and a PHY reference of up to 900 MHz, and
``rdc`` for 1.111 ns and up to 871.9 MHz. The chip takes the subfolder of the
grade that its PHY reference needs. ``make handoff GRADE=rdc`` writes the
same folder for a layout timed at 1.111 ns alone, with the ``rdc`` subfolder
only.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rdc.gds``
     - the routed, filled layout, with no shape on M8, M9, V7 or V8
   * - ``rdc.lef``
     - abstract with the pins as placed, supply pins on M7 and obstructions on M1 to M7
   * - ``rdc.v``
     - netlist without taps and fillers
   * - ``rdc_SS.spef``, ``rdc_TT.spef``, ``rdc_FF.spef``
     - parasitics of the routed wires, from the same extraction as sign-off with the seven-level rules of ``stack/stack.py`` (one set of rules, so the three files are equal)
   * - ``stack/stack.py``, ``stack/README.rst``
     - the script that derives the seven-metal platform from the installed kit, with a note
   * - ``GRADE/rdc_SS.lib``, ``GRADE/rdc_TT.lib``, ``GRADE/rdc_FF.lib``
     - timing models, one corner each, in the libraries ``GRADE_SS`` to ``GRADE_FF``
   * - ``GRADE/rdc_func_SS.sdc`` to ``GRADE/rdc_shift_FF.sdc``
     - stand-alone SDC for each mode and corner at the grade's period
   * - ``GRADE/reports/rdc_MODE_CORNER.rpt``
     - extracted-timing reports for each mode and corner

The stack script removes M8, M9, V7 and V8 from the technology LEF, the RC
data and the router's layer list, and leaves the kit's DRC and LVS decks as
they are. The chip derives its own stack with the same script from its own
copy of the kit.

Pins
----

Signal pins are 0.084 um deep and 0.024 um wide, on the die edge.

======  =====  ====  ==============================================================
edge    layer  pins  ports and positions
======  =====  ====  ==============================================================
west    M4     30    ``clk`` at y 4.14 um (south end), ``reg_clk_phase`` and
                     ``rst_n`` at y 9.5 and 10.1 um, ``phy_*`` and ``adc_*``
                     between y 38.9 and 68.2 um
east    M4     13    ``ldpc_*`` between y 29.4 and 45.0 um, beside the final
                     detector
north   M5     107   ``axi_*`` between x 47.7 and 79.3 um, over the register
                     block; ``axi_wstrb[3]``, which the block does not read, at
                     x 4.2 um
south   M5     18    ``scan_en`` and ``test_mode`` at x 12.2 and 32.1 um, the
                     eight ``scan_in``/``scan_out`` pairs from x 18 to 250 um,
                     about 33 um apart
======  =====  ====  ==============================================================

The pins are placed by the floorplan script, so their positions along an edge
can move with the netlist; the LEF of the hand-off folder is the reference.
The interface document gives each port's function and its budget
("SUTTON-RDC interface", sections "Ports" and "Port timing").

Supply
------

VDD and VSS enter as M7 pins at both ends of every vertical M7 strap of the
block: 53 VDD pins and 53 VSS pins on the north edge and as many on the south
edge, 0.544 um wide, at a pitch of 4.992 um per net (VDD from x 5.904 um, VSS
from x 3.408 um). The chip's M7 straps land on these pins from the north and
the south. Inside, M6 straps, M5 straps over the SRAMs and the M1 and M2 rails
complete the grid; the block's grid takes 28.3% of the M7 tracks and 13.8% of
the M6 tracks (``make grid-share``).

The block's own static drop, fed at its M7 pins with ideal supplies, is 2.91%
on VDD (20.4 mV at TT, 0.7 V) and 2.41% on VSS at the workload's power at
1.076 ns. The chip grid's drop up to these pins adds to it, so the chip has
0.09% of VDD and 0.59% of VSS left under the 3% limit. These figures rest on
the SRAMs' power as a typical view and 4 mW a macro, and are estimates.

Clocks
------

``clk`` enters at the southwest corner on M4. The tree runs east along the
south strip as a trunk on M6 and M7. Insertion delay from the ``clk`` pin
(``make eco1-checks`` on the sign-off parasitics of the ECO layout) is given
below.

=======  ===========================  ====================  ===========
corner   ``core_clk`` min / mean /    SRAM clock pins       ``reg_clk``
         max (ps)                     (ps)                  mean (ps)
=======  ===========================  ====================  ===========
SS       252.4 / 272.4 / 315.4        279.6 to 295.9        274.7
TT       196.5 / 217.6 / 252.0        225.5 to 240.3        212.2
FF       166.5 / 188.3 / 219.7        196.1 to 210.6        179.3
=======  ===========================  ====================  ===========

The chip balances its own registers that talk to the block against the mean
arrival. The port budgets count from the block's mean clock arrival at its
port registers, so the timing models already carry the tree's delay in
their arcs, all of them related to ``clk``.

``reg_clk`` is ``clk`` divided by two inside the block, through a clock gate
whose enable is ``reg_clk_phase`` registered once. ``reg_clk_phase`` captured
high at core edge ``k`` makes ``reg_clk`` rise at edge ``k + 1``. The AXI
master's clock runs at half the core clock, and for each of its rising edges,
at core edge ``M``, the chip's divider must drive ``reg_clk_phase`` so that it
is captured high at core edge ``M - 1`` and low at ``M``. ``reg_clk`` then
rises with the master's clock, and the AXI inputs launched at ``M`` are
captured at the next ``reg_clk`` edge, two core cycles later.

Resets
------

Both resets are synchronous and active low, and each acts alone.

- ``rst_n`` (core clock), at least one core cycle: clears the datapath, the
  loops, both detectors, the retry buffer's controller and the output
  stream, three core edges after the pin, and pulses ``ldpc_abort`` if a
  frame is open. It also clears STATUS but CUT, LENGTH and LOOP_STATE, so
  a recording cannot be replayed after it. From release 1.2 it sets
  STATUS.CUT when it ends a replay that is in flight, so firmware can tell
  a replay request that the reset cut from one that ran. The RW registers and the taps keep
  their values. The AXI ready outputs are held low while the core is in
  reset.
- ``axi_aresetn`` (register clock), at least one ``reg_clk`` cycle: returns
  every RW register and every tap to its default and clears STATUS bits
  FULL, REFUSED and CUT, three ``reg_clk`` edges after the pin. The core keeps
  running.

The exact cycles, and the first access after each reset, are in the
interface document.

PHY
---

The timing loop returns ``phy_phase`` and ``phy_gain`` every cycle. A sample
pair captured at core edge 1 is answered at edge 12. ``phy_phase`` is in 1/256
of a bit, modulo one bit, and a larger code samples later. The PHY turns its
sampling clock continuously by the shortest step between successive codes,
and ``clk`` is that sampling clock divided by two. Because the zero-phase
step and ``rst_n`` ask for steps of up to 128 codes, the PHY must turn toward
earlier by at most 16 codes a cycle and carry the rest over. This holds for
both speed grades. The grade sets the shortest ``clk`` cycle, offset and
rotation included, and with it the PHY's reference:

=========  ===============  ===================  =========================
grade      shortest cycle   PHY reference        ``clk`` at a 1% offset
=========  ===============  ===================  =========================
rdc        1.111 ns         871.9 MHz at most    881 MHz on average
rdc_929    1.076 ns         900 MHz at most      909 MHz on average
=========  ===============  ===================  =========================

A 16-code step may fall on one sampling edge, which makes that half of
``clk`` a 32nd of a sampling period shorter than half the cycle (17.4 ps at
1.076 ns). The constraints of both grades carry that loss as setup
uncertainty on every check between opposite edges of ``core_clk``, so the
PHY needs no rule on how it spreads a step over the two edges. The
specification derives these limits.

LDPC stream
-----------

Two decisions with 4-bit reliabilities leave on the east edge every cycle in
which ``ldpc_valid`` is high; a pair captured at core edge 1 leaves at edge
21. There is
no back-pressure. ``ldpc_last`` marks the last pair of a frame, one frame for
each read gate and one for each replay, and ``ldpc_abort`` drops an open
frame cut by a core reset.

Scan
----

Every flip-flop is a scan flip-flop, in eight chains from ``scan_in[k]`` to
``scan_out[k]`` on the south edge. Chain 0 holds 929 flip-flops, chain 1
932, chains 2 to 6 928 each and chain 7 921, 7,422 in all. The falling-edge
flip-flops that launch the SRAM inputs stand first in chains 3 to 7. Shift
runs on ``clk`` at 100 MHz with ``test_mode`` and ``scan_en`` high;
``test_mode`` holds every clock gate open, the register clock's divider
included. In functional use both are held low. Each scan flip-flop inverts,
since it has only an inverted output, so chains 0 and 7, whose lengths are
odd, invert. ``make eco1-checks`` flushes every chain of the ECO layout's
routed netlist.
The shift SDCs hold ``test_mode`` at 1 and leave ``scan_en`` free, so they also
time a capture cycle at 10 ns and the switch of ``scan_en`` itself, whose
worst setup slack is 1.476 ns at SS, into a falling-edge SRAM input flop. The
tester must keep ``scan_en`` to the 3 ns budget of the shift mode
("SUTTON-RDC interface", section "Port timing").

The kit's clock gate gives its arc to ``GCLK`` a ``when`` condition. OpenSTA
evaluates it under case analysis, so with ``test_mode`` at 1 the gate passes
no edge, and flat shift timing of the block leaves the 430 registers behind
clock gates untimed. Shift timing must read the sequential Liberty files
without that condition. The hand-off SDCs were written, checked and reported
that way, so the shift SDC's reference register for the port budgets is
chosen from all 7,430 registers, the eight SRAMs included, as in sign-off.

Timing models
-------------

Each corner's model is written from that corner's stand-alone functional SDC
without driving cells. ``make check-handoff-lib`` compares it with flat timing
of the hand-off netlist and parasitics: with every port delay at 0, each
port's slack through the model must equal its flat slack within 1.5 ps at two
points. The first is the SDC's condition, an ideal edge at every input and
5 fF on every output. The second keeps the data inputs ideal and gives
``clk`` the slew of the PHY's clock driver. The SDCs take that driver as
BUFx2_ASAP7_75t_R, and on the hand-off netlist and parasitics it gives
25.6 ps rising and 21.4 ps falling at SS (17.0 and 14.8 ps at TT, 12.9 and
11.7 ps at FF) at the root buffer's input, through 0.35 fF and about 140 ohm
of wire. The check takes the rising figure, rounded up to 26, 17 and 13 ps.
The model holds its values to 0.01 ps. On release 1.1's layout, when the
check was set up, clock-to-output delays at 5 fF differed by up to 0.6 ps,
and the two timers' delay calculations by up to 1.1 ps on AXI address inputs
(run record "Hand-off views", section "Timing models"). On the ECO layout the
largest difference is 1.27 ps, on the setup constraint of ``axi_awaddr[8]``
at SS. 1.5 ps is 0.14% of the period and a sixth of the 10 ps hold
uncertainty, so a top that meets timing with the model at either point meets
it flat within 1.5 ps. At 40 ps of slew on every input, ``clk`` included, the
model also lies within 1.2 ps of flat timing; that point is shown but not
judged. The setup and hold constraints include the block's derates and no
clock uncertainty. No port path passes through an SRAM.

The stand-alone SDCs name, for each port budget, the register clock pin that
sign-off's timer takes as the mean arrival at that corner, so there is one
file for each mode and corner. On the hand-off netlist and parasitics each
gives the same worst setup and hold slack for every clock and port interface
as the project's own SDCs, to 0.001 ps (``make check-handoff-sdc``).

Power
-----

In the bench's workload run (a read gate of the reference model's workload
case with LMS on, then its replay) the block takes 87.1 mW at TT and
1.076 ns, of which the eight SRAMs take 53.0 mW, an estimate from their
typical view and 4 mW a macro.
