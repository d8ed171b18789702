# Registers that the top's port delays count from, resolved as at the top's
# own sign-off, with the tiles as their timing views. The flat sessions count
# the port budgets from these, because integration receives the budgets with
# the top's views, and the mean arrival over the flat design's flops is some
# 10 ps earlier.
set reports $::env(REFERENCE_REPORTS)
file mkdir $reports

if {[catch {
  foreach library $::env(REFERENCE_LIBERTY) {
    if {![file isfile $library]} {
      error "missing file $library"
    }
    read_liberty $library
  }
  foreach path [list $::env(REFERENCE_NETLIST) $::env(REFERENCE_SPEF) $::env(REFERENCE_SDC)] {
    if {![file isfile $path]} {
      error "missing file $path"
    }
  }
  read_verilog $::env(REFERENCE_NETLIST)
  link_design $::env(REFERENCE_DESIGN)
  read_spef $::env(REFERENCE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(REFERENCE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $reports/constraints.sdc

  set references {}
  set channel [open $reports/constraints.sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
        $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $channel
  if {![dict size $references]} {
    error "no port delay with a reference pin in $reports/constraints.sdc"
  }
  set channel [open $reports/references.txt w]
  dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
      error "the port delays of $clock count from [dict size $pins] registers"
    }
    puts $channel "$clock [dict keys $pins]"
    puts "top_reference: $clock [dict keys $pins]"
  }
  close $channel

  # mean arrival and the reference's own
  dict for {clock pins} $references {
    set pin [dict keys $pins]
    with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "no rising arrival of $clock at $pin"
    }
    puts [format "top_reference: %s mean arrival %.3f ps, reference %.3f ps (early %.3f, late %.3f)" $clock \
      [mean_clock_arrival $clock] [expr {($early + $late) / 2}] $early $late]
  }
} error]} {
  puts "top_reference error: $error"
  exit 1
}
