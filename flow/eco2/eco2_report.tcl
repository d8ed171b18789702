# Timing of a metal-only change on its routed layout, by the flow's
# extraction: in functional mode every input pin that the change connects,
# with the new wire of its net, by the setup slack and slew of its paths at
# the slow corner, which fail below 0 or above the kit's slew limit; in shift
# mode the hold of both scan links of the spare flop at the fast corner. The
# sign-off command times the whole design.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
# the tree is built, so port delays count from the clock's mean arrival
set ::clock_tree_built 1
read_sdc $::env(ECO_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_PLAN)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set mode $::env(ECO_MODE)
set out [open $::env(ECO_REPORT) w]
set failures 0

proc escape {name} {
  string map {[ \\[ ] \\]} $name
}

proc slack_ps {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]
}

if {$mode eq "func"} {
  # every input pin that the change connects, by the new wire of its net
  set added {}
  set wires [open $::env(ECO_WIRES)]
  foreach line [split [read $wires] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign $line net length
    dict set added $net [expr {max($length, [expr {[dict exists $added $net] ? [dict get $added $net] : 0}])}]
  }
  close $wires
  set reach $::env(ECO_REACH)
  foreach move $eco_moves {
    lassign $move instance pin net
    set term [get_pins -quiet [escape $instance]/$pin]
    if {[llength $term] != 1} {
      utl::error FLW 1214 "eco2_report: no pin $instance/$pin"
    }
    if {[get_property $term direction] ne "input" || $pin in {CLK SE SI}} continue
    if {![dict exists $added $net]} {
      utl::error FLW 1215 "eco2_report: no new wire is known for $net"
    }
    set length [dict get $added $net]
    set paths [find_timing_paths -through $term -path_delay max -corner slow -group_path_count 1]
    set slack [slack_ps $paths]
    if {$slack eq ""} {
      utl::error FLW 1211 "eco2_report: no timed path through $instance/$pin"
    }
    set slew [format %.1f [get_property $term slew_max]]
    set verdict [expr {$slack < 0 || $slew > $::env(ECO_SLEW_LIMIT) ? "fail" : "pass"}]
    set where [expr {$length > $reach ? "beyond the reach" : "within the reach"}]
    puts $out "$net to $instance/$pin: $length um of new wire, $where, setup slack $slack ps, slew $slew ps at the slow corner, $verdict"
    if {$verdict eq "fail"} {
      incr failures
    }
  }
} else {
  lassign $eco_chain chain_from spare chain_to
  foreach {from to} [list $chain_from $spare $spare $chain_to] {
    set paths [find_timing_paths -from [get_pins [escape $from]/CLK] -to [get_pins [escape $to]/SI] -path_delay min -corner fast]
    set slack [slack_ps $paths]
    if {$slack eq ""} {
      utl::error FLW 1212 "eco2_report: no shift path from $from to $to"
    }
    set verdict [expr {$slack < 0 ? "fail" : "pass"}]
    puts $out "scan link $from -> $to: hold slack $slack ps at the fast corner, $verdict"
    if {$verdict eq "fail"} {
      incr failures
    }
  }
}
close $out
if {$failures > 0} {
  utl::error FLW 1213 "eco2_report: $failures paths fail in $mode mode, see $::env(ECO_REPORT)"
}
