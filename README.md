# SUTTON-RDC

SUTTON-RDC is the detector front end of one read channel of a dual-actuator
nearline drive controller. Every core cycle, at up to 929 MHz, it takes two
6-bit ADC samples, equalizes them with an eight-tap adaptive FIR (sign-sign LMS), closes
a Mueller-Muller timing loop and a gain loop back to the PHY, detects with an
8-state EPR4 tentative Viterbi detector and a 16-state soft-output final
detector on a programmable target, and streams two decisions with 4-bit
reliabilities a cycle to the LDPC decoder. Eight 256x128 SRAMs record the raw
samples of a sector and replay them at full rate. Registers sit behind
AXI4-Lite on a register clock at half the core clock, divided from it. The block
is one flat level on ASAP7 with the metal stack cut to seven layers.

<img src="doc/images/layout_routed.png" alt="Routed layout" width="640">

## Speed grades

The block has two speed grades, each a sign-off configuration of its own.
They share the RTL, the outline, the floorplan and the flow, and differ only
in the period of the constraints, which `GRADE` selects in make.

| grade | configuration | `clk` | `reg_clk` | PHY reference |
|---|---|---|---|---|
| rdc | `signoff/rdc.toml` | 1.111 ns | 2.222 ns | 871.9 MHz at most |
| rdc_929 | `signoff/rdc_929.toml` | 1.076 ns | 2.152 ns | 900 MHz at most |

A core cycle is two PHY sampling periods, and the PHY turns its phase toward
earlier by at most 16 codes a cycle, so the shortest cycle is
`2 * Tref * (1 - 16 / 512)`. A 900 MHz reference therefore needs the 1.076 ns
grade. The default build (`build/rdc_929`) is laid out at 1.076 ns and is
signed off under both configurations, since a layout that meets 1.076 ns meets
1.111 ns as well.

## Status

Release 1.1 is commit daf67a7. It closes the 1.076 ns grade: one layout,
built by `make gds` at 1.076 ns, passes `signoff run` under both
configurations with **SIGNOFF PASS**, and the project's own checks pass on
it. No item is pending, so there is no `signoff/pending`. The figures below
come from the release runs of daf67a7 in clean clones, on the routed DEF of
commit 7ff8251, byte for byte (run records "Whole sign-off runs", section
"Release runs of daf67a7", and "Hand-off views").

Commit 33c4648 moves one declaration in the timing loop. Synthesis writes
the same netlist for it as for the release, byte for byte. On commit 0ba821c
in a clean clone, `make signoff SIGNOFF_FLAGS=--release` wrote the release's
routed DEF again and gave SIGNOFF PASS under both configurations with the
same figures, and the hand-off views and their checks passed ("Whole
sign-off runs", section "Runs of 0ba821c"). Commit 4725a76 has the hand-off
SDCs choose their shift reference register as sign-off does. The same
`make signoff` on it, in a clean clone on a new machine, again wrote the
release's DEF and gave SIGNOFF PASS under both configurations with the same
figures ("Runs of 4725a76"), and its hand-off views and checks passed with
the shift reports now equal to sign-off ("Hand-off views", section
"Reference registers of the shift SDCs").

How the 1.076 ns grade was closed, with the records that hold the paths:

- The place-and-route repairs keep the threshold voltage that synthesis
  chose, and synthesis times the ports from the registers' edge. The deep
  paths went from 26 to 33 ps to 98 to 144 ps at 1.111 ns ("Setup margin of
  the deep paths").
- A 16-code phase step at one sampling edge shortens that half of `clk` by
  P/62 (17.4 ps at 1.076 ns). Both grades carry it as setup and hold
  uncertainty between opposite edges of `core_clk` (review row R20).
- Each scan chain starts at the falling-edge SRAM input flop nearest its
  pin, so the scan input keeps its half cycle ("Worst paths by class").
- Gated register groups that stand early are delayed after the tree ("Clock
  tree: trunk, taps and balance").
- The ECO stage pads only the ends under its 12 ps hold margin: 76 buffers
  on the release 1.0 layout, where 1,485 went before ("Post-route ECO
  stage").
- M7 straps every 4.992 um (28.3% of the tracks) hold the drop under 3% at
  87 mW.
- Sign-off and the hand-off SPEF extract with the stack's seven-level rules
  ("Hand-off views", section "Extraction rules of the cut stack").
- The shift mode leaves `scan_en` free, so sign-off times its paths into all
  7,417 scan-enable pins in one 10 ns cycle, and the flow's multicycle on
  `scan_en` rests on that timing.

Open and left alone:

- The SRAM timing views are typical only, so every figure on a path that
  touches an SRAM, and the SRAMs' share of power and drop, is an estimate.
- The block's own static drop on VDD, 2.91% at 1.076 ns, leaves the chip
  grid 0.09% of the 3% limit.
- The worst setup path at 1.076 ns is the scan input into a falling-edge
  SRAM input flop, at +25.5 ps. A faster grade needs a larger input budget
  or the head flop moved, not logic.
- A CONTROL.REPLAY request taken at the `reg_clk` edge right after `rst_n`
  is first captured low starts a replay that the core reset then clears,
  with no frame and no REFUSED (review row R21). The interface document
  states it.
- 7 of 980 lock starts over seven seed sets of the model were lost at the 1%
  frequency offset, and 4 to 6 of 60 with the gain 20% low or the noise at
  0.07 of the peak ("Reference model runs").
- Only EPR4 and 1 2 -2 -1 0 lock among the targets tried with the EPR4
  tentative detector. The review's 1 2 0 -2 -1 does not.
- Sign-off counts the LMS mutant that `make lms-reset-proof` shows
  unobservable as a survivor (19 of 20 caught in control logic).
- The equivalence run on an x in the reference (`make
  equivalence-x-fault`) ends on its time budget without a pass and without
  a trace. Its diagnosis names `axi_rresp[0]`, the planted x, as the one
  point that parts on an open net of the reference, and the target requires
  that, but no trace confirms it (see `tools/`).
- The router's extraction gives the release layout 86.48 pF of wire
  capacitance against sign-off's 80.43 pF with the same rules, so the
  flow's own setup after routing is a little pessimistic and its hold a
  little optimistic against sign-off (see `tools/`).
- A layout built with `GRADE=rdc` alone is signed off as the variant
  `rdc-alone` of the 1.111 ns configuration. It is not the release layout
  ("Whole sign-off runs", section "The 1.111 ns build").

## Release

Release 1.1 (commit daf67a7) holds the layout of commit 7ff8251, closed at
1.076 ns and signed off under `rdc_929` (1.076 ns, a PHY reference of up to
900 MHz) and `rdc` (1.111 ns, up to 871.9 MHz). Its release runs ran on that
commit in two clean clones beside the locked limits:

- `make signoff SIGNOFF_FLAGS=--release THREADS=8` ran from the RTL in 86
  minutes, wrote the routed DEF of 7ff8251 and gave SIGNOFF PASS with 29
  checks under both configurations. Every own check passed and failed on its
  bad input. The placed netlist proved equal to the RTL, the XNOR fault gave
  a difference, and the x fault ended without a pass (the target then did
  not yet read the diagnosis).
- `make gds THREADS=8` wrote the same DEF, and `make -k -j2 THREADS=3
  handoff handoff-checks` then ran in 58 minutes. The SPEFs equal
  sign-off's extraction, the twelve stand-alone SDCs give the project's
  slacks to 0.001 ps, the six timing models lie within 1.30 ps of flat
  timing, and the four bad-input runs failed as they must.

Earlier cuts of release 1.1 (74a743d, ed319da, 8740127, cb74d97, and the
candidate f4012e3) had the same layout and were replaced for faults in what
they held; the run record "Whole sign-off runs" gives each one's runs and
fault. Release 1.0 is commit 2d686e0, the 1.111 ns layout of commit ee696a8.

## Targets and results

SS is 0.63 V and 100 C. The block is one flat level, so there is no
flat-timing script across a hierarchy: sign-off's own timing is flat. The
column `rdc_929` is the sign-off run of that configuration, `rdc` the run of
the same layout under the 1.111 ns configuration; own checks ran once on the
layout, at 1.076 ns.

| target | limit | rdc_929 (1.076 ns) | rdc (1.111 ns) | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `--release` (daf67a7) | SIGNOFF PASS, 29 checks with `--release` (daf67a7) | `signoff run` |
| setup at SS, 5% OCV, 35 ps uncertainty (52.4 / 52.9 ps between clock edges) | slack >= 0 | +25.5 ps (func), +1.476 ns (shift) | +42.5 ps (func), +1.476 ns (shift) | `signoff run` |
| hold at SS and FF, 10 ps uncertainty (27.4 / 27.9 ps between clock edges) | slack >= 0 | +28.2 ps at SS, +7.4 ps at FF | +28.2 ps at SS, +7.4 ps at FF | `signoff run` |
| core clock | grade's period | 1.076 ns | 1.111 ns | `signoff run` |
| insertion delay, core_clk | <= 350 ps | 315.4 ps at SS, 252.0 at TT, 219.7 at FF (latest pin) | same layout | `make clock-tree` |
| insertion delay, reg_clk | <= 420 ps | 275.9 ps at SS | same layout | `make clock-tree` |
| skew, registers and SRAM clock pins | <= 80 ps | 63.0 ps at SS, 55.5 at TT, 53.2 at FF | same layout | `make clock-tree` |
| clock-pin slew at TT | <= 60 ps | 22.0 ps | 22.0 ps | `signoff run` |
| port registers from the mean arrival | <= 5% of the period | 40.4 ps (limit 53.8) | 40.4 ps (limit 55.6) | `signoff run` |
| SLVT share of instances | <= 35% | 20.5% | same layout | `make slvt-share` |
| static IR drop per rail, 4 mW per SRAM | <= 3% | 2.91% VDD, 2.40% VSS at 87.1 mW (estimate) | 2.84% VDD, 2.34% VSS at 85.4 mW (estimate) | `signoff run` |
| grid share of M7 tracks | <= 30% | 28.3% of the core, 28.4% in the worst 20 um window | same layout | `make grid-share` |
| grid share of M6 tracks | <= 20% | 13.8% of the core, 15.6% in the worst window | same layout | `make grid-share` |
| timing loop, sample pins to phase code | <= 12 cycles | 12 by simulation (goal); 10 as the fewest register stages | 12 | bench, `make loop-latency` |
| decisions per cycle, live and replayed | >= 2.0 | 2.0 and 2.0 | 2.0 and 2.0 | bench |
| no shape on M8, M9, V7, V8 | none | none | same layout | `make check-gds` |
| DRC and LVS | clean | 0 violations, LVS 7 of 7 | 0 violations, LVS 7 of 7 | `signoff run` |
| cells, about 50,000 placed | about 50,000 | 56,838 placed, 52,529 synthesized | same layout | `signoff run` |
| outline, 2:1 at 53% at RTL freeze | die area <= 36,579 um2 (goal) | die 268.272 x 136.35 um (36,579 um2) | same layout | `signoff run` |
| utilization | 53% at the start | 56.8% placed | same layout | `make utilization` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor proved unobservable | 30 of 30, 19 of 20 | `signoff run`, `make lms-reset-proof` |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | 99.6%, 99.4% | `signoff run` |
| equivalence, placed netlist with the RTL | proved, x free | proved | same netlist | `make equivalence` |
| hand-off views | stand alone | SPEF equal to sign-off's, SDCs at the project's slacks to 0.001 ps, models within 1.30 ps of flat timing (release run of daf67a7) | the same, with the 1.111 ns SDCs (setup +42.47 ps at SS) | `make handoff-checks` |
| power at TT, workload | (no limit) | 87.1 mW, 53.0 mW of it SRAM (estimate) | 85.4 mW, 52.4 mW of it SRAM (estimate) | `signoff run` |

## Repository

- `rtl/` SystemVerilog, one module per file, top `rdc` (`FIR_TAPS` = 8).
- `tb/` the top-level testbench `rdc_tb` (twelve runs), the power-up and scan
  shift benches, and the SRAM's simulation model.
- `model/` the bit-accurate reference model; `tests/cases/` the cases it
  writes (`python3 model/make_cases.py`).
- `constraints/` the SDCs: `rdc_timing.sdc` (the period of each grade,
  clocks, derates, port budgets), `rdc_func.sdc` and `rdc_shift.sdc` for
  sign-off, `rdc_flow.sdc` for the flow.
- `flow/` the stage scripts: seven-metal stack, floorplan, scan, power grid,
  placement, clock tree, routing, ECO, fill, GDS, hand-off views and
  pictures.
- `scripts/` the project's own checks.
- `signoff/` the configurations of both grades and their locked limits.
- `doc/` the specification, the interface, the integration notes and the
  review table.
- `runs/` the run table (`runs/index.rst`), the sign-off record
  (`runs/signoff.csv`) and the records of the runs that decided something.
- `tools/` everything that names the synthesis, place-and-route, simulation
  and equivalence programs, with their versions and steps
  (`tools/README.rst`).

## Use

The project needs the machine's `signoff` command, which is its sign-off,
the programs that `tools/README.rst` lists, and OpenROAD, KLayout, Yosys,
Verilator, SymbiYosys, jq and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the bench with mutants and coverage, the flow through global placement with its gates, the equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the floorplan check with its bad-input run |
| `make gds` | the flow from the RTL through routing, the ECO stage and fill to the GDS in `build/rdc_929/pnr/` |
| `make signoff` | the flow, the whole `signoff run` of each configuration in `SIGNOFF_CONFIGS` (by default both grades on the 1.076 ns layout), the own checks with their bad-input runs, and the equivalence with its two bad-input runs; `SIGNOFF_FLAGS` takes `--record` or `--release` |
| `make handoff` | GDS, abstract LEF, netlist, SPEF for SS, TT and FF and the stack script in `build/rdc_929/handoff/`, and for each grade that the layout is signed off under, in a subfolder named after it, Liberty, stand-alone SDCs and timing reports for SS, TT and FF |
| `make handoff-checks` | the stand-alone SDCs and the timing models of each grade against the project's timing, with their bad-input runs |
| `make picture` | the layout pictures in `doc/images/` |
| `make ... GRADE=rdc` | the same for a layout timed at 1.111 ns alone, in `build/rdc/` |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from
the committed files. The flow was seen to repeat its layout exactly at one
thread count, so the release layout is rebuilt with `THREADS=8`, and a
hand-off run with fewer threads follows a `make gds THREADS=8`.
