# Timing repair of the grade's routed layout, on sign-off's timing

source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/../eco/edit.tcl
source [file dirname [info script]]/../eco/timing.tcl
source $::env(HOLD_REPAIR_TCL)
read_db $::layout_dir/10_eco.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
setup_eco_timing $::layout_dir/10_eco.spef
report_eco_timing $::layout_dir/reports/11_repair_before.timing.tsv

# Repair hold to its margin at every corner and setup to its own, with the
# routed cells locked, so that only the new buffers are placed
set routed_status [lock_base_cells]
set nets_before [net_signatures]
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
if {[eco_worst min] < $::env(GRADE_HOLD_MARGIN)} {
  repair_hold_to $::env(GRADE_HOLD_MARGIN)
}
if {[eco_worst max] < $::env(SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  run_hook POST_REPAIR_SETUP_TCL
}
detailed_placement
check_placement -verbose
restore_base_cells $routed_status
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
detailed_route -output_drc $::layout_dir/reports/11_repair.drc.rpt \
  -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]

write_stage 11_repair
write_verilog $::layout_dir/11_repair.v
