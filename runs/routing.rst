Routing to the filled layout
============================

The routing stage takes the clock tree stage's database through global
routing, repair on global routes, detailed routing and fill, and writes
``6_final.def``, which sign-off reads. It stops on overflow after global
routing, and it does not start detailed routing unless setup is within 20 ps
and hold within 5 ps of being met. All runs below are on the current RTL, from
``make gds`` in a clean build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - TNS (ps)
     - Hold WNS, fast (ps)
     - Overflow
     - DRC markers
     - Cell area (um2)
     - Cells
   * - Placement (ideal clocks)
     - 51.3
     - 0
     - -1.6 (all corners)
     -
     -
     - 19438
     - 56344
   * - Clock tree, before repair
     - 15.3
     - 0
     - -34.9
     -
     -
     -
     - 57195
   * - Clock tree, repaired
     - 29.7
     - 0
     - 5.4
     -
     -
     - 19565
     - 57195
   * - Global route
     - 28.4
     - 0
     - 3.4
     - 0 (8 edges over the adjusted capacity)
     -
     -
     -
   * - Global route, repaired
     - 28.4
     - 0
     - 5.9
     - 0 (8 edges over the adjusted capacity)
     -
     - 19591
     - 57514
   * - Detailed route, extracted
     - 37.9
     - 0
     - 6.0
     -
     - 0
     - 19591
     - 57514

Area is that of all cells and the SRAMs, and the cell count takes the SRAMs
in and leaves out the 4530 taps and the 383,838 fillers. Hold repair added
285 buffers after the clock tree and 319 after global routing, most of them
on scan paths at the fast corner.

Each stage takes under a minute on eight threads: 42 s for the clock tree
with its repair, 43 s for routing with extraction and reports, and 25 s for
the GDS. The flow from synthesis to GDS took 3 min 30 s with the pictures
and the layer checks.

After extraction the clock reaches the registers and SRAM pins at 179 to
261 ps at the slow corner, 140 to 201 ps at the typical and 118 to 169 ps at
the fast one, with early and late derates on the two ends.

The gcell edges over the adjusted capacity are one track over, at the tops
of the SRAM channels (x near 104 and 137 um, y 118 to 128 um), where the SRAM
pin rows meet the north edge. None is over the full capacity.

The trunk ends up with 223.6 um on M6 and 21.5 um on M7, all at 0.16 um,
and about 3 um on M4 and M5 at the tap pins. The first routed trunk ran
along an M6 supply strap and took 30 um of M4 around it. After extraction
its tap at x 178 um was then 45 ps behind the root buffer, against 25 ps now.

Sign-off read
-------------

The routed DEF holds the non-default rules of the trunk and the clock tree.
These name M1 to M7 only, and read against the kit's nine-metal LEF the DEF
was refused::

   [WARNING ODB-0387] error: Non-default rule (CTS_NDR_0) has no rule for layer M8.
   [ERROR ODB-0421] DEF parser returns an error!

Sign-off now reads the layout with the seven-metal platform's LEFs, under
``[platform]`` in the sign-off configuration.

The first sign-off read of a routed layout also failed its gate-level run,
since the instance and the net of each tap had the same name, which the
netlist reader refuses. The nets now end in ``_out``.

Sign-off
--------

The layout checks ran first on an earlier build with the same scripts and
the RTL of a few commits before
(``--only slack,clocks,electrical,routing,placement,grid,ir``):

::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       13 of 13 items passed
   ERROR ir           0 of 1 items passed
         error run: the workload test=workload fails on the final netlist

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - 31.1 ps
   * - Hold slack, fast corner
     - 6.4 ps
   * - Clock latency (latest corner mean)
     - 251 ps
   * - Clock skew
     - 53.8 ps
   * - Register skew on port paths
     - 25.2 ps
   * - Clock pin slew, typical corner
     - 21.8 ps
   * - Router violations
     - 0
   * - Wire length
     - 388,932 um

The workload run failed on AXI handshakes, and the same run failed on the
RTL at that time, so the drop was not computed.

The whole sign-off on the layout of the results table above then gave a
setup slack of 32.3 ps, a hold slack of 6.5 ps, 395,340 um of wire and
83.4 mW::

   SIGNOFF FAIL rdc (not signed off): 22 passed; failed: bench, coverage,
   mutants, gatesim, structure, ir, record

Every layout check passed (placement, grid, electrical, slack, corners,
parasitics, clocks, routing, drc, lvs, power), and so did the equivalence of
the final netlist with the RTL. The failures are:

- ``ir``: ``drop/VDD: 3.0536 % (at most 3), 21.4 mV at
  clkbuf_leaf_48_clock_tap_3_out (184.086, 79.11)``. The drop is 2.5 to 2.8%
  over the whole middle band of the core and peaks in the channel between the
  third pair of SRAMs, about 70 to 80 um from the south edge. Total power is
  83.4 mW against the 57 mW that the grid was sized for, and most of the
  difference is in the SRAMs, 52.4 mW for the eight against 32 mW in the
  plan (specification, section "Power grid"). VSS drops 2.48%.
- We tried the tree with sink clusters of 40 over 60 um in place of 20 over
  40 um, with BUFx2 and BUFx3 added to the buffer list. It cut the clock
  cells from 586 to 473 (115 in the channel against 125) and the clock
  power to 4.26 mW, and kept the clock check passed (45 ps of skew, 25 ps of
  slew), but the drop stayed at 3.057%. The clock tree is not what sets the
  drop, so the tree keeps its settings and the grid or the SRAM power
  figure has to change.
- ``bench``, ``coverage``, ``mutants`` and ``gatesim``: the ``resets`` run
  ends a frame without ``ldpc_last`` or ``ldpc_abort``, on the RTL as well as
  on both netlists.
- ``structure``: constant AXI response outputs and unread AXI address and
  data bits, not yet listed as allowed.
- ``record``: no sign-off row has been recorded yet.
