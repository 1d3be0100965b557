Runs
====

One row for each run that decided something. Setup WNS and TNS are at SS
and hold WNS at FF, except at placement, where hold is at SS with ideal
clocks. Cells leave out taps and fillers. The records beside this table give
the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - b1f176a
     - placement, 10 taps, synthesis margin 35 ps
     - -76.9
     - -1,117
     - -5.1
     -
     -
     - 19,153
     - 53,777
     - "Placement timing and the number of FIR taps"
   * - b1f176a
     - placement, 10 taps, margin 130 ps
     - -47.8
     - -681
     - -0.4
     -
     -
     - 19,258
     - 55,104
     - "Placement timing and the number of FIR taps"
   * - fd71aa4
     - placement, 8 taps, margin 130 ps
     - -134.7
     - -8,657
     - -3.5
     -
     -
     - 19,234
     - 54,275
     - "Placement timing and the number of FIR taps"
   * - fd71aa4
     - placement, 8 taps, margin 220 ps
     - -128.0
     - -1,261
     - -1.6
     -
     -
     - 19,441
     -
     - "Placement timing and the number of FIR taps"
   * - f36add9
     - placement with setup repair
     - +51.3
     - 0
     - -1.6
     -
     -
     - 19,438
     - 56,344
     - "Placement timing and the number of FIR taps", "Routing to the filled layout"
   * - f36add9
     - clock tree, repaired
     - +29.7
     - 0
     - +5.4
     -
     -
     - 19,565
     - 57,195
     - "Clock tree: trunk, taps and balance", "Routing to the filled layout"
   * - f36add9
     - global route, repaired
     - +28.4
     - 0
     - +5.9
     - 0
     -
     - 19,591
     - 57,514
     - "Routing to the filled layout"
   * - f36add9
     - detailed route, extracted
     - +37.9
     - 0
     - +6.0
     -
     - 0
     - 19,591
     - 57,514
     - "Routing to the filled layout"
   * - f36add9
     - whole sign-off: IR drop on VDD 3.05%
     - +32.3
     - 0
     - +6.5
     -
     - 0
     -
     -
     - "Routing to the filled layout"
   * - d37d8be
     - detailed route, M5 straps 0.312 um: IR drop on VDD 2.89%
     - +40.1
     - 0
     - +6.7
     - 0
     - 0
     -
     -
     - this table
   * - b75fccd
     - whole sign-off, outline of the estimate: SIGNOFF PASS, drop 2.89%
     - +51.0
     - 0
     - +6.4
     - 0
     - 0
     - 19,386
     - 56,808
     - "Whole sign-off runs"
   * - f1bf9f0
     - frozen outline: electrical failed on the buffer of axi_araddr[3]
     -
     -
     -
     -
     -
     -
     -
     - "Whole sign-off runs"
   * - f436efa
     - whole sign-off at RTL freeze: SIGNOFF PASS, drop 2.96%
     - +27.5
     - 0
     - +5.9
     - 0
     - 0
     - 19,348
     - 56,825
     - "Whole sign-off runs"
   * - 2843fdf
     - routed, review-case RTL: setup missed on scan_in[4] (-84.9 ps at SS)
     - -84.9
     - -84.9
     - +6.1
     -
     - 0
     - 19,528
     - 58,025
     - "Gate, replay and core-reset rules"
   * - 75f52be
     - whole sign-off after the review cases: SIGNOFF PASS, drop 2.77%
     - +13.8
     - 0
     - +6.3
     - 0
     - 0
     - 19,579
     - 58,123
     - "Whole sign-off runs"
   * - f6672be
     - whole sign-off beside the locked limits, with the outline and loop goals: SIGNOFF PASS, 29 checks
     - +13.8
     - 0
     - +6.3
     - 0
     - 0
     - 19,579
     - 58,123
     - "Worst paths by class"
   * - a5b3d6d
     - whole sign-off after R17 (x sources): record failed on wire length only, all else passed
     - +31.9
     - 0
     - +6.0
     - 0
     - 0
     - 19,444
     - 57,515
     - "Worst paths by class"
   * - e9ea18d
     - whole sign-off, routing hold margin 12 ps: SIGNOFF PASS; own x-fault run ran out of budget
     - +31.8
     - 0
     - +8.6
     - 0
     - 0
     - 19,513
     - 58,456
     - "Post-route ECO stage"
   * - ee696a8
     - whole sign-off, ECO hold margin 12 ps: SIGNOFF PASS, recorded
     - +31.8
     - 0
     - +13.3
     - 0
     - 0
     - 19,625
     - 59,941
     - "Whole sign-off runs"
   * - e0e8296
     - placement, 1.111 ns, release flow rebuilt in a clean work tree: 14,754 threshold swaps in the repair
     - +37.6
     - 0
     - -2.4
     - -
     - -
     - 19,432
     - -
     - "Setup margin of the deep paths"
   * - e0e8296
     - global route, same build: setup met, 1,221 hold ends; the repair made 20,998 threshold swaps
     - +3.0
     - 0
     - +3.8
     - 0
     - -
     - 19,654
     - -
     - "Setup margin of the deep paths"
   * - e0e8296
     - ECO stage, same build: 1,485 hold buffers for 62 ends (stage's extraction)
     - +24.7
     - 0
     - +14.1
     - -
     - 0
     - -
     - -
     - "Post-route ECO stage"
   * - e0e8296
     - ECO stage with the hold repair limited to failing ends, on the same routed database: 76 buffers
     - +24.7
     - 0
     - +12.0
     - -
     - 0
     - -
     - -
     - "Post-route ECO stage"
   * - 5180b8c
     - placement, 1.076 ns, release flow and synthesis: 42,094 threshold swaps
     - -29.0
     - -31.8
     - -4.3
     - -
     - -
     - 19,362
     - -
     - "Setup margin of the deep paths"
   * - 308b810
     - placement, 1.076 ns, zero synthesis latency, setup repair limited to the cells of failing paths
     - -76.6
     - -2,881
     - -2.6
     - -
     - -
     - 19,422
     - -
     - "Setup margin of the deep paths"
   * - 308b810
     - routed, 1.076 ns: scan input into a falling-edge head
     - -9.7
     - -26.2
     - +9.2
     - 144 over adjusted
     - 0
     - 19,630
     - -
     - "Setup margin of the deep paths"
   * - aac8f91
     - whole sign-off, 1.076 ns, buffered chain heads: power and IR not run (workload at 1.111 ns), own skew 84.6 ps; rdc on the same layout passed all but record
     - +17.0
     - 0
     - +10.4
     - -
     - 0
     - -
     - -
     - "Setup margin of the deep paths"
   * - d07a2a3
     - placement, 1.076 ns, threshold voltages kept: SLVT 20.1%
     - +15.8
     - 0
     - -3.8
     - -
     - -
     - 19,531
     - -
     - "Setup margin of the deep paths"
   * - d07a2a3
     - ECO stage, 1.111 ns build: add-compare-select 123.9 and 144.3 ps (stage's extraction)
     - +37.1
     - 0
     - +12.0
     - -
     - 0
     - -
     - -
     - "Setup margin of the deep paths"
   * - 40e8fd9
     - whole sign-off, 1.076 ns, gated groups balanced: port skew 61.2 ps at SS on three buffered heads
     - +35.7
     - 0
     - +7.5
     - 185 over adjusted
     - 0
     - 19,786
     - -
     - "Setup margin of the deep paths"
   * - 11c7835
     - whole sign-off of rdc_929, SLVT buffers on three chain heads: IR drop on VDD 3.0014% (failed); a trial with 0.504 um M5 straps read 3.0231%
     - +26.8
     - 0
     - +7.3
     - 185 over adjusted
     - 0
     - -
     - -
     - "Whole sign-off runs"
   * - 7ff8251
     - whole sign-off of rdc_929, M7 straps every 4.992 um: SIGNOFF PASS, recorded; drop 2.90%
     - +25.6
     - 0
     - +7.4
     - 211 over adjusted
     - 0
     - 19,647
     - 56,838
     - "Whole sign-off runs"
   * - f4012e3
     - release runs in a clean clone: SIGNOFF PASS under rdc_929 and rdc with --release, own checks passed; make handoff stopped on the grade variable
     - +25.6
     - 0
     - +7.4
     - 211 over adjusted
     - 0
     - 19,647
     - 56,838
     - "Whole sign-off runs", "Hand-off views"
   * - 74a743d
     - release runs of release 1.1 in a clean clone: SIGNOFF PASS under rdc_929 and rdc with --release, own checks passed, hand-off views and checks passed
     - +25.6
     - 0
     - +7.4
     - 211 over adjusted
     - 0
     - 19,647
     - 56,838
     - "Whole sign-off runs", "Hand-off views"
   * - 2251c02
     - GRADE=rdc build (1.111 ns alone), sign-off slack and electrical only: PASS
     - +28.1
     - 0
     - +4.2
     - -
     - -
     - -
     - -
     - "Whole sign-off runs"
   * - 98dd975
     - GRADE=rdc build (1.111 ns alone), whole sign-off as rdc-alone with --record: SIGNOFF PASS, 28 checks; own checks pass
     - +28.1
     - 0
     - +4.2
     - -
     - 0
     - -
     - -
     - "Whole sign-off runs"
   * - db54c6f
     - hand-off of the release layout for both grades, SPEF by OpenRCX with the kit's rules: every view and check passed; hand-off slacks equal sign-off's
     - +25.6
     - 0
     - +7.4
     - -
     - -
     - -
     - -
     - "Hand-off views"
   * - ed319da
     - release runs of release 1.1, re-cut, in a clean clone: SIGNOFF PASS under rdc_929 and rdc with --release, own checks passed, hand-off views of both grades and their checks passed
     - +25.6
     - 0
     - +7.4
     - 211 over adjusted
     - 0
     - 19,647
     - 56,838
     - "Whole sign-off runs", "Hand-off views"
   * - 48df40c
     - sign-off of the release layout with the stack's seven-level extraction rules in place of the kit's, timing, power and drop only (--only), both configurations: every check passed
     - +25.5
     - 0
     - +7.4
     - -
     - -
     - -
     - -
     - "Hand-off views"
   * - 8740127
     - release runs of release 1.1, re-cut, in a clean clone: SIGNOFF PASS under rdc_929 and rdc with --release on the seven-level extraction, own checks passed, hand-off views of both grades and their checks passed
     - +25.5
     - 0
     - +7.4
     - 211 over adjusted
     - 0
     - 19,647
     - 56,838
     - "Whole sign-off runs", "Hand-off views"
   * - 8740127
     - GRADE=rdc build (1.111 ns alone), whole sign-off as rdc-alone with --record on the seven-level extraction: SIGNOFF PASS, 28 checks; own checks pass
     - +28.7
     - 0
     - +4.6
     - -
     - 0
     - -
     - -
     - "Whole sign-off runs"
   * - 21f8b39
     - CI run (.ci/run) on a clean checkout with an empty home: the bench target now derives the platform before sign-off, which had stopped the run at once; passed in 11.2 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - "Whole sign-off runs"
   * - cb74d97
     - release runs of release 1.1, re-cut, in two clean clones: SIGNOFF PASS under rdc_929 and rdc with --release, own checks passed; make gds at eight threads wrote the same DEF, and the hand-off views of both grades and their checks passed
     - +25.5
     - 0
     - +7.4
     - 211 over adjusted
     - 0
     - 19,647
     - 56,838
     - "Whole sign-off runs", "Hand-off views"
   * - 3fd3c43
     - sign-off timing checks and crossings with --only on the release layout, after the shift mode left scan_en free and the half-cycle loss went on hold too: all passed, 39,523 timed ends, three exceptions; make gds at eight threads wrote the same DEF
     - +25.5
     - 0
     - +7.4
     - -
     - -
     - -
     - -
     - "Whole sign-off runs"
   * - d895155
     - release run in a clean clone: rdc_929 failed only its record (three exceptions and 39,523 ends against four and 32,106 recorded); stopped
     - +25.5
     - 0
     - +7.4
     - -
     - 0
     - -
     - 56,838
     - "Whole sign-off runs"
   * - daf67a7
     - record renewed with --only timing,power --record under rdc_929 and rdc on the release layout, then the release runs of release 1.1 in two clean clones: SIGNOFF PASS under rdc_929 and rdc with --release, own checks passed in 86 minutes; make gds at eight threads wrote the same DEF, and the hand-off views of both grades and their checks passed in 58 minutes
     - +25.5
     - 0
     - +7.4
     - 211 over adjusted
     - 0
     - 19,647
     - 56,838
     - "Whole sign-off runs", "Hand-off views"
   * - f3740ab
     - worst paths by class, func and shift at SS and FF, on the release run's extraction with the SDCs of daf67a7: scan_en paths appear in shift (1,476 ps at SS), the half-cycle classes lose 17.4 ps of hold, the worst of each mode equals sign-off's
     - +25.5
     - 0
     - +7.4
     - -
     - -
     - -
     - -
     - "Worst paths by class"
   * - d8047a0
     - CI run (.ci/run) on a clean checkout with an empty home, after the release runs of daf67a7: passed in 9.8 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 33c4648
     - synthesis only, after moving the declaration of ``frequency_q``: the netlist equals the release build's byte for byte; CI run (.ci/run) on a clean checkout with an empty home passed in 9.4 minutes, with the placed DEF equal to the release build's
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 6e9b744
     - timing of the release layout with sign-off's SPEFs and the three corners in one session: OpenROAD's timer reads -47.7 ps of hold on ``reg_clk`` at FF (slow latency up to the divider's gate), the flow's timer +9.8 ps, FF alone +13.5 ps
     - -
     - -
     - +7.3
     - -
     - -
     - -
     - -
     - "Post-route ECO stage"
   * - 0ba821c
     - make signoff with --release in a clean clone (67 minutes): the release's routed DEF byte for byte, SIGNOFF PASS under rdc_929 and rdc with the release figures, own checks passed; hand-off views and checks of both grades passed in 49 minutes
     - +25.5
     - 0
     - +7.4
     - -
     - 0
     - 19,647
     - 56,838
     - "Whole sign-off runs"
   * - 4725a76
     - hand-off views and checks of both grades on the release layout (routed DEF MD5 325056b6, 48 minutes, exit 0): the shift SDCs name sign-off's reference registers and the shift reports give sign-off's setup, 1476.0 ps at SS
     - +25.5
     - 0
     - +7.4
     - -
     - -
     - -
     - -
     - "Hand-off views"
   * - 4725a76
     - make signoff with --release in a clean clone on a new machine (73 minutes): the release's routed DEF byte for byte, SIGNOFF PASS under rdc_929 and rdc with the release figures, own checks passed and failed on their bad inputs
     - +25.5
     - 0
     - +7.4
     - -
     - 0
     - 19,647
     - 56,838
     - "Whole sign-off runs"
   * - 18a06d4
     - CI run (.ci/run) on a clean checkout with an empty home passed in 9.1 minutes: lock, design, bench, coverage and mutants, the flow through global placement with the early sign-off, the equivalence of the placed netlist and the floorplan check with its bad input; the placed DEF equals the build of the sign-off runs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - cc12ac6
     - make eco1-synth eco1-equivalence with target variables on the ECO rules: the release's synthesis and layout were rebuilt from the patched RTL, and the ECO stage stopped on it; fixed in 445512f and cdda2e0, after which make gds wrote the release DEF again (MD5 325056b6) in under four minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - "Functional ECO 1"
   * - cdda2e0
     - functional ECO 1 on the release database (make eco1, 56 s on eight threads, DEF MD5 8dd78ff8, the same on four): 47 cells and 2 delay cells in filler sites, 0 router DRC; SIGNOFF PASS under rdc_929_eco1 (bench of cc12ac6) and rdc_eco1 (bench of a8db17f), frozen 7 of 7 with the five new clock sinks, 49 cells added and 116 nets rerouted; own checks passed on the ECO layout; the ECO netlist proved equal to the patched RTL
     - +25.5
     - 0
     - +7.4
     - -
     - 0
     - 19,653
     - 56,887
     - "Functional ECO 1"
   * - 52a55bb
     - CI run (.ci/run) on a clean checkout with an empty home passed in 21.9 minutes on a loaded machine: lock, design, bench, coverage and mutants of the released and the patched bench, the flow through global placement with the early sign-off, the equivalence of the placed netlist and the floorplan check with its bad input
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - d38ce15
     - release 1.2: make signoff with --release in a clean clone (148 minutes): the release 1.1 DEF byte for byte and the ECO DEF of the development build, SIGNOFF PASS under rdc_929, rdc, rdc_929_eco1 and rdc_eco1, own checks passed on both layouts, both netlists proved equal to their RTL; hand-off views of release 1.2 and their checks passed in 74 minutes, LEF equal to release 1.1
     - +25.5
     - 0
     - +7.4
     - -
     - 0
     - 19,653
     - 56,887
     - "Whole sign-off runs"
   * - bf2178d
     - figures of the delivered layout: make eco1 (both DEFs as released), signoff run of rdc_929_eco1 (SIGNOFF PASS, 30 checks, record equal), make eco1-checks and make handoff handoff-checks passed, for the integration notes
     - +25.5
     - 0
     - +7.4
     - -
     - 0
     - 19,653
     - 56,887
     - "Whole sign-off runs"
