include = "signoff/nfa_cluster.limits.toml"
design = "design_eco4.json"

# One bump array at a 50 um pitch covers the whole die, with VDD and VSS in a
# checkerboard. Each bump feeds its own net's M9 strap beside the bump line.
# The floorplan script writes these points from the die's outline.
[power]
sources.VDD = [["M9", 23, 25], ["M9", 23, 125], ["M9", 23, 225], ["M9", 73, 75], ["M9", 73, 175], ["M9", 73, 275], ["M9", 123, 25], ["M9", 123, 125], ["M9", 123, 225], ["M9", 173, 75], ["M9", 173, 175], ["M9", 173, 275], ["M9", 223, 25], ["M9", 223, 125], ["M9", 223, 225], ["M9", 273, 75], ["M9", 273, 175], ["M9", 273, 275], ["M9", 323, 25], ["M9", 323, 125], ["M9", 323, 225], ["M9", 373, 75], ["M9", 373, 175], ["M9", 373, 275], ["M9", 423, 25], ["M9", 423, 125], ["M9", 423, 225], ["M9", 473, 75], ["M9", 473, 175], ["M9", 473, 275], ["M9", 523, 25], ["M9", 523, 125], ["M9", 523, 225]]
sources.VSS = [["M9", 27, 75], ["M9", 27, 175], ["M9", 27, 275], ["M9", 77, 25], ["M9", 77, 125], ["M9", 77, 225], ["M9", 127, 75], ["M9", 127, 175], ["M9", 127, 275], ["M9", 177, 25], ["M9", 177, 125], ["M9", 177, 225], ["M9", 227, 75], ["M9", 227, 175], ["M9", 227, 275], ["M9", 277, 25], ["M9", 277, 125], ["M9", 277, 225], ["M9", 327, 75], ["M9", 327, 175], ["M9", 327, 275], ["M9", 377, 25], ["M9", 377, 125], ["M9", 377, 225], ["M9", 427, 75], ["M9", 427, 175], ["M9", 427, 275], ["M9", 477, 25], ["M9", 477, 125], ["M9", 477, 225], ["M9", 527, 75], ["M9", 527, 175], ["M9", 527, 275]]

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

# In functional mode the chains carry no data, so each scan input gets half
# a core period, and each scan output a fifth, since the tester strobes the
# outputs only while shifting.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.235]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# The tile's timing views are written from its routed layout one corner to a
# session, from its functional constraints without the set_driving_cell
# line, which would otherwise add the driver's delay to every arc.
[[macro]]
name = "nfa_tile"
lef = "$tile_views/nfa_tile.lef"
gds = "$tile_results/6_final.gds"
lib = { slow = "$tile_views/nfa_tile.lib", typical = "$tile_views/nfa_tile_typical.lib", fast = "$tile_views/nfa_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement; each tile's first chain is then fed by the last top flop of its chain, and a tile reads scan_in only while scan_en is 1, which its own sign-off proves"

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

[[crossing]]
scheme = "static"
from = ["u_tile*.cfg_rdata[25]", "u_tile*.cfg_rdata[26]", "u_tile*.cfg_rdata[27]", "u_tile*.cfg_rdata[28]", "u_tile*.cfg_rdata[29]", "u_tile*.cfg_rdata[30]", "u_tile*.cfg_rdata[31]"]
to = ["u_cfg_ctrl.rsp_rdata"]
reason = "the tile ties its read data above bit 24 low, so its timing view has no arc for them"

# ECO 4's new run of the top (release 1.7): its top before and after the
# spare stage; -D NAME=FOLDER reads another build
[vars]
tile_results = "build/flow/results/asap7/nfa_tile/spares"
tile_views = "build/flow/results/asap7/nfa_tile/spares/views"
cluster_results = "build/flow/results/asap7/nfa_cluster/eco4"
start_results = "build/flow/results/asap7/nfa_cluster/eco4base"

[files]
synth = "build/synth/nfa_cluster_eco4/nfa_cluster.v"
def = "$cluster_results/6_final.def"
gds = "$cluster_results/6_final.gds"

# The spare stage starts from the new run's routed top, as release 1.4's
# started from release 1.3's. Ports, pins, outline, clock tree and every
# functional cell stay. The removed fill cells are not among the placement
# check's cells, so they are not listed here; the stage lists them in its
# fill_removed.txt. The tie nets and the wires that the router moves aside
# for them lie on M1 to M7, so the layers below V7 are not held.
[frozen]
start = "$start_results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_g*_flop_*"]
reason = "spare flops, each with its clock pin tied low, so that they take no clock"

# the spare stage's own targets: its 207 groups of 13 spares and two ties,
# and nothing else
[[goal]]
figure = "cells_added"
min = 3105
max = 3105

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# As in release 1.4's stage, four nets moved aside for each of the 414 tie
# nets. The run before the stage is not signed off, so its timing is judged
# by the flow's final reports before and after the stage, which give 33.73
# and 33.55 ps of setup slack at SS and 16.20 and 16.19 ps of hold slack at
# FF in the development run.
[[goal]]
figure = "nets_rerouted"
max = 1656
