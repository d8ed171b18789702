set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set allowed [dict get $::env(FLAT_UNCONSTRAINED) $mode]
set label "flat_timing: $::env(FLAT_DESIGN) $mode $corner"
file mkdir $reports

proc slack {kind side} {
  set text [report_text ${kind}_$side report_$kind -$side -digits 2]
  if {![regexp {^\S+ \S+ (?:min |max )?(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    error "unparsed $kind report: [string trim $text]"
  }
  return $value
}

if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # worst paths
  set fields {slew cap input_pin fanout}
  report_checks -path_delay max -group_path_count 20 -format summary > $reports/setup_summary.rpt
  report_checks -path_delay min -group_path_count 20 -format summary > $reports/hold_summary.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields $fields -digits 2 > $reports/setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields $fields -digits 2 > $reports/hold.rpt

  # port paths and paths across the copies' pins
  set crossings [dict create inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]]
  if {[llength $instances]} {
    dict set crossings block_pins [list -through [get_pins -of_objects [get_cells $instances]]]
  }
  dict for {name points} $crossings {
    report_checks -path_delay max {*}$points -group_path_count 5 -format full -digits 2 > $reports/${name}_setup.rpt
    report_checks -path_delay min {*}$points -group_path_count 5 -format full -digits 2 > $reports/${name}_hold.rpt
  }

  # slack and endpoints
  set setup_wns [slack worst_slack max]
  set setup_tns [slack tns max]
  set hold_wns [slack worst_slack min]
  set hold_tns [slack tns min]
  set text [string trim [report_text unconstrained check_setup -verbose -unconstrained_endpoints]]
  if {$text eq ""} {
    set unconstrained 0
  } elseif {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.} $text -> unconstrained]} {
    error "unparsed unconstrained endpoint report: [string range $text 0 200]"
  } else {
    # One timer lists an input port that nothing reads as an endpoint, which
    # the other leaves out, so such ports are not counted.
    set names [lmap line [lrange [split $text \n] 1 end] { string trim $line }]
    if {[llength $names] != $unconstrained} {
      error "the unconstrained endpoint report names [llength $names] of $unconstrained endpoints"
    }
    foreach name $names {
      set port [get_ports -quiet $name]
      if {[llength $port] != 1 || [get_property $port direction] ne "input"} continue
      set net [get_nets -quiet -of_objects $port]
      if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
        puts "note: input $name is read by nothing and is not counted as unconstrained"
        incr unconstrained -1
      }
    }
  }
} error]} {
  puts "$label error: $error"
  puts "FLAT TIMING FAIL"
  exit 1
}

puts "$label setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps, $unconstrained unconstrained endpoints ($allowed allowed)"

# the ten worst endpoints of each side, over all path groups
foreach side {setup hold} {
  set channel [open $reports/${side}_summary.rpt]
  set paths {}
  foreach line [split [read $channel] \n] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s*$} $line -> value]} {
      lappend paths [list $value [string trim $line]]
    }
  }
  close $channel
  foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
    puts "$label $side [lindex $path 1]"
  }
}

# verdict
set faults {}
if {$setup_wns < 0} {
  lappend faults "setup misses by [expr {-$setup_wns}] ps"
}
if {$hold_wns < 0} {
  lappend faults "hold misses by [expr {-$hold_wns}] ps"
}
if {$unconstrained > $allowed} {
  lappend faults "$unconstrained unconstrained endpoints, $allowed allowed"
}
foreach fault $faults {
  puts "$label fail: $fault"
}
if {[llength $faults]} {
  puts "FLAT TIMING FAIL"
  exit 1
}
if {$::env(FLAT_TOP_PARASITICS) eq "none" || $::env(FLAT_TOP_CLOCKS) ne "propagated"} {
  puts "FLAT TIMING PARTIAL: the top's own nets have no parasitics or its clocks are ideal"
} else {
  puts "FLAT TIMING PASS"
}
