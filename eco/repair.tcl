# Timing repair of the ECO, on sign-off's timing

source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/edit.tcl
source [file dirname [info script]]/timing.tcl
read_db $::layout_dir/12_broadcast.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
setup_eco_timing $::layout_dir/12_broadcast.spef
report_eco_timing $::layout_dir/reports/13_repair_before.timing.tsv

# Repair hold to its margin and setup to its own, with the base cells
# locked, so that only the new buffers are placed
set base_status [lock_base_cells]
set nets_before [net_signatures]
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
if {[eco_worst min] < $::env(ECO_HOLD_MARGIN_SIGNOFF)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_SIGNOFF)
}
if {[eco_worst max] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
detailed_placement
check_placement -verbose
restore_base_cells $base_status
global_connect

# Route again every net whose pins changed
set rerouted [changed_nets $nets_before]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: [llength $rerouted] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::layout_dir/reports/13_repair.drc.rpt \
  -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]

write_stage 13_repair
write_verilog $::layout_dir/13_repair.v
