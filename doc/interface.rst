SUTTON-RDC interface
====================

The block has one core clock, a register clock divided from it, and five
interfaces: the ADC and PHY on the west edge, the LDPC decoder on the east
edge, AXI4-Lite on the north edge and scan on the south edge. Every
functional input is sampled on a rising clock edge. ``scan_in[7:3]`` enter
the falling-edge flip-flops that head chains 3 to 7. Every output is driven
from registers. The
AXI readies and valids pass one AND gate with the reset holds, and
``axi_bresp`` and ``axi_rresp`` are constant.

Ports
-----

=====================  ====  =====  =========  ===================================
port                   dir   bits   clock      function
=====================  ====  =====  =========  ===================================
``clk``                in    1      (clock)    core clock, the PHY's sampling
                                               clock divided by two
``rst_n``              in    1      core       core reset, active low, synchronous
``reg_clk_phase``      in    1      core       register clock phase from the
                                               chip's divider
``adc_sample0``        in    6      core       earlier sample of the pair, signed
``adc_sample1``        in    6      core       later sample of the pair, signed
``adc_read_gate``      in    1      core       read gate, high for the samples of
                                               a sector
``phy_phase``          out   8      core       sampling phase code, 1/256 bit
``phy_gain``           out   6      core       gain code, 2**(1/24) a step
``ldpc_valid``         out   1      core       a decision pair is on the stream
``ldpc_last``          out   1      core       last pair of a frame
``ldpc_abort``         out   1      core       the open frame is dropped
``ldpc_decision``      out   2      core       bit 0 the earlier decision
``ldpc_reliability``   out   8      core       bits 3:0 earlier, 7:4 later
``axi_aresetn``        in    1      reg        register reset, active low,
                                               synchronous
``axi_awvalid``        in    1      reg        write address valid
``axi_awready``        out   1      reg        write address ready
``axi_awaddr``         in    12     reg        write byte address
``axi_wvalid``         in    1      reg        write data valid
``axi_wready``         out   1      reg        write data ready
``axi_wdata``          in    32     reg        write data
``axi_wstrb``          in    4      reg        byte strobes
``axi_bvalid``         out   1      reg        write response valid
``axi_bready``         in    1      reg        write response ready
``axi_bresp``          out   2      reg        always OKAY (0)
``axi_arvalid``        in    1      reg        read address valid
``axi_arready``        out   1      reg        read address ready
``axi_araddr``         in    12     reg        read byte address
``axi_rvalid``         out   1      reg        read data valid
``axi_rready``         in    1      reg        read data ready
``axi_rdata``          out   32     reg        read data
``axi_rresp``          out   2      reg        always OKAY (0)
``test_mode``          in    1      static     forces every clock gate open
``scan_en``            in    1      core       scan shift enable
``scan_in``            in    8      core       scan chain inputs
``scan_out``           out   8      core       scan chain outputs
=====================  ====  =====  =========  ===================================

In functional use ``test_mode`` and ``scan_en`` are held low. ``scan_out`` is
driven by the last flip-flop of each chain once the chains are stitched, and
is 0 in the RTL.

Port timing
-----------

The port budgets are the customer's requirements ("SUTTON-RDC requirements",
section "Clocks, modes and interfaces"). We count each budget from the
block's mean clock arrival at its port registers. Every input is driven by a
``BUFx2_ASAP7_75t_R``, and every output carries 5 fF.

====================  ==========================================  ==========  ======  ==========
interface             ports                                       clock       delay   max / min
====================  ==========================================  ==========  ======  ==========
ADC, reset, divider   ``adc_*``, ``rst_n``, ``reg_clk_phase``     core        input   400 / 0 ps
PHY                   ``phy_*``                                   core        output  450 / 0 ps
LDPC                  ``ldpc_*``                                  core        output  560 / 0 ps
AXI4-Lite             ``axi_*`` inputs, ``axi_aresetn`` included  reg         input   1.1 ns / 0
AXI4-Lite             ``axi_*`` outputs                           reg         output  1.1 ns / 0
test                  ``test_mode``, ``scan_en``, ``scan_in``     core        input   400 / 0 ps
test                  ``scan_out``                                core        output  450 / 0 ps
shift mode            every port                                  core        input,  3 ns / 0
                                                                              output
====================  ==========================================  ==========  ======  ==========

The first seven rows hold in functional mode at the grade's period. In shift
mode ``test_mode`` is high and ``clk`` runs at 10 ns.

Register clock
--------------

``reg_clk`` is ``clk`` gated by ``reg_clk_phase`` registered once (``phase_q``).
The gate opens for the core cycle after a core edge at which ``phase_q`` is 1,
so::

    reg_clk_phase = 1 at core edge k   ->   phase_q = 1 after edge k
                                       ->   reg_clk rises at core edge k + 1

The AXI master's clock runs at half the core clock. For each of its rising
edges, at core edge ``M``, the chip's divider must drive ``reg_clk_phase`` so
that it is captured high at core edge ``M - 1`` and low at ``M``. ``reg_clk``
then rises at ``M`` together with the master's clock, and the AXI inputs
launched at ``M`` are captured at the next ``reg_clk`` edge, ``M + 2``, two
core cycles later (2.222 ns at 1.111 ns and 2.152 ns at 1.076 ns).
``reg_clk`` runs through both resets.
If ``reg_clk_phase`` stays high, ``reg_clk`` follows ``clk``, which the block
is not timed for.

ADC and PHY
-----------

A sample pair and the read gate are captured together at a core edge (edge 1
of the pipeline). The gate must be held high for the samples of a sector,
preamble included. A gate counts only from a rise that the block sees, so it
opens at an edge where ``adc_read_gate`` is captured high after it was
captured low at the edge before, with the core out of reset and no replay
running or starting at that edge. A gate that is already high when the core
reset ends, or that rises during a replay, is ignored until it falls. It is
not recorded, the loops hold, LMS does not adapt and it gives no frame. The
block answers a pair captured at edge 1 on
``phy_phase`` and ``phy_gain`` at edge 12, and on the ``ldpc_*`` outputs at
edge 21.

``phy_phase`` is the sampling phase in 1/256 of a bit, modulo one bit, and a
larger code samples later. The PHY must turn its sampling clock continuously,
taking the change between successive codes as the shortest step (-128 to +127
codes, so 255 then 0 is one code later), and ``clk`` must be that sampling
clock divided by two, so that every core cycle carries exactly two samples. A
frequency offset then turns the code steadily, 5.12 codes a cycle at 1%, and
the code wraps every 50 cycles or so without a sample repeated or skipped.

A step of ``d`` codes makes that ``clk`` cycle ``2 * Tref * (1 + d / 512)``
long, with ``Tref`` the bit period of the PHY's reference. The block is timed
for no ``clk`` cycle shorter than its grade's period, offset and rotation
included: 1.111 ns for ``rdc`` and 1.076 ns for ``rdc_929``. It asks for steps
of up to 128 codes at the zero-phase step and when ``rst_n`` returns the code
to 0, so in both grades the PHY must turn toward earlier by at most 16 codes a
cycle and carry the rest over. Its reference must then run at 871.9 MHz at
most for ``rdc`` and 900 MHz at most for ``rdc_929``, where ``clk`` averages
881 and 909 MHz at a 1% offset. A step may fall on either sampling edge of a
cycle. In the reference model the loop locks as well with such a PHY as with
one that applies every step at once.

``phy_phase`` and ``phy_gain`` change every cycle in which the loops update.
They hold between sectors and during a replay. After ``rst_n`` they are 0 and
32. At the default window ``phy_phase`` holds for the first 51 pairs of a
gate, then steps once by up to half a bit and moves at the measured frequency,
and ``phy_gain`` holds for the first 68 pairs. The loop is timed for a PHY that applies a code to the
pair captured four core edges after the code changes.

LDPC stream
-----------

The stream has no back-pressure: the decoder takes a pair in every cycle with
``ldpc_valid`` high.

- A frame is a run of cycles with ``ldpc_valid`` high, closed by
  ``ldpc_last``, which is high with the last pair of the frame. Each read gate
  of ``G`` cycles gives one frame of ``G`` pairs, and each replay of it another
  frame of LENGTH pairs, which is ``G`` up to 21,504.
- ``ldpc_abort`` is high for exactly one cycle, with ``ldpc_valid`` low, when
  a core reset cuts an open frame. The decoder drops that frame. The next
  frame starts clean.
- Decisions are bits (1 for a positive NRZ symbol). A reliability of 15 is the
  most reliable and 0 the least.

AXI4-Lite
---------

The slave accepts one write and one read at a time, and ignores address bits
1:0. Its ready outputs come from registers, so they rise in the cycle after
the request is seen.

- Write. When ``axi_awvalid`` and ``axi_wvalid`` are both high at a
  ``reg_clk`` edge at which no write handshake completes, and no write
  response is pending or the pending one completes at that edge,
  ``axi_awready`` and ``axi_wready`` are high together in the next cycle, and
  the handshake completes at the edge after. ``axi_bvalid`` rises in the
  cycle after the handshake and stays high until ``axi_bready``.
- An address or data phase that arrives alone waits, with both readies low,
  until the other is valid, so the address and the data are always taken at
  the same edge.
- Read. When ``axi_arvalid`` is high at a ``reg_clk`` edge at which no read
  handshake completes, and no read response is pending or the pending one
  completes at that edge, ``axi_arready`` is high in the next cycle.
  ``axi_rvalid`` with the data rises in the cycle after the handshake and
  stays high until ``axi_rready``. The data are the register's value just
  before the ``reg_clk`` edge of the handshake, for the core-domain fields
  too (STATUS, LENGTH, LOOP_STATE and the taps).
- The readies are low for at least one cycle after each handshake, so the
  slave accepts at most one write and one read every two ``reg_clk`` cycles.
- While the core is in reset the three ready outputs are held low, and a
  request waits (Resets below). Responses already owed are not held.
- ``axi_bresp`` and ``axi_rresp`` are always OKAY. Unmapped addresses read as
  zero and ignore writes. Byte strobes are honoured for every register. A tap
  written with ``axi_wstrb[0]`` or ``axi_wstrb[1]`` low keeps that byte as it
  stood before the handshake edge ``E``. The LMS updates of that tap at core
  edges ``E`` and ``E + 1`` are therefore lost, and at ``E + 2`` the write wins.
  A write to a read-only register (ID, LENGTH, LOOP_STATE), a tap write with
  only ``axi_wstrb[3:2]`` high, and a write with every strobe low complete
  with OKAY and have no effect. Such a tap write costs no LMS update.

Where requests meet:

- A read and a write of the same register accepted at the same edge: the read
  returns the value before the write.
- An AXI write of a tap and an LMS update of the same tap in one core cycle:
  the AXI write wins and that update is lost. The LMS update of every other tap
  goes ahead.
- A register other than a tap is written at the ``reg_clk`` edge that
  completes the write handshake, and the core domain uses the new value from
  the next core edge. The final detector registers its table of ideal levels,
  so a TARGET write reaches its branch metrics one core edge later than the
  other units. No setting is held back to a sector boundary, so the order of a
  write and a sector is free.
- A tap takes the written value at the next ``reg_clk`` edge, which is the
  second core edge after the handshake. A tap read accepted at the same or the
  next ``reg_clk`` edge returns the value before the write, and a read issued
  after ``axi_bvalid`` returns the new value.
- A clear of FULL, REFUSED or CUT written at ``reg_clk`` edge ``E`` acts at
  core edge ``E + 1`` and at no other edge. If the core sets the same bit at
  that edge, the bit stays set. A FULL or CUT set at a core edge at which
  ``axi_aresetn`` clears the sticky bits (Resets) is lost.
- With ``E`` the ``reg_clk`` edge of its handshake, a CONTROL.REPLAY request
  is refused when ``adc_read_gate`` is captured high at core edge ``E`` (an
  ignored gate too), or when RECORDING or REPLAYING is high or LENGTH is zero
  after that edge. The request is then dropped and STATUS.REFUSED is set.
  RECORDING rises at the core edge after the first pair of a recorded gate is
  captured. It falls at the edge after the gate's fall is captured, or at the
  edge that writes the last word of a full buffer. With the gate's first pair
  captured at core edge ``c``, that word is written and STATUS.FULL set at
  edge ``c + 21504``.
- A replay that starts right after a gate never joins the live frame. A
  request taken at the edge at which the gate's fall is captured is accepted
  after a gate that was not recorded, and refused after a recorded one,
  because RECORDING falls one edge later. The first replayed pair enters the
  FIR six core edges after the request is taken, so it follows the gate's last
  pair by at least seven cycles and the live frame closes with its own
  ``ldpc_last``.
- A read gate that rises during a replay, or at the edge where one starts, is
  ignored until it falls, even when the replay ends first. Its pairs give no
  frame and are not recorded, and the loops hold through them.
- Recording starts with the first pair of a gate. Clearing CONTROL.RECORD in
  mid-gate does not stop a recording in progress.
- A LOOP_TIME write that changes A while a gate's pairs are in the loop acts
  from the next core edge, and the loop state follows the new A
  (specification, section "Timing and gain loop"). A change of the zero-phase
  window Z while a gate is in the loop, by a LOOP_TIME write or by the
  register reset, which returns Z to 32, can skip or repeat a step of the
  zero-phase schedule. The frequency preset and the phase step of that gate
  are then free.

Replay timing. With ``E`` the ``reg_clk`` edge of the CONTROL.REPLAY
handshake, the core domain takes the request at core edge ``S = E + 1``.
STATUS.REPLAYING is high after edges ``S`` to ``S + L + 4`` for a LENGTH of
``L``. The FIR takes five zero pairs with no flag after edges ``S + 1`` to
``S + 5``, so its delay line is clear, and then replayed pair ``j`` at edge
``S + 6 + j``. The replayed frame's pair ``j`` is on the ``ldpc_*`` outputs
after edge ``S + 25 + j``, so its ``ldpc_last`` is high after edge
``S + L + 24``, 20 edges after REPLAYING falls.

A replay is in flight from edge ``S`` until the edge after which its frame's
``ldpc_last`` is high. Since the next request can be taken once REPLAYING has
fallen, a short recording can be replayed again while the frame of the last
replay is still on its way, so up to four replays can be in flight at once.

Resets
------

==================  ================  ===========================================
reset               minimum width     effect
==================  ================  ===========================================
``rst_n``           1 core cycle      datapath, loops, detectors, retry-buffer
                                      controller and output stream cleared,
                                      with STATUS (FULL and REFUSED
                                      included, CUT kept), LENGTH and
                                      LOOP_STATE. Sets STATUS.CUT if a
                                      replay is in flight.
                                      ``ldpc_abort`` for an open frame. Acts
                                      three core edges after the pin, two on
                                      the ``ldpc_*`` outputs. AXI readies low
                                      while the core is in reset.
``axi_aresetn``     1 ``reg_clk``     every RW register and every tap to its
                    cycle             default, STATUS.FULL, REFUSED and CUT
                                      to 0.
                                      AXI ready and valid outputs low from the
                                      first registered stage until the last
                                      releases. Acts three ``reg_clk`` edges
                                      after the pin.
==================  ================  ===========================================

Each reset acts alone. ``rst_n`` keeps the RW registers and the taps.
Because it clears LENGTH, a recording cannot be replayed after it, although
the SRAMs keep their data. The core keeps running through ``axi_aresetn``,
and the read-only fields other than FULL, REFUSED and CUT keep following it.
The taps, FULL, REFUSED and CUT are reset on the core clock. They clear at
every core edge from the one before the first ``reg_clk`` edge at which the
other registers clear through the last such ``reg_clk`` edge. A register reset
of one ``reg_clk`` cycle therefore clears them at two core edges, and an LMS
update or a CUT set at either edge is lost. With ``Q`` the first ``reg_clk``
edge at which the ``axi_aresetn`` pin is sampled high, the ready and valid
outputs stay low until edge ``Q + 2``, the registers work normally from edge
``Q + 3``, and a request that is valid in the first cycle after the reset
ends completes its handshake at edge ``Q + 4``. After ``rst_n`` rises, the
core runs normally from the third core edge.

The core reset holds ``axi_awready``, ``axi_wready`` and ``axi_arready`` low
in every ``reg_clk`` cycle that begins at a ``reg_clk`` edge ``k`` at which
``rst_n`` is captured low, or was captured low at core edge ``k - 1`` or
``k - 2``. With ``rst_n`` captured low at core edges ``p`` to ``p + w - 1``,
no write or read handshake therefore completes at a ``reg_clk`` edge from
``p + 2`` to ``p + w + 3``. A request taken at edge ``E`` reaches the core at
``E + 1``, and the core is in reset at edges ``p + 3`` to ``p + w + 2``, so no
request meets a core in reset. The hold cannot act before ``rst_n`` is
captured, so a CONTROL.REPLAY request taken at ``reg_clk`` edge ``p + 1`` or
earlier still reaches the core at the next core edge, and unless it is
refused its replay starts and STATUS.REPLAYING rises. The core reset ends a
replay that is still running at edge ``p + 3``. A request
taken at ``p - 24`` or later has put no pair on the ``ldpc_*`` outputs by
then, so its replay ends with no frame and no ``ldpc_abort``. A replay whose
frame has begun ends with ``ldpc_abort``, as any open frame cut by a core
reset does.

STATUS.CUT tells firmware that a core reset ended a replay. It is set at edge
``p + 3`` when a replay is in flight before that edge (Replay timing), that is
when the request was taken at core edge ``S`` up to ``p + 2`` and the frame's
``ldpc_last`` was not high after any edge up to ``p + 1``. The output stream
is reset from edge ``p + 2``, so a frame that has not closed by then is cut. A
replay whose frame closed after edge ``p + 1`` or earlier is not cut and
leaves CUT as it was, and so does a core reset with no replay in flight. The
longer the core reset, the later ``p + 3`` is, but CUT is set at that edge
alone. CUT is not cleared by ``rst_n``, so it reads 1 after the core reset
until ``axi_aresetn`` or a write of 1 clears it. A tap write taken at an edge up to
``p + 1`` still lands, because the taps are on the register reset.
``axi_bvalid`` and ``axi_rvalid`` are not held, so a response already owed
completes during the core reset. With ``q`` the first core edge at which
``rst_n`` is captured high again and ``k0`` the first ``reg_clk`` edge at or
after ``q + 2``, a request that is waiting, or that is first valid at ``k0``,
sees its ready in the cycle after ``k0`` and completes its handshake at
``k0 + 2``.

Register map
------------

Byte addresses, 32-bit registers. Fields not listed read as zero.

==========  ============  ======  ==========================================  ============
address     name          access  fields                                      default
==========  ============  ======  ==========================================  ============
``0x000``   ID            RO      [31:0] ``0x52444331``                       ``0x52444331``
``0x004``   CONTROL       RW      [0] RECORD, [1] LMS, [8] REPLAY (write 1    ``0x00000001``
                                  to request, reads 0)
``0x008``   STATUS        RO/W1C  [0] RECORDING, [1] REPLAYING, [2] FULL      ``0x00000000``
                                  (W1C), [3] REFUSED (W1C), [4] CUT (W1C),
                                  [27:16] WORDS, the words that the
                                  recording has written: floor(2 x LENGTH
                                  / 21) while RECORDING is high, ceil(2 x
                                  LENGTH / 21) after the recording ends
                                  (2,048 for a full buffer), 0 after
                                  ``rst_n``
``0x00C``   LENGTH        RO      [14:0] recorded length in cycles            ``0x00000000``
``0x010``   TARGET        RW      [3:0] g0, [7:4] g1, [11:8] g2, [15:12] g3,  ``0x0000FF11``
                                  [19:16] g4, each signed
``0x014``   LOOP_ACQ      RW      [3:0] kp, [11:8] ki, [19:16] kg             ``0x0008040B``
``0x018``   LOOP_TRACK    RW      [3:0] kp, [11:8] ki, [19:16] kg             ``0x0004010A``
``0x01C``   LOOP_TIME     RW      [7:0] Z (zero-phase window in pairs, taken  ``0x0000C020``
                                  as the largest power of two not above Z,
                                  0 or 1 for none), [23:8] A (acquisition
                                  pairs)
``0x020``   LMS           RW      [2:0] mu                                    ``0x00000000``
``0x024``   LOOP_STATE    RO      [7:0] ``phy_phase``, [13:8] ``phy_gain``,   ``0x00002000``
                                  [17:16] state registered with the pair
                                  at edge 11 (0 idle, 1 zero-phase start
                                  including its step and coast, 2
                                  acquisition, 3 tracking)
``0x100``   TAP0          RW      [15:0] accumulator, tap value in [15:8]     see below
+4k         TAPk          RW      as TAP0, for k = 1 to 7                     see below
==========  ============  ======  ==========================================  ============

The FIR has eight taps (``FIR_TAPS`` is 8), so TAP0 to TAP7 lie at
``0x100`` to ``0x11C`` and the addresses from ``0x120`` up read as zero. Tap
defaults are 0 except the main tap, TAP3 at ``0x10C``, at ``0x4000`` (1.0).
The defaults of STATUS, LENGTH and LOOP_STATE are those after ``rst_n``,
since they show the core domain (Resets), except CUT, which ``rst_n`` keeps.
STATUS bits FULL, REFUSED and CUT are sticky and cleared by writing 1. Writing STATUS has no other effect.
RECORDING and REPLAYING show the retry buffer's state in the core domain.
