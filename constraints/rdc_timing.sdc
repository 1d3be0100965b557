# CORE CLOCK
# Each speed grade has its period here, in ps, under the name of its sign-off
# configuration. The flow and sign-off name the grade in the environment; the
# stand-alone SDCs of the hand-off carry the period as a number.
set core_period [dict get {rdc 1111 rdc_929 1076} $::env(RDC_GRADE)]
create_clock -name core_clk -period $core_period [get_ports clk]

# REGISTER CLOCK
# The divider gate passes every second high phase of clk, so reg_clk is a
# generated clock on the gate's output with edges 1, 2 and 5 of core_clk.
create_generated_clock -name reg_clk -source [get_ports clk] -master_clock core_clk \
    -edges {1 2 5} [get_pins u_clock_reset.u_reg_clk_gate.u_icg/GCLK]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# HALF-CYCLE CHECKS
# The PHY may turn its phase 16 codes toward earlier at one sampling edge,
# which makes that half of clk a 32nd of a sampling period shorter than half
# the period: P / 62, or 17.4 ps at 1.076 ns and 17.9 ps at 1.111 ns. Checks
# between opposite edges of core_clk take it as uncertainty. The short half
# can come before the capture edge, where it costs setup, or before the
# launch edge, where it costs hold.
set half_cycle_loss [expr {$core_period / 62.0}]
set_clock_uncertainty -setup [expr {35 + $half_cycle_loss}] -rise_from core_clk -fall_to core_clk
set_clock_uncertainty -setup [expr {35 + $half_cycle_loss}] -fall_from core_clk -rise_to core_clk
set_clock_uncertainty -hold [expr {10 + $half_cycle_loss}] -rise_from core_clk -fall_to core_clk
set_clock_uncertainty -hold [expr {10 + $half_cycle_loss}] -fall_from core_clk -rise_to core_clk

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its own delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

set adc_inputs [get_ports {adc_* rst_n reg_clk_phase}]
set_input_delay {*}$core_outside -max 400 $adc_inputs
set_input_delay {*}$core_outside -min 0 $adc_inputs

set phy_outputs [get_ports {phy_*}]
set_output_delay {*}$core_outside -max 450 $phy_outputs
set_output_delay {*}$core_outside -min 0 $phy_outputs

set ldpc_outputs [get_ports {ldpc_*}]
set_output_delay {*}$core_outside -max 560 $ldpc_outputs
set_output_delay {*}$core_outside -min 0 $ldpc_outputs

set axi_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_input_delay {*}$reg_outside -max 1100 $axi_inputs
set_input_delay {*}$reg_outside -min 0 $axi_inputs

set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$reg_outside -max 1100 $axi_outputs
set_output_delay {*}$reg_outside -min 0 $axi_outputs

set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -max 400 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

set test_outputs [get_ports {scan_out*}]
set_output_delay {*}$core_outside -max 450 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
