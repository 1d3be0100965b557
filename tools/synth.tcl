set top $::env(TOP)
set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(SYNTH_NETLIST)

set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the time unit, so the kit's cells come first and the
# SRAM view (in ns) last.
set list_file [open $platform_dir/lib/SS.list]
set liberty_files [split [string trim [read $list_file]] "\n"]
close $list_file
foreach liberty_file $liberty_files {
    read_liberty $liberty_file
}

# CELL CHOICE
# Sequential cells come from the first threshold flavour (LVT), and the clock
# gate is the one named below. DFFHQx4 and DFFLQx4 have no scan twin, and the
# platform bars the smallest drive strengths to keep routing open.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}
set_dont_use {SDF*_ASAP7_75t_*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}
set clock_gate ICGx1_ASAP7_75t_R
set_dont_use {ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
set_dont_use [lsearch -all -inline -not [lmap cell [get_lib_cells */ICG*_ASAP7_75t_R] {get_name $cell}] $clock_gate]

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Every register of the source keeps its own flip-flop and polarity, so that
# the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set include_dirs {}
foreach dir $::env(RTL_INCLUDES) { lappend include_dirs -include $dir }
read_rtl -top $top {*}$include_dirs {*}$::env(RTL_FILES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

# CLOCK LATENCY
# The port budgets count from the mean clock arrival at the registers. With no
# latency given, synthesis counts them from the clock source and takes the
# depth of its estimated tree from every output path, which made the clock
# out of reach on flop-to-port paths (ldpc_last missed by 38 ps at 1.076 ns)
# and relaxed the aim of all the logic with it. A zero latency on both clocks
# times ports and registers from the same edge, as sign-off does.
set_clock_latency 0 [all_clocks]

# SYNTHESIS MARGIN
# The scan swap after the floorplan and the placed wires add 60 to 100 ps to
# the register paths, which the synthesis estimate does not see, so the
# logic is built against a setup uncertainty of 220 ps in place of 35. The
# half-cycle checks keep the SDC's loss from a turned phase on top of that.
set_clock_uncertainty -setup 220 [all_clocks]
set synth_half_cycle [expr {220 + [get_property [get_clocks core_clk] period] / 62.0}]
set_clock_uncertainty -setup $synth_half_cycle -rise_from core_clk -fall_to core_clk
set_clock_uncertainty -setup $synth_half_cycle -fall_from core_clk -rise_to core_clk

# CLOCK GATES
# Gates that the RTL places stay as written, also those held open.
set_dont_touch [get_cells -quiet *u_icg]
set_clock_gating -cells $clock_gate

# The inner stages and the hints on gated registers guide the equivalence
# check of the placed netlist.
synthesize -effort medium -stages $::env(SYNTH_STAGES)

report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 3 > $::env(SYNTH_REPORTS)/synth_checks.rpt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.rpt
write_netlist $netlist
write_hints $::env(SYNTH_HINTS)
