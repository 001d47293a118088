# Timing ECO on the routed design

source [file dirname [info script]]/load.tcl
read_stage 9_route
set ::clock_tree_built 1
setup_timing

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage 10_eco_before

# Repair what is left, then route the touched nets again and mend the
# router's remaining violations
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::layout_dir/reports/10_eco.drc.rpt \
  -bottom_routing_layer M1 -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]

write_stage 10_eco

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_clock_arrivals 10_eco
report_stage 10_eco
