set source $::env(READBACK_SOURCE)
set design $::env(READBACK_DESIGN)
set corner $::env(READBACK_CORNER)
set clocks $::env(READBACK_CLOCKS)
set label "view_readback: $design $source $::env(READBACK_MODE) $corner $clocks"

proc need_file {path} {
  if {![file isfile $path] || ![file size $path]} {
    error "missing file $path"
  }
  return $path
}

# file lists name the corner as CORNER
proc corner_files {name} {
  string map [list CORNER $::corner] $::env($name)
}

proc names {objects} {
  lsort [lmap object $objects { get_full_name $object }]
}

if {[catch {
  # libraries, cells first because the first file sets the units
  foreach library [corner_files READBACK_LIBERTY] {
    read_liberty [need_file $library]
  }

  switch -- $source {
    view {
      # abstract against timing view
      foreach lef $::env(READBACK_LEF) {
        read_lef [need_file $lef]
      }
      set master [[ord::get_db] findMaster $design]
      if {$master eq "NULL"} {
        error "no macro $design in the LEF"
      }
      set lef_pins {}
      foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        dict set lef_pins [$term getName] [string tolower [$term getIoType]]
      }
      set lib_pins {}
      foreach pin [get_lib_pins -quiet */$design/*] {
        dict set lib_pins [get_name $pin] [get_property $pin direction]
      }
      if {![dict size $lib_pins]} {
        error "no Liberty cell $design"
      }
      set differ {}
      foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
        set in_lef [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "none"}]
        set in_lib [expr {[dict exists $lib_pins $name] ? [dict get $lib_pins $name] : "none"}]
        if {$in_lef ne $in_lib} {
          lappend differ "$name (LEF $in_lef, Liberty $in_lib)"
        }
      }
      if {[llength $differ]} {
        error "[llength $differ] pins differ between LEF and Liberty: [lrange $differ 0 9]"
      }
      puts "$label: [dict size $lef_pins] signal pins agree in LEF and Liberty"
      read_verilog [need_file $::env(READBACK_NETLIST)]
      link_design $::env(READBACK_TOP)
    }
    routed {
      # The sign-off database, where given, carries the macros, which the
      # mean clock arrival leaves out as at sign-off.
      if {[info exists ::env(READBACK_DB)] && $::env(READBACK_DB) ne ""} {
        read_db [need_file $::env(READBACK_DB)]
      } else {
        read_verilog [need_file $::env(READBACK_NETLIST)]
        link_design $design
      }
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
    }
    default {
      error "READBACK_SOURCE is $source, not view or routed"
    }
  }

  # parasitics ahead of the SDC, whose mean clock arrival needs them
  if {$source eq "routed"} {
    read_spef [need_file [corner_files READBACK_SPEF]]
    set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      error "unparsed parasitic annotation report"
    }
    set bare 0
    foreach line [lrange [split $annotation \n] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        incr bare
      }
    }
    puts "$label: $unannotated drivers without parasitics, $bare of them with loads"
    if {$bare} {
      error "$bare drivers with loads have no parasitics"
    }
  }

  # constraints
  # Against a view the SDC is read with ideal clocks, so that every port delay
  # counts from the clock edge at the port, because the view has no register
  # to count from. With the tree built it counts from the register that the
  # SDC names or finds.
  switch -- $clocks {
    ideal {}
    built {
      if {$source ne "routed"} {
        error "a built tree needs the routed design"
      }
      set ::clock_tree_built 1
    }
    default {
      error "READBACK_CLOCKS is $clocks, not ideal or built"
    }
  }

  # The views are written without the input drivers, so the drivers are left
  # out where a view is compared. A driver sees a view's pin as one lumped
  # load, which at the tile's inputs took up to 16 ps more than the same
  # load with its wire resistance.
  set sdc [need_file $::env(READBACK_SDC)]
  switch -- $::env(READBACK_DRIVERS) {
    keep {}
    drop {
      set channel [open $sdc]
      set lines [lsearch -all -inline -not -glob [split [read $channel] \n] "set_driving_cell *"]
      close $channel
      set sdc [file rootname $::env(READBACK_OUT)].sdc
      set channel [open $sdc w]
      puts $channel [join $lines \n]
      close $channel
    }
    default {
      error "READBACK_DRIVERS is $::env(READBACK_DRIVERS), not keep or drop"
    }
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # port slack
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[names [get_property $clock sources]]
  }
  set ports [concat [all_inputs] [all_outputs]]
  set table [open $::env(READBACK_OUT) w]
  set written 0
  set timed 0
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set line [list $name [get_property $port direction]]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {$slack eq "INF"} {
        lappend line none
      } elseif {[string is double -strict $slack]} {
        lappend line [format %.2f $slack]
        incr timed
      } else {
        error "unparsed slack '$slack' of port $name"
      }
    }
    puts $table [join $line " "]
    incr written
  }
  puts $table "end $written ports"
  close $table
  puts "$label: $written ports, $timed slacks written to $::env(READBACK_OUT)"
} error]} {
  puts "$label error: $error"
  exit 1
}
