# Static IR drop

source [file dirname [info script]]/load.tcl
read_stage 11_final
set ::clock_tree_built 1
setup_timing
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# at zero, so that the solver can run on the mesh
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)

# Feed each supply where the column's bumps would land: on its M9 straps at
# the bump pitch, in both directions, over the whole L
set pitch $::env(BUMP_PITCH)
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
          [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
      }
    }
  }
  set sources $::layout_dir/reports/power_$net_name.sources
  set handle [open $sources w]
  set count 0
  set next_x -1e9
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x low high
    if {$x < $next_x} continue
    set next_x [expr {$x + $pitch}]
    for {set y [expr {$low + $pitch / 2}]} {$y < $high} {set y [expr {$y + $pitch}]} {
      puts $handle [format "%.3f, %.3f, %.1f, %s" $x $y $::env(BUMP_SIZE) [expr {$net_name eq "VDD" ? $::env(SUPPLY_VOLTAGE) : 0.0}]]
      incr count
    }
  }
  close $handle
  puts "power: $count sources on $net_name"
  analyze_power_grid -net $net_name -corner func_slow -vsrc $sources \
    -voltage_file $::layout_dir/reports/power_$net_name.voltage.csv
}
report_power -scene func_slow
