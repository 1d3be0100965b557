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
     - placement_timing
   * - b1f176a
     - placement, 10 taps, margin 130 ps
     - -47.8
     - -681
     - -0.4
     -
     -
     - 19,258
     - 55,104
     - placement_timing
   * - fd71aa4
     - placement, 8 taps, margin 130 ps
     - -134.7
     - -8,657
     - -3.5
     -
     -
     - 19,234
     - 54,275
     - placement_timing
   * - fd71aa4
     - placement, 8 taps, margin 220 ps
     - -128.0
     - -1,261
     - -1.6
     -
     -
     - 19,441
     -
     - placement_timing
   * - f36add9
     - placement with setup repair
     - +51.3
     - 0
     - -1.6
     -
     -
     - 19,438
     - 56,344
     - placement_timing, routing
   * - f36add9
     - clock tree, repaired
     - +29.7
     - 0
     - +5.4
     -
     -
     - 19,565
     - 57,195
     - clock_tree, routing
   * - f36add9
     - global route, repaired
     - +28.4
     - 0
     - +5.9
     - 0
     -
     - 19,591
     - 57,514
     - routing
   * - f36add9
     - detailed route, extracted
     - +37.9
     - 0
     - +6.0
     -
     - 0
     - 19,591
     - 57,514
     - routing
   * - f36add9
     - whole sign-off: IR drop on VDD 3.05%
     - +32.3
     - 0
     - +6.5
     -
     - 0
     -
     -
     - routing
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
     - signoff
   * - f1bf9f0
     - frozen outline: electrical failed on the buffer of axi_araddr[3]
     -
     -
     -
     -
     -
     -
     -
     - signoff
   * - f436efa
     - whole sign-off at RTL freeze: SIGNOFF PASS, drop 2.96%
     - +27.5
     - 0
     - +5.9
     - 0
     - 0
     - 19,348
     - 56,825
     - signoff
   * - 2843fdf
     - routed, review-case RTL: setup missed on scan_in[4] (-84.9 ps at SS)
     - -84.9
     - -84.9
     - +6.1
     -
     - 0
     - 19,528
     - 58,025
     - gate_replay_reset
   * - 75f52be
     - whole sign-off after the review cases: SIGNOFF PASS, drop 2.77%
     - +13.8
     - 0
     - +6.3
     - 0
     - 0
     - 19,579
     - 58,123
     - signoff
   * - f6672be
     - whole sign-off beside the locked limits, with the outline and loop goals: SIGNOFF PASS, 29 checks
     - +13.8
     - 0
     - +6.3
     - 0
     - 0
     - 19,579
     - 58,123
     - worst_paths
   * - a5b3d6d
     - whole sign-off after R17 (x sources): record failed on wire length only, all else passed
     - +31.9
     - 0
     - +6.0
     - 0
     - 0
     - 19,444
     - 57,515
     - worst_paths
   * - e9ea18d
     - whole sign-off, routing hold margin 12 ps: SIGNOFF PASS; own x-fault run ran out of budget
     - +31.8
     - 0
     - +8.6
     - 0
     - 0
     - 19,513
     - 58,456
     - eco
   * - ee696a8
     - whole sign-off, ECO hold margin 12 ps: SIGNOFF PASS, recorded
     - +31.8
     - 0
     - +13.3
     - 0
     - 0
     - 19,625
     - 59,941
     - signoff
