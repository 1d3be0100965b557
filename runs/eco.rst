Post-route ECO stage
====================

The routed block now passes through an ECO stage before fill. The stage reads
``5_route.odb``, extracts the routed wires once (the RC rules of the kit hold
a single model) and reads the result for the slow, typical and fast corners.
The flow SDC is then read as in routing, with the tree built and propagated
clocks. The stage reports setup and hold at each corner and the slew,
capacitance and fanout violations, and repairs only what fails:

- ``repair_design`` when a slew or capacitance limit is broken,
- ``repair_timing -setup`` with sizing and buffering only (no pin swaps, gate
  copies or buffer removal), run again up to three times while it gains,
- ``repair_timing -hold`` with a margin of 12 ps (1 ps in the two runs
  below; see Hold margin).

No setup margin is taken, and the uncertainty and derates of the SDC stay as
they are.

The cells that the repair left alone are locked for the legalization and set
back to placed after it. The wires of each net whose pins changed or moved
are removed, and the changes are routed between ``global_route
-start_incremental`` and ``-end_incremental`` and by ``detailed_route`` on M2
to M7, with the layer settings of the routing stage. A threshold voltage swap
keeps the cell's outline and pins, so its nets keep their wires. The stage
stops with an error if the router leaves a DRC marker. It then extracts again
and reports the same figures. When nothing fails it prints ``eco: nothing to
repair`` and copies the routed database and DEF through unchanged. Fill
(``flow/fill.tcl``) takes the fill steps of the former routing script
unchanged and writes ``6_final.odb`` and ``6_final.def`` from ``5_eco.odb``.

Runs
----

Both runs start from the build of commit f6672be, copied once its sign-off
run had started. The routed layout of that build passed sign-off timing with
+13.8 ps of setup at SS and +6.3 ps of hold at FF. The stages were run with
``make eco``, ``make fill`` and ``make gds`` on four threads.

The stage stamps list file names as well as contents, so in a build folder
under another path every stamp changes and the flow would start again from
synthesis. We therefore marked the copied ``5_route.odb`` as old
(``make -o``), and the chain ran from the ECO stage on. A second call of the
same targets ran nothing.

For the second run a scratch script degraded a copy of ``5_route.odb``. Every
logic cell on the three worst paths at SS that pass three or more logic cells
(25 cells) was swapped for the smallest LVT cell of its kind that is no wider, and six hold buffers on
the worst hold paths at FF were taken out, with their loads moved to the
buffer's input net. The 69 touched nets were routed again incrementally, with
no DRC marker left. Neither the script nor its database is part of the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed base, before
     - Routed base, after
     - Degraded, before
     - Degraded, after
   * - Setup WNS, slow (ps)
     - 11.4
     - unchanged
     - -116.6
     - -0.02
   * - Setup TNS, slow (ps)
     - 0
     - unchanged
     - -320.0
     - -0.02
   * - Hold WNS, fast (ps)
     - 6.5
     - unchanged
     - -9.0
     - 6.5
   * - Hold TNS, fast (ps)
     - 0
     - unchanged
     - -29.0
     - 0
   * - Hold WNS, typical (ps)
     - 12.6
     - unchanged
     - -4.5
     - 12.6
   * - Hold WNS, slow (ps)
     - 23.2
     - unchanged
     - 1.2
     - 23.2
   * - Slew / capacitance violations
     - 0 / 0
     - unchanged
     - 0 / 0
     - 0 / 0
   * - DRC markers
     - 0 (routing stage)
     - not rerouted
     - 0 (degrading script)
     - 0
   * - Cells changed
     -
     - none
     -
     - 10 inserted, 7 resized
   * - Nets rerouted
     -
     - none
     -
     - 24
   * - Stage time
     -
     - 18.5 s
     -
     - 37.5 s

The routed base needed nothing::

   eco: nothing to repair
   eco: 0 cells inserted, 0 resized (0 in place), 0 moved, 0 removed, 0 nets rerouted, 18 s

``5_eco.odb`` was byte for byte ``5_route.odb`` and ``6_final.def`` was byte
for byte the base build's. The GDS differed in its bytes but held the same
layout by a KLayout comparison.

In the degraded run the first setup repair swapped the threshold voltage of
five cells and left one end, ``u_fir.product0_q[6][12]``, at -7.5 ps. The
second call resized two more cells and closed it on the estimate. Hold repair
inserted ten buffers::

   repaired slow: setup WNS 0.5 ps, TNS 0.0 ps, hold WNS 23.2 ps, TNS 0.0 ps
   detailed route: 0 DRC markers
   after slow: setup WNS -0.0 ps, TNS -0.0 ps, hold WNS 23.2 ps, TNS 0.0 ps
   after fast: setup WNS 54.1 ps, TNS 0.0 ps, hold WNS 6.5 ps, TNS 0.0 ps
   eco: 10 cells inserted, 7 resized (5 in place), 0 moved, 0 removed, 24 nets rerouted, 36 s

A repeat of this run with reports of each repaired end gave the same layout.
All six setup ends lost 0.5 ps between the estimate and the extraction after
routing, and the worst one ended at -0.02 ps at SS. The six hold ends that
had failed ended between 9.0 and 14.9 ps at FF. Hold at FF is again set
by the untouched scan input of ``u_retry_buffer.u_sram_4.wdata_q[50]``.

A comparison of ``5_route.def`` and ``5_eco.def`` found the ten new cells and
the seven resized ones at their old places, and no other cell moved. Ten nets
were new and 21 others changed, so the router moved the wiring of seven nets
that the stage did not touch. A check-only pass of the router and a wiring
check on the filled database found no marker and no open.

Stage times on four threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Routed base
     - Degraded
   * - Routing (script after the split)
     - 1 min 23 s
     - not run
   * - ECO
     - 18.5 s
     - 37.5 s
   * - Fill
     - 5.6 s
     - 5.0 s
   * - GDS
     - 31.0 s
     - 30.2 s

The routing stage alone, rerun on the base build's ``4_cts.odb`` after the
split, wrote ``5_route.odb`` and ``5_route.def`` byte for byte equal to those
of the base build. Extraction took 4 s of each ECO run, and the incremental
global and detailed route under 6 s.

Hold margin
-----------

The stage first repaired hold to 1 ps. The whole sign-off run of commit
e9ea18d, whose routing repairs hold to 12 ps on its estimate, then read six
scan inputs between 8.6 and 10 ps at FF, where the stage's own extraction of
the same layout read 10.2 ps, so the stage now repairs hold to 12 ps (commit
ee696a8). Its run in the whole sign-off of that commit, in a clean clone::

   before fast: setup WNS 66.2 ps, TNS 0.0 ps, hold WNS 10.2 ps, TNS 0.0 ps
   [INFO RSZ-0046] Found 62 endpoints with hold violations.
   detailed route: 0 DRC markers
   after fast: setup WNS 66.2 ps, TNS 0.0 ps, hold WNS 14.1 ps, TNS 0.0 ps
   eco: 1485 cells inserted, 117 resized (0 in place), 0 moved, 0 removed, 3182 nets rerouted

==============================  ==============  ==============
figure                          e9ea18d         ee696a8
==============================  ==============  ==============
sign-off hold at FF             +8.6 ps         +13.3 ps
sign-off hold at SS             +27.8 ps        +36.2 ps
sign-off setup at SS            +31.8 ps        +31.8 ps
placed cells                    58,456          59,941
drop on VDD                     2.71%           2.71%
==============================  ==============  ==============

The repair inserted far more buffers than ends, which costs 0.6% of cell
area and no setup. The section below finds why and repairs at the ends.

Hold repair at its ends
-----------------------

The repair above found 62 ends under 12 ps at FF and inserted 1,485 buffers,
and it raised hold at SS from 25.6 to 38.7 ps, which shows that it padded
ends that already met. By default the router's hold repair also keeps slack
in hand at ends that meet the margin. Limited to failing ends, it keeps
nothing in hand there. We ran the stage of commit e0e8296 (the flow of
ee696a8) on its own routed database rebuilt in a clean work tree, once as it
was and once with the repair limited to failing ends, on three and eight
threads:

===============================  ==============  ===================
figure (stage's extraction)      as released     failing ends only
===============================  ==============  ===================
ends under 12 ps at FF           62              62
hold buffers inserted            1,485           76
cells resized                    117             0
cell area after the stage        8,388.8 um2     8,282.5 um2
area added by the stage          111.8 um2       5.5 um2
hold at FF after                 +14.1 ps        +12.0 ps
hold at SS after                 +38.6 ps        +25.6 ps
setup at SS after                +24.7 ps        +24.7 ps
nets rerouted                    3,182           152
===============================  ==============  ===================

The stage now repairs hold at failing ends only (commit aac8f91, through the
procedure ``repair_hold_failing`` since commit 9e37883). On the released
1.076 ns layout (commit 7ff8251) it found hold at FF at 8.6 ps, inserted 76
buffers and resized 2 cells, and hold at FF ended at 12.0 ps by the stage's
extraction, with setup at SS at +16.5 ps after it. Sign-off read +7.4 ps of
hold at FF and +25.6 ps of setup at SS on the same layout; its fast
extraction of the scan hops reads lower than the stage's, as at release 1.0.

Corners in one session
----------------------

A divided clock can get the slow corner's latency up to its divider at the
fast corner too when the three corners are loaded in one session, which
would make the stage pad hold misses that sign-off, one corner at a time,
does not see. We read the released layout (``6_final.def`` of the release
run of daf67a7, sign-off's SPEF of each corner, ``rdc_func.sdc`` at
1.076 ns) in OpenROAD's timer both ways:

==========================================  ==========  ===========
fast corner                                 FF alone    three corners
==========================================  ==========  ===========
``reg_clk`` capture latency, one register   178.68 ps   238.22 ps
worst hold, ``reg_clk`` group               +13.49 ps   -47.72 ps
worst hold, ``core_clk`` group              +7.39 ps    +7.39 ps
==========================================  ==========  ===========

So OpenROAD's timer shows the fault on ``reg_clk``, behind the divider's
clock gate. The flow's own timer, with the same three corners, layout and
SPEFs, gave that register 178.69 ps and read +9.8 ps for the ``reg_clk``
group and +7.3 ps in all, close to sign-off's +7.4 ps, so the ECO stage
does not pad false misses (``tools/README.rst`` names the program). A flow
moved to OpenROAD's timer would need the fast corner in a session of its
own for hold repair.

Other inputs
------------

- On a copy of the degraded database with M2 and M3 obstructions over two of
  the cells that the repair resizes, the router left 24 markers and the stage
  stopped with its error, as it must.
- On a copy of the routed base with the drivers of four nets of 13 and 14
  pins weakened to INVxp33 (26 slew and one capacitance violation), design
  repair resized two cells and left none.

Unchecked
---------

- Sign-off did not run on the degraded result. Its -0.02 ps at SS comes from
  the stage's extraction, which read setup 2.4 ps below sign-off on the
  routed base. A setup margin, or a second round on ``5_eco.odb``, would
  close it in the flow.
- The stamps of every stage depend on the path of the build folder. Hashing
  only the contents would let a copied build go on where it stopped.
- The stage does not treat a change in the clock tree separately. No clock
  cell changed in these runs.
- Fanout is reported but not repaired, since neither the Liberty files nor
  the SDC set a fanout limit.
