set platform $::env(FLOW_HOME)/platforms/asap7
set net $::env(IR_NET)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)

# The analysis adds the power of every cell that has a Liberty view, at
# default activity, to the loads given here. Only a Liberty that no instance
# uses is read, for the command units in which the platform's wire values
# are written.
read_liberty $::env(IR_UNITS_LIBERTY)
foreach cell [get_lib_cells *] {
  if {[[ord::get_db] findMaster [get_name $cell]] ne "NULL"} {
    error "the units Liberty has the layout's cell [get_name $cell]"
  }
}

# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the values of the kit's extraction rules.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0

# loads
set loads [dict create]
set handle [open $::env(IR_LOADS)]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name power
  dict set loads $name $power
}
close $handle

set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $loads $name]} {
    set power [dict get $loads $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
    dict unset loads $name
  }
}
if {[dict size $loads] > 0} {
  error "[dict size $loads] loads name no instance of the layout, as [lrange [dict keys $loads] 0 4]"
}
puts [format "ir_loads: %.6e W on the instances of %s" $total $net]

# sources
# The top is fed at its bump points. The tile is fed over the whole of its
# supply pins, where the top's straps hold it, so its drop starts there.
if {$::env(IR_SOURCES) ne ""} {
  analyze_power_grid -net $net -vsrc $::env(IR_SOURCES) -voltage_file $::env(IR_OUT).voltage.csv
} else {
  analyze_power_grid -net $net -fed_at_ports -voltage_file $::env(IR_OUT).voltage.csv
}
