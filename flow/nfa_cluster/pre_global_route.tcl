# M5 to M7 hold no cell pins and carry the spine's long wires, so they keep
# 10% of their tracks in reserve against the platform's 25%. Over the SRAM
# row M6 is the only layer running east and west, and at 25% it overflowed.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# trunk and tile clock nets, straight and on the upper layers
# Each may be at most a tenth longer than the box around its pins, plus
# 10 um for the ways into the pins, so that the router does not detour it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_nets [get_nets -quiet {core_clk clock_trunk_* clock_tile_*}]
foreach net $clock_nets {
  set xs {}
  set ys {}
  set db_net [sta::sta_to_db_net $net]
  foreach iterm [$db_net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) -max_length [expr {1.1 * $span + 10.0}] $net
}
utl::info FLW 954 "[llength $clock_nets] trunk and tile clock nets on $::env(CLOCK_TRUNK_LAYERS)"

# the four nets at the tile pins alike, the two band nets alike, and the
# two nets from the root alike
set pair_nets {}
set band_nets {}
set root_nets {}
foreach net [get_nets -quiet clock_tile_*] {
  set name [get_full_name $net]
  if {[regexp {^clock_tile_(south|north)_(west|east)} $name]} {
    lappend pair_nets $net
  } elseif {[regexp {^clock_tile_(south|north)} $name]} {
    lappend band_nets $net
  } elseif {[regexp {^clock_tile_root_(south|north)} $name]} {
    lappend root_nets $net
  }
}
set_net_routing -match_length 5 $pair_nets
set_net_routing -match_length 5 $band_nets
set_net_routing -match_length 5 $root_nets
