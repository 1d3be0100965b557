include = "signoff/rdc_929.limits.toml"
design = "design.json"

[vars]
layout = "build/rdc_929"

[files]
synth = "$layout/synth/rdc.v"
def = "$layout/pnr/6_final.def"
gds = "$layout/pnr/6_final.gds"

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
