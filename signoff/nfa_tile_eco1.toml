include = "signoff/nfa_tile.limits.toml"
design = "designs/nfa_tile_eco1.json"

# the layout flow's results; -D tile_results=FOLDER reads another build
[vars]
tile_results = "build/flow/results/asap7/nfa_tile/base"

[files]
synth = "build/synth/nfa_tile/nfa_tile.v"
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
