include = "signoff/rdc_929.limits.toml"
design = "$layout/eco1/src/design.json"

[vars]
layout = "build/rdc_929"

# STATUS.CUT is added by an ECO on the routed database of release 1.1. The
# patched RTL and bench are a copy under the build folder, and the netlist of
# the patched RTL is the reference of the equivalence check.
[files]
synth = "$layout/eco1/synth/rdc.v"
def = "$layout/eco1/pnr/6_final.def"
gds = "$layout/eco1/pnr/6_final.gds"

# FROZEN DESIGN
# Everything but the ECO's own cells and the nets that reach them is the
# release database. The placement check leaves fill out, so the fillers that
# the new cells replace need no entry. The five new flip-flops are new sinks
# of existing clock leaves.
[frozen]
start = "$layout/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.status_clear_mask[2]$_DFFE_PP_", "u_retry_buffer.cut$_DFFE_PP_", "u_retry_buffer.replays_open_q[0]$_DFF_P_", "u_retry_buffer.replays_open_q[1]$_DFF_P_", "u_retry_buffer.replays_open_q[2]$_DFF_P_"]
reason = "the ECO's five new flip-flops join existing clock leaves as new sinks; no buffer, gate or wire of the tree is added or moved"

# ECO SIZE
# The gate-level form of the patch is 47 cells (5 scan flops, 42 gates), and
# each of the 12 data pins that it creates or rewires may take one delay cell
# for hold. Its 105 nets are 49 new ones and 56 whose pins change, and the
# router may shift wires of a few neighbours, allowed at a tenth. Nothing is
# removed, moved or resized but the fillers under the new cells.
[[goal]]
figure = "cells_added"
max = 59

[[goal]]
figure = "nets_rerouted"
max = 116

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/rdc_func.sdc"]
vars = { RDC_GRADE = "rdc_929" }

[[mode]]
name = "shift"
sdc = ["constraints/rdc_shift.sdc"]
vars = { RDC_GRADE = "rdc_929" }

# The workload runs at the grade's period, which the bench takes as a plusarg.
[power]
workload = "test=workload +period_ns=1.076"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The extraction reads the derived platform's rules too. The kit's rules
# count ten levels, and read against the seven-level technology they take the
# wrong table for a wire between two levels (run record "Hand-off views",
# section "Extraction rules of the cut stack").
[[corner]]
name = "SS"
rcx = "$layout/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$layout/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$layout/platform/asap7_7m/rcx_patterns.rules"

# The layout is built on the seven-metal platform derived under build/, whose
# non-default rules name no M8 or M9, so it is read with that platform's LEFs.
[platform]
lef = ["$layout/platform/asap7_7m/lef/asap7_tech_7m.lef", "$layout/platform/asap7_7m/lef/asap7sc7p5t_28_*_1x_220121a.lef", "$layout/platform/asap7_7m/lef/fakeram_256x128.lef"]

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every access answers OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, so the slave ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no writable register has a field in byte 3, so its data and strobe are never read"
