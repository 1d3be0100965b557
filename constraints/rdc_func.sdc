# TEST PINS
# Both test pins are held low in functional operation. The flow's SDC leaves
# them free so that shift paths through clock gates get hold repair. They are
# set ahead of the port budgets, which are taken from the clock arrivals.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# FUNCTIONAL MODE
# Clocks, derates and port budgets are the flow's own, so that the flow and
# sign-off time the same paths.
source constraints/rdc_timing.sdc
