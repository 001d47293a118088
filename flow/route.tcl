# Detailed routing

source [file dirname [info script]]/load.tcl
read_stage 8_groute
set ::clock_tree_built 1
setup_timing

# Route in detail only where no global route edge lacks real tracks, and
# with timing nearly met, since the router spends hours on a design that is
# still moving. Without -allow_congestion the global route stops with an
# error on an edge short of real tracks. Edges over the derated capacity of
# the layer adjustments alone still have free tracks, and pass.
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

write_stage 9_route
