# Stage input and output

set_thread_count $::env(THREADS)
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir/reports

proc read_libraries {} {
  set files {}
  foreach corner $::env(CORNERS) {
    lappend files {*}$::env([string toupper $corner]_LIB_FILES)
  }
  foreach lib [lsort -unique $files] {
    read_liberty $lib
  }
}

proc read_stage {stage} {
  read_db $::layout_dir/$stage.odb
  read_libraries
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# Times each mode at the slow corner for setup and the fast one for hold.
# The scenes come before the constraints, so that the port budgets can find
# the mean clock arrival of each corner once the tree is built.
proc setup_timing {} {
  foreach mode {func shift} {
    set_mode $mode
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  read_constraints
  source $::env(RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Reads both modes' constraints, again once the clock tree is built. The
# shift mode's scenes carry the scan paths, their hold repair included.
proc read_constraints {} {
  foreach mode {func shift} {
    read_sdc -mode $mode $::env([string toupper SDC_$mode])
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# Reports the clock arrival at the registers and at the SRAM clock pins
proc report_clock_arrivals {stage} {
  set report $::layout_dir/reports/$stage.clock.rpt
  set text ""
  foreach scene {func_slow func_fast} {
    with_output_to_variable latency [list report_clock_latency -scenes $scene -digits 1]
    append text $latency
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      with_output_to_variable output [list report_arrival -scene $scene -digits 3 [get_pins [$inst getName]/clk]]
      set at [string first "(clk ^) r " $output]
      if {$at >= 0 && [scan [string range $output [expr {$at + 10}] end] %f:%f early late] == 2} {
        lappend arrivals [expr {($early + $late) / 2}]
      }
    }
    if {[llength $arrivals]} {
      append text [format "%s: SRAM clock pins %d, arrival %.1f to %.1f ps\n" $scene [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  with_output_to_variable skew [list report_clock_skew -scenes func_slow -digits 1]
  append text $skew
  puts $text
  set handle [open $report w]
  puts $handle $text
  close $handle
}

# Sources the hook script that the settings name, if any
proc run_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    puts "hook: $name $::env($name)"
    uplevel #0 [list source $::env($name)]
  }
}

proc write_stage {stage} {
  write_db $::layout_dir/$stage.odb
  write_def $::layout_dir/$stage.def
}

proc report_stage {stage} {
  set report $::layout_dir/reports/$stage
  foreach scene [get_scenes] {
    set scene [$scene name]
    puts "$stage $scene: setup WNS [format %.1f [worst_slack -max -scene $scene]] ps,\
      TNS [format %.1f [total_negative_slack -max -scene $scene]] ps,\
      hold WNS [format %.1f [worst_slack -min -scene $scene]] ps"
  }
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $report.setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report.hold.rpt
  report_design_area
}

# Returns the die's width and height and the notch's inner corner, in microns.
proc die_outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set outline [dict create width [expr {double([$die xMax]) / $dbu}] height [expr {double([$die yMax]) / $dbu}]]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      dict set outline notch_x [expr {double($x) / $dbu}]
      dict set outline notch_height [expr {double($y) / $dbu}]
    }
  }
  if {![dict exists $outline notch_x]} {
    error "die_outline: the die has no notch"
  }
  return $outline
}

# Returns the placed boxes {x0 y0 x1 y1} of the instances of a master, in microns.
proc macro_boxes {master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    }
  }
  return $boxes
}
