# nfa_tile: the engine tile, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 40000

[limits]
# tile share of 3% at 1.25 times full load, judged at full load
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline fixed at RTL freeze: 2:1 at 58% utilization of the synthesized tile
[[goal]]
figure = "die_area_um2"
max = 7250
