set trunk [get_nets -quiet {core_clk clock_trunk_*}]
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) $trunk
utl::info FLW 954 "[llength $trunk] trunk nets on $::env(CLOCK_TRUNK_LAYERS)"
