Design review
=============

The architecture was reviewed before design work by reviewers who had no part
in it and saw only the requirements and the plan. Each finding below gives the
failing case they worked through, its severity, the fix now in the design, and
the test or run that covers it. The cover column names what exists in this
repository, and the status gives the result of its last run.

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
     - closed: every bench run drives the AXI master on the divider phase, and all nine pass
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
     - closed: shift hold at FF is +5.9 ps in sign-off, and the scan shift simulation passes on all eight chains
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
     - closed: 2.96% on VDD and 2.28% on VSS in sign-off at 83 mW, after the core M5 straps were widened from 0.12 to 0.312 um (3.05% before); the grid takes 13.8% of M6 and 27.5% of M7 tracks
   * - R10
     - medium
     - Against 50 ps SRAM hold, an early SRAM clock spends 52 to 56 ps of the 80 ps skew limit at SS.
     - SRAM inputs are launched from falling-edge flops in the wrappers, and the SRAM clock pins are balanced with the tree.
     - Sign-off hold at every corner on the SRAM pins; the skew script with SRAM clock pins.
     - closed: hold passes at every corner in sign-off, and the skew over registers and SRAM clock pins is 55.0 ps at SS (``make clock-tree``)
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
