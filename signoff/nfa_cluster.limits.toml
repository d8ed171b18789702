# nfa_cluster: the top level with its eight hardened tiles
kind = "block"
kit = "asap7"
cells = 36000

[limits]
# top share of 3% at 1.25 times full load, judged at full load
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimates: the SRAM models carry no power
[power.macro_mw]
fakeram7_256x256 = 4.0
fakeram_256x128 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_res_*"
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_stream_bytes_per_cycle"
min = 7.0

[[goal]]
figure = "bench_match_latency_cycles"
max = 12
