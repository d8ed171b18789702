# A functional ECO on a routed block in laypnr: the block takes on a new
# netlist with update_layout, which keeps every cell and wire that still
# serves, and the router then wires what changed.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

proc cell_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
      dict set names [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $names
}

proc report_timing_state {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco_layout: %s setup %.1f ps hold %.1f ps, both corners" $label $setup $hold]
}

# start
extract_parasitics -for_timing -ext_model_file $rules
report_timing_state start
set start_cells [cell_names $block]

# Every cell of the start is held in place, so that new cells go only into
# the gaps the fillers leave, and the cells of the old cones go where the
# new netlist has no use for them.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
}

update_layout -top $::env(DESIGN_NAME) -extract_args "-ext_model_file $rules" $::env(ECO_NETLIST)

foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of the changed nets, then the fillers again
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
set faults [check_wiring]
if {$faults > 0} {
  utl::error FLW 1001 "eco_layout: $faults wiring faults after the route"
}

extract_parasitics -for_timing -ext_model_file $rules
report_timing_state end

# cells that went, came or changed size
set end_cells [cell_names $block]
set removed [open $reports/cells_removed.txt w]
set added [open $reports/cells_added.txt w]
set resized [open $reports/cells_resized.txt w]
dict for {name master} $start_cells {
  if {![dict exists $end_cells $name]} {
    puts $removed "$name $master"
  } elseif {[dict get $end_cells $name] ne $master} {
    puts $resized "$name $master [dict get $end_cells $name]"
  }
}
dict for {name master} $end_cells {
  if {![dict exists $start_cells $name]} {
    puts $added "$name $master"
  }
}
close $removed
close $added
close $resized

write_db $::env(ECO_OUT)/5_route.odb
write_sdc $::env(ECO_OUT)/5_route.sdc
