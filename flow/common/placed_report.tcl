source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

estimate_parasitics -placement

# timing with placement wires
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_placed_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $reports/3_placed_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# every endpoint constrained and clocked
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/3_placed_unconstrained.rpt
set handle [open $reports/3_placed_unconstrained.rpt]
set unconstrained [string trim [read $handle]]
close $handle
check_setup -verbose > $reports/3_placed_check_setup.rpt

# every supply pin on its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
utl::info FLW 921 "supply pins off their net: $open_supplies"

# every supply net one connected grid
set open_grids {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![check_power_grid -net [$net getName]]} {
    lappend open_grids [$net getName]
  }
}

check_placement -verbose

if {$open_supplies > 0} {
  utl::error FLW 922 "$open_supplies supply pins are not connected"
}
if {[llength $open_grids] > 0} {
  utl::error FLW 924 "the grid of [join $open_grids {, }] is not connected"
}
if {$unconstrained ne ""} {
  puts $unconstrained
  utl::error FLW 923 "unconstrained or unclocked endpoints, listed in 3_placed_unconstrained.rpt"
}

write_def $::env(RESULTS_DIR)/3_place.def
