# ASAP7's scan flop SDFH has only QN, like the DFFHQN that synthesis maps to,
# so every flop is swapped one for one. scan_replace is not used because it
# stops on this platform.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 901 "scan swap: no net on port scan_en"
}
set scan_enable [$enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|ASYNC|SDF)} $cell]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
    utl::error FLW 902 "scan swap: [$inst getName] is a $cell, which has no scan twin here"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "scan swap: SDFHx${drive}_ASAP7_75t_$vt is not loaded"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 904 "scan swap: $swapped flops now SDFH"
