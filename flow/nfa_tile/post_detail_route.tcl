# register trees matched on extracted wires
# The global routes still left the far unit gates 10 to 20 ps early once the
# wires were drawn, so the match is repeated on the routed tile. Only the new
# delay buffers move, and only their nets are routed again.
source [file join [file dirname [info script]] clock_match.tcl]
define_process_corner -ext_model_index 0 X

proc extract_wires {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_clock_match.spef
  read_spef $::env(RESULTS_DIR)/5_2_clock_match.spef
}

proc route_matched {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::match_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $::match_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_clock_match.rpt -verbose 0
}

foreach kind {trees words} {
  match_trees $kind route * extract_wires {global_route -start_incremental} route_matched
}
