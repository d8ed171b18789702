# matching the register trees
# The trees below the unit gates, the class, restore, request and read gates
# and the two register buffers are grown apart from the configuration tree.
# Each of them, then each leaf and each word gate of the configuration tree,
# gets delay buffers at its top, one a round, while its latest register is a
# buffer's delay or more ahead of the latest configuration word, and on the
# routed tile of the tile's latest register. Gates take
# the delay at their output and buffers at their input, so that it never
# comes ahead of a gate and always drives a light load.

proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set found [concat $found [registers_below [[$inst findITerm Y] getNet]]]
    } elseif {([string match {u_cfg.g_*.u_word_gate.u_icg} [$inst getName]] || [string match config_word_gate_* [$inst getName]])} {
      set found [concat $found [registers_below [[$inst findITerm GCLK] getNet]]]
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      lappend found $iterm
    }
  }
  return $found
}

proc match_tops {kind} {
  set tops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set gate [string match ICG* [[$inst getMaster] getName]]
    set word [expr {[string match {u_cfg.g_*.u_word_gate.u_icg} $name] || [string match config_word_gate_* $name]}]
    if {$kind eq "trees"} {
      if {$gate && !$word && $name ni {u_cfg.u_config_gate.u_icg u_root_gate.u_icg}} {
        lappend tops [$inst findITerm GCLK]
      } elseif {$name in {work_flop_clock ungated_flop_clock} || [string match config_clock_0_* $name]} {
        lappend tops [$inst findITerm A]
      }
    } elseif {$word} {
      lappend tops [$inst findITerm CLK]
    }
  }
  return $tops
}

# rounds of delay buffers against the latest register that matches pattern,
# timed after estimate; before and after enclose each round's insertions
proc match_trees {kind stage pattern estimate before after} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TILE_DELAY_BUFFER)]
  set step $::env(TILE_MATCH_STEP)
  set tops [match_tops $kind]
  set added 0
  set target {}
  for {set round 0} {$round < $::env(TILE_MATCH_ROUNDS)} {incr round} {
    eval $estimate
    array unset arrival
    set latest_register 0
    foreach pin [get_pins -hierarchical */CLK] {
      set inst [get_property $pin instance]
      if {[regexp {^(DFF|SDF)} [get_property [get_property $inst liberty_cell] name]]} {
        set name [get_full_name $inst]
        set arrival($name) [get_property $pin arrival_max_rise]
        if {[string match $pattern $name]} {
          set latest_register [expr {max($latest_register, $arrival($name))}]
        }
      }
    }

    # the target stays that of the first round, so that it cannot creep up
    # where a delay buffer adds more than the step
    if {$target eq {}} {
      set target $latest_register
    }
    set late {}
    foreach top $tops {
      if {[$top isOutputSignal]} {
        set from [$top getNet]
      } elseif {[[$top getMTerm] getName] eq "CLK"} {
        set from [[[$top getInst] findITerm GCLK] getNet]
      } else {
        set from [[[$top getInst] findITerm Y] getNet]
      }
      set registers [registers_below $from]
      if {$registers eq {}} {
        continue
      }
      set latest [tcl::mathfunc::max {*}[lmap iterm $registers { set arrival([string map {\\ {}} [[$iterm getInst] getName]]) }]]
      if {$latest <= $target - $step} {
        lappend late $top
      }
    }
    if {$late eq {}} {
      break
    }
    eval $before
    set ::match_cells {}
    set ::match_nets {}
    foreach top $late {
      set net [$top getNet]
      set name "clock_match_${stage}_${kind}_$added"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_output"]
      $output setSigType CLOCK
      if {[$top isOutputSignal]} {
        set moved [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      } else {
        set moved [list $top]
      }
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation {*}[[$top getInst] getLocation]
      $buffer setPlacementStatus PLACED
      lappend ::match_cells $buffer
      lappend ::match_nets $net $output
      incr added
    }
    global_connect
    eval $after
  }
  puts "tile clock: $stage, $added delay buffers on $kind in $round rounds, latest register at [format %.1f $latest_register] ps against [format %.1f $target] ps"
}
