# Clock arrivals at the routed tile's registers, nominal, from the clock pin
# as the timing views take it: the SDC is read without its driving cells and
# derates. The configuration words are reported apart from the rest.
foreach library $::env(WC_NLDM_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CLOCK_PATHS_DB)

set source [open $::env(CLOCK_PATHS_SDC)]
set sdc $::env(RESULTS_DIR)/6_clock_paths.sdc
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line] && ![string match "set_timing_derate *" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_PATHS_SPEF)

# earliest and latest register of each group
foreach pin [get_pins -hierarchical */CLK] {
  set inst [get_property $pin instance]
  if {![regexp {^(DFF|SDF)} [get_property [get_property $inst liberty_cell] name]]} {
    continue
  }
  set group [expr {[string match {u_cfg.g_*} [get_full_name $inst]] ? "words" : "others"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  incr count($group)
  if {![info exists latest($group)] || $late > [lindex $latest($group) 0]} {
    set latest($group) [list $late $pin]
  }
  if {![info exists earliest($group)] || $early < [lindex $earliest($group) 0]} {
    set earliest($group) [list $early $pin]
  }
}
foreach group {words others} {
  lassign $earliest($group) early early_pin
  lassign $latest($group) late late_pin
  puts [format "tile_clock_paths: %-6s %4d registers, earliest %.1f ps at %s, latest %.1f ps at %s" $group \
    $count($group) $early [get_full_name $early_pin] $late [get_full_name $late_pin]]
}

# the clock path of each group's latest register
foreach group {words others} {
  set pin [lindex $latest($group) 1]
  set stages {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set inst [get_property $driver instance]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]]
    lappend stages [format "  %6.1f ps  %-48s %-22s fanout %d" [get_property $driver arrival_max_rise] \
      [get_full_name $driver] [get_property [get_property $inst liberty_cell] name] $fanout]
    set pin [get_pins -quiet -of_objects $inst -filter "direction==input && (name==A || name==CLK)"]
    if {$pin eq ""} {
      break
    }
  }
  puts "tile_clock_paths: clock path of [get_full_name [lindex $latest($group) 1]]"
  foreach stage [lreverse $stages] {
    puts $stage
  }
}
