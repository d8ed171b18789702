# The platform's clock wire is an average over the lower layers, while the
# tree is routed on M4 to M6, so the tree is sized for M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc sinks {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] left bottom
    set x [expr {$x + $left}]
    set y [expr {$y + $bottom}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# groups of a word's flops, joined closest first while their span stays
# within the limit
proc location_groups {iterms limit} {
  set groups [lmap iterm $iterms { list $iterm }]
  while {1} {
    set best {}
    for {set i 0} {$i < [llength $groups]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        set size [span [concat [lindex $groups $i] [lindex $groups $j]]]
        if {$size <= $limit && ($best eq {} || $size < [lindex $best 0])} {
          set best [list $size $i $j]
        }
      }
    }
    if {$best eq {}} {
      return $groups
    }
    lassign $best size i j
    set joined [concat [lindex $groups $i] [lindex $groups $j]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $joined]
  }
}

# halves along the longer side until each part has at most limit members
proc split_by_location {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
  set half [expr {[llength $ordered] / 2}]
  set low [lmap pair [lrange $ordered 0 [expr {$half - 1}]] { lindex $pair 0 }]
  set high [lmap pair [lrange $ordered $half end] { lindex $pair 0 }]
  return [concat [split_by_location $low $limit] [split_by_location $high $limit]]
}

# a buffer between a net and some of its loads, at their centre
proc buffer_loads {net iterms master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_output"]
  $output setSigType CLOCK
  move_loads $iterms $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_at $buffer [center $iterms]
  return $buffer
}

# a buffer for each part of a net's loads
proc buffer_level {net master limit prefix} {
  set created {}
  foreach part [split_by_location [sinks $net] $limit] {
    lappend created [buffer_loads $net $part $master "${prefix}_[llength $created]"]
  }
  return $created
}

# word gates copied by location
# Each word's flops lie in two or three groups beside the logic that reads
# them, about 60 um apart. A copy of the word gate drives each group with no
# buffer between, and every copy stays behind the configuration gate.
set word_master [$db findMaster $::env(TILE_WORD_GATE)]
set group_span [expr {int($::env(TILE_WORD_GROUP_SPAN) * $dbu)}]
set word_gates 0
set copies 0
foreach gate [$block getInsts] {
  set name [$gate getName]
  if {![string match {u_cfg.g_*.u_word_gate.u_icg} $name]} {
    continue
  }
  incr word_gates
  $gate swapMaster $word_master
  set output [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach group [location_groups [sinks $output] $group_span] {
    set groups [concat $groups [split_by_location $group $::env(TILE_WORD_GROUP_SIZE)]]
  }
  set groups [lsort -decreasing -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} $groups]
  place_at $gate [center [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    incr copies
    set copy [odb::dbInst_create $block $word_master "config_word_gate_$copies"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "config_word_gate_${copies}_output"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    move_loads $group $net
    place_at $copy [center $group]
  }
}
puts "tile clock: $word_gates word gates and $copies copies"

# the read gate sits among the word gates
set read_gate [$block findInst u_cfg.u_read_gate.u_icg]
$read_gate swapMaster [$db findMaster $::env(TILE_UNIT_GATE)]
place_at $read_gate [center [sinks [[$read_gate findITerm GCLK] getNet]]]
# configuration tree
# Own buffer levels from the configuration gate to the word gates, from the
# leaves up, each buffer at the centre of its part.
set config_gate [$block findInst u_cfg.u_config_gate.u_icg]
$config_gate swapMaster [$db findMaster $::env(TILE_TOP_GATE)]
set config_net [[$config_gate findITerm GCLK] getNet]
set level 0
foreach step $::env(TILE_CONFIG_LEVELS) {
  lassign [split $step :] master fanout
  set created [buffer_level $config_net [$db findMaster $master] $fanout config_clock_$level]
  puts "tile clock: [llength $created] $master below the configuration gate"
  incr level
}

# the read gate and its tree take the clock from the top of that tree
set config_top [lindex $created 0]
set read_gate [$block findInst u_cfg.u_read_gate.u_icg]
set read_clock [$read_gate findITerm CLK]
$read_clock disconnect
$read_clock connect [[$config_top findITerm Y] getNet]

# gates at the centre of the registers
# The gates above the register trees stand together at the centre, so that
# the pin reaches them over one short wire and every tree starts from there.
set xs 0
set ys 0
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
    incr count
  }
}
set middle [list [expr {$xs / $count}] [expr {$ys / $count}]]
set unit_master [$db findMaster $::env(TILE_UNIT_GATE)]
set buffer_master [$db findMaster $::env(TILE_FLOP_BUFFER)]
place_at $config_gate $middle

# working logic
# The root gate drives the unit gates of spread registers with no buffer
# between. Unit gates whose registers lie together away from the centre are
# placed among them and share one buffer from the root gate.
set root_gate [$block findInst u_root_gate.u_icg]
$root_gate swapMaster [$db findMaster $::env(TILE_TOP_GATE)]
place_at $root_gate $middle
set work_net [[$root_gate findITerm GCLK] getNet]
set work_flops {}
set far_gates {}
set near_limit [expr {$::env(TILE_NEAR_SPAN) * $dbu}]
foreach iterm [sinks $work_net] {
  set inst [$iterm getInst]
  if {![is_gate $inst]} {
    lappend work_flops $iterm
    continue
  }
  $inst swapMaster $unit_master
  set loads [sinks [[$inst findITerm GCLK] getNet]]
  lassign [center $loads] x y
  if {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1]) > $near_limit && [span $loads] < 2 * $near_limit} {
    place_at $inst [list $x $y]
    lappend far_gates $iterm
  } else {
    place_at $inst $middle
  }
}
buffer_loads $work_net $work_flops $buffer_master work_flop_clock
if {$far_gates ne {}} {
  buffer_loads $work_net $far_gates [$db findMaster $::env(TILE_FAR_BUFFER)] work_far_clock
}

# ungated registers behind a buffer of their own, the other gates on the pin
set clock_net [$block findNet core_clk]
set free_flops {}
foreach iterm [sinks $clock_net] {
  set inst [$iterm getInst]
  if {![is_gate $inst]} {
    lappend free_flops $iterm
  } elseif {$inst ne $config_gate && $inst ne $root_gate} {
    $inst swapMaster $unit_master
    place_at $inst $middle
  }
}
buffer_loads $clock_net $free_flops $buffer_master ungated_flop_clock

global_connect
detailed_placement

# trees on the nets at registers only
# The levels above them are placed here. Listed nets get trees of their own
# and are matched after the tree.
set tree_nets {work_flop_clock_output ungated_flop_clock_output}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && $inst ne $config_gate && $inst ne $root_gate && !([string match {u_cfg.g_*.u_word_gate.u_icg} [$inst getName]] || [string match config_word_gate_* [$inst getName]])} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "tile clock: trees on [llength $tree_nets] nets"

# The register trees are built of SLVT buffers as the placed levels are,
# while every other step keeps SLVT out: the bar is lifted for the tree
# builder's cells alone and set again after the tree.
set clock_cells [get_lib_cells $::env(CTS_BUF_LIST)]
unset_dont_use $clock_cells
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
