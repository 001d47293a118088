# Detailed routing

source [file dirname [info script]]/load.tcl
read_stage 8_groute
set ::clock_tree_built 1
setup_timing

# Route in detail only from a global route without overflow (it stops
# where edges lack real tracks) and with timing nearly met, since the router
# spends hours on a design that is still moving
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route
estimate_parasitics -global_routing
set period [sta::time_sta_ui [[get_clocks clk] period]]
set worst [worst_slack -max -scene func_slow]
if {$worst < -$::env(ROUTE_WNS_SHARE) * $period} {
  error [format "route: WNS %.1f ps at the slow corner is beyond %.0f%% of the period" $worst [expr {100 * $::env(ROUTE_WNS_SHARE)}]]
}

detailed_route -output_drc $::layout_dir/reports/9_route.drc.rpt \
  -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]

# Save the routed design before extraction, which drops the router's patches
write_stage 9_route

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_clock_arrivals 9_route
report_stage 9_route
