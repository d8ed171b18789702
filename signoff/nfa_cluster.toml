include = "signoff/nfa_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/synth/nfa_cluster/nfa_cluster.v"

[[mode]]
name = "func"
sdc = ["constraints/nfa_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfa_cluster.shift.sdc"]

# While shifting, the tester drives and strobes every port like the scan ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In functional mode the scan inputs reach only scan pins, which scan_en holds off.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.588]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "nfa_tile"
lef = "build/flow/results/asap7/nfa_tile/base/nfa_tile.lef"
lib = { slow = "build/flow/results/asap7/nfa_tile/base/nfa_tile.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"
