# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chain_count $::env(SCAN_CHAINS)

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "stitch: $total scan flops for $chain_count chains"
}

# Cut the flops into horizontal bands of equal count, one a chain. Each
# chain runs east along the lower half of its band and back west along the
# upper half, so that both of its ends lie near the west edge's scan pins.
proc split_even {items parts} {
  set pieces {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    lappend pieces [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $pieces
}
proc serpentine {flops eastward} {
  set column_width 3000
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
  }
  set order [lsort -integer [dict keys $columns]]
  if {!$eastward} {
    set order [lreverse $order]
  }
  set path {}
  set upward 1
  foreach column $order {
    set sorted [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend path {*}$sorted
    set upward [expr {!$upward}]
  }
  return $path
}
set ordered {}
foreach band [split_even [lsort -integer -index 2 $flops] $chain_count] {
  lassign [split_even [lsort -integer -index 2 $band] 2] lower upper
  set path [concat [serpentine $lower 1] [serpentine $upper 0]]
  lappend ordered [lmap flop $path { lindex $flop 0 }]
}

# Hand the chains to the scan pins in order of height on the west edge
proc pin_height {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [$box yMin]
    }
  }
  error "stitch: $name is not placed"
}
set pins {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend pins [list $index [pin_height "scan_in\[$index\]"]]
}
set pins [lsort -integer -index 1 $pins]

# Avoid ending a chain on the first stage of a synchronizer
proc is_sync_first {inst} {
  regexp -nocase {sync[^.]*(_0|\[0\]|_first|stage1)} [$inst getName]
}

# Remove the cells that drove a net which has lost its last load, such as
# the ties and buffers that held scan_out low before stitching
proc remove_dead {net} {
  if {[$net getBTermCount] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead $input
    }
  }
}

# Wire each chain: scan_in to the first SI, each QN to the next SI, and the
# last QN through a buffer to scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lengths {}
foreach chain $ordered pin $pins {
  set index [lindex $pin 0]
  if {[is_sync_first [lindex $chain end]]} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
      $qn connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_dead $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_net\[$index\]"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $chain]
}
global_connect
puts "stitch: $total scan flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
