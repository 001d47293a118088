# Floorplan of the compact derivative

source [file dirname [info script]]/../flow/load.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Measure the cells and find the LUT store and a lane buffer
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set store_height 0.0
set lane_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set height [expr {double([$master getHeight]) / $dbu}]
  switch -- [$master getName] {
    fakeram7_256x256 { set store_height [expr {max($store_height, $height)}] }
    fakeram_256x128 { set lane_height [expr {max($lane_height, $height)}] }
  }
}
if {$store_height == 0.0 || $lane_height == 0.0} {
  error "floorplan: the netlist needs the 256x256 LUT store and the lane buffers"
}

# Take the outline that the settings hold, sized from the first synthesis
# by scripts/compact_outline.py
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
set site_width 0.054
set row_height 0.27
proc snap {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}
set notch_width [snap [expr {$::env(NOTCH_WIDTH_SHARE) * $width}] $site_width]
set notch_height [snap [expr {$::env(NOTCH_HEIGHT_SHARE) * $height}] $row_height]
set notch_x [expr {$width - $notch_width}]

# Make the L-shaped die and core
set die [list 0 0 $notch_x 0 $notch_x $notch_height $width $notch_height $width $height 0 $height]
set core [list \
  $margin $margin \
  [expr {$notch_x - $margin}] $margin \
  [expr {$notch_x - $margin}] [expr {$notch_height + $margin}] \
  [expr {$width - $margin}] [expr {$notch_height + $margin}] \
  [expr {$width - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]
initialize_floorplan -site $::env(SITE) -die_area $die -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Block every layer over the notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    create_obstruction -layer [$layer getName] -region [list $notch_x 0 $width $notch_height]
  }
}

# Report the outline and the bands
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch_width * $notch_height}]
set halo $::env(MACRO_HALO)
set stacked [expr {$store_height + $lane_height + 4 * $halo}]
set above_notch [expr {$height - $notch_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, cells and macros fill %.1f%% of the L core before layout" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "floorplan: die %.3f x %.3f um, box %.0f um2, notch %.3f x %.3f um, L core %.0f um2" \
  $width $height [expr {$width * $height}] $notch_width $notch_height $core_area]
puts [format "floorplan: above the notch %.2f um, LUT store over a lane buffer with their halos %.2f um" \
  $above_notch $stacked]

# Stop where the LUT store and a lane buffer, each in its halo, do not fit
# one over the other above the notch, since the store must stand against
# the north edge over the lane row
if {$above_notch < $stacked} {
  error "floorplan: $above_notch um above the notch for $stacked um of LUT store and lane buffer"
}

write_stage 1_floorplan
