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

# wire of the trunk and H-tree before the stage
# The detailed router takes up neighbouring wires when it routes changed nets
# again, the trunk and H-tree too, and one such pass put 23 um more on the
# root's net. The stage routes any of them that came out longer once more.
proc tree_wires {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_trunk_* [$net getName]] || [string match clock_tile_* [$net getName]]} {
      set wire [$net getWire]
      dict set lengths [$net getName] [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
  }
  return $lengths
}
set tree_before [tree_wires]

# wire of every clock net before the stage
proc clock_wires {} {
  set lengths [dict create]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set lengths [$net getName] [expr {[[$net getWire] getLength] / double($dbu)}]
    }
  }
  return $lengths
}
set clock_before [clock_wires]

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
proc leaf_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# band buffers of the H-tree matched on the extracted wires
# When the bands' tile pins differ by more than the bound, every band
# buffer is tried at each listed size together with every size of the
# others, and the sizes that leave the tile pins the least spread with their
# clock slew within its limit are kept; of spreads within half a ps of the
# least, the one with the earliest latest pin. Sizing the early band alone
# down, from BUFx24 to BUFx10, moved the pins of release 1.6's top by 19 ps
# and left the bands 6 to 9 ps apart.
set bands [dict create]
foreach pin $tile_pins {
  set pair [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set band_net [get_nets -of_objects [get_pins [get_full_name $pair]/A]]
  set band [get_cells -of_objects [get_pins -of_objects $band_net -filter "direction == output"]]
  dict lappend bands [get_full_name $band] $pin
}
set band_means [lmap {band pins} $bands {leaf_mean $pins}]
if {[tcl::mathfunc::max {*}$band_means] - [tcl::mathfunc::min {*}$band_means] > $::env(CLOCK_BAND_MATCH_PS)} {
  set band_names [dict keys $bands]
  set originals {}
  foreach band $band_names {
    set cell [get_cells $band]
    set input_net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    set output_net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
    unset_dont_touch [list $cell $input_net $output_net]
    lappend originals [get_property $cell ref_name]
  }
  # every combination of sizes, as a count in base of the list's length
  set choices [lsort -unique [concat $originals $::env(CLOCK_BAND_CELLS)]]
  set combinations [expr {int(pow([llength $choices], [llength $band_names]))}]
  set found {}
  for {set index 0} {$index < $combinations} {incr index} {
    set sizes {}
    set rest $index
    foreach band $band_names {
      lappend sizes [lindex $choices [expr {$rest % [llength $choices]}]]
      set rest [expr {$rest / [llength $choices]}]
    }
    foreach band $band_names size $sizes {
      replace_cell [get_cells $band] $size
    }
    set arrivals [lmap pin $tile_pins {get_property $pin arrival_max_rise}]
    set slew [tcl::mathfunc::max {*}[lmap pin $tile_pins {get_property $pin slew_max}]]
    if {$slew > $::env(CLOCK_TILE_SLEW_PS)} {
      continue
    }
    lappend found [list $sizes [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals]]
  }
  if {![llength $found]} {
    set best [list $originals]
  } else {
    set least [lindex [lsort -real -index 1 $found] 0 1]
    set best [lindex [lsort -real -index 2 [lmap row $found {
      expr {[lindex $row 1] <= $least + 0.5 ? $row : [continue]}
    }]] 0]
  }
  foreach band $band_names size [lindex $best 0] original $originals {
    set cell [get_cells $band]
    replace_cell $cell $size
    set input_net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    set output_net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
    set_dont_touch [list $cell $input_net $output_net]
    if {$size ne $original} {
      lappend added [sta::sta_to_db_inst $cell]
      lappend nets [[sta::sta_to_db_net $input_net] getName] [[sta::sta_to_db_net $output_net] getName]
    }
  }
  foreach band $band_names original $originals before $band_means {
    utl::info FLW 982 [format "%s, a %s, now a %s, moves its tile pins from %.1f to %.1f ps" $band $original \
      [get_property [get_cells $band] ref_name] $before [leaf_mean [dict get $bands $band]]]
  }
}
# top leaves against the tile flops
# The top's tree is balanced on placement estimates, and on routed wires
# its leaves spread over some 55 ps, the west strip early and the centre
# among the SRAMs late. The target is the middle of the tile flops' band:
# the tile pins' arrival plus the middle of the shortest and longest clock
# path that the tile's view gives at the pins' slew, late-derated as the
# SDC derates the view's arcs. Every leaf driver of the top's registers and
# SRAMs whose sinks arrive more than the bound before it gets up to three
# buffers ahead of its clock input, sized on the extracted wires.
proc view_clock_path {library slew} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set brace [format %c 123]
  set pin [string first {pin("core_clk")} $text]
  set paths {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\$brace\\s*values\\(\"(\[^\"\]*)\"\\)"
    if {![regexp -start $pin $pattern $text -> template values]} {
      utl::error FLW 983 "no ${kind}_clock_tree_path at core_clk in $library"
    }
    set pattern "lu_table_template\\($template\\)\\s*\\$brace\[^;\]*;\\s*index_1\\(\"(\[^\"\]*)\"\\)"
    if {![regexp $pattern $text -> index]} {
      utl::error FLW 983 "no template $template in $library"
    }
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index [expr {$i - 1}]]
        set high [lindex $index $i]
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend paths $value
  }
  return $paths
}
set tile_library [lsearch -inline $::env(SLOW_LIB_FILES) */$::env(FLOORPLAN_TILE).lib]
set pin_arrival 0.0
set pin_slew 0.0
foreach pin $tile_pins {
  set pin_arrival [expr {$pin_arrival + [get_property $pin arrival_max_rise] / [llength $tile_pins]}]
  set pin_slew [expr {max($pin_slew, [get_property $pin slew_max])}]
}
lassign [view_clock_path $tile_library $pin_slew] shortest longest
set leaf_target [expr {$pin_arrival + $::env(CLOCK_TILE_DERATE) * ($shortest + $longest) / 2.0}]
utl::info FLW 984 [format "tile pins at %.1f ps, view clock paths %.1f to %.1f ps at %.1f ps of slew, top leaves aim at %.1f ps" \
  $pin_arrival $shortest $longest $pin_slew $leaf_target]

set leaves [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  if {[lsearch -exact $tile_pins $pin] >= 0} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
}
set bound $::env(CLOCK_LEAF_BALANCE_PS)
set delayed 0
dict for {leaf pins} $leaves {
  set before [leaf_mean $pins]
  if {$leaf_target - $before <= $bound} {
    continue
  }
  set cell [get_cells $leaf]
  set clock_input [get_pins -quiet [get_full_name $cell]/CLK]
  if {![llength $clock_input]} {
    set clock_input [get_pins [get_full_name $cell]/A]
  }
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set mean $before
  set chain {}
  for {set stage 0} {$stage < 3 && $leaf_target - $mean > $bound / 2.0} {incr stage} {
    lappend nets [[sta::sta_to_db_net [get_nets -of_objects $clock_input]] getName]
    set buffer [insert_buffer -buffer_cell [lindex $::env(CLOCK_BALANCE_CELLS) 0] -load_pins $clock_input \
      -location $location -buffer_name clock_leaf_delay -net_name clock_leaf_delay]
    set best {}
    foreach choice $::env(CLOCK_BALANCE_CELLS) {
      replace_cell $buffer $choice
      set miss [expr {abs($leaf_target - [leaf_mean $pins])}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $choice $miss]
      }
    }
    replace_cell $buffer [lindex $best 0]
    lappend chain $buffer
    lappend added [sta::sta_to_db_inst $buffer]
    lappend nets [[sta::sta_to_db_net [get_nets -of_objects $clock_input]] getName]
    set clock_input [get_pins -of_objects $buffer -filter "direction == input"]
    set mean [leaf_mean $pins]
  }
  set_dont_touch $chain
  incr delayed
}
utl::info FLW 981 [format "%d of %d top leaves delayed toward %.1f ps" $delayed [dict size $leaves] $leaf_target]

# Leaves more than the bound after the target take a stronger buffer of the
# same kind, the size that brings their mean nearest the target with their
# registers' clock slew within its limit. The tree builder's own spread on
# routed wires leaves some of its leaves up to 30 ps after the rest, most of
# them heavily loaded buffers below a clock gate, and these set the latest
# arrival of the whole clock once the tile flops are matched.
set quickened 0
dict for {leaf pins} $leaves {
  set before [leaf_mean $pins]
  if {$before - $leaf_target <= $bound} {
    continue
  }
  set cell [get_cells $leaf]
  set original [get_property $cell ref_name]
  set position [lsearch -exact $::env(CLOCK_LEAF_FAST_CELLS) $original]
  if {$position < 0} {
    continue
  }
  set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  set output_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set best [list $original [expr {$before - $leaf_target}]]
  foreach choice [lrange $::env(CLOCK_LEAF_FAST_CELLS) [expr {$position + 1}] end] {
    replace_cell $cell $choice
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    set miss [expr {abs([leaf_mean $pins] - $leaf_target)}]
    if {$slew <= $::env(CLOCK_LEAF_SLEW_PS) && $miss < [lindex $best 1]} {
      set best [list $choice $miss]
    }
  }
  replace_cell $cell [lindex $best 0]
  if {[lindex $best 0] eq $original} {
    continue
  }
  lappend added [sta::sta_to_db_inst $cell]
  lappend nets [[sta::sta_to_db_net $input_net] getName] [[sta::sta_to_db_net $output_net] getName]
  incr quickened
  utl::info FLW 987 [format "%s, now a %s, brings its %d registers from %.1f to %.1f ps against %.1f ps" $leaf \
    [lindex $best 0] [llength $pins] $before [leaf_mean $pins] $leaf_target]
}
utl::info FLW 988 [format "%d of %d top leaves taken up in size toward %.1f ps" $quickened [dict size $leaves] $leaf_target]

set target -1e9
foreach pin $tile_pins {
  set target [expr {max($target, [get_property $pin arrival_max_rise])}]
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
# The short nets routed again stay below the trunk's layers, whose tracks
# the trunk and H-tree keep for their wide rule. Longer ones keep the upper
# layers, which a register's clock slew needed on a trial.
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} {
    return 0.0
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set kept_low 0
foreach name [lsort -unique $nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![string match clock_trunk_* $name] && ![string match clock_tile_* $name] \
    && [pin_span [$block findNet $name]] <= $::env(CLOCK_BALANCE_LOW_SPAN)} {
    incr kept_low
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      utl::error FLW 990 "no timing net named $name for its routing layers"
    }
    set_net_routing -layers $::env(CLOCK_BALANCE_LAYERS) $net
  }
}
global_route -end_incremental
utl::info FLW 973 "[llength $added] clock buffers added, [llength [lsort -unique $nets]] nets routed again, $kept_low of them on $::env(CLOCK_BALANCE_LAYERS)"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_clock_balance.rpt -verbose 0

# clock nets that the pass above lengthened, routed once more alone
# Routed again with some 550 others, a gate subtree's net of release 1.6's
# top came out at 167 um where it had 76 um before the stage, and its
# registers took the clock 15 ps after the rest of the top. A net of the
# stage that comes out more than a tenth plus 10 um longer than before it is
# routed again alone, held to that length.
set detoured {}
set after [clock_wires]
foreach name [lsort -unique $nets] {
  if {![dict exists $clock_before $name] || ![dict exists $after $name]} {
    continue
  }
  set before [dict get $clock_before $name]
  set length [dict get $after $name]
  if {$length > 1.1 * $before + 10.0} {
    lappend detoured $name
    utl::info FLW 991 [format "%s came out at %.1f um against %.1f um before the stage, routed again" $name $length $before]
  }
}
if {[llength $detoured]} {
  global_route -start_incremental
  foreach name $detoured {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    set_net_routing -max_length [expr {1.1 * [dict get $clock_before $name] + 10.0}] [get_nets $name]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_clock_detour.rpt -verbose 0
  set after [clock_wires]
  foreach name $detoured {
    utl::info FLW 991 [format "%s now %.1f um against %.1f um before the stage" $name [dict get $after $name] \
      [dict get $clock_before $name]]
  }
}

# setup and hold on the new clock
repair_routed_timing -hold_margin $::env(CLOCK_BALANCE_HOLD_PS) -extract_args [list -ext_model_file $::env(RCX_RULES)]

# trunk and H-tree nets that the router lengthened, routed once more alone
set longer {}
dict for {name length} [tree_wires] {
  set before [dict get $tree_before $name]
  if {$length > $before + max(2.0, 0.02 * $before)} {
    lappend longer $name
    utl::info FLW 989 [format "%s came out at %.1f um against %.1f um before the stage, routed again" $name $length $before]
  }
}
if {[llength $longer]} {
  source [file join [file dirname $::env(CLOCK_BALANCE_TCL)] pre_global_route.tcl]
  global_route -start_incremental
  foreach name $longer {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_clock_tree.rpt -verbose 0
  dict for {name length} [tree_wires] {
    if {[lsearch -exact $longer $name] >= 0} {
      utl::info FLW 989 [format "%s now %.1f um against %.1f um before the stage" $name $length [dict get $tree_before $name]]
    }
  }
}

# the same measures on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_clock_balance_after.spef
read_spef $::env(RESULTS_DIR)/5_2_clock_balance_after.spef
set arrivals [lmap pin $tile_pins {get_property $pin arrival_max_rise}]
set register_pins [lmap pin [all_registers -clock_pins] {
  expr {[lsearch -exact $tile_pins $pin] < 0 ? $pin : [continue]}
}]
set slowest [lindex [lsort -real -decreasing -index 1 [lmap pin $register_pins \
  {list [get_full_name $pin] [get_property $pin slew_max]}]] 0]
set tile_slew [tcl::mathfunc::max {*}[lmap pin $tile_pins {get_property $pin slew_max}]]
utl::info FLW 976 [format "tile clock pins at %.1f to %.1f ps with up to %.1f ps of slew, largest register clock slew %.1f ps at %s" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $tile_slew [lindex $slowest 1] [lindex $slowest 0]]
set top_arrivals [lsort -real [lmap pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  expr {[lsearch -exact $tile_pins $pin] < 0 ? [get_property $pin arrival_max_rise] : [continue]}
}]]
utl::info FLW 986 [format "top registers and SRAMs at %.1f to %.1f ps against a target of %.1f ps" \
  [lindex $top_arrivals 0] [lindex $top_arrivals end] $leaf_target]
if {[lindex $slowest 1] > $::env(CLOCK_LEAF_SLEW_PS)} {
  utl::error FLW 977 "clock slew still over $::env(CLOCK_LEAF_SLEW_PS) ps after the clock balance"
}
if {$tile_slew > $::env(CLOCK_TILE_SLEW_PS)} {
  utl::error FLW 985 "clock slew at the tile pins over $::env(CLOCK_TILE_SLEW_PS) ps after the clock balance"
}
if {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] > 2 * $::env(CLOCK_BALANCE_MIN_PS)} {
  utl::error FLW 978 "tile clock pins still spread over [expr {2 * $::env(CLOCK_BALANCE_MIN_PS)}] ps after the clock balance"
}
