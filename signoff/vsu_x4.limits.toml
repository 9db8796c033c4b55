# Gila-VSU four-lane derivative sign-off limits, from the specification
kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 cells, which were planned with four lanes
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram7_256x32 = 0.8

[timing]
max_delay_ns = 1.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# functional port budgets
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# fabric_rst_n is the AHB-Lite HRESETn, a synchronous input of fabric_clk
[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# four lanes, sustained at 0.9 of them
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

[[goal]]
figure = "lane_efficiency"
value = "bench_results_per_cycle / bench_lanes"
min = 0.9

# outline of its own: 46% starting utilization of the 4-lane netlist on the 4:1 shape
[[goal]]
figure = "die_area_um2"
min = 58000
max = 59000
