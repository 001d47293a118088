# Global routing

source [file dirname [info script]]/load.tcl
read_stage 7_cts
set ::clock_tree_built 1
setup_timing

# Route with a margin on each layer: the platform's on M2 and M3, less above,
# where over the SRAMs the pin edges' gcells overflowed by a track at 0.25.
# Without -allow_congestion the route stops where edges lack real tracks.
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::layout_dir/reports/8_groute.congestion.rpt -verbose

# Repair timing on the routes and route the changed nets again
estimate_parasitics -global_routing
report_stage 8_groute_before_repair
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
run_hook POST_REPAIR_SETUP_TCL
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_arrivals 8_groute
report_stage 8_groute
write_guides $::layout_dir/8_groute.guide
write_stage 8_groute
