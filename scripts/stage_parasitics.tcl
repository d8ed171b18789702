# netlist and estimated parasitics of one saved stage, for flat clock and
# timing reports before the layout is routed
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(STAGE_CLOCK_LAYER)
file mkdir $::env(STAGE_OUT)/layout $::env(STAGE_OUT)/parasitics
estimate_parasitics -placement -spef_file $::env(STAGE_OUT)/parasitics/SS.spef

# taps and fill have no signal pin and no timing view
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
write_verilog -remove_cells $physical $::env(STAGE_OUT)/layout/final.v
