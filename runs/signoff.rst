Whole sign-off at RTL freeze
============================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit f436efa in a clean
clone, from the RTL to the GDS and then every sign-off check, in 31 minutes on
eight threads. It recorded ``runs/signoff.csv``. The clone had no locked
limits beside it, so the lock check printed N/A there; it passes in the
project's checkout. Excerpts of the report::

   PASS  bench        12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: 80439 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS rdc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   drop/VDD: 2.9591 % (at most 3), 20.7 mV at clkbuf_3_5__f_clock_tap_2_out (154.278, 75.87)
   drop/VSS: 2.2751 % (at most 3), 15.9 mV at u_retry_buffer.u_sram_4.wdata_q[17]$_DFF_N_ (192.591, 90.18)
   all      100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Two runs came before it. On commit b75fccd, at the outline of the estimate,
the same run passed with 51.0 ps of setup slack and 2.89% of drop. On the
frozen outline (commit f1bf9f0) electrical failed on one port,
``axi_araddr[3]``, whose input buffer the timing repair had removed; the clock
tree stage now holds every port's buffer, and that run was stopped.

The drop on VDD is the figure with the least margin. It rose from 2.89% to
2.96% with the larger core, in the channels between the SRAM pairs, where the
retry buffer's clock gates and their trees sit. The SRAMs take 52 mW of the
83 mW.

Against the hand calculation
----------------------------

The specification's calculation per SRAM column, at the plan's 57 mW, put the
peak at 1.3% on M7 and the dense M5 over the SRAMs, and about 1.8% with the
rails and vias. Sign-off's 2.96% comes at 83 mW, with each SRAM at its
Liberty's own power plus 4 mW, and it peaks in the channels between the pairs
rather than over the macros, where the calculation assumed no logic. Scaled
to 57 mW, the measured peak would be about 2.0%, near the calculation. The
calculation did not foresee the channel's clock load, which the wider M5
straps now carry.
