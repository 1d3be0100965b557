Clock tree: trunk, taps and balance
===================================

The clock tree follows the specification (section "Clocking"). A root
buffer at the ``clk`` pin drives a trunk east through the south strip, and
taps about every 50 um feed local trees. The trunk net carries a non-default rule of 0.16 um width on M6 and M7.
The SRAM clock pins hang on the register trees, and the clock gates are
balanced with the registers.

We first built the tree from the ``clk`` net in one piece, with the clock
wires priced as M5 and a buffer list of BUFx4 to BUFx16f (SLVT). It met the
targets in the estimate, but it had no trunk and its upper levels crossed the
core wherever the clusters lay. We then built the trunk by hand and let the
tree builder make the local trees below the taps. On its own that left the
taps 30 ps apart and every gated register about 40 ps late, because each tap
and each gate output got a tree of its own and nothing balanced them. The
trees under the taps came out between 83 and 115 ps deep (three levels under
the taps of 983 and 905 sinks, four under those of 1773 and 1463), and with
derates the latency at the slow corner spread from 142.8 to 277.8 ps.

Fix
---

- Each column has one tap for its registers and, where there are clock
  gates, a second tap for the gates. The divider gate of ``reg_clk`` has a
  tap of its own, since its tree of 142 registers is deeper than those of the
  other gates (6 registers each). A gated register therefore sits behind a
  tap of gated registers only, and each tap can be balanced as a group.
- After the local trees are built, every tap whose registers arrive earlier
  than those of the slowest tap gets delay buffers (BUFx4) between the trunk
  and the tap, one at a time, until the gap is under 2 ps. A buffer that
  overshoots by more than it closed is taken out again.
- Each SRAM clock pin gets a buffer of the last level's size and then moves
  to the tree net, within 25 um or above its first net, whose sinks' mean
  arrival plus the buffer's delay comes nearest the target.
- The trunk sits midway between two M6 supply straps. The first trunk ran
  along a strap and stepped to M4 and M5 around it, which made it about
  20 ps slower after extraction.
- Every gate output gets its own small tree. Without it, the ICGx1 gates
  drove their registers directly and sign-off found 46 clock pins at up to
  140 ps of slew at the typical corner, against the limit of 60 ps.

Results
-------

Arrivals are late arrivals at the slow corner with the estimate after
placement, over all 7394 register and SRAM clock pins, on the same placed
netlist.

.. list-table::
   :header-rows: 1

   * - Tree
     - Arrival range (ps)
     - Spread (ps)
     - Hold buffers
     - Setup WNS after repair (ps)
   * - One tree from the clk net
     - 236.1 to 275.2
     - 39.1
     - 303
     - 41.4
   * - Trunk, taps unbalanced
     - 257.7 to 292.7
     - 35.0 (gates late, taps apart)
     - 238
     - 23.3
   * - Trunk, taps by kind, balanced
     - 252.3 to 288.8
     - 36.5
     - 290
     - 25.7

The unbalanced row is from the earlier netlist, before the timing loop
changed, and its spread hides a wide range at the early corners (135 ps of
latency spread with derates, against 92 ps balanced).

On the routed layout sign-off measured the tree as below, with all 13
items of its clock check passed. This record does not name the run behind
these figures. They equal those of the layout checks in run record "Routing
to the filled layout", section "Sign-off", which ran on an earlier build
whose commit is not named there either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Routed
   * - Insertion, core_clk (mean, slow / typical / fast)
     - 350 ps
     - 251 / 202 / 176 ps
   * - Insertion, reg_clk (mean, slow / typical / fast)
     - 420 ps
     - 251 / 195 / 164 ps
   * - Skew over registers and SRAM clock pins
     - 80 ps
     - 53.8 ps
   * - Clock pin slew, typical corner
     - 60 ps
     - 21.8 ps
   * - Registers on port paths from the mean
     - 55 ps
     - 25.2 ps

Open points
-----------

- The placement estimate prices the trunk as a minimum-width wire, so the
  taps far from the root look about 20 ps later than they are after routing.
  The balance is made on the estimate and not redone after routing.
- The delay buffers come in steps of about 20 ps at the slow corner, which
  leaves up to about 10 ps between the taps.
