Functional ECO 1: STATUS.CUT
============================

Release 1.1 lost a CONTROL.REPLAY request that a core reset cut without a
trace (review row R21). Release 1.2 adds STATUS bit 4, CUT, which the core
reset sets when it ends a replay in flight, as an ECO on the routed and
filled database of release 1.1. The release's RTL, bench, scripts and
constraints are unchanged, so ``make gds`` still writes its DEF (MD5
325056b6). ``eco/rtl.patch`` and ``eco/tb.patch`` are applied by make to a
copy under ``build/rdc_929/eco1/src``, and ``flow/eco1.tcl`` makes the change
on ``build/rdc_929/pnr/6_final.odb``.

The change
----------

The retry buffer counts the replays in flight, each from the edge that
accepts it to the edge that registers its frame's last pair at the
``ldpc_*`` outputs while the output stream is out of reset. The plan had one
in-flight flag there. Worked through with a 4-cycle recording replayed twice,
the second request taken once the first REPLAYING has fallen, the flag is
ended by the first frame's last pair while the second replay is still on its
way, so a reset then sets no CUT (review row R25). With one accept every
seven edges at most and 25 edges from accept to the frame's last pair for a
one-cycle recording, four replays can be open, so the count has three bits,
and two RTL assertions hold it between 0 and 4.

CUT is a core-clock flop on the register reset alone, set at the first edge
at which the core reset acts with the count above zero. A write of 1 clears
it through a third bit of the released one-edge toggle clear of FULL and
REFUSED, and the STATUS read takes bit 4 from it. In RTL this is five
flops (three of count, CUT and the third mask bit), with 54 lines added and
9 changed in three files.

The layout stage
----------------

``flow/eco1.tcl`` reads the release database, extracts its wires once for
the three corners as the release's ECO stage does, and reads the flow SDC
with the tree built. It then:

1. finds every register and port that the change reads by name and follows
   the buffers and inverters from each reset flop to the copy of the right
   polarity nearest the new logic;
2. builds the gate-level form of the patch as 47 new cells (5 scan flops
   SDFHx1, 42 gates). Where the new STATUS decode only adds a clear with
   bits 3:2 at 0, the existing next-state logic of the toggle and of mask
   bits 1:0 is patched with one gate each rather than rebuilt, and bit 4 of
   the read data gets an OR ahead of its buffer;
3. places each cell at the median of its pins in the nearest free sites of
   the filled rows, keeping one site of fill on each side where the row
   allows, and takes out the fillers under it. Every other cell is locked
   through ``detailed_placement``;
4. puts each new flop into the chain of its nearest rising-edge flop, ahead
   of it, on that flop's scan enable net, and on the clock leaf of its
   nearest register of the same domain (no new clock buffer);
5. destroys the wires of the nets whose pins changed and routes them
   between ``global_route -start_incremental`` and ``-end_incremental`` and
   by ``detailed_route``;
6. extracts again and gives a delay cell to each touched data pin under 12 ps
   of hold at SS or FF, then routes that change the same way;
7. refills, connects the supplies, checks placement and supply pins, writes
   ``6_final.odb`` and ``.def`` with reports of the cells added, fillers
   removed, nets rerouted, chain lengths and slacks of the touched ends. It
   stops on any moved cell or router DRC marker.

``make eco1`` ran it in 56 s on eight threads and wrote DEF MD5 8dd78ff8,
the same DEF as on four threads. From the script's reports:

=======================================  ===========================
item                                     figure
=======================================  ===========================
cells added, logic                       47 (5 SDFHx1, 42 gates)
cells added, hold                        2 (HB1xp67, HB3xp67)
cells added, refill                      54 fillers
fillers removed under the new cells      260
existing cells moved, resized, removed   0
nets with new or changed pins            105 (49 new, 56 existing)
other nets whose wires the router moved  11
router DRC markers                       0
scan chains                              chain 0: 928 to 929 flops, chain 1: 928 to 932
=======================================  ===========================

The two delay cells went to ``u_lms.replay_delay[17]/SI``, which had -5.8 ps
of hold once the third mask bit, a ``reg_clk`` flop, was put ahead of it in
the chain, and to the mask bit's own D pin at 8.3 ps. The lowest touched end
after the stage is ``replays_open_q[2]/SI`` at 12.2 ps of hold at FF. The
count's D pins have 162 to 210 ps of setup at SS; the ``last`` term comes
from beside the final detector's output flags, about 150 um away.

The router also shifted a few segments of 11 nets near the new cells whose
pins did not change (access vias and M2 and M3 jogs, 2 to 12 segments
each). ``detailed_route`` has no way to hold them; the way around it would
be routing the changed nets in a scratch session with the held nets made
special and splicing the result back into the DEF, which was not tried.

Sign-off
--------

``signoff/rdc_929_eco1.toml`` and ``signoff/rdc_eco1.toml`` include the
locked limits of their grade unchanged, read the patched design and its
synthesis, and add a frozen table against the release DEF with ports, pins,
pin order, outline, placement and clock tree. The placement key does not
count fill, so the 260 fillers need no exception (review row R24), and the
five new flops are named as new clock sinks. The goals on the ECO's size
come from its gate-level form: 47 cells and up to one delay cell for each of
the 12 data pins that it creates or rewires (at most 59), 105 nets plus a
tenth for neighbours that the router shifts (at most 116), and no cell
removed, moved or resized.

The first whole run of ``rdc_929_eco1`` (``signoff run ... --record``, on
the bench patch before its FULL cases) gave SIGNOFF PASS with 29 checks::

   PASS  frozen       7 of 7 items passed, 697 s
           note: clock_tree: frozen.except allows 5 changes
   PASS  goals        9 of 9 items passed, 0 s
   figures: cells_added=49 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=116
   SIGNOFF PASS rdc_929_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off counts 49 cells added, the logic and hold cells without the refill,
and 116 nets rerouted, the 105 and the 11 neighbours.

=============================  ==================  ==================
figure (rdc_929, 1.076 ns)     release 1.1         ECO
=============================  ==================  ==================
setup, SS                      +25.532 ps          +25.537 ps
hold, FF                       +7.392 ps           +7.388 ps
power, TT, workload            87.081 mW           87.089 mW
static drop, VDD               2.91%               2.913%
placed cells                   56,838              56,887
wire length                    489,322 um          489,735 um
=============================  ==================  ==================

The ECO adds 8 uW, and the block's drop on VDD stays at 2.91% of the 3%
limit, which still leaves the chip grid 0.09%. The worst paths of both
modes are those of the release.

Tests
-----

The bench patch adds its cases to three of the twelve runs, so the run list
stays as released. Each case reads STATUS in the first cycle after the reset
that it applies, checks the frame count, length and ``ldpc_abort``, and
clears CUT again with a write of 1.

- ``core_axi``: the R21 handshake at ``reg_clk`` edge ``p + 1`` with one- and
  four-cycle resets; a 4-cycle recording cut after REPLAYING fell, with no
  pair out and with one pair out; a 20-cycle replay cut in its tail; a
  60-cycle replay cut with REPLAYING high; an 8-cycle replay cut one edge
  before its frame closes and one whose frame closed at ``p + 1`` (CUT
  stays 0); two replays of one recording in flight, cut after the first
  frame closed; two replays open at the reset; a core reset with no replay
  in flight.
- ``resets``: a clear acting one edge ahead of CUT's set, clears after it,
  writes of 0 and of other bits that must keep CUT, a write without byte 0,
  ``axi_aresetn`` against a set CUT, and a CUT set at the edge at which the
  register reset clears the sticky bits (lost) and one edge later (kept).
- ``full``: a clear of FULL acting at the edge before, at and after the edge
  that sets it (kept, kept, cleared).

On the release RTL ``core_axi`` fails 19 checks and ``resets`` 6, for example
``BENCH FAIL replay taken at p+1 of a 1-cycle rst_n: STATUS in the first
cycle after rst_n: read 0x00000000, expected 0x00000010``. The FULL cases
pass there too, since that rule is released; copies of the RTL whose clear
acts two edges late, one edge early or wins over the set each fail one or
two of them. All twelve runs took 13.1 s on the loaded machine.

Fifteen hand mutants of the changed logic were run on the patched bench.
Thirteen fail a run. A count that reads only its low bit and a count
without its reset survived the first version of the bench, which then
gained the cases with two replays open and the plain reset after a cut. Two
survive and cannot show at the pins: CUT's clear winning over its set, since
a clear and a set of CUT never meet at one edge (the set comes at ``p + 3``,
while the core reset holds every handshake from ``reg_clk`` edge ``p + 2``),
and the third mask bit reset to 1, since every clear loads the whole mask.
Sign-off's own draw on the patched design caught 30 of 30 and 19 of 20, the
survivor being the LMS mutant of review row R18, and coverage reached 99.6%
of lines and 99.4% of branches.

Worst paths by class
--------------------

``scripts/worst_paths.tcl`` (run record "Worst paths by class") timed both
layouts at 1.076 ns in the functional mode, setup at SS and hold at FF, each
with sign-off's extraction of its own DEF: the release DEF with the SPEFs of
the release run's ``rdc_929`` sign-off and the ECO DEF with those of the
first ``rdc_929_eco1`` run. Slack in ps; classes that moved by less than
0.5 ps are left out.

.. list-table::
   :header-rows: 1

   * - class
     - setup, SS
     - hold, FF
     - limiter after the ECO
   * - all
     - 25.53 / 25.54
     - 7.39 / 7.39
     - the release's paths
   * - AXI in
     - 491.81 / 474.92
     - 24.74 / 24.89
     - setup from ``axi_araddr[10]``, which now also feeds the STATUS decode of bit 4
   * - AXI out
     - 669.83 / 660.12
     - 47.92 / 47.78
     - ``axi_awready``, whose internal net now also feeds the clear decode
   * - clock gate enables
     - 329.61 / 319.98
     - 82.35 / 82.36
     - REPLAYING's next state, which now also feeds the replay count
   * - register block
     - 1336.06 / 1329.49
     - 23.25 / 23.25
     - the register reset into the patched clear
   * - register to core
     - 125.06 / 125.05
     - 25.36 / 24.07
     - ``tap_write_data[14]``
   * - core to register
     - 482.06 / 482.73
     - 44.28 / 45.12
     - ``words[8]``
   * - timing loop
     - 142.99 / 140.95
     - 18.64 / 18.64
     - ``loop_state[1]``
   * - FIR
     - 155.43 / 154.84
     - 20.69 / 20.69
     - an LMS accumulator

Each cell gives release 1.1, then the ECO. The classes of the new logic are
the retry-buffer and register classes, whose worst paths are the release's:
retry buffer 151.78 ps of setup and 11.81 ps of hold, unchanged. The ECO's
own ends have 161.5 ps of setup and 12.2 ps of hold at least in the layout
script's timing.

Equivalence
-----------

``make eco1-equivalence`` writes the netlist of the ECO database and proves
it equal to the patched RTL with x free, guided by the patched RTL's
synthesis: ``Verdict: EQUIVALENT (exit 0)`` in about 1.5 minutes on four
threads. The release netlist against the release RTL is ``make
equivalence``, unchanged. Sign-off's own ``equiv`` and ``rtl`` checks passed
against the patched synthesis and RTL.

A make run that went wrong
--------------------------

The first make rules gave the ECO's synthesis and equivalence target
variables (the patched design description, the synthesis folder). Make
passes such variables on to every prerequisite, so one ``make eco1-synth
eco1-equivalence`` synthesized the patched RTL as the release's netlist and
rebuilt the release layout from floorplan to fill with it. The layout
script then stopped, as it must, on a start database that already held its
registers. The recipes now set the patched inputs themselves, and ``make
gds`` on eight threads wrote the release DEF again (MD5 325056b6) in under
four minutes.

A metal-only form
-----------------

The same change as a metal-only ECO would need the 49 cells as spares in
place before the release was routed: 5 scan flops left off the clock tree,
2 delay cells and 42 gates of the kinds above, or about 90 two-input gates
from a plain NAND2, NOR2, INV and XOR2 set. They would have to stand in four
places: about 25 between the register block and the retry buffer (x 41 to
51 um, y 102 to 114 um), 8 at the AXI pins (x 51 to 57 um, y 129 to 133 um),
16 beside REPLAYING (x 55 to 60 um, y 96 to 100 um) and 2 beside the final
detector's output flags (x 120 um, y 30 um). Their clock, scan input and
scan enable would then be joined in metal, so the clock leaves would be
rerouted anyway.

Not checked
-----------

- The 11 neighbour nets whose wires the router shifted were not held.
- A set of CUT or of REFUSED at the edge of its clear cannot be made from
  the pins, so the rule that the set wins is tested on FULL alone.
- The bad-input runs of the own checks ran on the release layout, not on the
  ECO layout, and the LMS reset proof on the release, whose unit the ECO
  does not change.
- Synthesis of the patched RTL gives 55,092 cells against the release's
  52,529, since a small change moves its whole optimization. That netlist
  serves only as the reference of sign-off's ``equiv`` check; the ECO layout
  is the release layout and its 49 cells.
- The SRAM views are typical only, so the power and drop figures are
  estimates.
