# Clock arrival at every pin of the trunk and H-tree buffers and at the tile
# clock pins, with the tile's timing view: latest rising arrival and slew of
# core_clk in ps, without derates. Used to find which stage of the tree a
# difference between two extractions of one layout comes from.
# Inputs (environment): STAGES_LIBERTY, STAGES_NETLIST, STAGES_DESIGN,
# STAGES_SPEF, STAGES_SDC, STAGES_REPORT.
foreach library $::env(STAGES_LIBERTY) {
  if {![file exists $library]} {
    error "no Liberty file $library"
  }
  read_liberty $library
}
foreach name {STAGES_NETLIST STAGES_SPEF STAGES_SDC} {
  if {![file exists $::env($name)]} {
    error "no file $::env($name) for $name"
  }
}
read_verilog $::env(STAGES_NETLIST)
link_design $::env(STAGES_DESIGN)
read_spef $::env(STAGES_SPEF)
read_sdc $::env(STAGES_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc late_arrival {pin} {
  sta::redirect_string_begin
  report_arrival $pin -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\)\s+r\s+(\S+):(\S+)} $text -> early late] || ![string is double -strict $late]} {
    error "unparsed arrival at [get_full_name $pin]: [string trim $text]"
  }
  return $late
}

set pins {}
foreach pattern {clock_trunk_* clock_tile_root_* clock_tile_* clock_top_root*} {
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -of_objects $cell] {
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
}
foreach cell [get_cells -quiet -filter "ref_name == nfa_tile" *] {
  lappend pins [get_pins [get_full_name $cell]/core_clk]
}
if {[llength $pins] < 10} {
  error "only [llength $pins] trunk, H-tree and tile clock pins found"
}
set report [open $::env(STAGES_REPORT) w]
puts $report "# pin, cell, latest rising arrival of core_clk (ps, no derate), slew (ps); parasitics $::env(STAGES_SPEF)"
foreach pin $pins {
  set cell [get_cells -of_objects $pin]
  puts $report [format "%-36s %-22s %8.1f %7.1f" [get_full_name $pin] [get_property $cell ref_name] \
    [late_arrival $pin] [get_property $pin slew_max]]
}
close $report
puts "clock_stages: [llength $pins] pins written to $::env(STAGES_REPORT)"
