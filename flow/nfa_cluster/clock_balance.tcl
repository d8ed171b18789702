# The tree is built on placement estimates. On routed wires the four tiles
# nearest the root took their clock 13 to 19 ps before the others, which put
# their first flops 16 ps ahead of the top's and added as much to the flat
# skew, while global-route estimates ranked the tiles otherwise. Each early
# tile gets a buffer at its clock pin, sized on the extracted wires, since a
# buffer there leaves the leaf's route as it was.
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

global_route -start_incremental
set nets {}
set added {}
foreach pin $tile_pins {
  set name [get_full_name $pin]
  set before [get_property $pin arrival_max_rise]
  if {$target - $before < $::env(CLOCK_BALANCE_MIN_PS)} {
    utl::info FLW 971 [format "%s at %.1f ps, %.1f ps before the latest tile" $name $before [expr {$target - $before}]]
    continue
  }
  set instance [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [[$instance findITerm core_clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set y [expr {$y < $die_middle ? $y + 1.0 : $y - 1.0}]
  lappend nets [get_full_name [get_nets -of_objects $pin]]
  set tile [get_name [get_cells -of_objects $pin]]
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
  lappend added [$block findInst [get_full_name $buffer]]
  lappend nets [get_full_name [get_nets -of_objects $pin]]
  utl::info FLW 972 [format "%s at %.1f ps, now %.1f ps behind a %s, against %.1f ps at the latest tile" $name $before \
    [get_property $pin arrival_max_rise] [lindex $best 0] $target]
}

# legalize the new buffers alone, then route their nets again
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
foreach name $nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 973 "[llength $added] tile clock pins buffered, [llength $nets] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_clock_balance.rpt -verbose 0
