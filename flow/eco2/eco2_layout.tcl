# A metal-only change on a routed block: pins of spare cells move from their
# tie nets to the patch's nets, and the router wires them on the lowest
# layers while every layer from ECO_HELD_LAYER up stays as it is. Nets with
# wire there are held as fixed shapes during the route, and a held net that
# gains a pin gets a branch from one of its own pins, so that its wiring
# stays. No cell is added, removed or moved.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)
set held_level [[$tech findLayer $::env(ECO_HELD_LAYER)] getRoutingLevel]
set route_layers $::env(ECO_ROUTE_LAYERS)
file mkdir $reports

proc iterm {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 1201 "eco2_layout: no instance $instance"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    utl::error FLW 1202 "eco2_layout: no pin $pin on $instance"
  }
  return $term
}

proc wire_level {wire} {
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $itr $wire
  set level 0
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [odb::dbShape_getTechLayer $shape]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc overlaps {a b} {
  expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}
}

# every cell stays where it is
set firm {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend firm $inst
  }
}
set wiring_faults_start [check_wiring]

# what each move takes from and gives to
set losers {}
set gainers {}
set window {}
foreach move $eco_moves {
  lassign $move instance pin net_name
  set term [iterm $instance $pin]
  set old [$term getNet]
  if {$old ne "NULL" && [$old getName] ne $net_name} {
    dict set losers [$old getName] 1
  }
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    dict lappend gainers $net_name $term
  }
  lappend window {*}[center [$term getBBox]]
}
set margin [expr {10 * $dbu}]
set xs [lmap {x y} $window {set x}]
set ys [lmap {x y} $window {set y}]
set window_box [odb::Rect [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

# wire of the nets that the change touches, before it
set length_before {}
foreach move $eco_moves {
  set net [[iterm [lindex $move 0] [lindex $move 1]] getNet]
  foreach candidate [list $net [$block findNet [lindex $move 2]]] {
    if {$candidate ne "NULL" && [$candidate getWire] ne "NULL"} {
      dict set length_before [$candidate getName] [[$candidate getWire] getLength]
    }
  }
}

# hold every net with wire on the kept layers as fixed shapes
set held {}
set near {}
set shape [odb::new_dbShape]
set itr [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[wire_level $wire] < $held_level} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [overlaps $box $window_box]} {
      lappend near $net
    }
    continue
  }
  if {[dict exists $losers [$net getName]]} {
    utl::error FLW 1203 "eco2_layout: [$net getName] loses a pin but has wire on the held layers"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      lassign [odb::dbShape_getViaXY $shape] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [odb::dbShape_getBox $shape]
      odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_detach $wire
  $net setSpecial
  dict set held [$net getName] $wire
}
utl::info FLW 1204 "eco2_layout: [dict size $held] nets held on $::env(ECO_HELD_LAYER) and above, [llength $near] nets below it near the change"

global_route -start_incremental

# pin moves; a held net's new pins join a branch net that starts at the held
# net's own pin nearest to them
set branches {}
foreach move $eco_moves {
  lassign $move instance pin net_name
  set term [iterm $instance $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $term disconnect
  if {[dict exists $held $net_name]} {
    dict lappend branches $net_name $term
  } else {
    $term connect $net
  }
}

set branch_nets {}
dict for {net_name terms} $branches {
  set net [$block findNet $net_name]
  set sx 0
  set sy 0
  foreach term $terms {
    lassign [center [$term getBBox]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set sx [expr {$sx / [llength $terms]}]
  set sy [expr {$sy / [llength $terms]}]
  set tap ""
  set best 1e18
  foreach candidate [$net getITerms] {
    if {[[$candidate getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [center [$candidate getBBox]] x y
    set d [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$d < $best} {
      set best $d
      set tap $candidate
    }
  }
  if {$tap eq ""} {
    utl::error FLW 1205 "eco2_layout: held net $net_name has no pin to branch from"
  }
  set branch [odb::dbNet_create $block eco2_branch_[llength $branch_nets]]
  $tap disconnect
  $tap connect $branch
  foreach term $terms {
    $term connect $branch
  }
  # the held shapes on the tap pin go, so that the branch can land on it
  set tap_box [$tap getBBox]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[overlaps [$sbox getBox] $tap_box]} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
  lappend branch_nets [list $branch $net $tap $terms]
  utl::info FLW 1206 "eco2_layout: branch of $net_name from [[$tap getInst] getName]/[[$tap getMTerm] getName],\
    [format %.1f [expr {$best / double($dbu)}]] um from its new pins"
}

# nets that lost a pin are routed again
foreach net_name [dict keys $losers] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set routed {}
foreach move $eco_moves {
  set net [[iterm [lindex $move 0] [lindex $move 1]] getNet]
  if {$net ne "NULL"} {
    dict set routed [$net getName] $net
  }
}
foreach net_name [dict keys $losers] {
  dict set routed $net_name [$block findNet $net_name]
}
set_net_routing -layers $route_layers [concat [dict values $routed] $near]

global_route -end_incremental
detailed_route -output_drc $reports/eco2_route_drc.rpt -droute_end_iter 64 -verbose 1

# new wire of each net that the change touches: whole for a net routed anew
# or made by the change, the branch for a held net, and what was added for a
# free net that kept its wire
set wires [open $reports/wires.txt w]
puts $wires "# net, new wire in um, how it was routed"
dict for {net_name net} $routed {
  if {[string match eco2_branch_* $net_name]} continue
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  if {[dict exists $losers $net_name] || ![dict exists $length_before $net_name]} {
    set how "routed anew"
  } else {
    set length [expr {$length - [dict get $length_before $net_name]}]
    set how "added to its wire"
  }
  puts $wires [format "%s %.2f %s" $net_name [expr {$length / double($dbu)}] $how]
}
foreach entry $branch_nets {
  lassign $entry branch net
  set wire [$branch getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts $wires [format "%s %.2f branch of a held net" [$net getName] [expr {$length / double($dbu)}]]
}
close $wires

# held wiring back, and each branch joins its net
dict for {net_name wire} $held {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  odb::dbWire_attach $wire $net
}
foreach entry $branch_nets {
  lassign $entry branch net tap terms
  set wire [$branch getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 1207 "eco2_layout: [$branch getName] was not routed"
  }
  odb::dbWire_append [$net getWire] $wire
  $tap disconnect
  $tap connect $net
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
  odb::dbNet_destroy $branch
}

set wiring_faults [check_wiring]
if {$wiring_faults > $wiring_faults_start} {
  utl::error FLW 1208 "eco2_layout: $wiring_faults wiring faults after the change, $wiring_faults_start before"
}

foreach inst $firm {
  $inst setPlacementStatus PLACED
}

write_db $::env(ECO_OUT)/5_route.odb
write_def $::env(ECO_OUT)/5_route.def
write_sdc $::env(ECO_OUT)/5_route.sdc
