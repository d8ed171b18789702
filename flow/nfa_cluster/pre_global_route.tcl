# clock nets above the leaves on the upper layers, the trunk on its own
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
set trunk [get_nets -quiet {core_clk clock_trunk_*}]
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) $trunk
utl::info FLW 954 "[llength $trunk] trunk nets on $::env(CLOCK_TRUNK_LAYERS)"
