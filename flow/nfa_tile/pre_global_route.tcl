# register trees matched again on global routes
# Long clock wires come out up to 18 ps faster on global routes than on
# placement estimates, so the trees are routed once here and matched again.
source [file join [file dirname [info script]] clock_match.tcl]
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
foreach kind {trees words} {
  match_trees $kind grt {u_cfg.g_*} {estimate_parasitics -global_routing} {global_route -start_incremental} \
    {detailed_placement; global_route -end_incremental}
}
