# Spare cells go into the fill space of a routed block. Every cell of the
# start stays where it is, the fill under each spare is taken out, the tie
# nets are the only new wires, and the gaps left beside the spares are
# filled again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_BASE_DB)
read_sdc $::env(SPARE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(SPARE_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(SPARE_REPORTS)
file mkdir $reports

# every start cell is held
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

global_route -start_incremental

# fill under the groups
foreach name $spare_fill_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1101 "spare_layout: no fill cell $name in the start"
  }
  odb::dbInst_destroy $inst
}

# spares and ties
set orients {N R0 FS MX S R180 FN MY}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach spec $spare_cells {
  lassign $spec name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1102 "spare_layout: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get $orients $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER {$iterm connect $vdd}
      GROUND {$iterm connect $vss}
    }
  }
}

foreach tie $spare_ties {
  lassign $tie net_name driver pin loads
  set net [odb::dbNet_create $block $net_name]
  [[$block findInst $driver] findITerm $pin] connect $net
  foreach {load load_pin} $loads {
    [[$block findInst $load] findITerm $load_pin] connect $net
  }
}

global_route -end_incremental
detailed_route -output_drc $reports/spare_route_drc.rpt -droute_end_iter 64 -verbose 1

# fill beside the spares
filler_placement -prefix SPAREFILL_ $::env(FILL_CELLS)
check_placement -verbose

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

set fills [open $reports/fill_removed.txt w]
puts $fills [join $spare_fill_removed \n]
close $fills

write_db $::env(SPARE_OUT)/5_route.odb
write_sdc $::env(SPARE_OUT)/5_route.sdc
