# FLOW CONSTRAINTS
# The sign-off timing of the functional mode, with one exception that only the
# flow needs.
source constraints/rdc_timing.sdc

# SCAN ENABLE
# scan_en changes only for shift, which runs at 10 ns. Setup from it gets a
# second core cycle, since its tree reaches the SRAM input flops, which capture
# on the falling edge; hold keeps its first-edge check, so the flow still
# repairs it. scan_in keeps the functional timing that sign-off applies to it:
# each bit has one load, the first flop of its chain, which is often one of
# those falling-edge flops and then has half a cycle.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks core_clk]
