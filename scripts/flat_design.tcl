# The text that a report prints, which is also kept in a file when a name is
# given. with_output_to_variable would swallow any error of the command.
proc report_text {name args} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  if {$name ne ""} {
    set channel [open [file join $::env(FLAT_REPORTS) $name.rpt] w]
    puts -nonewline $channel $text
    close $channel
  }
  return $text
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  return $path
}

set design $::env(FLAT_DESIGN)
set block $::env(FLAT_BLOCK)
set instances $::env(FLAT_BLOCK_INSTANCES)
set top_parasitics $::env(FLAT_TOP_PARASITICS)
set top_clocks $::env(FLAT_TOP_CLOCKS)

# libraries, cells first because the first file sets the units
foreach library $::env(FLAT_LIBERTY) {
  read_liberty [need_file $library]
}

# netlists of every level
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog [need_file $netlist]
}
link_design $design

# Cells without Liberty become black boxes with a warning only. Physical
# cells such as taps have no pins and are let through.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical]
      && [llength [get_pins -quiet -of_objects $cell]]} {
    lappend boxes [get_full_name $cell]
  }
}
if {[llength $boxes]} {
  error "[llength $boxes] instances with pins have no Liberty cell, as [lrange $boxes 0 9]"
}

# copies of the block
if {$block ne ""} {
  foreach name $instances {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne $block} {
      error "no instance $name of $block in $design"
    }
  }
  set copies [get_cells -quiet -filter "ref_name == $block" *]
  if {[llength $copies] != [llength $instances]} {
    error "$design holds [llength $copies] instances of $block, [llength $instances] are listed"
  }
}

# parasitics, the block's once for each copy
if {$top_parasitics eq "none"} {
  puts "note: no parasitics read for the nets of $design itself"
} else {
  read_spef [need_file $top_parasitics]
}
foreach name $instances {
  read_spef -path $name [need_file $::env(FLAT_BLOCK_SPEF)]
}

# Drivers that the files leave without parasitics are allowed only where
# their net has no load, as at an unread input or a spare tie cell.
set annotation [report_text annotation report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "unparsed parasitic annotation report"
}
set bare {}
set skipped 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "Found *" $name]} break
  set inside [expr {[lsearch -exact $instances [lindex [split $name /] 0]] >= 0}]
  if {$top_parasitics eq "none" && !$inside} {
    incr skipped
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "no net found for the unannotated port $name"
    }
    set loads [llength [get_pins -quiet -of_objects $net]]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  if {$loads > 0} {
    lappend bare $name
  }
}
puts "parasitics: $unannotated drivers unannotated, $skipped of them on the top's own nets, [llength $bare] with loads"
if {[llength $bare]} {
  error "drivers with loads and no parasitics: [lrange $bare 0 19]"
}

# constraints
# With a built tree the SDC takes its port delays from the mean clock
# arrival at the registers, so the clocks must be propagated while it is read.
switch -- $top_clocks {
  propagated {
    set ::clock_tree_built 1
    read_sdc [need_file $::env(FLAT_SDC)]
    set_propagated_clock [all_clocks]
  }
  ideal {
    read_sdc [need_file $::env(FLAT_SDC)]
    puts "note: the clocks are ideal, in the tiles too"
  }
  default {
    error "FLAT_TOP_CLOCKS is $top_clocks, not propagated or ideal"
  }
}

# port delays as read
# The SDC counts the port delays from the register nearest the mean clock
# arrival. Flat, that mean takes in the copies' flops, so the register can
# differ from the one that the top's own sign-off uses.
write_sdc $::env(FLAT_REPORTS)/constraints.sdc
set references {}
set channel [open $::env(FLAT_REPORTS)/constraints.sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> source_clock reference]} {
    dict set references $source_clock $reference 1
  }
}
close $channel
dict for {source_clock pins} $references {
  puts "note: input delays of $source_clock count from [join [dict keys $pins] {, }]"
}

# port budgets from the top's own registers
# Given the registers that the top's own sign-off counts from, each port
# delay is set again against that register, and the result is read back.
if {[info exists ::env(FLAT_REFERENCES)] && $::env(FLAT_REFERENCES) ne ""} {
  set wanted {}
  set channel [open [need_file $::env(FLAT_REFERENCES)]]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 2 || [llength [get_pins -quiet [lindex $line 1]]] != 1} {
      error "unparsed line in $::env(FLAT_REFERENCES): $line"
    }
    dict set wanted {*}$line
  }
  close $channel
  set channel [open $::env(FLAT_REPORTS)/constraints.sdc]
  set lines {}
  set targets {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
        $line -> kind source_clock reference ports] && [dict exists $wanted $source_clock]} {
      set pin [dict get $wanted $source_clock]
      lappend lines [string map [list "-reference_pin \[get_pins \{$reference\}\]" "-reference_pin \[get_pins \{$pin\}\]"] $line]
      dict set targets [list $kind $source_clock $ports] 1
    } elseif {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} $line -> source_clock] \
        && [dict exists $wanted $source_clock]} {
      error "unparsed port delay of $source_clock: $line"
    }
  }
  close $channel
  dict for {target unused} $targets {
    lassign $target kind source_clock ports
    unset_${kind}_delay -clock [get_clocks $source_clock] [eval list $ports]
  }
  foreach line $lines {
    eval $line
  }
  set delays [llength $lines]
  write_sdc $::env(FLAT_REPORTS)/constraints_top_reference.sdc
  set found {}
  set channel [open $::env(FLAT_REPORTS)/constraints_top_reference.sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
        $line -> source_clock reference]} {
      dict set found $source_clock $reference 1
    }
  }
  close $channel
  dict for {source_clock pin} $wanted {
    if {![dict exists $found $source_clock] || [dict keys [dict get $found $source_clock]] ne [list $pin]} {
      error "port delays of $source_clock do not count from $pin alone after $delays were set again"
    }
    puts "note: input delays of $source_clock now count from $pin, as at the top's own sign-off"
  }
}
