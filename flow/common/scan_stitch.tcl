# Chains are stitched from the first global placement, so a placement without
# timing is run here when the floorplan already fixed every pin and the flow
# skipped its own.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }

    # back through clock gates and buffers
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 911 "scan stitch: no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# chain k takes the clock named at position k
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
dict for {root flops} $domains {
  if {$root ni $chain_clocks} {
    utl::error FLW 912 "scan stitch: [llength $flops] flops on $root, which has no chain"
  }
}

set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : ""}]
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

foreach root [lsort -unique $chain_clocks] {
  set chains [lsearch -all $chain_clocks $root]
  set flops [lsort -real -index 1 [dict get $domains $root]]
  set share [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]

  foreach chain $chains {
    set index [lsearch $chains $chain]
    set members [lrange $flops [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    if {[llength $members] == 0} {
      utl::error FLW 913 "scan stitch: chain $chain has no flops"
    }

    # snake through an even number of columns, so the chain starts and ends
    # at the south edge where the scan pins are
    set west [lindex $members 0 1]
    set east [lindex $members end 1]
    set columns [expr {max(2, 2 * round(($east - $west) / 16.0))}]
    set width [expr {max(1e-3, ($east - $west) / $columns)}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
      set cells {}
      foreach flop $members {
        set slot [expr {min($columns - 1, int(([lindex $flop 1] - $west) / $width))}]
        if {$slot == $column} {
          lappend cells $flop
        }
      }
      set cells [lsort -real -index 2 $cells]
      if {$column % 2} {
        set cells [lreverse $cells]
      }
      lappend ordered {*}$cells
    }
    set ordered [lmap flop $ordered {lindex $flop 0}]

    # a synchronizer's first stage never ends a chain
    set last [expr {[llength $ordered] - 1}]
    if {$sync_pattern ne ""} {
      while {$last > 0 && [string match $sync_pattern [[lindex $ordered $last] getName]]} {
        incr last -1
      }
      set ordered [concat [lrange $ordered 0 $last-1] [lrange $ordered $last+1 end] [list [lindex $ordered $last]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 914 "scan stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
    }

    set previous [$scan_in getNet]
    foreach flop $ordered {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        utl::error FLW 915 "scan stitch: [$flop getName] is already on a chain"
      }
      $si connect $previous
      set previous [output_net $block $flop QN]
    }

    # the RTL ties each scan output low, through a buffer or straight from a tie cell
    set out_net [$scan_out getNet]
    set driver ""
    foreach pin [$out_net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $previous
    } else {
      if {$driver ne ""} {
        foreach pin [$driver getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] eq $out_net} {
            $pin disconnect
          }
        }
      }
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
    }

    puts $report "chain $chain clock $root flops [llength $ordered] first [[lindex $ordered 0] getName] last [[lindex $ordered end] getName]"
    foreach flop $ordered {
      puts $report "  [$flop getName]"
    }
    utl::info FLW 916 "scan stitch: chain $chain on $root, [llength $ordered] flops"
  }
}
close $report
