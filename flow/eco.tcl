# Timing ECO on the routed design

source [file dirname [info script]]/load.tcl
read_stage 9_route
set ::clock_tree_built 1
setup_timing

# Time the routed wires as sign-off extracts them
read_spef $::layout_dir/9_route.spef
report_clock_arrivals 10_eco_before
report_stage 10_eco_before

# Repair what is left, then route the touched nets again. Hold keeps a
# smaller margin here, since each buffer on the routed design costs a
# reroute, and a design that meets both margins is left as it is.
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set setup_worst [tcl::mathfunc::min {*}[lmap scene [get_scenes] { worst_slack -max -scene [$scene name] }]]
set hold_worst [tcl::mathfunc::min {*}[lmap scene [get_scenes] { worst_slack -min -scene [$scene name] }]]
if {$setup_worst < $::env(SETUP_MARGIN) || $hold_worst < $::env(ECO_HOLD_MARGIN)} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  run_hook POST_REPAIR_SETUP_TCL
  detailed_placement
  global_route -end_incremental
} else {
  puts [format "eco: setup %.1f ps and hold %.1f ps meet their margins, nothing to repair" $setup_worst $hold_worst]
}

# Mend what the router left
detailed_route -output_drc $::layout_dir/reports/10_eco.drc.rpt \
  -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]

write_stage 10_eco
