LMS input-sign reset
====================

Sign-off's mutant check (``signoff run signoff/rdc.toml --only mutants``, default
draw) caught 30 of 30 mutants over all modules and 19 of 20 in control logic.
The commit of that run is not named in this record.
The survivor, mutant 94, drops the reset of entry 36 of the LMS input-sign
line::

   94,control,survived,,"rtl/rdc_lms.sv:56: 'sign_line[i] <= '0' stuck at 0, in the logic of u_lms.sign_line"

Its repeated runs ``resets``, ``lms`` and ``rstmid`` pass. The kept sign is
gone from the line four edges after the reset, and the unit's adapt delay
allows no tap update before the eleventh, so the mutant cannot change a
port. We prove that instead of testing it. ``make lms-reset-proof`` compares
the LMS unit at eight taps with a copy whose entry 36 keeps its value through
``rst_n``. Both share every input, and all inputs are free except that the
first edge has ``rst_n`` and ``reg_rst_n`` low, as at power-up. Every flop
starts unknown, and ``taps`` and ``tap_accumulators`` must be equal in every
cycle after that edge. An undecided result or the 900 s time-out counts as a
failure. Because the unit's inputs are free, every sequence after the first
edge with both resets low is covered, and the rest of the block sees the LMS
only through those two outputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - mutants, control logic
     - 19 of 20, mutant 94 survives
     - 19 of 20, mutant 94 proved unobservable (bench unchanged)
   * - ``make lms-reset-proof`` (entry 36)
     - none
     - PASS, 160 s (260 s in an earlier run)
   * - ``make lms-reset-proof-fault`` (entry 0)
     - none
     - counterexample at step 20, 17 s
   * - bench run ``resets`` with entry 0 kept
     - none
     - BENCH FAIL, TAP5 to TAP7 read 0x0000fff0, expected 0

The copy that keeps entry 0 is the bad input. That entry reaches the first
tap update after a one-cycle reset, and the bench run ``resets`` fails on it
at the ports as well. The induction engine of yosys-smtbmc with Yices did not
finish in 900 s on the same miter, so the proof uses PDR. The proof
does not cover the cycles before the first edge at which both of the unit's
resets act together.
