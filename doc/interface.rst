SUTTON-RDC interface
====================

The block has one core clock, a register clock divided from it, and five
interfaces: the ADC and PHY on the west edge, the LDPC decoder on the east
edge, AXI4-Lite on the north edge and scan on the south edge. Every input is
sampled on a rising clock edge and every output is driven from a register.

Ports
-----

=====================  ====  =====  =========  ===================================
port                   dir   bits   clock      function
=====================  ====  =====  =========  ===================================
``clk``                in    1      (clock)    core clock, the PHY's sampling
                                               clock divided by two, 900 MHz
                                               at most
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
driven by the last flip-flop of each chain once the chains are stitched.

Register clock
--------------

``reg_clk`` is ``clk`` gated by ``reg_clk_phase`` registered once (``phase_q``).
The gate opens for the core cycle after a core edge at which ``phase_q`` is 1,
so::

    reg_clk_phase = 1 at core edge k   ->   phase_q = 1 after edge k
                                       ->   reg_clk rises at core edge k + 1

The chip's divider must drive ``reg_clk_phase`` high for one core cycle out of
two, in the cycle before each rising edge of the AXI master's 450 MHz clock.
The AXI inputs then arrive on the master's edge and are captured at the next
``reg_clk`` edge, 2.222 ns later. ``reg_clk`` runs through both resets.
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
cycle and carry the rest over. Its reference must then run at 872 MHz at most
for ``rdc`` and 900 MHz at most for ``rdc_929``, where ``clk`` averages 881
and 909 MHz at a 1% offset. A step may fall on either sampling edge of a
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
  frame of ``G`` pairs.
- ``ldpc_abort`` is high for exactly one cycle, with ``ldpc_valid`` low, when
  a core reset cuts an open frame. The decoder drops that frame. The next
  frame starts clean.
- Decisions are bits (1 for a positive NRZ symbol). A reliability of 15 is the
  most reliable and 0 the least.

AXI4-Lite
---------

The slave accepts one write and one read at a time, and ignores address bits
1:0. Its ready outputs are registered, so they rise in the cycle after the
request is seen.

- Write. When ``axi_awvalid`` and ``axi_wvalid`` are both high at a
  ``reg_clk`` edge and no write response is pending, ``axi_awready`` and
  ``axi_wready`` are high together in the next cycle, and the handshake
  completes at the edge after. ``axi_bvalid`` rises in the cycle after the
  handshake and stays high until ``axi_bready``.
- Read. When ``axi_arvalid`` is high and no read response is pending,
  ``axi_arready`` is high in the next cycle. ``axi_rvalid`` with the data rises
  in the cycle after the handshake and stays high until ``axi_rready``.
- While the core is in reset the three ready outputs are held low, and a
  request waits (Resets below). Responses already owed are not held.
- ``axi_bresp`` and ``axi_rresp`` are always OKAY. Unmapped addresses read as
  zero and ignore writes. Byte strobes are honoured for every register. A tap
  written with some strobes low keeps the other bytes as they stood at the
  handshake, so an LMS update of those bytes in the next two core cycles is
  lost.

Where requests meet:

- A read and a write of the same register accepted at the same edge: the read
  returns the value before the write.
- An AXI write of a tap and an LMS update of the same tap in one core cycle:
  the AXI write wins and that update is lost. The LMS update of every other tap
  goes ahead.
- A register is written at the ``reg_clk`` edge that completes the write
  handshake, and the core domain uses the new value from the next core edge.
  The final detector registers its table of ideal levels, so a TARGET write
  reaches its branch metrics one core edge later than the other units. A tap
  write reaches the tap accumulator at the second core edge after the
  handshake. No setting is held back to a sector boundary, so the order of a
  write and a sector is free.
- A STATUS bit that is set by the core and cleared by a write in the same
  cycle stays set.
- CONTROL.REPLAY written while ``adc_read_gate`` is captured high (an ignored
  gate too), while recording or while a replay runs, or with LENGTH zero: the
  request is dropped and STATUS.REFUSED is set.
- A replay that starts right after a gate never joins the live frame. The
  request is refused until the gate's fall has been captured, and the first
  replayed pair enters the FIR six core edges after the request is taken, so it
  follows the gate's last pair by at least seven cycles and the live frame
  closes with its own ``ldpc_last``.
- A read gate that rises during a replay, or at the edge where one starts, is
  ignored until it falls, even when the replay ends first. Its pairs give no
  frame and are not recorded, and the loops hold through them.
- Recording starts with the first pair of a gate. Clearing CONTROL.RECORD in
  mid-gate does not stop a recording in progress.

Replay timing. With ``E`` the ``reg_clk`` edge of the CONTROL.REPLAY
handshake, the core domain takes the request at core edge ``S = E + 1``.
STATUS.REPLAYING is high after edges ``S`` to ``S + L + 4`` for a LENGTH of
``L``. The FIR takes five zero pairs with no flag after edges ``S + 1`` to
``S + 5``, so its delay line is clear, and then replayed pair ``j`` at edge
``S + 6 + j``. The first replayed ``ldpc_valid`` follows 26 core edges after
``E``.

Resets
------

==================  ================  ===========================================
reset               minimum width     effect
==================  ================  ===========================================
``rst_n``           1 core cycle      datapath, loops, detectors, retry-buffer
                                      controller and output stream cleared,
                                      ``ldpc_abort`` for an open frame; acts
                                      three core edges after the pin, two on
                                      the ``ldpc_*`` outputs; AXI readies low
                                      while the core is in reset
``axi_aresetn``     1 ``reg_clk``     every register to its default, taps
                    cycle             included; AXI ready and valid outputs low
                                      from the first registered stage until
                                      the last releases; acts three
                                      ``reg_clk`` edges after the pin
==================  ================  ===========================================

Each reset acts alone. The register contents survive ``rst_n``, and the core
keeps running through ``axi_aresetn``, which also clears the sticky STATUS
bits FULL and REFUSED. With ``Q`` the first ``reg_clk`` edge at which the
``axi_aresetn`` pin is sampled high, the ready and valid outputs stay low until
edge ``Q + 2``, the registers work normally from edge ``Q + 3``, and a request
that is valid in the first cycle after the reset ends completes its handshake
at edge ``Q + 4``. After ``rst_n`` rises, the core runs normally from the third
core edge.

The core reset holds ``axi_awready``, ``axi_wready`` and ``axi_arready`` low
in every ``reg_clk`` cycle that begins at a ``reg_clk`` edge ``k`` at which
``rst_n`` is captured low, or was captured low at core edge ``k - 1`` or
``k - 2``. With ``rst_n`` captured low at core edges ``p`` to ``p + w - 1``,
no write or read handshake therefore completes at a ``reg_clk`` edge from
``p + 2`` to ``p + w + 3``. A request taken at edge ``E`` reaches the core at
``E + 1``, and the core is in reset at edges ``p + 3`` to ``p + w + 2``, so no
request meets a core in reset. ``axi_bvalid`` and ``axi_rvalid`` are not held,
so a response already owed completes during the core reset. With ``q`` the
first core edge at which ``rst_n`` is captured high again and ``k0`` the first
``reg_clk`` edge at or after ``q + 2``, a request that is waiting, or that is
first valid at ``k0``, sees its ready in the cycle after ``k0`` and completes
its handshake at ``k0 + 2``.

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
                                  (W1C), [3] REFUSED (W1C), [27:16] WORDS
``0x00C``   LENGTH        RO      [14:0] recorded length in cycles            ``0x00000000``
``0x010``   TARGET        RW      [3:0] g0, [7:4] g1, [11:8] g2, [15:12] g3,  ``0x0000FF11``
                                  [19:16] g4, each signed
``0x014``   LOOP_ACQ      RW      [3:0] kp, [11:8] ki, [19:16] kg             ``0x0008040B``
``0x018``   LOOP_TRACK    RW      [3:0] kp, [11:8] ki, [19:16] kg             ``0x0004010A``
``0x01C``   LOOP_TIME     RW      [7:0] Z (zero-phase window in pairs, taken  ``0x0000C020``
                                  as the next lower power of two, 0 or 1
                                  for none), [23:8] A (acquisition pairs)
``0x020``   LMS           RW      [2:0] mu                                    ``0x00000000``
``0x024``   LOOP_STATE    RO      [7:0] ``phy_phase``, [13:8] ``phy_gain``,   ``0x00002000``
                                  [17:16] state (0 idle, 1 zero-phase start
                                  including its step and coast, 2
                                  acquisition, 3 tracking)
``0x100``   TAP0          RW      [15:0] accumulator, tap value in [15:8]     see below
+4k         TAPk          RW      as TAP0, for k < ``FIR_TAPS``               see below
==========  ============  ======  ==========================================  ============

Tap defaults are 0 except the main tap, ``M = FIR_TAPS/2 - 1``, at
``0x4000`` (1.0). STATUS bits FULL and REFUSED are sticky and cleared by
writing 1. Writing STATUS has no other effect. RECORDING and REPLAYING show the
retry buffer's state in the core domain.
