set reports $::env(REPEATER_REPORTS)
file mkdir $reports

proc need_file {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  return $path
}

proc report_text {args} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  return $text
}

# design and parasitics
foreach library $::env(REPEATER_LIBERTY) {
  read_liberty [need_file $library]
}
read_db [need_file $::env(REPEATER_DB)]
read_sdc [need_file $::env(REPEATER_SDC)]
source [need_file $::env(REPEATER_RC)]
estimate_parasitics -$::env(REPEATER_PARASITICS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# electrical limits, one row for each failing pin
set kinds {max_slew slew max_capacitance capacitance max_fanout fanout}
set limit_rows {}
foreach {option kind} $kinds {
  set text [report_text report_check_types -$option -violators -digits 3]
  set failing($kind) 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max |min |Pin|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
      error "unparsed line of report_check_types -$option: $line"
    }
    if {[string first / $pin] >= 0} {
      set object [get_pins $pin]
    } else {
      set object [get_ports $pin]
    }
    set net [get_full_name [get_nets -of_objects $object]]
    lappend limit_rows [list $kind $pin $net $limit $value $slack]
    incr failing($kind)
  }
}
set channel [open [file join $reports limits.tsv] w]
puts $channel "kind\tpin\tnet\tlimit\tvalue\tslack"
foreach row $limit_rows {
  puts $channel [join $row "\t"]
}
close $channel
puts "limits: slew $failing(slew), capacitance $failing(capacitance), fanout $failing(fanout) failing pins"

# limits that the nets broke before repair, from this script's run on that database
array set broken {}
if {[info exists ::env(REPEATER_BEFORE)] && $::env(REPEATER_BEFORE) ne ""} {
  set channel [open [need_file $::env(REPEATER_BEFORE)]]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] kind pin net
    if {$net eq ""} {
      error "unparsed line of $::env(REPEATER_BEFORE): $line"
    }
    lappend broken($net) $kind
  }
  close $channel
}

# repair buffers by the name that each repair gives
set causes {load_slew design max_length length rebuffer setup hold hold split setup input port output port}
proc buffer_kind {inst} {
  global causes
  if {[regexp {^([a-z_]+?)[0-9]+$} [$inst getName] -> prefix] && [dict exists $causes $prefix]} {
    if {[[$inst getMaster] getType] eq "CORE" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return $prefix
    }
  }
  return ""
}

proc is_port {term} {
  return [string match "*dbBTerm" $term]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "buffer [$inst getName] has no input"
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "buffer [$inst getName] has no output"
}

# net that the repairs started from, above every repair buffer
proc root_net {inst} {
  global root_of
  set key [$inst getName]
  if {[info exists root_of($key)]} {
    return $root_of($key)
  }
  set net [[buffer_input $inst] getNet]
  set driver [driver_of $net]
  if {$driver ne "" && ![is_port $driver] && [buffer_kind [$driver getInst]] ne ""} {
    set net [root_net [$driver getInst]]
  }
  set root_of($key) $net
  return $net
}

# pins at the ends of a net's buffer tree, as INSTANCE/PIN or port names
proc tree_ends {net} {
  global ends_of
  set key [$net getName]
  if {[info exists ends_of($key)]} {
    return $ends_of($key)
  }
  set ends {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[buffer_kind $inst] ne ""} {
      set ends [concat $ends [tree_ends [[buffer_output $inst] getNet]]]
    } else {
      lappend ends $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends $bterm
    }
  }
  set ends_of($key) $ends
  return $ends
}

proc term_name {term} {
  if {[is_port $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc term_location {term} {
  if {[is_port $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    error "pin [term_name $term] has no shape"
  }
  return [list $x $y]
}

# Scan and clock nets are those that start at their ports or reach scan and
# clock pins alone. A flop's output that also feeds the next scan input
# belongs to its function.
proc group_of {names} {
  set scan {^(scan_\S+|core_clk|ring_clk|core_rst_n|ring_rst_n)$|/(SE|SI|CLK|clk|core_clk|scan_en|scan_in\S*|scan_out\S*)$}
  set driver [lindex $names 0]
  if {[regexp {^(scan_\S+|core_clk|ring_clk)$} $driver]} {
    return clock_scan
  }
  set rules {
    class_rows {^u_tile[0-7]/cls_|^u_cls_mem[0-7]\.u_sram/rd_out}
    context {^u_tile[0-7]/ctx_|^u_ctx_store\.u_ctx_mem[0-3]\.u_sram/}
    configuration {^u_tile[0-7]/cfg_|^u_cls_mem[0-7]\.u_sram/wd_in}
    results {^u_tile[0-7]/res_|^m_res_}
  }
  foreach {group pattern} $rules {
    foreach name $names {
      if {[regexp $pattern $name]} {
        return $group
      }
    }
  }
  foreach name [lrange $names 1 end] {
    if {![regexp $scan $name]} {
      return other
    }
  }
  return clock_scan
}

set groups {class_rows context configuration results clock_scan other}
set cause_list {slew capacitance slew_capacitance fanout no_limit length_limit length_no_limit setup hold port}
foreach cause $cause_list {
  foreach group $groups {
    set count($cause,$group) 0
  }
}

set channel [open [file join $reports buffers.tsv] w]
puts $channel "buffer\tcell\tcause\tgroup\troot_net"
foreach inst [$block getInsts] {
  set kind [buffer_kind $inst]
  if {$kind eq ""} {
    continue
  }
  set net [root_net $inst]
  set name [$net getName]
  if {![info exists group_net($name)]} {
    set driver [driver_of $net]
    set ends [tree_ends $net]
    set names [expr {$driver eq "" ? "none" : [term_name $driver]}]
    set xs {}
    set ys {}
    foreach term [concat $driver $ends] {
      if {$term eq ""} {
        continue
      }
      if {$term ne $driver} {
        lappend names [term_name $term]
      }
      lassign [term_location $term] x y
      lappend xs $x
      lappend ys $y
    }
    set group_net($name) [group_of $names]
    set driver_name($name) [lindex $names 0]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$driver eq ""} {
      set source none
    } elseif {[is_port $driver]} {
      set source port
    } else {
      set source [[[$driver getInst] getMaster] getName]
    }
    set net_info($name) [list [llength $ends] [format %.1f $span] $source [lindex $names 0] [lindex $names 1]]
  }
  # design repair by the limit that its net broke before repair, if any
  set cause [dict get $causes $kind]
  set limits [lsort -unique [expr {[info exists broken($name)] ? $broken($name) : {}}]]
  if {$cause eq "length"} {
    set cause [expr {[llength $limits] ? "length_limit" : "length_no_limit"}]
  } elseif {$cause eq "design"} {
    if {"fanout" in $limits} {
      set cause fanout
    } elseif {"slew" in $limits && "capacitance" in $limits} {
      set cause slew_capacitance
    } elseif {[llength $limits]} {
      set cause [lindex $limits 0]
    } else {
      set cause no_limit
    }
  }
  # the group of a buffer goes by the net's driver and the ends behind the buffer itself
  set names [list $driver_name($name)]
  foreach term [tree_ends [[buffer_output $inst] getNet]] {
    lappend names [term_name $term]
  }
  set group [group_of $names]
  incr count($cause,$group)
  incr per_net($name,$cause)
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]\t$cause\t$group\t$name"
}
close $channel

# nets with their buffers
set channel [open [file join $reports nets.tsv] w]
puts $channel "root_net\tgroup\tloads\tspan_um\tdriver\tfrom\tfirst_end\t[join $cause_list \t]"
foreach name [lsort [array names group_net]] {
  set row [concat [list $name $group_net($name)] $net_info($name)]
  foreach cause $cause_list {
    lappend row [expr {[info exists per_net($name,$cause)] ? $per_net($name,$cause) : 0}]
  }
  puts $channel [join $row "\t"]
}
close $channel

# table of causes by group
set channel [open [file join $reports breakdown.txt] w]
set header [format "%-17s" cause]
foreach group $groups {
  append header [format " %13s" $group]
}
append header [format " %8s" total]
puts $channel $header
foreach cause $cause_list {
  set line [format "%-17s" $cause]
  set total 0
  foreach group $groups {
    append line [format " %13d" $count($cause,$group)]
    incr total $count($cause,$group)
  }
  puts $channel "$line [format %8d $total]"
}
set line [format "%-17s" "repair buffers"]
set all 0
foreach group $groups {
  set sum 0
  foreach cause [lrange $cause_list 0 end-1] {
    incr sum $count($cause,$group)
  }
  append line [format " %13d" $sum]
  incr all $sum
}
puts $channel "$line [format %8d $all]"
puts $channel "instances [llength [$block getInsts]], root nets [array size group_net]"
puts $channel "limits: slew $failing(slew), capacitance $failing(capacitance), fanout $failing(fanout) failing pins"
close $channel
puts [read [set channel [open [file join $reports breakdown.txt]]]][close $channel]
