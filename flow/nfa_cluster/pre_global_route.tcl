# M5 to M7 hold no cell pins and carry the spine's long wires, so they keep
# 10% of their tracks in reserve against the platform's 25%. Over the SRAM
# row M6 is the only layer running east and west, and at 25% it overflowed.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

set trunk [get_nets -quiet {core_clk clock_trunk_*}]
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) $trunk
utl::info FLW 954 "[llength $trunk] trunk nets on $::env(CLOCK_TRUNK_LAYERS)"
