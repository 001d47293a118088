# Placement of the compact derivative

source [file dirname [info script]]/../flow/load.tcl
read_stage 5_scan
setup_timing

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set margin $::env(CORE_MARGIN)
set outline [die_outline]
set width [dict get $outline width]
set height [dict get $outline height]

# Returns the registers within a few gates of some nets: those that the
# nets feed going forward, those that drive them going backward
proc is_register {inst} {
  regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]
}
proc nearby_registers {nets forward} {
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[is_register $inst]} {
          if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
            dict set found $inst 1
          }
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  dict keys $found
}

# Find the chain stages: stage 1 and the north credit register at the north
# pins, stage 3 and the south credit register at the south pins, and
# stage 2 as the registers that both feed the south ones and are fed by
# the north ones
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  if {[string match chain_in_* $name]} {
    lappend north {*}[nearby_registers [list [$bterm getNet]] $forward]
  } elseif {[string match chain_out_* $name]} {
    lappend south {*}[nearby_registers [list [$bterm getNet]] $forward]
  }
}
set north [lsort -unique $north]
set south [lsort -unique $south]
set fed_by_north [nearby_registers [lmap inst $north { [$inst findITerm QN] getNet }] 1]
set feeding_south [nearby_registers [lmap inst $south { [$inst findITerm D] getNet }] 0]
set middle {}
foreach inst $fed_by_north {
  if {$inst in $feeding_south && $inst ni $north && $inst ni $south} {
    lappend middle $inst
  }
}
puts "place: chain registers north [llength $north], middle [llength $middle], south [llength $south]"

# Guide each stage into a region under its pins: the chain's own columns,
# as deep as the stage needs at a quarter density, to leave room for the
# bus that turns there
set pin_low 1e9
set pin_high 0
foreach bterm [$block getBTerms] {
  if {[string match chain_in_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin_low [expr {min($pin_low, double([$box xMin]) / $dbu)}]
        set pin_high [expr {max($pin_high, double([$box xMax]) / $dbu)}]
      }
    }
  }
}
proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDefUnits]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
proc guide {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "place: %s guide %.1f %.1f %.1f %.1f um for %d registers" $name $x0 $y0 $x1 $y1 [llength $insts]]
}
set guide_width [expr {$pin_high - $pin_low + 2.0}]
set guide_x [expr {$pin_low - 1.0}]
set north_depth [expr {4.0 * [cell_area $north] / $guide_width + 2.0}]
set south_depth [expr {4.0 * [cell_area $south] / $guide_width + 2.0}]
set middle_depth [expr {4.0 * [cell_area $middle] / $guide_width + 2.0}]
guide chain_stage1 $north $guide_x [expr {$height - $margin - $north_depth}] [expr {$guide_x + $guide_width}] [expr {$height - $margin}]
guide chain_stage3 $south $guide_x $margin [expr {$guide_x + $guide_width}] [expr {$margin + $south_depth}]
guide chain_stage2 $middle $guide_x [expr {($height - $middle_depth) / 2}] [expr {$guide_x + $guide_width}] [expr {($height + $middle_depth) / 2}]

# Place once for the scan stitch by location
global_placement -density $::env(PLACE_DENSITY) -skip_io
source [file dirname [info script]]/../flow/stitch.tcl

# Buffer every data port, the scan ports among them once they are stitched,
# so that no port meets logic directly and each port's load is one cell
buffer_ports -inputs -outputs

# Place again with timing and routes in view
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -incremental
run_hook POST_GLOBAL_PLACE_TCL

# Repair slew, load and fanout, scan_en's tree among them, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Repair setup at the placement and legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
run_hook POST_REPAIR_SETUP_TCL
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_place
write_stage 6_place

# Report the cell density of each band, from south to north, over the
# rows that the band holds. The array band runs from the lane row to the
# north edge, split at the LUT store's centre into the halves that hold
# quarters 0 and 1 and quarters 2 and 3.
set lane_boxes [macro_boxes fakeram_256x128]
set store_box [lindex [macro_boxes fakeram7_256x256] 0]
set lane_bottom [tcl::mathfunc::min {*}[lmap box $lane_boxes { lindex $box 1 }]]
set lane_top [tcl::mathfunc::max {*}[lmap box $lane_boxes { lindex $box 3 }]]
set store_centre [expr {([lindex $store_box 0] + [lindex $store_box 2]) / 2}]
set bands [list south-west 0 $lane_bottom 0 $width lane $lane_bottom $lane_top 0 $width \
  array-west $lane_top $height 0 $store_centre array-east $lane_top $height $store_centre $width]
foreach {band low high left right} $bands {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {double([$box yMin]) / $dbu}]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    if {$y >= $low && $y < $high && $x >= $left && $x < $right} {
      set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$y >= $low && $y < $high && $x >= $left && $x < $right} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "place: %-10s band %6.1f to %6.1f um, x %6.1f to %6.1f um, cells %7.0f um2 in rows of %7.0f um2,\
    density %.1f%%" $band $low $high $left $right $area $row_area [expr {$row_area > 0 ? 100.0 * $area / $row_area : 0}]]
}

# Route globally once to read the congestion, without keeping the routes
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $::layout_dir/reports/6_place.congestion.rpt
