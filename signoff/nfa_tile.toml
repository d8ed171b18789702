include = "signoff/nfa_tile.limits.toml"
design = "designs/nfa_tile.json"

[files]
synth = "build/synth/nfa_tile/nfa_tile.v"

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
