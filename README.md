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

## Releases and status

Release 1.1 (commit daf67a7) is one layout, closed at 1.076 ns and signed off
under both grades. Release 1.2 adds STATUS.CUT, which tells firmware that a
core reset ended a replay (review rows R21 to R25). It is a functional ECO on
the routed and filled database of release 1.1: the release's RTL, bench,
scripts and constraints are unchanged, `eco/` holds the RTL and bench
patches, and `flow/eco1.tcl` adds 47 cells and two delay cells in filler
sites, re-stitches two scan chains and routes the changed nets. The ECO
layout is signed off under `signoff/rdc_929_eco1.toml` and
`signoff/rdc_eco1.toml`, each with the grade's locked limits and a frozen
table against the release database (run record "Functional ECO 1").

Release 1.2 is commit d38ce15. In a clean clone of it beside the locked
limits, `make signoff SIGNOFF_FLAGS=--release THREADS=8` rebuilt the release
database (routed DEF MD5 325056b6, as released), applied the ECO (DEF MD5
8dd78ff8) and gave **SIGNOFF PASS** under `rdc_929`, `rdc`, `rdc_929_eco1`
and `rdc_eco1`, with the own checks passing on both layouts and both netlists
proved equal to their RTL. `make handoff handoff-checks` wrote the views of
release 1.2 from the ECO database, with the LEF equal to release 1.1's, and
passed ("Whole sign-off runs", section "Release 1.2"). No item is pending, so
there is no `signoff/pending`. Later commits change documents only.

Open and left alone:

- The SRAM timing views are typical only, so every figure on a path that
  touches an SRAM, and the SRAMs' share of power and drop, is an estimate.
- The block's own static drop on VDD, 2.91% at 1.076 ns, leaves the chip
  grid 0.09% of the 3% limit.
- The router shifted a few wire segments of 11 nets next to the ECO's cells
  whose pins did not change; sign-off counts them among the 116 nets
  rerouted.
- A CUT set at the very edge of its clear, or REFUSED set at the edge of its
  clear, cannot be made from the pins, so the rule that the set wins is
  tested on FULL alone. Two of fifteen hand mutants of the ECO's logic
  survive for that reason (run record "Functional ECO 1").
- The hand-off LEF has not been routed to from a top, and the timing
  models' minimum period, pulse width and clock-tree arcs are not checked.
- The equivalence run on an x in the reference (`make
  equivalence-x-fault`) ends on its time budget without a pass and without
  a trace; its diagnosis names the planted x.
- Sign-off counts the LMS mutant that `make lms-reset-proof` shows
  unobservable as a survivor (19 of 20 caught in control logic).
- 7 of 980 lock starts of the model were lost at the 1% frequency offset,
  and the target 1 2 0 -2 -1 does not lock with the EPR4 tentative detector
  ("Reference model runs").
- The router's extraction gives 86.48 pF of wire capacitance against
  sign-off's 80.43 pF with the same rules, so the flow's own setup after
  routing is a little pessimistic and its hold a little optimistic.
- A layout built with `GRADE=rdc` alone is signed off as the variant
  `rdc-alone`; it is not the release layout.

The run table and the records of every run, the cuts of release 1.1
included, are in `runs/` (`runs/index.rst`, "Whole sign-off runs").

## Targets and results

SS is 0.63 V and 100 C. The block is one flat level, so sign-off's own
timing is flat. The figures are those of the ECO layout of release 1.2:
`rdc_929_eco1` is its sign-off run at 1.076 ns and `rdc_eco1` the run of the
same layout at 1.111 ns, and the own checks ran once on it, in the release
runs of commit d38ce15.
The release 1.1 layout gave the same figures within 1 ps and 0.01 mW except
where a row says otherwise ("Functional ECO 1").

| target | limit | rdc_929_eco1 (1.076 ns) | rdc_eco1 (1.111 ns) | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | `signoff run` |
| setup at SS, 5% OCV, 35 ps uncertainty (52.4 / 52.9 ps between clock edges) | slack >= 0 | +25.5 ps (func), +1.476 ns (shift) | +42.5 ps (func), +1.476 ns (shift) | `signoff run` |
| hold at SS and FF, 10 ps uncertainty (27.4 / 27.9 ps between clock edges) | slack >= 0 | +28.2 ps at SS, +7.4 ps at FF | +28.2 ps at SS, +7.4 ps at FF | `signoff run` |
| core clock | grade's period | 1.076 ns | 1.111 ns | `signoff run` |
| insertion delay, core_clk | <= 350 ps | 315.4 ps at SS, 252.0 at TT, 219.7 at FF (latest pin) | same layout | `make eco1-checks` |
| insertion delay, reg_clk | <= 420 ps | 276.0 ps at SS (275.9 before the ECO) | same layout | `make eco1-checks` |
| skew, registers and SRAM clock pins | <= 80 ps | 63.0 ps at SS, 55.5 at TT, 53.2 at FF | same layout | `make eco1-checks` |
| clock-pin slew at TT | <= 60 ps | 23.0 ps (22.0 before the ECO) | 23.0 ps | `signoff run` |
| port registers from the mean arrival | <= 5% of the period | 40.4 ps (limit 53.8) | 40.4 ps (limit 55.6) | `signoff run` |
| SLVT share of instances | <= 35% | 20.5% | same layout | `make eco1-checks` |
| static IR drop per rail, 4 mW per SRAM | <= 3% | 2.91% VDD, 2.41% VSS at 87.1 mW (estimate) | 2.84% VDD, 2.34% VSS at 85.4 mW (estimate) | `signoff run` |
| grid share of M7 tracks | <= 30% | 28.3% of the core, 28.4% in the worst 20 um window | same layout | `make eco1-checks` |
| grid share of M6 tracks | <= 20% | 13.8% of the core, 15.6% in the worst window | same layout | `make eco1-checks` |
| timing loop, sample pins to phase code | <= 12 cycles | 12 by simulation (goal); 10 as the fewest register stages | 12 | bench, `make eco1-checks` |
| decisions per cycle, live and replayed | >= 2.0 | 2.0 and 2.0 | 2.0 and 2.0 | bench |
| no shape on M8, M9, V7, V8 | none | none | same layout | `make eco1-checks` |
| DRC and LVS | clean | 0 violations, LVS 7 of 7 | 0 violations, LVS 7 of 7 | `signoff run` |
| cells, about 50,000 placed | about 50,000 | 56,887 placed (release 1.1 and 49 ECO cells) | same layout | `signoff run` |
| frozen against release 1.1 | ports, pins, outline, placement, clock tree | unchanged but the 5 new clock sinks; 49 cells added, 116 nets rerouted, none moved, resized or removed | the same | `signoff run` |
| outline, 2:1 at 53% at RTL freeze | die area <= 36,579 um2 (goal) | die 268.272 x 136.35 um (36,579 um2) | same layout | `signoff run` |
| utilization | 53% at the start | 56.8% placed | same layout | `make eco1-checks` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor proved unobservable | 30 of 30, 19 of 20 | `signoff run`, `make lms-reset-proof` |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | 99.6%, 99.4% | `signoff run` |
| equivalence with the RTL | proved, x free | ECO netlist with the patched RTL proved; release placed netlist with the release RTL proved | same netlists | `make eco1-equivalence`, `make equivalence` |
| scan shift, every chain | 0 wrong bits | 0 wrong in 8 chains of 921 to 932 flops | same layout | `make eco1-checks` |
| hand-off views | stand alone | LEF equal to release 1.1's, SDCs at the project's slacks to 0.001 ps, models within 1.27 ps of flat timing at an ideal clk and at the PHY's clock slew | the same, with the 1.111 ns SDCs (setup +42.47 ps at SS) | `make handoff-checks` |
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
  placement, clock tree, routing, the post-route ECO stage, fill, GDS,
  hand-off views and pictures, and `flow/eco1.tcl`, the functional ECO of
  release 1.2.
- `eco/` the RTL and bench patches of that ECO, which make applies to a copy
  under the build folder.
- `scripts/` the project's own checks.
- `signoff/` the configurations of both grades and their locked limits, and
  the two configurations of the ECO layout.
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
| `make ci` | the test command, which `.ci/run` calls: the released and the patched bench with mutants and coverage, the flow through global placement with its gates, the equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the floorplan check with its bad-input run |
| `make gds` | the flow from the RTL through routing, the ECO stage and fill to the GDS in `build/rdc_929/pnr/` |
| `make eco1` | the functional ECO on the release database, its GDS in `build/rdc_929/eco1/pnr/` |
| `make signoff` | the flow and the ECO, the whole `signoff run` of each configuration in `SIGNOFF_CONFIGS` and `ECO1_CONFIGS` (by default both grades on the release layout, then both on the ECO layout), the own checks with their bad-input runs on the release layout and the own checks on the ECO layout, and the equivalence of both netlists with their RTL; `SIGNOFF_FLAGS` takes `--record` or `--release` |
| `make handoff` | the views of release 1.2, from the ECO layout: GDS, abstract LEF, netlist, SPEF for SS, TT and FF and the stack script in `build/rdc_929/handoff/`, and for each grade, in a subfolder named after it, Liberty, stand-alone SDCs and timing reports for SS, TT and FF |
| `make handoff-checks` | the stand-alone SDCs and the timing models of each grade against the project's timing, the LEF against the one of release 1.1, each with its bad-input run |
| `make picture` | the layout pictures in `doc/images/` |
| `make ... GRADE=rdc` | the same for a layout timed at 1.111 ns alone, in `build/rdc/` |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from
the committed files. The flow was seen to repeat its layout exactly at one
thread count, so the release layout is rebuilt with `THREADS=8`, and a
hand-off run with fewer threads follows a `make gds THREADS=8`.
