include = "signoff/nfa_cluster.limits.toml"
design = "design.json"

[vars]
tile_views = "build/flow/results/asap7/nfa_tile/base"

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

# In functional mode the chains carry no data, so each side of a scan port
# gets half a core period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# The tile's timing views are written one corner to a session, from its
# functional constraints without the set_driving_cell line, which would
# otherwise add the driver's delay to every arc.
[[macro]]
name = "nfa_tile"
lef = "$tile_views/nfa_tile.lef"
lib = { slow = "$tile_views/nfa_tile.lib", typical = "$tile_views/nfa_tile_typical.lib", fast = "$tile_views/nfa_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "while shifting every flop takes its scan input and the tester holds both resets inactive"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each passed through a two-stage synchronizer in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_request_fifo.wr_gray", "u_ring_node.u_request_fifo.rd_gray", "u_ring_node.u_response_fifo.wr_gray", "u_ring_node.u_response_fifo.rd_gray"]
reason = "Gray-coded pointers of the two crossing FIFOs, each taken through two stages in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_request_fifo.g_entry*", "u_ring_node.u_response_fifo.g_entry*"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows written and held until the read pointer passes them"
