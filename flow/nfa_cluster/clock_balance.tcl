# The H-tree reaches the tile pins over equal wire, but the extracted wires
# can still differ between the bands. A tile more than the bound ahead of
# the latest one gets a buffer at its clock pin, sized on the extracted
# wires. The leaf net is routed again, but its end moves by a micron or so.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_middle [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_clock_balance.spef
read_spef $::env(RESULTS_DIR)/5_2_clock_balance.spef

# tiles' clock pins
set tile_pins {}
set target -1e9
foreach inst [get_cells -filter "ref_name == $::env(FLOORPLAN_TILE)"] {
  set pin [get_pins [get_full_name $inst]/core_clk]
  lappend tile_pins $pin
  set target [expr {max($target, [get_property $pin arrival_max_rise])}]
}

# registers far from their leaf buffer
# Repair after the tree moved a few registers some 40 um from the rest of
# their leaf, and the edge at the end of that wire broke the clock slew
# limit. Those registers get a copy of the leaf buffer beside them, fed from
# the leaf's input, which takes the long wire out of their clock path.
set far_pins {}
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact $tile_pins $pin] >= 0} {
    continue
  }
  if {[get_property $pin slew_max] > $::env(CLOCK_LEAF_SLEW_PS)} {
    dict lappend far_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}

# objects pass from the timer to the database by handle, because the two
# spell escaped names differently
global_route -start_incremental
set nets {}
set added {}
set copy 0
dict for {leaf_net pins} $far_pins {
  set leaf_net_object [get_nets -of_objects [lindex $pins 0]]
  set driver [get_pins -of_objects $leaf_net_object -filter "direction == output"]
  set leaf [get_cells -of_objects $driver]
  set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
  if {[llength $leaf_input] != 1} {
    utl::error FLW 974 "[get_full_name $leaf] drives far registers on $leaf_net but is no buffer"
  }
  if {[llength [get_pins -of_objects $leaf_net_object -filter "direction == input"]] == [llength $pins]} {
    utl::error FLW 979 "every load of $leaf_net is far from its leaf buffer"
  }
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
  }
  set before [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  set name clock_far_[incr copy]
  set buffer [insert_buffer -buffer_cell [get_property $leaf ref_name] -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name]
  set input_net [sta::sta_to_db_net [get_nets -of_objects $leaf_input]]
  set buffer_input [[sta::sta_to_db_inst $buffer] findITerm [[[sta::sta_to_db_pin $leaf_input] getMTerm] getName]]
  $buffer_input disconnect
  $buffer_input connect $input_net
  lappend added [sta::sta_to_db_inst $buffer]
  lappend nets [[sta::sta_to_db_net $leaf_net_object] getName] [$input_net getName] \
    [[sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] getName]
  utl::info FLW 975 [format "%d registers of %s with up to %.1f ps of clock slew moved to a copy of %s at (%.1f, %.1f)" \
    [llength $pins] $leaf_net $before [get_full_name $leaf] $x $y]
}
foreach pin $tile_pins {
  set name [get_full_name $pin]
  set before [get_property $pin arrival_max_rise]
  if {$target - $before < $::env(CLOCK_BALANCE_MIN_PS)} {
    utl::info FLW 971 [format "%s at %.1f ps, %.1f ps before the latest tile" $name $before [expr {$target - $before}]]
    continue
  }
  set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [[$instance findITerm core_clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set y [expr {$y < $die_middle ? $y + 1.0 : $y - 1.0}]
  lappend nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  set tile [get_name [get_cells -of_objects $pin]]
  set pin_net [get_nets -of_objects $pin]
  unset_dont_touch $pin_net
  set buffer [insert_buffer -buffer_cell [lindex $::env(CLOCK_BALANCE_CELLS) 0] -load_pins $pin \
    -location [list $x $y] -buffer_name clock_entry_$tile -net_name clock_entry_$tile]
  set best {}
  foreach cell $::env(CLOCK_BALANCE_CELLS) {
    replace_cell $buffer $cell
    set miss [expr {abs($target - [get_property $pin arrival_max_rise])}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $cell $miss]
    }
  }
  replace_cell $buffer [lindex $best 0]
  set_dont_touch [list $pin_net $buffer]
  lappend added [sta::sta_to_db_inst $buffer]
  lappend nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  utl::info FLW 972 [format "%s at %.1f ps, now %.1f ps behind a %s, against %.1f ps at the latest tile" $name $before \
    [get_property $pin arrival_max_rise] [lindex $best 0] $target]
}

# legalize the new buffers alone, then route their nets again
if {[llength $added] == 0} {
  global_route -end_incremental
  utl::info FLW 973 "no far registers and no early tile, routing left as it was"
  return
}
set locked {}
foreach instance [$block getInsts] {
  if {[lsearch -exact $added $instance] < 0 && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
foreach instance $added {
  lassign [$instance getLocation] x y
  utl::info FLW 980 [format "%s, a %s, legalized at (%.3f, %.3f)" [$instance getName] [[$instance getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach name [lsort -unique $nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 973 "[llength $added] clock buffers added, [llength [lsort -unique $nets]] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_clock_balance.rpt -verbose 0

# the same measures on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_clock_balance_after.spef
read_spef $::env(RESULTS_DIR)/5_2_clock_balance_after.spef
set arrivals [lmap pin $tile_pins {get_property $pin arrival_max_rise}]
set slowest [lindex [lsort -real -decreasing -index 1 [lmap pin [all_registers -clock_pins] \
  {list [get_full_name $pin] [get_property $pin slew_max]}]] 0]
utl::info FLW 976 [format "tile clock pins at %.1f to %.1f ps, largest register clock slew %.1f ps at %s" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [lindex $slowest 1] [lindex $slowest 0]]
if {[lindex $slowest 1] > $::env(CLOCK_LEAF_SLEW_PS)} {
  utl::error FLW 977 "clock slew still over $::env(CLOCK_LEAF_SLEW_PS) ps after the clock balance"
}
if {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] > 2 * $::env(CLOCK_BALANCE_MIN_PS)} {
  utl::error FLW 978 "tile clock pins still spread over [expr {2 * $::env(CLOCK_BALANCE_MIN_PS)}] ps after the clock balance"
}
