set clock $::env(FLAT_CLOCK)
set reports $::env(FLAT_REPORTS)
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set label "flat_clock: $::env(FLAT_DESIGN) $clock $::env(FLAT_CORNER)"
file mkdir $reports

# early and late arrival of the clock's rising edge at a pin, in ps
proc arrival {pin} {
  global clock
  set text [report_text "" report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: [string trim $text]"
  }
  return [list $early $late]
}

if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]

  # sinks by group: the top's flops, the SRAM clock pins and each copy's flops
  set groups [concat top sram $instances]
  foreach group $groups {
    set sinks($group) {}
  }
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    set head [lindex [split [get_full_name $pin] /] 0]
    if {[lsearch -exact $instances $head] >= 0} {
      lappend sinks($head) $pin
    } elseif {[get_property $cell is_memory]} {
      lappend sinks(sram) $pin
    } else {
      lappend sinks(top) $pin
    }
  }
  foreach group [concat top $instances] {
    if {![llength $sinks($group)]} {
      error "no flop of $group is clocked by $clock"
    }
  }
  set memories [get_cells -quiet -filter "is_memory == 1" *]
  if {[llength $sinks(sram)] != [llength $memories]} {
    error "[llength $memories] SRAMs, [llength $sinks(sram)] of them clocked by $clock"
  }

  # arrivals with the derates of the SDC, then without any
  foreach group $groups {
    foreach pin $sinks($group) {
      lassign [arrival $pin] early late
      lappend derated($group) [list $early $late [get_full_name $pin]]
    }
  }
  unset_timing_derate
  foreach group $groups {
    foreach pin $sinks($group) {
      lappend nominal($group) [lindex [arrival $pin] 1]
    }
  }

  # where the clock enters each copy, at the cells on its clock pin
  foreach name $instances {
    set net [get_nets -quiet $name/$::env(FLAT_BLOCK_CLOCK_PIN)]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      error "no cell on the clock pin of $name"
    }
    set entry($name) [tcl::mathfunc::min {*}[lmap pin $loads { lindex [arrival $pin] 1 }]]
  }
} error]} {
  puts "$label error: $error"
  puts "FLAT CLOCK FAIL"
  exit 1
}

# figures by group
set rows {}
set all_nominal {}
set all_derated {}
foreach group $groups {
  if {![llength $sinks($group)]} continue
  set values $nominal($group)
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set early [lindex [lsort -real -index 0 $derated($group)] 0]
  set late [lindex [lsort -real -index 1 $derated($group)] end]
  set enters [expr {[info exists entry($group)] ? [format %.1f $entry($group)] : "-"}]
  lappend rows [format "%-8s %6d %8s %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f %8.1f" $group [llength $values] $enters $low $mean \
    $high [expr {$high - $low}] [lindex $early 0] [lindex $late 1] [expr {[lindex $late 1] - [lindex $early 0]}]]
  lappend all_nominal {*}$values
  lappend all_derated {*}$derated($group)
}
set low [tcl::mathfunc::min {*}$all_nominal]
set high [tcl::mathfunc::max {*}$all_nominal]
set mean [expr {[tcl::mathop::+ {*}$all_nominal] / [llength $all_nominal]}]
set earliest [lindex [lsort -real -index 0 $all_derated] 0]
set latest [lindex [lsort -real -index 1 $all_derated] end]
set insertion [lindex $latest 1]
set skew [format %.1f [expr {$insertion - [lindex $earliest 0]}]]
lappend rows [format "%-8s %6d %8s %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f %8.1f" all [llength $all_nominal] - $low $mean \
  $high [expr {$high - $low}] [lindex $earliest 0] $insertion $skew]

set channel [open $reports/clock.rpt w]
puts $channel "latency of the rising edge of $clock in ps from the port, with its driving cell; entry, min, mean, max and the first skew"
puts $channel "without derates, early and late with them, the second skew from the earliest early to the latest late arrival"
puts $channel [format "%-8s %6s %8s %8s %8s %8s %8s %10s %10s %8s" group sinks entry min mean max skew early late skew]
puts $channel [join $rows \n]
puts $channel "latest [lindex $latest 2] $insertion ps, earliest [lindex $earliest 2] [lindex $earliest 0] ps"
close $channel
set channel [open $reports/clock.rpt]
foreach line [split [string trim [read $channel]] \n] {
  puts "$label $line"
}
close $channel

# verdict
set faults {}
if {$insertion > $insertion_limit} {
  lappend faults "late insertion $insertion ps over the $insertion_limit ps limit"
}
if {$skew > $skew_limit} {
  lappend faults "skew $skew ps over the $skew_limit ps limit"
}
foreach fault $faults {
  puts "$label fail: $fault"
}
if {[llength $faults]} {
  puts "FLAT CLOCK FAIL"
  exit 1
}
if {$::env(FLAT_TOP_PARASITICS) eq "none" || $::env(FLAT_TOP_CLOCKS) ne "propagated"} {
  puts "FLAT CLOCK PARTIAL: the top's own nets have no parasitics or its clocks are ideal"
} else {
  puts "FLAT CLOCK PASS"
}
