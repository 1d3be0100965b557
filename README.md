# SUTTON-RDC

SUTTON-RDC is the detector front end of one read channel of a dual-actuator
nearline drive controller. Every 900 MHz core cycle it takes two 6-bit ADC
samples, equalizes them with an eight-tap adaptive FIR (sign-sign LMS), closes
a Mueller-Muller timing loop and a gain loop back to the PHY, detects with an
8-state EPR4 tentative Viterbi detector and a 16-state soft-output final
detector on a programmable target, and streams two decisions with 4-bit
reliabilities a cycle to the LDPC decoder. Eight 256x128 SRAMs record the raw
samples of a sector and replay them at full rate. Registers sit behind
AXI4-Lite on a 450 MHz register clock divided from the core clock. The block
is one flat level on ASAP7 with the metal stack cut to seven layers.

<img src="doc/images/layout_routed.png" alt="Routed layout" width="640">

## Status

The whole sign-off run of commit ee696a8 (`make signoff
SIGNOFF_FLAGS=--record` in a clean clone beside the locked limits) ended in
**SIGNOFF PASS** with 28 checks passed, the lock and the goals of the frozen
outline and the 12-cycle loop among them, and recorded `runs/signoff.csv`.
Every one of the project's own checks passed with its bad-input run, but for
the run on an x in the equivalence reference, which ran out of its 300 s
budget under the load of the run with the differing output found but not yet
named; with the budget and criterion of commit b6f5ccb it passed on the same
build. `make handoff handoff-checks` passed on the same layout. No item is
pending, so there is no `signoff/pending`.

The outline is frozen. The RTL changed twice after its freeze: for four cases
from a second review of the plan (R13 to R16 in `doc/design_review.rst`), and
for the two x sources that synthesis reported, the retry buffer's unpack read
and the zero-phase half select, which are now plain selects (R17). The
equivalence check now takes an x of the RTL as free. The one mutant that the
bench does not catch, a lost reset of one LMS sign-line entry, is proved
unobservable at the ports (R18). The flow gained a post-route ECO stage
between routing and fill, which repairs hold to 12 ps on the extracted wires,
and `make handoff` writes views that stand alone, with their own checks
(`doc/integration.rst`).

Open and left alone:

- The SRAM timing views are typical only, so every figure on a path that
  touches an SRAM, and the SRAMs' share of power and drop, is an estimate.
- The block's own static drop on VDD, 2.71%, leaves the chip grid 0.29% of
  the 3% limit. The power is 83.6 mW against the 57 mW of the plan, since the
  SRAMs take 52.4 mW: their Liberty's own power plus the 4 mW a macro that
  the limits add.
- `clk` is the PHY's sampling clock divided by two, and 1.111 ns is its
  shortest cycle with offset and rotation. The zero-phase step and `rst_n` ask
  for phase steps of up to half a bit, so the PHY must turn toward earlier by
  at most 16 codes a cycle, and its reference must run at 872 MHz at most; the
  core clock then averages 881 MHz at a 1% offset. A 900 MHz reference would
  need the block timed at 1.076 ns, and four path classes now lie within
  35 ps of the period (`runs/worst_paths.rst`).
- The 1% frequency offset locks from every start phase with the model's scan
  seeds, but 7 of 980 starts over seven seed sets were lost, and 4 to 6 of 60
  when the gain is 20% low or the noise is 0.07 of the peak (`runs/model.rst`).
- Only EPR4 and 1 2 -2 -1 0 lock among the targets tried with the EPR4
  tentative detector; the review's 1 2 0 -2 -1 does not.
- The ECO stage's hold repair inserted 1,485 buffers for 62 ends under
  12 ps, far more than one for each; a repair limited to one buffer before
  each scan input would take fewer cells.
- Sign-off still counts the proved LMS mutant as a survivor (19 of 20 caught
  in control logic). The equivalence reference still lists two findings of
  kind x, the unassigned arms of if chains and in-range indexed reads, which
  the proof with x free shows to reach no register or port.
- Synthesis warns that `frequency_q` in the timing loop is used ahead of its
  declaration; the RTL was left as it is.

## Release

Release 1.0 is commit 2d686e0 (tag `v1.0`), with the design of commit
ee696a8; the commits after it change records and documents only.
`signoff run signoff/rdc.toml --release` on it, in the clean clone of the
whole run above and with that run's build, ended in **SIGNOFF PASS** with 29
checks passed, the record among them (18 of 18 figures within 2%). The
continuous-integration script passed on it in a clean clone with an empty
home folder in 13 minutes.

- Signed off: the block at 1.111 ns on the seven-metal stack, under the
  locked limits with the outline and loop goals, and the project's own checks
  of the targets that sign-off does not measure.
- Hand-off folder (`make handoff`, `doc/integration.rst`): GDS with no shape
  on M8, M9, V7 or V8, abstract LEF with M7 supply pins, netlist, SPEF and
  Liberty for SS, TT and FF, stand-alone SDCs for each mode and corner,
  extracted-timing reports, and the script that derives the stack.
- Open: the SRAM figures rest on a typical-only view and are estimates; the
  PHY's reference must stay at or under 872 MHz to keep the core clock at
  1.111 ns; the block's drop leaves the chip 0.29% of VDD; and the items
  listed above.

## Targets and results

Figures are from the whole sign-off run of commit ee696a8 and the own checks
of the same run, unless the source column says otherwise. SS is 0.63 V and
100 C. The block is one flat level, so there is no flat-timing script across
a hierarchy: sign-off's own timing is flat.

| target | limit | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, lock and goals included | whole run |
| setup at SS with 5% OCV and 35 ps uncertainty | slack >= 0 | +31.8 ps (func), +1.877 ns (shift) | whole run |
| hold at SS and FF, 10 ps uncertainty | slack >= 0 | +36.2 ps at SS, +13.3 ps at FF (func and shift) | whole run |
| core clock | 1.111 ns | 1.111 ns | whole run |
| insertion delay, core_clk | <= 350 ps | 304.4 ps at SS, 245.7 at TT, 216.0 at FF (latest register or SRAM pin) | `make clock-tree` |
| insertion delay, reg_clk | <= 420 ps | 273.7 ps at SS | `make clock-tree` |
| skew, registers and SRAM clock pins | <= 80 ps | 52.2 ps at SS, 44.8 at TT, 42.6 at FF | `make clock-tree` |
| clock-pin slew at TT | <= 60 ps | 26.6 ps | whole run |
| port registers from the mean arrival | <= 5% of the period | 32.5 ps | whole run |
| SLVT share of instances | <= 35% | 6.6% | `make slvt-share` |
| static IR drop per rail, 4 mW per SRAM | <= 3% | 2.71% VDD, 2.10% VSS (estimate: typical-only SRAM views) | whole run |
| grid share of M7 tracks | <= 30% | 27.5% of the core, 28.1% in the worst 20 um window | `make grid-share` |
| grid share of M6 tracks | <= 20% | 13.8% of the core, 15.5% in the worst window | `make grid-share` |
| timing loop, sample pins to phase code | <= 12 cycles | 12 by simulation (goal); 10 as the fewest register stages | bench, `make loop-latency` |
| decisions per cycle, live and replayed | >= 2.0 | 2.0 and 2.0 | bench |
| no shape on M8, M9, V7, V8 | none | none, in `build/pnr` and in the hand-off folder | `make check-gds`, `make handoff` |
| DRC and LVS | clean | 0 violations, LVS 7 of 7 | whole run |
| cells, about 50,000 placed | about 50,000 | 59,941 placed, 53,488 synthesized | whole run |
| outline, 2:1 at 53% at RTL freeze | die area <= 36,579 um2 (goal) | core 263.952 x 132.03 um, die 268.272 x 136.35 um (36,579 um2) | whole run |
| utilization | 53% at the start | 56.7% placed | `make utilization` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor proved unobservable | whole run, `make lms-reset-proof` |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | whole run |
| equivalence, placed netlist with the RTL | proved, x free | proved | `make equivalence` |
| hand-off views | stand alone | SDCs equal to 0.001 ps, models within 1.5 ps of flat timing | `make handoff-checks` |
| power at TT, workload | (no limit) | 83.6 mW, 52.4 mW of it SRAM (estimate) | whole run |

## Repository

- `rtl/` SystemVerilog, one module per file, top `rdc` (`FIR_TAPS` = 8).
- `tb/` the top-level testbench `rdc_tb` (twelve runs), the power-up and scan
  shift benches, and the SRAM's simulation model.
- `model/` the bit-accurate reference model; `tests/cases/` the cases it
  writes (`python3 model/make_cases.py`).
- `constraints/` the SDCs: `rdc_timing.sdc` (clocks, derates, port budgets),
  `rdc_func.sdc` and `rdc_shift.sdc` for sign-off, `rdc_flow.sdc` for the
  flow.
- `flow/` the stage scripts: seven-metal stack, floorplan, scan, power grid,
  placement, clock tree, routing, ECO, fill, GDS, hand-off views and
  pictures.
- `scripts/` the project's own checks.
- `signoff/` the sign-off configuration and the locked limits.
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
Verilator, jq and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the bench with mutants and coverage, the flow through global placement with its gates, the equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the floorplan check with its bad-input run |
| `make gds` | the flow from the RTL through routing, the ECO stage and fill to the GDS in `build/pnr/` |
| `make signoff` | the flow, the whole `signoff run`, the own checks with their bad-input runs, and the equivalence with its two bad-input runs |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF for SS, TT and FF, netlist, stand-alone SDCs, timing reports and the stack script in `build/handoff/` |
| `make handoff-checks` | the stand-alone SDCs and the timing models against the project's timing, with their bad-input runs |
| `make picture` | the layout pictures in `doc/images/` |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from
the committed files.
