# ECO timing, as sign-off times the block

# Defines one mode for each block mode and corner, each with the constraints
# written for that corner, so that the port budgets count from the reference
# register that sign-off picks at that corner
proc setup_eco_timing {spef} {
  foreach corner $::env(ECO_CORNERS) {
    foreach lib $::env(ECO_LIBS_$corner) {
      read_liberty $lib
    }
  }
  foreach mode {func shift} {
    foreach corner $::env(ECO_CORNERS) {
      set_mode ${mode}_$corner
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $::env(ECO_LIBS_$corner)
    }
  }
  foreach mode {func shift} {
    foreach corner $::env(ECO_CORNERS) {
      read_sdc -mode ${mode}_$corner $::env(ECO_SDC_DIR)/pqs_${mode}_$corner.sdc
    }
  }
  set_mode func_[lindex $::env(ECO_CORNERS) 0]
  source $::env(RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(ECO_TIMER_SETUP)
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef
}

# Writes the worst setup and hold slack of every scene, in ps
proc report_eco_timing {path} {
  set handle [open $path w]
  puts $handle "scene\tsetup_ps\thold_ps"
  foreach scene [get_scenes] {
    set scene [$scene name]
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts $handle [format "%s\t%.2f\t%.2f" $scene $setup $hold]
    puts [format "eco timing %s: setup %.2f ps, hold %.2f ps" $scene $setup $hold]
  }
  close $handle
}

proc eco_worst {side} {
  tcl::mathfunc::min {*}[lmap scene [get_scenes] { worst_slack -$side -scene [$scene name] }]
}
