Flow gates through global placement
===================================

The flow from floorplan to global placement now stops with a non-zero exit
when the constraints, the macros or the supply connections are wrong, so
``make`` ends at the stage that found the fault. The checks are in
``flow/checks.tcl`` and are called from the stage scripts:

.. list-table::
   :header-rows: 1

   * - Fault
     - Stage
     - Check
   * - SDC object that matches nothing, or any other warning while the SDC is
       read
     - floorplan, place
     - ``read_sdc`` output is captured and every warning line is an error
   * - Unconstrained endpoint, port without a delay, register without a clock
     - floorplan, place (after scan stitching and legalization)
     - ``check_setup -verbose``; every "There is/are N ..." line is an error
   * - Macro overlapping another macro or leaving the core
     - floorplan, place
     - ``place_macro`` refuses the position at the floorplan, and
       ``check_placement -verbose`` covers the macros after legalization
   * - Supply shape or pin cut off from the grid
     - power grid, place
     - ``check_power_grid`` on VDD and VSS
   * - Supply pin left off VDD or VSS
     - power grid, place
     - every POWER and GROUND pin must sit on VDD or VSS

On the current design every stage passes all of these checks.

Demonstrations
--------------

Each gate was tried once on a bad input built outside the repository, by
running the stage script on scratch copies of its inputs.

We misspelled one port in a copy of the flow SDC (``reg_clk_phse`` for
``reg_clk_phase``). The timer warned that the port was not found, and the
floorplan stage stopped with exit 1 on that warning (the timer's line is kept
in the tools README, section "Log excerpts quoted by the run records")::

   Error: floorplan.tcl, 10 reading .../bad_port.sdc gave 1 warning lines

The same SDC through ``make place`` in a scratch build folder stopped make
at the floorplan, after synthesis, with the same message.

We commented out the two output delays of the ``phy_*`` ports in another
copy. The floorplan stage stopped with exit 1::

   Warning: There are 14 output ports missing set_output_delay.
   Warning: There are 14 unconstrained endpoints.
   Error: floorplan.tcl, 11 constraint gaps: ...

We set the channel between the SRAMs of a pair to -4 um in a copy of the
floorplan script, and in a second copy widened the pair pitch by 2 um so
that the last SRAM ran past the east core edge. Both runs stopped with
exit 1 at the macro placement itself::

   [ERROR MPL-0041] Couldn't place u_retry_buffer.u_sram_1.u_macro. Found
   overlap with other macros: u_retry_buffer.u_sram_0.u_macro.
   [ERROR MPL-0034] Cannot place u_retry_buffer.u_sram_7.u_macro at
   (244.756, 43.71) (261.476, 127.71), outside of the core ...

Because that refusal only covers macros placed through ``place_macro``, we
also moved ``u_sram_1`` 2 um east of ``u_sram_0`` directly in a copy of the
power-grid database and ran the place stage on it. It stopped with exit 1
after legalization, when the placement check found ``u_sram_1`` overlapping
``u_sram_0`` (the log lines are kept in the tools README, section "Log
excerpts quoted by the run records").

We deleted the 880 VDD M5 straps and M4-M5 vias inside ``u_sram_0`` in a
copy of the power-grid database. The place stage stopped with exit 1::

   [WARNING PSM-0039] Unconnected instance u_retry_buffer.u_sram_0.u_macro/VDD ...
   [ERROR PSM-0069] Check connectivity failed on VDD.

We moved the VDD pin of one AND2 cell onto VSS in a copy of the power-grid
database. The reconnection in the place stage does not undo this, and the
stage stopped with exit 1::

   [WARNING PSM-0039] Unconnected instance _056527_/VDD at location (55.674um, 115.830um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

A supply pin with no net at all is invisible to the grid check, which only
follows what is on the net. We disconnected the VDD pin of one AND2 cell in a
copy of the placed database and ran the end-of-place checks on it::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   Error: supply_pin.tcl, 12 1 supply pins off VDD and VSS: _056527_/VDD

Not covered
-----------

- The place stage reconnects every VDD and VSS pin by name after scan
  stitching, so a pin that is merely disconnected before that point is
  repaired there rather than reported. The supply pin check guards against
  cells added after that reconnection.
- ``check_setup`` is run without the mode settings, since the flow SDC leaves
  ``test_mode`` and ``scan_en`` free. Gaps that appear only under one mode's
  case analysis are left to sign-off.
- Macro pin alignment to the M4 tracks and the flush north edge are set by
  the floorplan script and are not checked separately.
