# Macro placement of the compact derivative

source [file dirname [info script]]/../flow/load.tcl
read_stage 1_floorplan

set block [ord::get_db_block]
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)

# Find the notch from the die outline
set outline [die_outline]
set die_width [dict get $outline width]
set die_height [dict get $outline height]
set notch_x [dict get $outline notch_x]
set notch_height [dict get $outline notch_height]
set core_left $margin
# Keep a corridor along the west edge free of macros for the chain: its
# pins, its three stages and the bus between them
set macro_left [expr {$core_left + $::env(CHAIN_CORRIDOR) + $halo}]
set core_right [expr {$die_width - $margin}]
set core_bottom $margin
set core_top [expr {$die_height - $margin}]

# Sort the SRAMs by master and instance path
proc path_index {name word} {
  if {[regexp -nocase "${word}\\D*?(\\d+)" $name -> index]} {
    return [scan $index %d]
  }
  return -1
}
set stores {}
set lanes {}
set codebooks {}
set lists {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master/$name {
    fakeram7_256x256/* { lappend stores [list 0 $name $inst] }
    fakeram_256x128/* { lappend lanes [list [path_index $name lane] $name $inst] }
    fakeram_256x64/*codebook* { lappend codebooks [list [path_index $name bank] $name $inst] }
    fakeram_256x64/*top*k* { lappend lists [list 0 $name $inst] }
    fakeram* { error "macros: no place is planned for $name ($master)" }
  }
}
foreach {group count} [list stores 1 codebooks 2 lists 1] {
  if {[llength [set $group]] != $count} {
    error "macros: found [llength [set $group]] $group, expected $count"
  }
}
if {[llength $lanes] < 3} {
  error "macros: found [llength $lanes] lane buffers"
}
set lanes [lmap entry [lsort -integer -index 0 [lsort -index 1 $lanes]] { lindex $entry 2 }]
set codebooks [lmap entry [lsort -integer -index 0 [lsort -index 1 $codebooks]] { lindex $entry 2 }]
set lut_store [lindex $stores 0 2]
set list_store [lindex $lists 0 2]

# Keep the M4 pins on their tracks: origins on the M4 pitch, x on the site grid
set pin_pitch 0.048
set site_width 0.054
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
proc place_sram {inst x y orientation} {
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {round($y / $::pin_pitch) * $::pin_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-8s %-6.2f %-6.2f %s" $orientation $x $y [$inst getName]]
  return [list $x $y]
}

# Place the lane buffers: mirrored pairs just above the notch, each pair's
# channel holding its two lanes. The channels take the width up to a cap,
# and what is left opens between the west and east halves of the row, so
# that wires between the south-west part and the lanes over the notch pass
# there rather than through the slot beside the notch's corner.
lassign [size_of [lindex $lanes 0]] lane_width lane_height
set lane_count [llength $lanes]
set pair_count [expr {($lane_count + 1) / 2}]
set gap_lane [expr {2 * ($pair_count / 2)}]
set lane_y [expr {ceil(($notch_height + $margin) / $pin_pitch) * $pin_pitch}]
set row_width [expr {$core_right - $macro_left}]
set lane_channel [expr {(floor(($row_width - $lane_count * $lane_width) / $pair_count / $site_width) - 1) * $site_width}]
set lane_channel [expr {min($lane_channel, $::env(LANE_CHANNEL_MAX))}]
set lane_gap [expr {$row_width - $lane_count * ($lane_width + $site_width) - $pair_count * $lane_channel}]
set x $macro_left
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {$lane == $gap_lane} {
    set gap_west $x
    set x [expr {$x + $lane_gap}]
  }
  set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  if {$lane == $gap_lane} {
    set gap_east $x
  }
  if {$lane % 2 == 0} {
    place_sram [lindex $lanes $lane] $x $lane_y MY
    set x [expr {$x + $lane_width + $lane_channel}]
  } else {
    place_sram [lindex $lanes $lane] $x $lane_y R0
    set x [expr {$x + $lane_width}]
  }
}
puts [format "macros: lane channels %.2f um, gap between the halves %.2f um" $lane_channel $lane_gap]

# Place the LUT store flush with the north edge, centred over the gap
# between the two halves of the lane row, so that the array band holds
# quarters 0 and 1 west of it and 2 and 3 east. Its pins face the wider
# side, which holds more of the bus's loads.
lassign [size_of $lut_store] store_width store_height
set store_x [expr {($gap_west + $gap_east - $store_width) / 2}]
set store_y [expr {floor(($core_top - $store_height) / $pin_pitch) * $pin_pitch}]
set west_side [expr {$store_x - $macro_left}]
set east_side [expr {$core_right - $store_x - $store_width}]
set store_orientation [expr {$west_side >= $east_side ? "R0" : "MY"}]
lassign [place_sram $lut_store $store_x $store_y $store_orientation] store_x store_y
puts [format "macros: LUT store over the gap of %.2f to %.2f um, %.2f um of array band west of it and %.2f um east" \
  $gap_west $gap_east [expr {$store_x - $macro_left}] [expr {$core_right - $store_x - $store_width}]]

# Stop where the store's halo meets a lane buffer's
set lane_top [expr {$lane_y + $lane_height}]
if {$store_y - $halo < $lane_top + $halo - 1e-6} {
  error [format "macros: the LUT store at y %.3f um leaves no halo over the lane row, whose top is at %.3f um" \
    $store_y $lane_top]
}

# Place the codebooks as a mirrored pair in the south-west corner, east of
# the corridor
lassign [size_of [lindex $codebooks 0]] book_width book_height
set book_y [expr {ceil($core_bottom / $pin_pitch) * $pin_pitch}]
place_sram [lindex $codebooks 0] $macro_left $book_y MY
place_sram [lindex $codebooks 1] [expr {$macro_left + $book_width + $::env(CODEBOOK_CHANNEL)}] $book_y R0

# Place the top-k store against the notch's east-facing edge, pins west
lassign [size_of $list_store] list_width list_height
place_sram $list_store [expr {$notch_x - $margin - $list_width}] $book_y R0

# Cut the rows around the macros and add taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

write_stage 2_macros
