# Timing of the ECO'd layout, on its extracted parasitics

source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/timing.tcl
read_db $::layout_dir/$::env(ECO_REPORT_STAGE).odb

# Read the constraints with every port delay written as a number. This
# timer takes an output delay's reference pin as a capture clock, early in
# setup and late in hold with a reconvergence credit, where sign-off's
# timer takes the late arrival in setup and the early one in hold. With the
# reference pin, scan_out[12] read 23 ps tighter than sign-off at TT.
set ::env(ECO_SDC_DIR) [expr {[info exists ::env(ECO_REPORT_SDC_DIR)] ? $::env(ECO_REPORT_SDC_DIR) :
  [file join $::env(ECO_SDC_DIR) fixed]}]
puts "eco report: constraints from $::env(ECO_SDC_DIR)"
setup_eco_timing $::layout_dir/$::env(ECO_REPORT_STAGE).spef

report_eco_timing $::layout_dir/reports/$::env(ECO_REPORT_STAGE).timing.tsv
foreach scene {func_SS func_TT func_FF} {
  report_checks -scene $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $::layout_dir/reports/$::env(ECO_REPORT_STAGE).$scene.setup.rpt
  report_checks -scene $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $::layout_dir/reports/$::env(ECO_REPORT_STAGE).$scene.hold.rpt
}
