# Wire of the trunk and H-tree nets and what lies beside them, from a routed
# database: length on each layer, via count, and for the net's horizontal M6
# wire the signal wire on M6 within 1 um of it, the supply strap on M6
# within 2 um of it with the nearest gap, and the signal wires on M5 and M7
# that cross it. Used to find why two nets of equal length carry different
# capacitance. Inputs (environment): WIRE_DB, WIRE_NETS, WIRE_REPORT.
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}

# horizontal M6 segments and totals of each listed net
set segments [dict create]
set report [open $::env(WIRE_REPORT) w]
puts $report "# net: wire on each layer (um), vias; beside its horizontal M6 wire: signal M6 within 1 um (um of run),\
supply M6 within 2 um (um of run, nearest gap um), signal M5 and M7 crossings"
foreach name $::env(WIRE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed net $name in $::env(WIRE_DB)"
  }
  set layers [dict create]
  set vias 0
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      incr vias
      continue
    }
    set layer [[$shape getTechLayer] getName]
    dict incr layers $layer [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    if {$layer eq "M6" && [$shape getDX] > [$shape getDY]} {
      dict lappend segments $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  dict set totals $name [list $layers $vias]
}

# every other wire against those segments
set near [dict create]
foreach other [$block getNets] {
  set shapes {}
  if {[$other getWire] ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$other getWire]
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] signal]
      }
    }
  }
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] supply]
      }
    }
  }
  dict for {name list} $segments {
    if {[$other getName] eq $name} {
      continue
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1 kind
      if {$layer ni {M5 M6 M7}} {
        continue
      }
      foreach segment $list {
        lassign $segment sx0 sy0 sx1 sy1
        set overlap [expr {min($x1, $sx1) - max($x0, $sx0)}]
        if {$overlap <= 0} {
          continue
        }
        if {$layer eq "M6"} {
          set gap [expr {max($y0 - $sy1, $sy0 - $y1)}]
          if {$kind eq "signal" && $gap > 0 && $gap <= $dbu} {
            dict incr near "$name signal" $overlap
          } elseif {$kind eq "supply" && $gap > 0 && $gap <= 2 * $dbu} {
            dict incr near "$name supply" $overlap
            if {![dict exists $near "$name gap"] || $gap < [dict get $near "$name gap"]} {
              dict set near "$name gap" $gap
            }
          }
        } elseif {$kind eq "signal" && $y0 <= $sy1 && $y1 >= $sy0} {
          dict incr near "$name $layer"
        }
      }
    }
  }
}
foreach name $::env(WIRE_NETS) {
  lassign [dict get $totals $name] layers vias
  set text [lmap layer [lsort [dict keys $layers]] {format "%s %.1f" $layer [um [dict get $layers $layer]]}]
  set value {{key} {expr {[dict exists $::near $key] ? [dict get $::near $key] : 0}}}
  puts $report [format "%-28s %s, %d vias; signal M6 %.1f, supply M6 %.1f (gap %s), M5 %d, M7 %d" $name [join $text ", "] \
    $vias [um [apply $value "$name signal"]] [um [apply $value "$name supply"]] \
    [expr {[dict exists $near "$name gap"] ? [format %.2f [um [dict get $near "$name gap"]]] : "none"}] \
    [apply $value "$name M5"] [apply $value "$name M7"]]
}
close $report
puts "clock_wire_environment: [llength $::env(WIRE_NETS)] nets written to $::env(WIRE_REPORT)"
