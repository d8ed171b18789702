# netlist and placement parasitics of a placed DEF, for power before routing
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}
read_def $::env(PLACED_DEF)
read_sdc $::env(LAYOUT_SDC)

source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)

# taps, fill and decaps have no signal pin and no Liberty view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
