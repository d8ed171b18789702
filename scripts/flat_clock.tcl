set clock $::env(FLAT_CLOCK)
set reports $::env(FLAT_REPORTS)
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set label "flat_clock: $::env(FLAT_DESIGN) $clock $::env(FLAT_CORNER)"
file mkdir $reports

# early and late arrival at a pin, in ps, of the one edge that the clock's
# rising edge gives there
proc arrival {pin} {
  global clock
  set text [report_text "" report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival of $clock at [get_full_name $pin]: [string trim $text]"
  }
  set found {}
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend found [list $early $late]
    } elseif {$early ne "---" || $late ne "---"} {
      error "unparsed arrival of $clock at [get_full_name $pin]: [string trim $text]"
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] edges of $clock arrive at [get_full_name $pin]"
  }
  return [lindex $found 0]
}

# worst credited pair below a node of the clock tree
# Returns the latest late and the earliest early arrival at its sinks, with
# their names, and keeps in best the worst pair whose last common pin lies
# at or below the node.
proc subtree {node} {
  global children derated best
  if {![dict exists $children $node]} {
    lassign [dict get $derated $node] early late
    return [list $late $node $early $node]
  }
  set results {}
  foreach child [dict get $children $node] {
    set result [subtree $child]
    if {[llength $result]} {
      lappend results $result
    }
  }
  if {[llength $results] < 2} {
    return [lindex $results 0]
  }
  lassign [dict get $derated $node] node_early node_late
  set credit [expr {$node_late - $node_early}]
  set by_late [lsort -real -decreasing -index 0 $results]
  set by_early [lsort -real -index 2 $results]
  foreach pair [list {0 0} {0 1} {1 0}] {
    set late [lindex $by_late [lindex $pair 0]]
    set early [lindex $by_early [lindex $pair 1]]
    if {$late eq $early} continue
    set skew [expr {[lindex $late 0] - [lindex $early 2] - $credit}]
    if {![llength $best] || $skew > [lindex $best 0]} {
      set best [list $skew [lindex $late 1] [lindex $late 0] [lindex $early 3] [lindex $early 2] $node $credit]
    }
  }
  return [list [lindex $by_late 0 0] [lindex $by_late 0 1] [lindex $by_early 0 2] [lindex $by_early 0 3]]
}

if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]

  # sinks by group: the top's flops, the SRAM clock pins and each copy's flops
  set groups [concat top sram $instances]
  foreach group $groups {
    set sinks($group) {}
  }
  set sink_names {}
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
    dict set sink_names [get_full_name $pin] $pin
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

  # the clock tree from the port, across the copies' clock pins
  # A clock gate's clock pin has several arcs to its output, so each pin's
  # children are kept once. A pin reached from two parents is an error,
  # because the credit below assumes a tree.
  set root ""
  set connected [[get_nets -of_objects [get_ports $clock]] connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_top_level_port]} {
      set root $pin
    }
  }
  $connected finish
  if {$root eq ""} {
    error "no port pin of $clock"
  }
  set children {}
  set tree_pins {}
  set parent [dict create [get_full_name $root] ""]
  set pending [list $root]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $sink_names $name]} continue
    set below {}
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        set to [$edge to_pin]
        if {$role eq "wire" || ($role eq "combinational" && [sta::is_clock $to])} {
          dict set below [get_full_name $to] $to
        }
      }
      $edges finish
    }
    dict for {child to} $below {
      if {[dict exists $parent $child]} {
        error "the clock network of $clock reconverges at $child, from $name and [dict get $parent $child]"
      }
      dict set parent $child $name
      lappend pending $to
    }
    dict set children $name [dict keys $below]
    dict set tree_pins $name $pin
  }
  set lost {}
  foreach name [dict keys $sink_names] {
    if {![dict exists $parent $name]} {
      lappend lost $name
    }
  }
  if {[llength $lost]} {
    error "[llength $lost] sinks are not reached from the port $clock, as [lrange $lost 0 4]"
  }

  # arrivals with the derates of the SDC at every sink and branch point
  set derated {}
  dict for {name pin} $sink_names {
    dict set derated $name [arrival $pin]
  }
  set branches 0
  dict for {name below} $children {
    if {[llength $below] > 1} {
      dict set derated $name [arrival [dict get $tree_pins $name]]
      incr branches
    }
  }
  set best {}
  lassign [subtree [get_full_name $root]] latest_arrival latest_sink earliest_arrival earliest_sink
  if {![llength $best]} {
    error "no pair of sinks branches in the clock tree of $clock"
  }

  # the same sinks without derates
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
foreach group $groups {
  set values $nominal($group)
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set times [lmap pin $sinks($group) { dict get $derated [get_full_name $pin] }]
  set early [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]]
  set late [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]]
  set enters [expr {[info exists entry($group)] ? [format %.1f $entry($group)] : "-"}]
  lappend rows [format "%-8s %6d %8s %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f %8.1f" $group [llength $values] $enters $low $mean \
    $high [expr {$high - $low}] $early $late [expr {$late - $early}]]
  lappend all_nominal {*}$values
}
set low [tcl::mathfunc::min {*}$all_nominal]
set high [tcl::mathfunc::max {*}$all_nominal]
set mean [expr {[tcl::mathop::+ {*}$all_nominal] / [llength $all_nominal]}]
set insertion $latest_arrival
set spread [format %.1f [expr {$high - $low}]]
set uncredited [format %.1f [expr {$latest_arrival - $earliest_arrival}]]
lassign $best skew late_sink late_arrival early_sink early_arrival common credit
set skew [format %.1f $skew]
lappend rows [format "%-8s %6d %8s %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f %8.1f" all [llength $all_nominal] - $low $mean \
  $high $spread $earliest_arrival $insertion $uncredited]

set channel [open $reports/clock.rpt w]
puts $channel "latency of the rising edge of $clock in ps from the port, with its driving cell; entry, min, mean, max and spread"
puts $channel "without derates, earliest early and latest late arrival with them and their difference"
puts $channel [format "%-8s %6s %8s %8s %8s %8s %8s %10s %10s %8s" group sinks entry min mean max spread early late late-early]
puts $channel [join $rows \n]
puts $channel "latest $latest_sink $latest_arrival ps, earliest $earliest_sink $earliest_arrival ps"
puts $channel "[dict size $derated] pins timed, $branches of them branch points"
puts $channel "worst pair: late $late_arrival ps at $late_sink, early $early_arrival ps at $early_sink"
puts $channel "last common pin $common, derate difference [format %.1f $credit] ps credited"
puts $channel "insertion $insertion ps, skew $skew ps with the common path credited, $uncredited ps without, $spread ps nominal"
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
