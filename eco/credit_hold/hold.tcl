# Credit hold on a delivered layout

source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/../edit.tcl
read_db $::env(HOLD_BASE_DB)
read_libraries
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $::layout_dir/reports

# Keep the delivered cells where they are
set base_status [lock_base_cells]
set nets_before [net_signatures]
puts "hold: [dict size $base_status] base cells locked"

# Start the incremental route before any edit, so that the router tracks
# every net that the edits touch
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Returns the one instance whose plain name is a register of the RTL
proc find_register {name} {
  set found [find_insts "^[string map {. \\. [ \\[ ] \\] $ \\$} $name](\\$|$)"]
  if {[llength $found] != 1} {
    error "hold: expected one register $name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Returns a net by its name in the written netlist
proc find_net_written {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "hold: no net $name in the database"
}

# Find the nets that carry credit_send, from the logic itself
write_verilog $::layout_dir/reports/10_eco.base.v
set roots_file $::layout_dir/reports/10_eco.credit_send.tsv
exec python3 [file dirname [info script]]/credit_send.py --netlist $::layout_dir/reports/10_eco.base.v \
  --lib {*}$::env(SLOW_LIB_FILES) --output $roots_file >@ stdout 2>@ stderr
set roots {}
set handle [open $roots_file]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] net_name polarity driver loads
  lappend roots [find_net_written $net_name] $polarity
}
close $handle

# The hold counter sits by the first root's driver, on the clock and scan
# enable nets of the nearest scan flop of pqs_chain, whose clock no gate
# stops
set anchor [[net_driver [lindex $roots 0]] getInst]
lassign [$anchor getLocation] anchor_x anchor_y
set nearest ""
set nearest_distance ""
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set scan_flops [plain_name $inst] $inst
  if {![string match u_chain.* [plain_name $inst]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
set clock_net [[$nearest findITerm CLK] getNet]
set enable_net [[$nearest findITerm SE] getNet]
puts "hold: counter by [plain_name $anchor], clocked as [plain_name $nearest]"

# Its four flops join four of the shortest chains, one each, ahead of each
# chain's flop nearest the counter, so that the chains stay within one flop
# of each other
set chains_file $::layout_dir/reports/10_eco.chains.json
set slots_file $::layout_dir/reports/10_eco.scan_slots.tsv
exec python3 [file dirname [info script]]/../../scripts/scan_chains.py $::layout_dir/reports/10_eco.base.v \
  --json $chains_file >@ stdout 2>@ stderr
exec python3 [file dirname [info script]]/scan_slots.py --chains $chains_file --output $slots_file >@ stdout 2>@ stderr
set chain_best {}
set handle [open $slots_file]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] name chain
  if {![dict exists $scan_flops $name]} {
    error "hold: chain flop $name is not in the database"
  }
  set inst [dict get $scan_flops $name]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {![dict exists $chain_best $chain] || $distance < [lindex [dict get $chain_best $chain] 1]} {
    dict set chain_best $chain [list $inst $distance]
  }
}
close $handle
set ranked [lsort -integer -index 1 [dict values $chain_best]]
if {[llength $ranked] < 4} {
  error "hold: only [llength $ranked] chains can take a flop, 4 needed"
}
set scan_nexts [lmap entry [lrange $ranked 0 3] { lindex $entry 0 }]

# The counter's flops, named as synthesis names the RTL's registers
set flop_master [$db findMaster [[$nearest getMaster] getName]]
set reset_local [find_register u_chain.reset_local]
set not_reset [[$reset_local findITerm QN] getNet]
set flops {}
set counts {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [odb::dbInst_create $block $flop_master "u_chain.hold_count\\\[$bit\\\]\$_DFFE_PP_"]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net
  set count_net [odb::dbNet_create $block "eco_hold_count_n${bit}_net"]
  [$flop findITerm QN] connect $count_net
  $flop setOrient R0
  $flop setLocation $anchor_x $anchor_y
  $flop setPlacementStatus PLACED
  lappend flops $flop
  lappend counts $count_net
}
lassign $counts count_n0 count_n1 count_n2 count_n3

# Stitch each ahead of its chain's flop: the old SI net to the new flop,
# its QN to the old flop's SI
foreach flop $flops count_net $counts scan_next $scan_nexts {
  set scan_previous [[$scan_next findITerm SI] getNet]
  [$flop findITerm SI] connect $scan_previous
  [$scan_next findITerm SI] disconnect
  [$scan_next findITerm SI] connect $count_net
  puts "hold: [plain_name $flop] on a chain ahead of [plain_name $scan_next]"
}

# Next state: count up from 0 after reset and stop at 15. The flops give
# their inverted outputs, so each count bit is first inverted back.
set x $anchor_x
set y $anchor_y
set count0 [add_gate INVx1_ASAP7_75t_R eco_hold_inv0 [list A $count_n0] Y eco_hold_count0_net $x $y]
set count1 [add_gate INVx1_ASAP7_75t_R eco_hold_inv1 [list A $count_n1] Y eco_hold_count1_net $x $y]
set count2 [add_gate INVx1_ASAP7_75t_R eco_hold_inv2 [list A $count_n2] Y eco_hold_count2_net $x $y]
set count3 [add_gate INVx1_ASAP7_75t_R eco_hold_inv3 [list A $count_n3] Y eco_hold_count3_net $x $y]
set carry1 [add_gate NOR2x1_ASAP7_75t_R eco_hold_carry1 [list A $count_n0 B $count_n1] Y eco_hold_carry1_net $x $y]
set carry1_n [add_gate OR2x2_ASAP7_75t_R eco_hold_carry1_n [list A $count_n0 B $count_n1] Y eco_hold_carry1_n_net $x $y]
set carry2 [add_gate NOR3x1_ASAP7_75t_R eco_hold_carry2 [list A $count_n0 B $count_n1 C $count_n2] Y \
  eco_hold_carry2_net $x $y]
set carry2_n [add_gate OR3x1_ASAP7_75t_R eco_hold_carry2_n [list A $count_n0 B $count_n1 C $count_n2] Y \
  eco_hold_carry2_n_net $x $y]
set sum1 [add_gate AO22x1_ASAP7_75t_R eco_hold_sum1 [list A1 $count1 A2 $count_n0 B1 $count_n1 B2 $count0] Y \
  eco_hold_sum1_net $x $y]
set sum2 [add_gate AO22x1_ASAP7_75t_R eco_hold_sum2 [list A1 $count2 A2 $carry1_n B1 $count_n2 B2 $carry1] Y \
  eco_hold_sum2_net $x $y]
set sum3 [add_gate AO22x1_ASAP7_75t_R eco_hold_sum3 [list A1 $count3 A2 $carry2_n B1 $count_n3 B2 $carry2] Y \
  eco_hold_sum3_net $x $y]
set done [add_gate AND4x1_ASAP7_75t_R eco_hold_done [list A $count0 B $count1 C $count2 D $count3] Y \
  eco_hold_done_net $x $y]
set index 0
foreach sum [list $count_n0 $sum1 $sum2 $sum3] flop $flops {
  set next [add_gate OA21x2_ASAP7_75t_R eco_hold_next$index [list A1 $sum A2 $done B $not_reset] Y \
    eco_hold_next${index}_net $x $y]
  [$flop findITerm D] connect $next
  incr index
}

# Gate every root of credit_send with the counter's end, ahead of all its
# loads
set done_n ""
set index 0
foreach {root polarity} $roots {
  set loads [net_loads $root]
  lassign [[[net_driver $root] getInst] getLocation] gate_x gate_y
  if {$polarity eq "true"} {
    set gated [add_gate AND2x2_ASAP7_75t_R eco_hold_gate$index [list A $root B $done] Y eco_hold_send${index}_net \
      $gate_x $gate_y]
  } else {
    if {$done_n eq ""} {
      set done_n [add_gate INVx1_ASAP7_75t_R eco_hold_done_inv [list A $done] Y eco_hold_done_n_net $x $y]
    }
    set gated [add_gate OR2x2_ASAP7_75t_R eco_hold_gate$index [list A $root B $done_n] Y eco_hold_send${index}_net \
      $gate_x $gate_y]
  }
  foreach load $loads {
    $load disconnect
    $load connect $gated
  }
  puts "hold: [llength $loads] loads of [$root getName] ($polarity) moved behind eco_hold_gate$index"
  incr index
}

# Legalize the new cells around the locked base, join their supplies and
# route what changed
detailed_placement
check_placement -verbose
restore_base_cells $base_status
global_connect
set rerouted [changed_nets $nets_before]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold: [llength $rerouted] nets to route"
global_route -end_incremental
detailed_route -output_drc $::layout_dir/reports/10_eco.drc.rpt \
  -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]

write_stage 10_eco
write_verilog $::layout_dir/10_eco.v
