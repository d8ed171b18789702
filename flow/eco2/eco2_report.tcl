# Timing of a metal-only change on its routed layout, by the flow's
# extraction: in functional mode each new wire beyond the spares' reach by the
# setup slack and slew of its paths at the slow corner, which fail below 0 or
# above the kit's slew limit; in shift mode the hold of both scan links of the
# spare flop at the fast corner. The sign-off command times the whole design.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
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
  foreach entry $eco_long_wires {
    lassign $entry pin net span
    set paths [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow -group_path_count 1]
    set slack [slack_ps $paths]
    if {$slack eq ""} {
      utl::error FLW 1211 "eco2_report: no timed path through $pin"
    }
    set slew [format %.1f [get_property [get_pins $pin] slew_max]]
    set verdict [expr {$slack < 0 || $slew > $::env(ECO_SLEW_LIMIT) ? "fail" : "pass"}]
    puts $out "long wire $net to $pin, $span um: setup slack $slack ps, slew $slew ps at the slow corner, $verdict"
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
