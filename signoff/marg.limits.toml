# Alshain-MARG limits from the specification

kind = "block"
kit = "asap7"

# ceiling on synthesized logic cells: twice the estimate of 52,000
cells = 104000

[limits]
# 3% per rail at 1.25 times power-virus power. Static drop is linear in
# current, so the bar at the workload's own power is 3% / 1.25.
ir_drop_pct = 2.4

[timing]
max_delay_ns = 1.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# test ports, both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Hessian load stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# prior output stream, east edge, across a channel
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

# APB and done interrupt, south edge
[[timing.port]]
name = ["apb_*", "irq_done"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every data port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# A 256x128 macro draws 5 mW at one access per cycle. The power virus makes
# a read and a write every cycle across five banks, 0.4 accesses per bank.
[power]
workload = "test=power_virus"
macro_mw = { fakeram_256x128 = 2.0, fakeregfile_64x64 = 2.0 }

# one rank-1 pass over the kept triangle: 1,200 cycles plus fill, four lanes
[[goal]]
figure = "bench_pass_cycles"
max = 1216
