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

proc microns {value} {
  upvar dbu dbu
  expr {double($value) / $dbu}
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
  dict lappend domains $root [list $inst [microns $x] [microns $y]]
}

# chain k takes the clock named at position k
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
dict for {root flops} $domains {
  if {$root ni $chain_clocks} {
    utl::error FLW 912 "scan stitch: [llength $flops] flops on $root, which has no chain"
  }
}

# A chain whose scan input already feeds a hardened block runs through the
# top's flops first and then on through the block, and the block's pin is its
# anchor. Other chains take their anchor from SCAN_CHAIN_ANCHORS (chain x y).
set anchors {}
set tails {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    utl::error FLW 914 "scan stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set loads [lmap pin [[$scan_in getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  dict set tails $chain $loads
  foreach pin $loads {
    set box [[$pin getInst] getBBox]
    dict set anchors $chain [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                  [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
if {[info exists ::env(SCAN_CHAIN_ANCHORS)]} {
  foreach {chain x y} $::env(SCAN_CHAIN_ANCHORS) {
    dict set anchors $chain [list $x $y]
  }
}

set sync_pattern [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : ""}]

# A chain that runs through a hardened block can end on the domain's flop
# nearest its scan output port. The block's last scan flop is then timed to a
# flop of the top in a full period, where its way to a far port would not
# fit the port's budget.
set terminals {}
if {[info exists ::env(SCAN_CHAIN_TERMINAL)] && $::env(SCAN_CHAIN_TERMINAL)} {
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    if {[llength [dict get $tails $chain]] == 0} {
      continue
    }
    set root [lindex $chain_clocks $chain]
    set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set port_x [microns [$port_box xMin]]
    set port_y [microns [$port_box yMin]]
    set best -1
    set best_distance 0
    set index 0
    foreach flop [dict get $domains $root] {
      lassign $flop inst x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {($sync_pattern eq "" || ![string match $sync_pattern [$inst getName]]) &&
          ($best < 0 || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      utl::error FLW 918 "scan stitch: no flop on $root to end chain $chain"
    }
    dict set terminals $chain [lindex [dict get $domains $root] $best 0]
    dict set domains $root [lreplace [dict get $domains $root] $best $best]
  }
}
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

foreach root [lsort -unique $chain_clocks] {
  set chains [lsearch -all $chain_clocks $root]
  if {![dict exists $domains $root]} {
    utl::error FLW 917 "scan stitch: chains [join $chains {, }] are on $root, which clocks no flop"
  }
  set flops [lsort -real -index 1 [dict get $domains $root]]

  # Share the domain's flops equally: nearest anchor first where every chain
  # has one, so that each chain takes its share from around its anchor, else
  # in slices from west to east.
  set members {}
  set share [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  if {[llength $chains] > 1 && [llength [lmap chain $chains {expr {[dict exists $anchors $chain] ? 1 : [continue]}}]] == [llength $chains]} {
    set pairs {}
    foreach flop $flops {
      lassign $flop inst x y
      foreach chain $chains {
        lassign [dict get $anchors $chain] ax ay
        lappend pairs [list [expr {abs($x - $ax) + abs($y - $ay)}] $chain $flop]
      }
    }
    set taken {}
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance chain flop
      set inst [lindex $flop 0]
      if {[dict exists $taken $inst] || ([dict exists $members $chain] && [llength [dict get $members $chain]] >= $share)} {
        continue
      }
      dict set taken $inst 1
      dict lappend members $chain $flop
    }
  } else {
    foreach chain $chains {
      set index [lsearch $chains $chain]
      dict set members $chain [lrange $flops [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    }
  }

  foreach chain $chains {
    if {![dict exists $members $chain] || [llength [dict get $members $chain]] == 0} {
      utl::error FLW 913 "scan stitch: chain $chain has no flops"
    }
    set cells [lsort -real -index 1 [dict get $members $chain]]

    # snake through an even number of columns, so the chain starts and ends
    # on the same side
    set west [lindex $cells 0 1]
    set east [lindex $cells end 1]
    set columns [expr {max(2, 2 * round(($east - $west) / 16.0))}]
    set width [expr {max(1e-3, ($east - $west) / $columns)}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
      set stack {}
      foreach flop $cells {
        set slot [expr {min($columns - 1, int(([lindex $flop 1] - $west) / $width))}]
        if {$slot == $column} {
          lappend stack $flop
        }
      }
      set stack [lsort -real -index 2 $stack]
      if {$column % 2} {
        set stack [lreverse $stack]
      }
      lappend ordered {*}$stack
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
    set head [$scan_in getNet]
    set tail [dict get $tails $chain]
    foreach pin $tail {
      $pin disconnect
    }

    set previous $head
    foreach flop $ordered {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        utl::error FLW 915 "scan stitch: [$flop getName] is already on a chain"
      }
      $si connect $previous
      set previous [output_net $block $flop QN]
    }

    if {[llength $tail] > 0} {
      # on into the hardened block, whose last chain already drives scan_out
      foreach pin $tail {
        $pin connect $previous
      }
      if {[dict exists $terminals $chain]} {
        set terminal [dict get $terminals $chain]
        set out_net [$scan_out getNet]
        set block_out [lindex [lmap pin [$out_net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        $block_out disconnect
        set into_terminal [odb::dbNet_create $block "scan_terminal_in_$chain"]
        $block_out connect $into_terminal
        [$terminal findITerm SI] connect $into_terminal
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect [output_net $block $terminal QN]
        [$buffer findITerm Y] connect $out_net
      }
    } else {
      # the RTL ties the scan output low, through a buffer or from a tie cell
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
    }

    set through [join [lmap pin $tail {expr {"[[$pin getInst] getName]/[[$pin getMTerm] getName]"}}] " "]
    set end [expr {[dict exists $terminals $chain] ? " end [[dict get $terminals $chain] getName]" : ""}]
    puts $report "chain $chain clock $root flops [llength $ordered] first [[lindex $ordered 0] getName]\
      last [[lindex $ordered end] getName][expr {$through ne "" ? " then $through" : ""}]$end"
    foreach flop $ordered {
      puts $report "  [$flop getName]"
    }
    utl::info FLW 916 "scan stitch: chain $chain on $root, [llength $ordered] flops[expr {$through ne "" ? ", then $through" : ""}]"
  }
}
close $report

# new cells join the supply nets
global_connect
