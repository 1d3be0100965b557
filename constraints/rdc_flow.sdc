# FLOW CONSTRAINTS
# The sign-off timing of the functional mode, with one exception that only the
# flow needs.
source constraints/rdc_timing.sdc

# SCAN SHIFT
# scan_en and scan_in change only for shift, which runs at 10 ns. Setup from
# them gets a second core cycle, since the SRAM input flops capture on the
# falling edge; hold keeps its first-edge check, so the flow still repairs it.
set_multicycle_path -setup 2 -from [get_ports {scan_en scan_in*}] -to [get_clocks core_clk]
set_multicycle_path -hold 1 -from [get_ports {scan_en scan_in*}] -to [get_clocks core_clk]
