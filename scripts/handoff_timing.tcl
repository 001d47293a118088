# Timing of the block from its hand-off files alone

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
puts "handoff_timing: $mode at $corner from $::env(HANDOFF_SDC)"

# Read the libraries, the hand-off netlist, constraints and parasitics. The
# parasitics come after the constraints, so that the port loads reach them.
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(TOP)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Check recovery, removal and gated clocks too
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set handle [open $::env(HANDOFF_TIMING) w]
puts $handle "# corner $corner"
puts $handle "# mode $mode"
puts $handle "# sdc $::env(HANDOFF_SDC)"
puts $handle "# kind\tcheck\tgroup\tstartpoint\tendpoint\tslack"

# Record the worst slack of each check
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  puts $handle [join [list worst $check - - - $slack] \t]
  puts [format "handoff_timing: %s %s worst %s slack %.1f ps" $mode $corner $check $slack]
}

# Returns a report's startpoint or endpoint: a port, a pin or an instance
proc path_object {name} {
  foreach kind {ports pins cells} {
    set found [get_$kind -quiet $name]
    if {[llength $found] == 1} {
      return $found
    }
  }
  error "handoff_timing: no single port, pin or instance named $name"
}

# Time each path that sign-off reported, between the same two ends
set paths [open $::env(HANDOFF_PATHS)]
set count 0
foreach line [split [read $paths] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lassign [split $line \t] check group start end
  set side [dict get {setup max hold min} $check]
  set found [find_timing_paths -path_delay $side -from [path_object $start] -to [path_object $end] \
               -group_path_count 1 -endpoint_path_count 1]
  set slack [expr {[llength $found] ? [get_property [lindex $found 0] slack] : "none"}]
  puts $handle [join [list path $check $group $start $end $slack] \t]
  incr count
}
close $paths
close $handle
puts "handoff_timing: timed $count reported paths, wrote $::env(HANDOFF_TIMING)"
