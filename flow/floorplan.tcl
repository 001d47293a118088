# Floorplan

source [file dirname [info script]]/load.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Measure the cells and macros
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the L for the target utilization over the L-shaped core once layout
# has added its cells: scan twins, trees, taps, hold and repair buffers.
# With the die W by aspect*W, the notch a*W by b*aspect*W and a margin m all
# round, the core is (W-2m)(aspect*W-2m) - a*b*aspect*W^2.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set grown_area [expr {$cell_area * (1.0 + $::env(LAYOUT_CELL_GROWTH) / 100.0)}]
set aspect $::env(ASPECT_RATIO)
set notch_x_share $::env(NOTCH_WIDTH_SHARE)
set notch_y_share $::env(NOTCH_HEIGHT_SHARE)
set margin $::env(CORE_MARGIN)
set core_target [expr {($grown_area + $macro_area) / $utilization}]
set quad_a [expr {$aspect * (1.0 - $notch_x_share * $notch_y_share)}]
set quad_b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set quad_c [expr {4.0 * $margin * $margin - $core_target}]
set width [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $quad_a * $quad_c)) / (2.0 * $quad_a)}]

# Snap the outline to the placement grid: sites across, rows up
set site_width 0.054
set row_height 0.27
proc snap {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}
set width [snap $width $site_width]
set height [snap [expr {$aspect * $width}] $row_height]

# Take the outline frozen at RTL freeze where the settings give it, since
# the sizing above moves with every change of the netlist's area
if {$::env(DIE_WIDTH) ne "" && $::env(DIE_HEIGHT) ne ""} {
  puts [format "floorplan: frozen outline %.3f x %.3f um, sizing gave %.3f x %.3f um" \
    $::env(DIE_WIDTH) $::env(DIE_HEIGHT) $width $height]
  set width $::env(DIE_WIDTH)
  set height $::env(DIE_HEIGHT)
}
set notch_width [snap [expr {$notch_x_share * $width}] $site_width]
set notch_height [snap [expr {$notch_y_share * $height}] $row_height]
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

# Report the derivation
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch_width * $notch_height}]
set lut_height 0.0
set lane_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set height_um [expr {double([$master getHeight]) / $dbu}]
  if {$name eq "fakeram7_64x256"} { set lut_height [expr {max($lut_height, $height_um)}] }
  if {$name eq "fakeram_256x128"} { set lane_height [expr {max($lane_height, $height_um)}] }
}
set array_band [expr {$height - $notch_height - 2 * $margin - $lut_height - $lane_height}]
puts [format "floorplan: cells %.0f um2, %.0f um2 after layout, macros %.0f um2, core target %.0f um2" \
  $cell_area $grown_area $macro_area $core_target]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um, L core %.0f um2, utilization %.1f%%" \
  $width $height $notch_width $notch_height $core_area [expr {100.0 * ($grown_area + $macro_area) / $core_area}]]
puts [format "floorplan: north row %.1f um, array band %.1f um, lane row %.1f um, south-west part %.1f um" \
  $lut_height $array_band $lane_height [expr {$notch_height + $margin}]]
if {$array_band < 30.0} {
  error "floorplan: the array band of $array_band um leaves no room for the LUT banks"
}

write_stage 1_floorplan
