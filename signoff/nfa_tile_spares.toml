include = "signoff/nfa_tile.limits.toml"
design = "designs/nfa_tile_eco1.json"

# the spare stage's results; -D tile_results=FOLDER reads another build
[vars]
tile_results = "build/flow/results/asap7/nfa_tile/spares"
start_results = "build/flow/results/asap7/nfa_tile/eco1"

# equivalence is proved against the patched RTL's synthesis
[files]
synth = "build/synth/nfa_tile_eco1/nfa_tile.v"
def = "$tile_results/6_final.def"
gds = "$tile_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nfa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfa_tile.shift.sdc"]

# Every tile port is registered on both sides, so the spine and the tile each
# get about half the period; the spine's half holds the channel wire.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["cls_last", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the tile takes no action on a packet's last byte, and no configuration word has bits above 24"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no configuration word has bits above 24, and unlisted bits read 0"

# The spare stage starts from release 1.3's routed tile. Ports, pins, outline,
# clock tree and every functional cell stay. The removed fill cells are not
# among the placement check's cells, so they are not listed here; the stage
# lists them in its fill_removed.txt. The tie nets and the wires that the
# router moves aside for them reach every routing layer of the tile (M1 to
# M6), so only V0 is held.
[frozen]
start = "$start_results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V0"]
except = ["spare_g*_flop_*"]
reason = "spare flops, each with its clock pin tied low, so that they take no clock"

# the spare stage's own targets: its groups and ties, and nothing else
[[goal]]
figure = "cells_added"
min = 480
max = 480

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The router moves neighbours' wires aside to reach the tie pins, 1.9 nets
# for each of the 64 tie nets in the stage's trial, so the bound is four nets
# for each tie net.
[[goal]]
figure = "nets_rerouted"
max = 256

# Release 1.3 meets setup with 69.3 ps at SS and hold with 7.5 ps at FF. The spares add only tie nets and the wires moved beside them, so
# each may move by a few ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.0663

[[goal]]
figure = "hold_slack_ns"
min = 0.0055
