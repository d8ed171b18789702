# The core clock enters at the south-west corner and runs as one unbranched
# trunk to the centre of the spine, so that most of the insertion is common
# to every pair of sinks and OCV adds little skew. The trunk goes north
# through the west strip to the spine's centre line and then east, with its
# buffers only where that line is free of macros. The tree is built from the
# trunk's last buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set trunk_span $::env(CLOCK_TRUNK_SPAN)
set halo 2.0

# tile rows and clock pins
set tile_pins {}
set south_top 0.0
set north_bottom 1e9
set west_edge 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FLOORPLAN_TILE)} {
    continue
  }
  set box [$inst getBBox]
  set west_edge [expr {min($west_edge, [$box xMin] / double($dbu))}]
  set pin_box [[$inst findITerm core_clk] getBBox]
  lappend tile_pins [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set die_middle [expr {[[$block getDieArea] yMax] / 2.0}]
  if {[$box yMin] < $die_middle} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  }
}
set centre_y [expr {($south_top + $north_bottom) / 2.0}]
set pin_sum 0.0
foreach x $tile_pins {
  set pin_sum [expr {$pin_sum + $x}]
}
set centre_x [expr {$pin_sum / [llength $tile_pins]}]

# free spans of the spine's centre line
set core [$block getCoreArea]
set strip_x [expr {([$core xMin] / double($dbu) + $west_edge) / 2.0}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) < $centre_y && [$box yMax] / double($dbu) > $centre_y} {
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}]]
  }
}
set blocked [lsort -real -index 0 $blocked]
set free {}
set from $strip_x
foreach span $blocked {
  lassign $span low high
  if {$low > $from} {
    lappend free [list $from $low]
  }
  set from [expr {max($from, $high)}]
}
lappend free [list $from [expr {[$core xMax] / double($dbu)}]]

# root: the free span nearest the tile pins' mean
set root_x {}
foreach span $free {
  lassign $span low high
  set x [expr {min(max($centre_x, $low), $high)}]
  if {$root_x eq "" || abs($x - $centre_x) < abs($root_x - $centre_x)} {
    set root_x $x
  }
}

# buffer points along the trunk, each as far as the span allows
set clock_port [$block findBTerm core_clk]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set points [list [list $strip_x [expr {$port_y + 3.0}]]]
set y [expr {$port_y + 3.0}]
while {$centre_y - $y > $trunk_span} {
  set y [expr {$y + $trunk_span}]
  lappend points [list $strip_x $y]
}
set x $strip_x
while {$root_x - $x > 0.01} {
  set reach [expr {$x + $trunk_span - ($x == $strip_x ? $centre_y - $y : 0.0)}]
  set next {}
  foreach span $free {
    lassign $span low high
    if {$low <= $reach && $high >= $x + 0.01} {
      set next [expr {min($high, $reach, $root_x)}]
    }
  }
  if {$next eq "" || $next <= $x + 0.01} {
    utl::error FLW 951 "no free place for a trunk buffer within $trunk_span um east of $x um"
  }
  set x $next
  set y $centre_y
  lappend points [list $x $y]
}

# insert the trunk
# Each buffer goes in right after the port, so the root is inserted first
# and the buffer beside the port last.
set trunk_cells {}
set trunk_nets {}
set index [llength $points]
foreach point [lreverse $points] {
  incr index -1
  lassign $point x y
  set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $trunk_cell -net core_clk \
    -location [list $x $y] -buffer_name clock_trunk_$index -net_name clock_trunk_$index]]]
  set net [[$buffer findITerm Y] getNet]
  if {$trunk_nets eq ""} {
    set ::clock_trunk_root [$net getName]
  }
  lappend trunk_cells [$buffer getName]
  lappend trunk_nets [$net getName]
  utl::info FLW 952 [format "trunk buffer %s at (%.1f, %.1f) um drives %s" [$buffer getName] $x $y [$net getName]]
}
set_dont_touch [get_cells $trunk_cells]
set trunk_nets [lrange $trunk_nets 1 end]
set_dont_touch [get_nets [linsert $trunk_nets 0 core_clk]]
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets [linsert $trunk_nets 0 core_clk]]
utl::info FLW 953 [format "clock tree root %s, %d trunk buffers, tile pins' mean at (%.1f, %.1f) um" \
  $::clock_trunk_root [llength $trunk_cells] $centre_x $centre_y]
