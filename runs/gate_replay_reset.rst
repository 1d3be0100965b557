Gate, replay and core-reset rules
=================================

A second reading of the specification ("SUTTON-RDC specification") gave
four cases (rows R13 to R16 of "Design review"). For each we first wrote the
directed test from the rule that the interface note ("SUTTON-RDC
interface") now states, and ran it on the frozen RTL of commit 208d58f. Three of them failed there.

Before the change
-----------------

The three new bench runs, with the rest of the bench updated to the new rules,
on the RTL of 208d58f::

   gates       STATUS.RECORDING set in a gate that stayed high through rst_n: STATUS 0x00080001
               545 ldpc_valid cycles from a gate that stayed high through rst_n
               PHY codes moved 494 times in a gate that stayed high through rst_n, now 142/31
               2 frames and 1 aborts from a gate cut by rst_n, expected one aborted frame
               replay frame of 958 pairs from edge 1695, expected 300 from edge 1695
               PHY codes moved 607 times during a replay and the gate that rose in it
   replay_lms  TAP0 after an LMS replay of a 200-cycle gate that never reached tracking:
               read 0x00000380, expected 0x00000000   (and six more taps)
   core_axi    write handshake at edge p+3 in the 1-cycle rst_n pulse starting between reg_clk edges
               replay request held across a 4-cycle rst_n pulse starting at a reg_clk edge
               was lost: no replay, STATUS 0x00000000   (16 handshake and 8 timing failures in all)

Two checks passed on the old RTL as well. Replay requests at every
``reg_clk`` cycle from 4 edges before to 13 edges after a gate's fall were
either refused or gave a separate frame, because a replay was already refused
until recording stopped. Owed AXI responses already completed during a core
reset. The check that a replay is refused while an ignored gate is high also
passed, because the old RTL took that gate as live and refused for that
reason.

Change
------

- ``rdc_sample_in`` keeps an unreset copy of the gate pin, and the gate opens
  only on a rise seen out of reset and outside a replay (or its start).
- ``rdc_retry_buffer`` refuses a replay while the pin is high, keeps the
  tracking point of the recording (LENGTH less ten when the loop's tracking
  flag first arrives), and gives each replayed pair an adapt flag from that
  point on, which the FIR passes to the LMS.
- ``rdc_clock_reset`` has a ``reg_clk`` flop, ``core_rst_hold``, on the
  ``rst_n`` pin and the next values of the core reset stages, and
  ``rdc_regs`` holds the three AXI readies with it.
- The reference model follows all three. Of the generated cases only the
  workload's replayed frame and final taps changed: the replay now makes
  36,480 LMS updates against 36,740, the 260 pairs of zero-phase start and
  acquisition at the register defaults.

After the change (commit 2843fdf) all twelve bench runs pass, and the
four-state power-up simulation passes. Synthesis gave 53,869 cells against
52,791, 35 more registers.

The scan input exception
------------------------

The first layout of the changed RTL missed setup in sign-off's functional mode
on one path, at SS and TT::

   setup/func/SS: -0.084945 ns, scan_in[4] to u_retry_buffer.u_sram_2.wdata_q[17]$_DFF_N_/SI
     scan_in[4] (in)                      0.6734
     input5259/Y (BUFx3_ASAP7_75t_SL)     0.6960
     rebuffer4277/Y (INVx1_ASAP7_75t_R)   0.7425
     rebuffer4278/Y (INVx1_ASAP7_75t_R)   0.8111
     .../SI (SDFLx1_ASAP7_75t_L)          0.8150   required 0.7300

The first flop of a chain is often a falling-edge SRAM input flop, so sign-off
gives ``scan_in`` half a cycle after its 400 ps input delay. The flow's SDC
had put ``scan_in`` under the shift multicycle with ``scan_en``, so placement
saw a second cycle there and left the two INVx1 that it had put on the net.
In the run at commit f436efa the same kind of path met by 30 ps with the input
buffer alone. We took ``scan_in`` out of the exception, so that the flow times
it as sign-off does. The multicycle now covers ``scan_en`` alone.

Not run: the case of a replay request while an ignored gate is high after a
core reset, since ``rst_n`` clears LENGTH and the request is then refused for
that reason anyway.
