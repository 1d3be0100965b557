Setup margin of the deep paths
==============================

On the routed layout of commit f6672be the final add-compare-select had
138.5 ps of setup at SS, the crossing from ``reg_clk`` 149.9 ps and the timing
loop's CORDIC step 151.7 ps, all at 1.111 ns. On ee696a8 the same classes had
31.8, 33.0 and 34.4 ps at the same logic depth, and the SLVT share had fallen
from 16.5% to 6.6%. The RTL change between the two touched none of these
paths.

Method
------

We rebuilt the release flow in two clean work trees of this repository, at
commit e0e8296 (the design and flow of ee696a8) on eight threads and at
f6672be on four, and read the synthesis log and the repair tables of every
stage. The 1.076 ns runs were made in this clone on the grade's build
(``make place GRADE=rdc_929``), with variants of ``flow/place.tcl`` run on a
copy of the same ``3_pdn.odb``. Class slacks at placement come from one
OpenROAD-based session of the place-and-route program on ``3_place.odb`` with
the placement's wire estimate and ideal clocks, and those after routing from
``scripts/worst_paths.tcl`` on the ECO stage's own extraction
(``5_eco_after.spef``), so that both layouts are read the same way.

Synthesis
---------

Synthesis reported the clock as missed in both builds, and by far more at
the faster clock. It missed 1.111 ns by 7 ps (e0e8296) and 1.076 ns by
38 ps, with the latest path from ``u_ldpc_out.ldpc_last`` to its port
``ldpc_last``. The log lines are kept in the tools README, section "Log
excerpts quoted by the run records".

The path is one flip-flop and an inverter. The estimate report shows it
needed 56 ps after the clock edge, against 75 ps of clock-to-output alone:
the 560 ps output budget and the 220 ps synthesis margin leave 296 ps, and
synthesis took the depth of its estimated clock tree (147 ps and more) off
every output path, because with no latency given it counts port budgets from
the clock source. Sign-off counts them from the mean arrival at the
registers. A clock that no logic can meet counts as out of reach, and
synthesis then aims all the logic at what is in reach. The fix
(``tools/synth.tcl``) gives both clocks a latency of 0, so ports and registers
are timed from the same edge. The clock is then met by the estimate (1 ps to
spare at 1.076 ns), and the latest path is the crossing from ``reg_clk`` into
the timing loop. More synthesis effort did not help while the port path
stood, and the miss was then 31 ps.

The netlist itself was not the loss. Its SLVT share was 19.6% at e0e8296,
20.2% at f6672be and 20.2% at 1.076 ns.

Repair
------

The loss came from the repairs of the place-and-route program, which change
cells on paths that met. The router's repair sizes every cell before
detailed routing, on paths that met as well, and says so in its log (the
line is kept in the tools README, section "Log excerpts quoted by the run
records"). The placement repair of e0e8296, with 5 failing ends, reported::

   RSZ-0051 Resized 16085 instances: 1015 up, 0 up match, 316 down, 14754 VT

The routing stage's repair of the same build, with setup met (+3.0 ps at SS)
but 1,221 ends under the 12 ps hold margin, resized 25,089 cells, 20,998 of
them to another threshold voltage. At f6672be the two repairs made 16,525 and 8,728
threshold swaps. Each swap trades spare setup slack for leakage and area, so
the paths that met were brought down toward the worst slack of the moment,
and which class ends where depends on what that repair saw. After placement
the SLVT share was 6.4% at e0e8296 and 3.8% at f6672be, against 20% in the
netlist.

At 1.076 ns the release flow's placement repair resized 49,822 cells (42,094
threshold swaps) and still ended at -29.0 ps on a scan input, which sizing
cannot mend.

Fix
---

We tried the settings one at a time at placement, 1.076 ns, on the same
``3_pdn.odb``:

.. list-table::
   :header-rows: 1

   * - placement settings
     - swaps
     - SLVT share
     - WNS
     - final ACS
     - tentative ACS
     - timing loop
     - crossing
   * - release flow
     - 42,094
     - 5.1%
     - -29.0
     - 31.1
     - 28.1
     - 58.1
     - 47.8
   * - setup repair on the cells of failing paths only
     - not counted
     - 3.8%
     - -76.6
     - not read
     - not read
     - not read
     - -76.6
   * - area priced at 20, netlist kept in placement
     - 32,858
     - 5.2%
     - +14.2
     - 31.6
     - 70.0
     - 67.4
     - 27.1
   * - same, threshold voltages kept
     - 0
     - 20.1%
     - +15.8
     - 115.1
     - 157.8
     - 150.1
     - 151.2

Slacks are in ps at SS with ideal clocks. Limited to the cells of failing
paths, the setup repair was too weak to close anything. The price of area
alone did not stop the swaps. With ``set_opt_config -keep_sizing_vt 1`` the
repair only sizes and buffers, and the deep classes keep 115 to 158 ps; the
worst path is then a scan input.

The flow now keeps the threshold voltage that synthesis gave each cell, in
every stage, prices area at 20 against period (the outline is frozen and the
core has room), leaves the netlist to the repair after timing-driven
placement, and repairs setup and hold apart, with setup on failing paths
only. Commits a68bff2, 308b810 and d07a2a3. Since commit 9e37883 the layout
scripts take these settings through the procedures ``set_repair_policy`` and
``repair_setup_failing``.

After
-----

The same classes after routing, read by ``scripts/worst_paths.tcl`` at SS in
the functional mode. The first two columns are 1.111 ns builds on the ECO
stage's own extraction: the release flow at e0e8296 and this flow at d07a2a3
(the ``rdc`` grade). The last is the released 1.076 ns layout (the routed
DEF of commit 7ff8251) on sign-off's extraction with the kit's rules, which
sign-off used until commit 48df40c (run record "Whole sign-off runs"). The
same classes on the stack's seven-level rules are in run record "Worst paths
by class", section "Release 1.1 at 1.076 ns".

.. list-table::
   :header-rows: 1

   * - class
     - 1.111 ns, e0e8296
     - 1.111 ns, d07a2a3
     - 1.076 ns, release layout, kit rules
   * - final add-compare-select
     - 33.2
     - 123.9
     - 128.6
   * - tentative add-compare-select
     - 29.1
     - 144.3
     - 127.0
   * - timing loop (CORDIC step)
     - 25.8
     - 144.4
     - 147.1
   * - ``reg_clk`` to ``core_clk``
     - 27.2
     - 98.3
     - 128.0
   * - FIR
     - 63.1
     - 119.4
     - 159.7
   * - scan input into the SRAM flops
     - 29.3
     - 36.8
     - 25.6
   * - SLVT share
     - 6.6%
     - 16.8%
     - 20.5%

The deep classes now keep 70 to 120 ps more than the release flow left them
at 1.111 ns, and at 1.076 ns on the kit's rules they keep 127 to 160 ps. The
worst path of the block is the half-cycle scan input, which sizing cannot
reach; the clock-tree stage moves the capture edge of the chain heads that
need it (run record "Worst paths by class").

Not checked
-----------

- The 1.111 ns layout of f6672be was not routed again here, so its sign-off
  figures of 138 to 152 ps are those of its own record and were not
  reproduced.
- Leakage grows with the SLVT share. Power has no limit, and the sign-off
  figure is in the README.
