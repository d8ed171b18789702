# The placer keeps every cell that is not a member out of a region, so a
# region is made only as large as its members need at the given density. It
# takes the full width of each allowed box and the height that the members'
# share needs, centred in the box. A cell already held by an earlier region
# stays there.
proc hold_region {name allowed patterns density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        lappend members $inst
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 931 "region $name: no instance matches $patterns"
  }

  set region [odb::dbRegion_create $block $name]
  set share [expr {$area / [llength $allowed]}]
  foreach box $allowed {
    lassign $box x0 y0 x1 y1
    set height [expr {$share / $density / ($x1 - $x0)}]
    if {$height > $y1 - $y0} {
      utl::error FLW 932 "region $name: [format %.0f $area] um2 of cells do not fit [format %.1f $x0] [format %.1f $y0] [format %.1f $x1] [format %.1f $y1]"
    }
    set bottom [expr {($y0 + $y1 - $height) / 2}]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round(($bottom + $height) * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 933 "region $name: [llength $members] cells, [format %.0f $area] um2"
}
