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

The outline is frozen. The RTL changed once after its freeze, for four cases
from a second review of the plan (R13 to R16 in `doc/design_review.rst`): a
read gate now counts only from a rise seen out of reset and outside a replay,
a replay adapts LMS only from the recorded tracking point, and the AXI readies
are held while the core is in reset. The phase code's wrap and the clock that
follows it are settled in the specification and the model. The whole sign-off
run of commit 75f52be (`make signoff SIGNOFF_FLAGS=--record` in a clean clone)
ended in **SIGNOFF PASS**, and every one of the project's own checks passed.
The clone had no locked limits beside it, so that run printed the lock check
as N/A; the lock check passes in the project's checkout. No item is pending,
so there is no `signoff/pending`.

Open and left alone:

- The SRAM timing views are typical only, so every figure on a path that
  touches an SRAM, and the SRAMs' share of power and drop, is an estimate.
- The static drop on VDD, 2.77%, is close to the 3% limit. The power is
  85 mW against the 57 mW of the plan, since the SRAMs take 52 mW: their
  Liberty's own power plus the 4 mW a macro that the limits add.
- `clk` is the PHY's sampling clock divided by two, and 1.111 ns is its
  shortest cycle with offset and rotation. The zero-phase step and `rst_n` ask
  for phase steps of up to half a bit, so the PHY must turn toward earlier by
  at most 16 codes a cycle, and its reference must run at 872 MHz at most; the
  core clock then averages 881 MHz at a 1% offset. A 900 MHz reference would
  need the block timed at 1.076 ns.
- The 1% frequency offset locks from every start phase with the model's scan
  seeds, but 7 of 980 starts over seven seed sets were lost, and 4 to 6 of 60
  when the gain is 20% low or the noise is 0.07 of the peak (runs/model.rst).
- Only EPR4 and 1 2 -2 -1 0 lock among the targets tried with the EPR4
  tentative detector; the review's 1 2 0 -2 -1 does not.
- Synthesis warns that a read of the retry buffer's unpack word can pass the
  end of its 21 samples, which simulation gives as x; the equivalence check
  runs with x in the RTL taken as any value, and no bench run or sign-off
  check has failed on it.

## Targets and results

Figures are from the whole sign-off run of commit 75f52be unless the
source column says otherwise. SS is 0.63 V and 100 C. The block is one flat
level, so there is no flat-timing script across a hierarchy: sign-off's own
timing is flat.

| target | limit | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | whole run |
| setup at SS with 5% OCV and 35 ps uncertainty | slack >= 0 | +13.8 ps (func), +1.858 ns (shift) | whole run |
| hold at SS and FF, 10 ps uncertainty | slack >= 0 | +22.9 ps at SS, +6.3 ps at FF (func); +6.3 ps at FF (shift) | whole run |
| core clock | 1.111 ns | 1.111 ns | whole run |
| insertion delay, core_clk | <= 350 ps | 303 ps at SS, 241 at TT, 209 at FF (latest register or SRAM pin) | `make clock-tree` |
| insertion delay, reg_clk | <= 420 ps | 280 ps at SS | `make clock-tree` |
| skew, registers and SRAM clock pins | <= 80 ps | 49.7 ps at SS, 37.6 at TT, 32.1 at FF | `make clock-tree` |
| clock-pin slew at TT | <= 60 ps | 22.8 ps | whole run |
| port registers from the mean arrival | <= 5% of the period | 20.6 ps | whole run |
| SLVT share of instances | <= 35% | 16.5% | `make slvt-share` |
| static IR drop per rail, 4 mW per SRAM | <= 3% | 2.77% VDD, 2.26% VSS (estimate: typical-only SRAM views) | whole run |
| grid share of M7 tracks | <= 30% | 27.5% of the core, 28.1% in the worst 20 um window | `make grid-share` |
| grid share of M6 tracks | <= 20% | 13.8% of the core, 15.5% in the worst window | `make grid-share` |
| timing loop, sample pins to phase code | <= 12 cycles | 12 by simulation; 10 as the fewest register stages | bench, `make loop-latency` |
| decisions per cycle, live and replayed | >= 2.0 | 2.0 and 2.0 | bench |
| no shape on M8, M9, V7, V8 | none | none | `make check-gds` |
| DRC and LVS | clean | 0 violations, LVS 7 of 7 | whole run |
| cells, about 50,000 placed | about 50,000 | 58,123 placed, 53,861 synthesized | whole run |
| outline, 2:1 at 53% at RTL freeze | 2:1 | core 263.952 x 132.03 um, die 268.272 x 136.35 um (36,579 um2) | whole run |
| utilization | 53% at the start | 56.6% placed | `make utilization` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | whole run |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | whole run |
| power at TT, workload | (no limit) | 84.6 mW, 52.4 mW of it SRAM (estimate) | whole run |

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
  placement, clock tree, routing, GDS, hand-off views and pictures.
- `scripts/` the project's own checks.
- `signoff/` the sign-off configuration and the locked limits.
- `doc/` the specification, the interface and the review table.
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
| `make gds` | the flow from the RTL to the routed, filled GDS in `build/pnr/` |
| `make signoff` | the flow, the whole `signoff run`, and the own checks with their bad-input runs |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF for SS, TT and FF, netlist and SDCs in `build/handoff/` |
| `make picture` | the layout pictures in `doc/images/` |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from
the committed files.
