Design review
=============

The architecture was reviewed before design work by reviewers who had no part
in it and saw only the customer's requirements ("SUTTON-RDC requirements")
and the plan. The cover column names what exists in this repository, and the
status gives the result of its last run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27 8

   * - id
     - severity
     - failing case
     - fix
     - cover
     - status
   * - R1
     - high
     - The divider's phase flop was cleared by the resets, so the block's first ``reg_clk`` edge could differ from the AXI master's by an odd number of core cycles. AXI inputs then arrived 11 ps before the capture edge.
     - ``reg_clk_phase`` from the chip's divider is registered once (never reset) and enables the divider gate, so the phase is fixed at the boundary.
     - Bench: every run drives the AXI master on the divider phase. Interface document: exact relation between ``reg_clk_phase`` and ``reg_clk``.
     - closed: every bench run drives the AXI master on the divider phase, and all twelve pass
   * - R2
     - high
     - With ``reg_clk`` stopped in chip reset, ``axi_aresetn`` reached the register tree on at most one edge, so registers kept power-up values and ``reg_clk`` was unknown.
     - ``reg_clk`` runs through every reset.
     - Four-state simulation with both resets from power-up; bench run ``resets`` with an access in the first cycle after each reset.
     - closed: the power-up run in four states passes (``make xcheck``), after the output stream took the reset one stage early
   * - R3
     - high
     - With target 1 2 0 -2 -1 an isolated transition equalizes to 2 6 6 2 0 against EPR4's 2 4 2 0, so LMS and the gain loop were driven back to EPR4.
     - Every ideal sample is formed through the programmed target. LMS uses the final decisions. The tentative detector's tolerated target range is stated.
     - Bench run ``target`` against the model; the model's target range in the specification.
     - closed with a narrower range: run ``target`` on 1 2 -2 -1 0 matches the model. The model found that only EPR4 and 1 2 -2 -1 0 lock with the EPR4 tentative detector, and 1 2 0 -2 -1, the review's example, does not
   * - R4
     - medium
     - PHY gain times s and every tap over s leave the samples unchanged, so sign-sign dither walks gain and taps until one saturates. On the preamble LMS absorbs phase error.
     - The main tap is not adapted, LMS is frozen through zero-phase start and acquisition, and the taps beside the main one take a common step.
     - Model run over a full sector (tap and gain drift); bench run ``lms``.
     - closed: over a full sector no tap moved one step (largest 237 of 256) and the gain code stayed at 32 to 33; run ``lms`` passes
   * - R5
     - medium
     - A 1,000-cycle gate gives 95 words and 5 samples. Replay dropped or padded them, so ``ldpc_last`` moved.
     - The partial word is written at gate fall, the length is kept in cycles, and replay stops at that count.
     - Bench run ``partial``: live and replayed frames of equal length with ``ldpc_last`` on the same decision.
     - closed: run ``partial`` passes
   * - R6
     - medium
     - A one-edge ``axi_aresetn`` pulse let a write handshake at E2 and be erased at E3, and BVALID and RVALID stayed high in reset.
     - Ready and valid outputs are low from the first registered reset stage until the last releases. The interface document gives the minimum width.
     - Bench run ``resets``: a one-cycle pulse in mid-transfer with assertions on every handshake and response.
     - closed: run ``resets`` passes
   * - R7
     - medium
     - Case analysis of ``scan_en`` and ``test_mode`` in the flow hid every gated register from hold repair in shift mode.
     - Only the sign-off SDCs hold them. The flow's SDC leaves both free.
     - Sign-off hold in ``shift`` at FF; scan shift simulation through every chain.
     - closed: shift hold at FF is +7.4 ps in the release runs of daf67a7, where the shift mode also leaves ``scan_en`` free, and the scan shift simulation passes on all eight chains
   * - R8
     - medium
     - ``rst_n`` in mid-sector dropped ``ldpc_valid`` with no ``ldpc_last``, so the decoder merged two sectors.
     - ``ldpc_abort`` pulses for one cycle when a core reset cuts an open frame.
     - Bench run ``rstmid``.
     - closed: runs ``rstmid`` and ``resets`` (one-cycle pulse) pass
   * - R9
     - high
     - At a 30% M7 share a column under an SRAM pair reaches 2.3 to 3.0% of static drop on M7 alone, 3.2 to 3.5% with M5 and vias.
     - Dense M5 straps over the SRAM row tied to M6 and M7 near the north edge. The specification derives the drop per SRAM column.
     - Sign-off ``ir`` on the routed layout; the grid-share script on M6 and M7.
     - closed: 2.91% on VDD and 2.40% on VSS at 87.1 mW in the release runs of daf67a7 at 1.076 ns, with the core M5 straps at 0.312 um (3.05% at 0.12 um on an earlier layout) and M7 straps every 4.992 um; the grid takes 13.8% of M6 and 28.3% of M7 tracks
   * - R10
     - medium
     - Against 50 ps SRAM hold, an early SRAM clock spends 52 to 56 ps of the 80 ps skew limit at SS.
     - SRAM inputs are launched from falling-edge flops in the wrappers, and the SRAM clock pins are balanced with the tree.
     - Sign-off hold at every corner on the SRAM pins; the skew script with SRAM clock pins.
     - closed: hold passes at every corner in sign-off, and the skew over registers and SRAM clock pins is 63.0 ps at SS in the release runs of daf67a7 (``make clock-tree``)
   * - R11
     - medium
     - A 0.064 um trunk wire is not a legal width on M6 and M7.
     - The trunk rule uses 0.16 um and double spacing.
     - Sign-off ``routing`` on the routed layout.
     - closed: sign-off routing passes with the 0.16 um trunk rule
   * - R12
     - low
     - Survivors updated a cycle after the add-compare-select put decisions at edge 10 and the loop at 13 cycles.
     - The tentative detector updates its register exchange in the add-compare-select cycle.
     - Bench figure ``loop_latency_cycles``.
     - closed: the bench measures 12 cycles
   * - R13
     - medium
     - A 1% offset turns the 8-bit phase code through a whole bit every 50 cycles. The plan gave no wrap rule and did not say whether ``clk`` follows the sampling clock. With a fixed ``clk`` each wrap would repeat or skip a sample, and with ``clk`` following, the core cycle shortens with the offset and with every step toward earlier.
     - The specification now says that the code turns continuously by the shortest step and that ``clk`` is the sampling clock divided by two, as the model already sampled. 1.111 ns is the shortest core cycle, offset and rotation included. The PHY turns toward earlier by at most 16 codes a cycle, since the zero-phase step and ``rst_n`` ask for up to 128, so its reference runs at 872 MHz at most.
     - Model: full sectors at +-1% through 368 to 440 wraps, and lock scans with the PHY's rotation limit. Bench runs ``workload`` and ``full`` follow the model through 368 and 440 wraps.
     - fixed in the specification and the model, no RTL change: no sector slipped, and with the 16-code limit 973 of 980 starts lock, as without it. The average core clock is 881 MHz at most, below the 900 MHz of the timing
   * - R14
     - medium
     - A gate still high when a replay ends, or when the core reset ends, looked like a gate rising in mid-sector. The zero-phase start ran on user data, the decoder got a frame of the sector's tail, and after a core reset the tail was recorded over the saved sector. A replay started during a live read could also have joined two sectors in one frame.
     - A gate counts only from a rise seen out of reset and outside a replay, and one already high is ignored until it falls. A replay is refused while the gate pin is high, as an ignored gate's too. Replay after a gate was already refused until recording stopped, which keeps the live pairs seven cycles ahead in the pipeline, so the frames never joined.
     - Bench run ``gates``: a gate held through ``rst_n``, a gate rising in a replay, replay requests at every ``reg_clk`` cycle from 4 edges before to 13 after a gate's fall.
     - fixed: on the previous RTL the held gate gave a second frame, 545 valid cycles and a recording, and the gate from the replay stretched the replay frame to 958 pairs; both pass now. The frame-join part passed before the fix as well
   * - R15
     - medium
     - In a replay the loops hold, so nothing froze LMS, and it adapted on the recorded preamble sampled before the live loop had settled.
     - The retry buffer keeps the recorded pair at which the live loop reached tracking, and replayed pairs adapt only from there on, or not at all if the live gate never reached tracking.
     - Bench run ``replay_lms``; run ``workload`` against the model, whose replay now adapts 260 pairs fewer (36,480 updates).
     - fixed: on the previous RTL a 200-cycle gate replayed with LMS on moved seven taps; no tap moves now
   * - R16
     - medium
     - With ``rst_n`` asserted and ``axi_aresetn`` high, the AXI port accepted a write whose core action was then dropped, a replay request above all, with an OKAY response.
     - A register-clock flop holds the three ready outputs low while any core reset stage is asserted, taking the pin so that no request reaches a core in reset. Owed responses complete.
     - Bench run ``core_axi``: pulses of 1, 2 and 4 cycles on both ``reg_clk`` phases with a write and a read waiting, owed responses, and a replay request held across the reset.
     - fixed: on the previous RTL handshakes completed inside the reset and a held replay request was lost without REFUSED; all pass now
   * - R17
     - medium
     - Synthesis warned that the retry buffer's indexed unpack read could pass the end of its 21 samples, where simulation gives x and the netlist any value, and the reference for equivalence named x sources there and in the zero-phase half select. The equivalence check therefore took an x of the RTL as any value, so a netlist that differed from the RTL wherever the RTL gives x still proved equal.
     - Both reads are plain selects with no x: the unpack slot selects from the two-word buffer slot by slot, and the half select masks. Equivalence now takes an x of the RTL as free, so an x that reaches a register or a port fails, and names both resets. Every bench run asserts that the unpack slot never passes 20.
     - ``make equivalence`` with x free; ``make equivalence-x-fault`` (an x on ``axi_rresp``) must not pass; ``make unpack-slot-fault`` (a slot that steps from 19 to 21) must stop the ``partial`` run on the assertion; all twelve bench runs.
     - fixed: the placed netlist proves equal with x free; the x on ``axi_rresp`` gives no pass, as a difference that rests on an x of the RTL; the slot fault stops on the assertion. Weakness: on the whole block the x-fault job ends on its budget without a pass and without a trace. Its diagnosis, which no trace checks, lists ``axi_rresp[0]`` as the one point that parts on an open net of the reference, and the target requires that since commit 819e1f9; the other listed points part on registers that the search left unpaired.
   * - R18
     - low
     - Sign-off's mutant check left one control survivor, mutant 94: the reset of entry 36 of the LMS input-sign line lost, so that the entry keeps a sample sign from before ``rst_n``. No test caught it, and its proof in sign-off was undecided.
     - No change, because no port can show it. The kept sign moves to entries 38, 40 and 42 in the three edges after the reset and leaves the line at the fourth. A tap update needs the adapt flag through the unit's own delay of nine edges (eighteen for a replayed pair), which the same reset clears, so the first update that can follow a reset comes at its eleventh edge. At the block's pins the earliest is edge 22, for a pair captured at the first edge after the reset with zero-length zero-phase start and acquisition. Tap writes and ``mu`` act on the accumulators alone and do not change this.
     - ``make lms-reset-proof``: the LMS unit against a copy without that reset, every input shared and free after a power-up reset at the first edge, taps and accumulators compared in every cycle (unbounded, ABC's PDR). ``make lms-reset-proof-fault`` keeps entry 0 instead, which reaches the first update after a one-cycle reset and also fails the bench run ``resets`` (TAP5 to TAP7 read 0xFFF0).
     - closed as unobservable: the proof passes in 160 to 260 s, and the copy that keeps entry 0 gives a counterexample at step 20 in 17 s
   * - R19
     - high
     - The zero-phase start asks for a step of about 102 codes toward earlier, and ``rst_n`` returns ``phy_phase`` to 0 in one cycle. A PHY that followed such a step at once would make one core cycle 0.890 ns long at a 900 MHz reference, 186 ps short of a path closed at 1.076 ns, and the ``reg_clk`` cycle around it 1.966 ns. The same case breaks the 1.111 ns grade at 872 MHz.
     - None in the logic. The PHY turns toward earlier by at most 16 codes a cycle and carries the rest over, in both grades, as the specification's timing-loop section already required; the integration notes give it to the chip team with the reference that each grade takes.
     - The model's lock runs with the rate-limited PHY (run record "Reference model"); the integration notes' PHY section.
     - closed: the model locks 973 of 980 starts with the 16-code PHY, as with an unlimited one; the PHY section names the rule for both grades
   * - R20
     - medium
     - A 16-code step at one sampling edge shortens that half of ``clk`` to 0.521 ns at a 900 MHz reference, while a 1.076 ns clock with equal halves times half-cycle paths against 0.538 ns. The scan input into a falling-edge SRAM input flop then has 17.4 ps less than timed, and at 1.111 ns the same class was 17.9 ps optimistic.
     - The constraints of both grades add ``P / 62`` (17.4 ps at 1.076 ns, 17.9 ps at 1.111 ns) to the setup uncertainty of the checks from rise to fall and from fall to rise of ``core_clk``, and to their hold uncertainty since commit 3fd3c43, as the short half can also lie before the launch edge. The PHY rule stays at 16 codes a cycle, on either edge, so the model and its cases do not change.
     - ``signoff`` setup on every half-cycle path in both configurations; the worst-path record of the half-cycle classes at 1.076 ns.
     - closed by the constraints: the release runs of daf67a7 on the 1.076 ns layout under both configurations time every half-cycle path with the added uncertainty, for setup and hold; the scan input into a falling-edge SRAM input flop is the worst setup path of ``rdc_929`` at +25.5 ps, and the SRAM input class has +151.8 ps (run records "Worst paths by class" and "Whole sign-off runs")
   * - R21
     - low
     - ``rst_n`` first captured low at core edge ``p``, with a CONTROL.REPLAY write whose handshake completes at ``reg_clk`` edge ``p + 1``. The readies were last set before ``p``, so the write is taken, the replay starts at ``p + 2`` and the core reset clears it at ``p + 3``. The master gets OKAY, and the block gives no frame, no ``ldpc_abort`` and no STATUS.REFUSED, which the core reset clears anyway.
     - The ECO of release 1.2: STATUS.CUT is set at the edge at which the core reset acts on a replay in flight, and ``rst_n`` keeps it. A ready that the master samples at ``p + 1`` must still be driven before ``p`` to keep the 1.1 ns output budget, so the request itself is still taken.
     - Patched bench run ``core_axi``: the handshake at ``p + 1`` with one-cycle and four-cycle resets, STATUS read in the first cycle after the reset.
     - closed by the ECO: the patched bench passes, and the same run fails on the release RTL (STATUS reads 0x00000000, expected 0x00000010)
   * - R22
     - high
     - CUT set only while REPLAYING is high misses replays that the reset cuts later. With an 8-cycle recording, a request taken at ``p - 20`` has REPLAYING from about ``p - 19`` to ``p - 11``, and the reset acts at ``p + 3`` with REPLAYING low and no pair out yet. A replay whose frame tail is cut after REPLAYING falls gives ``ldpc_abort`` but no CUT.
     - A replay is in flight from the edge that accepts it to the edge that registers its frame's last pair at the ``ldpc_*`` outputs while the output stream is out of reset, and CUT is set when the reset acts on any replay in flight.
     - Patched bench run ``core_axi``: a 4-cycle recording cut after REPLAYING fell with no pair out, and with one pair out; a 20-cycle replay cut in its tail; a 60-cycle replay cut with REPLAYING high; the edges on both sides of the frame's close.
     - closed by the ECO: each case passes on the patched RTL and fails on the release RTL; a copy whose in-flight term is REPLAYING alone fails 11 checks
   * - R23
     - medium
     - A clear mask bit held for a whole ``reg_clk`` cycle would clear a core-clock sticky bit at two core edges, so a CUT set at the first edge and cleared at the second is lost.
     - CUT's clear is a third bit of the released one-edge toggle clear of FULL and REFUSED, and a set at the clear's edge wins.
     - Patched bench run ``resets``: a clear one edge ahead of CUT's set, clears after it, writes that must keep CUT, ``axi_aresetn`` against a set CUT. A clear at the very edge of CUT's set, or of REFUSED's, cannot be made from the pins, since the core reset holds every handshake from ``p + 2`` and two write handshakes lie at least four core edges apart.
     - closed by the ECO: the clear one edge ahead and the writes that keep CUT fail on the release RTL and pass on the patched one
   * - R24
     - low
     - The frozen ``placement`` key fails on every start cell removed, and the fillers under the new cells are start cells if the check counts fill.
     - The ECO takes out only the fillers under its new cells and refills the gaps, and the ECO configurations name every new clock sink under the frozen table's exceptions with their reason. Sign-off's placement key does not count fill, so the 260 removed fillers need no entry.
     - The first ECO sign-off run's frozen report.
     - closed: ``frozen`` passes 7 of 7 items with 5 clock-tree changes allowed, the five new flops
   * - R25
     - medium
     - A single in-flight flag, set at the accept and cleared with the frame's ``ldpc_last``, as first planned, is cleared by the last pair of an earlier replay. A 4-cycle recording replayed twice, the second request taken after the first REPLAYING falls, has both replays in flight, and the first frame's last pair ends the flag while the second is still on its way, so a reset then sets no CUT.
     - The retry buffer counts the open replays (up to four, with one accept every seven edges at most), and CUT is set when the count is above zero.
     - Patched bench run ``core_axi``: two replays in flight, reset after the first frame closed.
     - closed by the ECO: the case passes on the patched RTL; a copy with a single flag fails only this case

Rows R13 to R16 come from a second reading of the plan against the
requirements after the RTL freeze. Each case was first run on the design as it
then stood. Rows R17 and R18 come from the closure work after the
first whole sign-off: a synthesis report and the one surviving mutant.
Rows R19 and R20 come from a review of the 1.076 ns grade by one reviewer who
had the requirements, the plan with its speed-grade section and the grade's
limits. The grade changes no unit's pipeline, no clock structure and no part
of the floorplan. Besides the constraints' period it changes how the flow
builds what the plan describes (buffers in the clock tree, the order of the
scan chain heads, the M7 strap pitch within the plan's 30% share), so no
further review was held.
Row R21 comes from a reading of the RTL against the interface document after
release 1.1. Rows R22 to R24 come from one reviewer who had the requirements
and the plan with its ECO section, and row R25 from the ECO's own design
work, where the single flag of the plan was worked through with two replays
of one short recording. The cut of release 1.1 at commit daf67a7 also leaves ``scan_en``
free in the shift mode's SDC, where the plan's test section held it at 1, so
that sign-off times the paths from it. That changes no unit, clock or part of
the floorplan, and no further review was held for it.
