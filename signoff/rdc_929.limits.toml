kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000, since synthesis settings alone move the count by half

[[corner]]
name = "SS"
[[corner]]
name = "TT"
[[corner]]
name = "FF"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0

# CLOCKS
# Speed grade for a 900 MHz PHY reference: with the PHY turning toward earlier
# by at most 16 codes a cycle, the shortest core cycle is
# 2 x 0.5556 ns x (1 - 16/512) = 1.0764 ns.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.076
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.152
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# FUNCTIONAL PORTS
[[timing.port]]
name = ["adc_*", "rst_n", "reg_clk_phase"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "phy_*"
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 5.0

[[timing.port]]
name = "ldpc_*"
modes = ["func"]
output_ns = [0.0, 0.560]
load_ff = 5.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_decisions_per_cycle"
min = 2.0

[[goal]]
figure = "bench_replay_decisions_per_cycle"
min = 2.0

# TIMING LOOP
[[goal]]
figure = "bench_loop_latency_cycles"
max = 12

# OUTLINE
# Fixed at RTL freeze: 2:1 core from the synthesized area at 53% utilization,
# die 268.272 x 136.35 um.
[[goal]]
figure = "die_area_um2"
max = 36579
