set out $::env(POWER_OUT)

foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_DESIGN)
read_sdc $::env(POWER_SDC)
if {$::env(POWER_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# a cell without a Liberty view would add no power
set unmodelled {}
foreach inst [sta::network_leaf_instances] {
  if {[get_property $inst liberty_cell] eq ""} {
    lappend unmodelled [get_full_name $inst]
  }
}
if {[llength $unmodelled] > 0} {
  error "[llength $unmodelled] cells have no Liberty view, first [lindex $unmodelled 0]"
}

# parasitics, the block's once for each of its copies
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}
foreach block $::env(POWER_BLOCKS) {
  read_spef -path $block $::env(POWER_BLOCK_SPEF)
}
set report [open $out.parasitics.rpt w]
puts $report "nets [llength [get_nets -hierarchical *]]"
close $report
report_parasitic_annotation >> $out.parasitics.rpt

# Drivers with no load need no parasitics, such as the open outputs of spare
# cells, so they are counted apart.
report_parasitic_annotation -report_unannotated > $out.unannotated.rpt
set listing [open $out.unannotated.rpt]
set open_drivers 0
foreach line [split [read $listing] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr open_drivers
  }
}
close $listing
set report [open $out.parasitics.rpt a]
puts $report "open drivers $open_drivers"
close $report

# One part is the whole design. With the top as RTL the design is the tile,
# and each copy's activity is read in turn over the one netlist, so its
# instances are written under the copy's name.
set table [open $out.instances.tsv w]
foreach part $::env(POWER_PARTS) {
  lassign [split $part =] name scope
  read_saif -scope $scope $::env(POWER_SAIF)
  report_activity_annotation > $out.$name.annotation.rpt
  report_power -digits 6 > $out.$name.power.rpt
  report_power -digits 6 -format json > $out.$name.power.json

  set prefix [expr {$name eq $::env(POWER_DESIGN) ? "" : "$name/"}]
  set scene [sta::cmd_scene]
  foreach inst [sta::network_leaf_instances] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $table [join [list $prefix[get_full_name $inst] [get_property $inst ref_name] \
      $internal $switching $leakage $total] "\t"]
  }
}
close $table
