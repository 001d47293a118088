# Broadcast codebook load and spare cells, on the release 1.0 layout

source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/edit.tcl
read_db $::env(ECO_BASE_DB)
read_libraries
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Keep the base cells where they are
set base_status [lock_base_cells]
puts "broadcast: [dict size $base_status] base cells locked"

# Start the incremental route before any edit, so that the router tracks
# every net that the edits touch
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Find the receive buffer's match registers
set match_flops [lsort -dictionary [find_insts {^u_chain_rx\.entry_match\[[0-9]+\]}]]
if {[llength $match_flops] != 8} {
  error "broadcast: expected 8 match registers in the receive buffer, found [llength $match_flops]"
}

# Find the target compare: the net nearest each match register whose whole
# fan-in is the strap and four bits of one register bus
set compare_nets {}
set target_bus ""
foreach flop $match_flops {
  set found [nearest_net_with_support [[$flop findITerm D] getNet] is_target_compare]
  if {$found eq ""} {
    error "broadcast: no target compare in the fan-in of [$flop getName]"
  }
  lassign $found net bus
  if {$target_bus ne "" && $bus ne $target_bus} {
    error "broadcast: the match registers compare different buses, $target_bus and $bus"
  }
  set target_bus $bus
  dict set compare_nets [$net getName] $net
}
puts "broadcast: target compare on [join [dict keys $compare_nets] {, }], from $target_bus\[7:4\] and inst_id"

# The header's bit 8 is the same register bus's bit 8
set bit8_flop [find_insts_by_prefix "$target_bus\[8\]"]
if {[llength $bit8_flop] != 1} {
  error "broadcast: expected one register for $target_bus\[8\], found [llength $bit8_flop]"
}
set bit8_output [register_output $bit8_flop]
puts "broadcast: header bit 8 from [$bit8_flop getName]/[[$bit8_output getMTerm] getName]"

# OR bit 8 into the compare, ahead of every match register's write mux.
# The kit's scan flops have only an inverted output, which gets an inverter.
set touched {}
set bit8_net [$bit8_output getNet]
lappend touched $bit8_net
set bit8_true $bit8_net
if {[[$bit8_output getMTerm] getName] eq "QN"} {
  set location [$bit8_flop getLocation]
  set bit8_true [add_gate INVx1_ASAP7_75t_L eco_broadcast_bit8_inv [list A $bit8_net] Y eco_broadcast_bit8 \
    [lindex $location 0] [lindex $location 1]]
}
set index 0
foreach {name compare} $compare_nets {
  set loads [net_loads $compare]
  set driver [net_driver $compare]
  set location [[$driver getInst] getLocation]
  set match [add_gate OR2x2_ASAP7_75t_L eco_broadcast_match_or$index [list A $compare B $bit8_true] Y \
    eco_broadcast_match$index [lindex $location 0] [lindex $location 1]]
  foreach load $loads {
    $load disconnect
    $load connect $match
  }
  puts "broadcast: [llength $loads] loads of $name moved to [$match getName]"
  lappend touched $compare
  incr index
}

# Spare gates in groups on a grid over the standard-cell area
set spare_count [place_spare_groups $::env(SPARE_PITCH) $::env(SPARE_GROUP) $::env(SPARE_TIE_LOADS)]
puts "broadcast: $spare_count spare cells"

# Legalize the new cells around the locked base, join their supplies and
# route what changed
detailed_placement
check_placement -verbose
restore_base_cells $base_status
report_spare_reach $::env(SPARE_PITCH)
global_connect
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::layout_dir/reports/12_broadcast.drc.rpt \
  -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]

write_stage 12_broadcast
write_verilog $::layout_dir/12_broadcast.v
