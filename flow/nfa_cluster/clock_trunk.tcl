# The core clock enters at the south-west corner and runs as a trunk of two
# buffers to the root at the centre of the spine. From the root a placed
# H-tree reaches the eight tile clock pins over equal wire: a buffer at the
# root for each band of the spine, one in each band, one for each pair of
# columns in a band, and each of those drives its two tile pins. Beside the
# H-tree's root buffers a buffer of its own feeds the top's registers and
# SRAMs, from which the tree builder grows the top's tree. Trunk and H-tree
# run on a wide rule.
# the flow sources this inside a procedure, and the procedures below share
# these names
global block dbu tile_cell tile_cells tile_nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set trunk_span $::env(CLOCK_TRUNK_SPAN)
set tile_cell $::env(CLOCK_TILE_CELL)
set halo 2.0

proc microns {value} {
  expr {$value / double($::dbu)}
}

# tile pins, tile rows and the SRAM row
set tile_pins {}
set south_top 0.0
set north_bottom 1e9
set west_edge 1e9
set die_middle [microns [expr {[[$block getDieArea] yMax] / 2}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FLOORPLAN_TILE)} {
    continue
  }
  set box [$inst getBBox]
  set west_edge [expr {min($west_edge, [microns [$box xMin]])}]
  set pin_box [[$inst findITerm core_clk] getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  if {[microns [$box yMin]] < $die_middle} {
    set row south
    set south_top [expr {max($south_top, [microns [$box yMax]])}]
  } else {
    set row north
    set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
  }
  lappend tile_pins [list [$inst getName]/core_clk $pin_x $row]
}
set centre_y [expr {($south_top + $north_bottom) / 2.0}]

set sram_bottom 1e9
set sram_top 0.0
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $::env(FLOORPLAN_TILE)} {
    continue
  }
  set box [$inst getBBox]
  set sram_bottom [expr {min($sram_bottom, [microns [$box yMin]])}]
  set sram_top [expr {max($sram_top, [microns [$box yMax]])}]
  if {[microns [$box yMin]] < $centre_y && [microns [$box yMax]] > $centre_y} {
    lappend blocked [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box xMax]] + $halo}]]
  }
}

# columns, taken in pairs from the west
set columns [lsort -real -unique [lmap pin $tile_pins { lindex $pin 1 }]]
if {[llength $columns] != 4} {
  utl::error FLW 955 "expected four tile columns, found [llength $columns]"
}
set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}]
set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2.0}]
set centre_x [expr {($west_x + $east_x) / 2.0}]

# band buffers sit midway between the tile pins and the SRAM row, at the
# same distance from the centre line in both bands
set band_offset [expr {min($centre_y - ($south_top + $sram_bottom) / 2.0, ($north_bottom + $sram_top) / 2.0 - $centre_y)}]
set band_y [dict create south [expr {$centre_y - $band_offset}] north [expr {$centre_y + $band_offset}]]

# free spans of the spine's centre line
set core [$block getCoreArea]
set strip_x [expr {([microns [$core xMin]] + $west_edge) / 2.0}]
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
lappend free [list $from [microns [$core xMax]]]

# root: the free place on the centre line nearest the tree's centre
set root_x {}
foreach span $free {
  lassign $span low high
  set x [expr {min(max($centre_x, $low), $high)}]
  if {$root_x eq "" || abs($x - $centre_x) < abs($root_x - $centre_x)} {
    set root_x $x
  }
}

# H-tree, built from the tile pins up
# insert_buffer takes the load pins off the root net, so each level is made
# from the inputs of the level below.
set tile_cells {}
set tile_nets {}
proc tile_buffer {name loads x y} {
  set buffer [insert_buffer -buffer_cell $::tile_cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name]
  set inst [$::block findInst [get_full_name $buffer]]
  lappend ::tile_cells [$inst getName]
  lappend ::tile_nets [[[$inst findITerm Y] getNet] getName]
  utl::info FLW 956 [format "tile clock buffer %s at (%.1f, %.1f) um drives %s" [$inst getName] $x $y \
    [join $loads " "]]
  return [$inst getName]/A
}

set root_inputs {}
foreach row {south north} {
  set pair_inputs {}
  foreach side {west east} low {0 2} {
    set loads {}
    foreach pin $tile_pins {
      lassign $pin name x pin_row
      if {$pin_row eq $row && ($x == [lindex $columns $low] || $x == [lindex $columns [expr {$low + 1}]])} {
        lappend loads $name
      }
    }
    lappend pair_inputs [tile_buffer clock_tile_${row}_$side $loads [set ${side}_x] [dict get $band_y $row]]
  }
  set band_input [tile_buffer clock_tile_$row $pair_inputs $centre_x [dict get $band_y $row]]

  # Each band has a root buffer and a net of its own, because on one net
  # for both the router once joined the south band through the north one
  # and took that band's way from 82 to 163 um.
  lappend root_inputs [tile_buffer clock_tile_root_$row [list $band_input] $root_x $centre_y]
}

# the top's registers and SRAMs hang on a buffer of their own at the root,
# beside the H-tree's, so that both take the edge from the trunk's last
# buffer and the tree builder grows nothing between the trunk and the H-tree
set top_loads {}
foreach pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] {
  if {[get_full_name $pin] ni $root_inputs} {
    lappend top_loads $pin
  }
}
set top_root [insert_buffer -buffer_cell $tile_cell -load_pins $top_loads -location [list $root_x $centre_y] \
  -buffer_name clock_top_root -net_name clock_top_root]
set top_root [$block findInst [get_full_name $top_root]]

utl::info FLW 957 [format "top clock buffer %s at (%.1f, %.1f) um drives %d registers, SRAMs and gates" \
  [$top_root getName] $root_x $centre_y [llength $top_loads]]

# trunk points
# The trunk runs north through the west strip to the south band's line,
# east along it and north to the root, and its buffers stand at equal
# spans along that way. The south band holds rows at every point of it, and
# each span can take any monotone route.
set clock_port [$block findBTerm core_clk]
set port_box [$clock_port getBBox]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set start_y [expr {$port_y + 3.0}]
set south_y [dict get $band_y south]
set corners [list [list $strip_x $start_y] [list $strip_x $south_y] [list $root_x $south_y] [list $root_x $centre_y]]
set path 0.0
for {set corner 1} {$corner < [llength $corners]} {incr corner} {
  lassign [lindex $corners [expr {$corner - 1}]] x0 y0
  lassign [lindex $corners $corner] x1 y1
  set path [expr {$path + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set spans [expr {int(ceil($path / $trunk_span))}]
set points {}
for {set point 0} {$point < $spans} {incr point} {
  set left [expr {$path * $point / $spans}]
  for {set corner 1} {$corner < [llength $corners]} {incr corner} {
    lassign [lindex $corners [expr {$corner - 1}]] x0 y0
    lassign [lindex $corners $corner] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $length} {
      set x [expr {$x0 + ($x1 - $x0) * $left / max($length, 1e-9)}]
      set y [expr {$y0 + ($y1 - $y0) * $left / max($length, 1e-9)}]
      break
    }
    set left [expr {$left - $length}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [microns [$box xMin]] - $halo && $x < [microns [$box xMax]] + $halo
          && $y > [microns [$box yMin]] - $halo && $y < [microns [$box yMax]] + $halo} {
        utl::error FLW 951 [format "trunk point (%.1f, %.1f) um lies on %s" $x $y [$inst getName]]
      }
    }
  }
  lappend points [list $x $y]
}

# insert the trunk
# Each buffer goes in right after the port, so the last one is inserted
# first and the buffer beside the port last.
set trunk_cells {}
set trunk_nets {}
set index [llength $points]
foreach point [lreverse $points] {
  incr index -1
  lassign $point x y
  set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $trunk_cell -net core_clk \
    -location [list $x $y] -buffer_name clock_trunk_$index -net_name clock_trunk_$index]]]
  set net [[$buffer findITerm Y] getNet]
  lappend trunk_cells [$buffer getName]
  lappend trunk_nets [$net getName]
  utl::info FLW 952 [format "trunk buffer %s at (%.1f, %.1f) um drives %s" [$buffer getName] $x $y [$net getName]]
}
set trunk_nets [linsert $trunk_nets 0 core_clk]
lappend trunk_cells [$top_root getName]

# wide rule
# The global route hook gives these nets their layers and lengths.
set_dont_touch [get_cells [concat $trunk_cells $tile_cells]]
set_dont_touch [get_nets [concat $trunk_nets $tile_nets]]
create_ndr -name clock_wide -width $::env(CLOCK_TRUNK_WIDTH) -spacing $::env(CLOCK_TRUNK_SPACING)
foreach name [concat $trunk_nets $tile_nets] {
  assign_ndr -ndr clock_wide -net $name
}
utl::info FLW 953 [format "top tree root %s, %d trunk buffers, %d tile clock buffers, tile pins' centre at (%.1f, %.1f) um" \
  [[[$top_root findITerm Y] getNet] getName] [expr {[llength $trunk_cells] - 1}] [llength $tile_cells] $centre_x $centre_y]
