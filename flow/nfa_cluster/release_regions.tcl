# The regions have held the spine's units through global placement. Repair
# would put every buffer that it adds into the region of the cell driving the
# net, and legalization would then pull that buffer back to the region from
# along the wire, so the regions are released before repair.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
    incr released
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 941 "released $released cells from their regions"

# The layout tool's own settings for this level are kept with the tool and
# stay in the database for the later stages.
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}
