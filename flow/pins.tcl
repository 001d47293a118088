# Pin placement

source [file dirname [info script]]/load.tcl
read_stage 3_pdn

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)
set outline [die_outline]
set width [dict get $outline width]
set height [dict get $outline height]
set notch_x [dict get $outline notch_x]
set notch_height [dict get $outline notch_height]
set pin_length 0.4
# The router takes the notch for a wide obstruction, so a pin that touches
# the notch's edge shorts to it, and one closer than 0.072 um breaks the
# wide-metal spacing. Set the notch pins back from that edge.
set setback $::env(NOTCH_PIN_SETBACK)

# Returns the tracks of a layer between two coordinates, in microns, that
# keep two pitches clear of the supply straps on that layer, for the 0.072 um
# that a wide strap asks of a pin's end
proc free_tracks {layer_name low high} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set pitch [expr {double([$layer getPitch]) / $dbu}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {$vertical} {
          lappend straps [list [expr {double([$wire xMin]) / $dbu - 2 * $pitch}] [expr {double([$wire xMax]) / $dbu + 2 * $pitch}]]
        } else {
          lappend straps [list [expr {double([$wire yMin]) / $dbu - 2 * $pitch}] [expr {double([$wire yMax]) / $dbu + 2 * $pitch}]]
        }
      }
    }
  }
  set tracks {}
  foreach position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    set position [expr {double($position) / $dbu}]
    if {$position < $low || $position > $high} continue
    set clear 1
    foreach strap $straps {
      if {$position > [lindex $strap 0] && $position < [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $position
    }
  }
  return $tracks
}

proc layer_width {layer_name} {
  expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / [[ord::get_db_block] getDefUnits]}
}

# Place the chain pins in the west corridor: bit i of the north and south
# buses at the same x, on M5 tracks first and on M7 tracks for the rest
set window_low $margin
set window_high [expr {min($margin + $::env(CHAIN_CORRIDOR), $::env(CHAIN_PIN_SHARE) * $width)}]
set north_pins [list chain_in_valid]
set south_pins [list chain_out_valid]
for {set bit 0} {$bit < 256} {incr bit} {
  lappend north_pins "chain_in_data\[$bit\]"
  lappend south_pins "chain_out_data\[$bit\]"
}
lappend north_pins chain_in_credit
lappend south_pins chain_out_credit
set needed [llength $north_pins]
set slots {}
foreach layer $::env(CHAIN_PIN_LAYERS) {
  set tracks [free_tracks $layer $window_low $window_high]
  set wanted [expr {$needed - [llength $slots]}]
  if {$wanted <= 0} break
  if {[llength $tracks] > $wanted} {
    set step [expr {double([llength $tracks]) / $wanted}]
    set spread {}
    for {set index 0} {$index < $wanted} {incr index} {
      lappend spread [lindex $tracks [expr {int($index * $step)}]]
    }
    set tracks $spread
  }
  foreach x $tracks {
    lappend slots [list $x $layer]
  }
  puts [format "pins: chain %s, %d tracks in %.2f to %.2f um" $layer [llength $tracks] $window_low $window_high]
}
if {[llength $slots] < $needed} {
  error "pins: the chain needs $needed tracks, the gap has [llength $slots]"
}
set slots [lsort -real -index 0 $slots]
foreach north $north_pins south $south_pins slot $slots {
  lassign $slot x layer
  set size [list [layer_width $layer] $pin_length]
  place_pin -pin_name $north -layer $layer -location [list $x [expr {$height - $pin_length / 2}]] -pin_size $size
  place_pin -pin_name $south -layer $layer -location [list $x [expr {$pin_length / 2}]] -pin_size $size
}

# Place the code pins on the notch's south-facing edge, centred under the
# lane channel that lies over the notch
set lane_boxes [lsort -real -index 0 [macro_boxes fakeram_256x128]]
set code_centre [expr {($notch_x + $width) / 2}]
set best_gap 1e9
for {set index 0} {$index + 1 < [llength $lane_boxes]} {incr index} {
  set west [lindex $lane_boxes $index 2]
  set east [lindex $lane_boxes [expr {$index + 1}] 0]
  set centre [expr {($west + $east) / 2}]
  if {$east - $west > 2 * $halo && $centre > $notch_x && abs($centre - ($notch_x + $width) / 2) < $best_gap} {
    set best_gap [expr {abs($centre - ($notch_x + $width) / 2)}]
    set code_centre $centre
  }
}
set code_pins [list code_valid code_ready code_last code_keep\[0\] code_keep\[1\]]
for {set bit 0} {$bit < 256} {incr bit} {
  lappend code_pins "code_data\[$bit\]"
}
set layer $::env(CODE_PIN_LAYER)
set tracks [free_tracks $layer [expr {$notch_x + $margin}] [expr {$width - $margin}]]
if {[llength $tracks] < 2 * [llength $code_pins]} {
  error "pins: the notch edge has [llength $tracks] tracks for [llength $code_pins] code pins"
}
set first [expr {[lsearch -bisect -real $tracks $code_centre] - [llength $code_pins]}]
set first [expr {max(0, min($first, [llength $tracks] - 2 * [llength $code_pins]))}]
foreach pin $code_pins {
  place_pin -pin_name $pin -layer $layer -pin_size [list [layer_width $layer] $pin_length] \
    -location [list [lindex $tracks $first] [expr {$notch_height + $setback + $pin_length / 2}]]
  incr first 2
}
puts [format "pins: %d code pins on %s around x %.1f um" [llength $code_pins] $layer $code_centre]

# Place the result pins on the notch's east-facing edge, above the top-k store
set low [expr {$margin}]
foreach box [macro_boxes fakeram_256x64] {
  if {[lindex $box 2] > $notch_x - $margin - $halo - 1.0} {
    set low [expr {max($low, [lindex $box 3] + $halo)}]
  }
}
set high [expr {$notch_height - $margin}]
set result_pins [list result_valid result_ready result_last]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend result_pins "result_data\[$bit\]"
}
set layer $::env(RESULT_PIN_LAYER)
set tracks [free_tracks $layer $low $high]
set spare [expr {[llength $tracks] - 2 * [llength $result_pins]}]
if {$spare < 0} {
  error "pins: the notch edge has [llength $tracks] tracks for [llength $result_pins] result pins"
}
set index [expr {$spare / 2}]
foreach pin $result_pins {
  place_pin -pin_name $pin -layer $layer -pin_size [list $pin_length [layer_width $layer]] \
    -location [list [expr {$notch_x - $setback - $pin_length / 2}] [lindex $tracks $index]]
  incr index 2
}
puts [format "pins: %d result pins on %s from y %.1f um" [llength $result_pins] $layer $low]

# Place the clock at mid-height of the full-width part
set clock_y [lindex [free_tracks $::env(CLOCK_PIN_LAYER) [expr {($notch_height + $height) / 2}] $height] 0]
place_pin -pin_name clk -layer $::env(CLOCK_PIN_LAYER) -pin_size [list $pin_length [layer_width $::env(CLOCK_PIN_LAYER)]] \
  -location [list [expr {$pin_length / 2}] $clock_y]
puts [format "pins: clk on %s at y %.2f um" $::env(CLOCK_PIN_LAYER) $clock_y]

# Place the strap, reset and scan pins on the west edge, clear of the
# macros that sit against it and of the clock
set excluded [list top:* bottom:* right:*]
foreach master $::env(MACROS) {
  foreach box [macro_boxes $master] {
    if {[lindex $box 0] < $margin + $halo} {
      lappend excluded [format "left:%.2f-%.2f" [expr {max(0, [lindex $box 1] - $halo)}] [expr {[lindex $box 3] + $halo}]]
    }
  }
}
lappend excluded [format "left:%.2f-%.2f" [expr {$clock_y - 2.0}] [expr {$clock_y + 2.0}]]
set exclude_options {}
foreach range $excluded {
  lappend exclude_options -exclude $range
}
place_pins -hor_layers $::env(WEST_PIN_LAYERS) -ver_layers $::env(CODE_PIN_LAYER) \
  -min_distance 4 -min_distance_in_tracks {*}$exclude_options
run_hook POST_PINS_TCL

write_stage 4_pins
