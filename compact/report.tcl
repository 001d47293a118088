# Timing of the repaired layout at one corner, with only that corner's
# libraries loaded, as sign-off times each corner in a run of its own.
#
# With the three corners in one session, the timer links every cell to the
# slow corner's library and maps the other corners' arcs onto it. The fast
# corner's RVT XOR2 and XNOR2 cells carry a non-unate A-to-Y and B-to-Y
# arc that the slow corner's cells lack, so that session passes it by and
# read the strap path of shift mode 2.4 ps better than sign-off at FF.

source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/../eco/timing.tcl

set stage $::env(ECO_REPORT_STAGE)
set corner $::env(ECO_CORNERS)
if {[llength $corner] != 1} {
  error "compact report: one corner a session, not '$corner'"
}
read_db $::layout_dir/$stage.odb
puts "compact report: $stage at $corner, constraints from $::env(ECO_SDC_DIR)"
setup_eco_timing $::layout_dir/$stage.spef

report_eco_timing $::layout_dir/reports/$stage.$corner.timing.tsv
foreach mode {func shift} {
  set scene ${mode}_$corner
  report_checks -scene $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $::layout_dir/reports/$stage.$scene.setup.rpt
  report_checks -scene $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $::layout_dir/reports/$stage.$scene.hold.rpt
}
