# Timing of the ECO'd layout, on its extracted parasitics

source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/timing.tcl
read_db $::layout_dir/$::env(ECO_REPORT_STAGE).odb
setup_eco_timing $::layout_dir/$::env(ECO_REPORT_STAGE).spef
report_eco_timing $::layout_dir/reports/$::env(ECO_REPORT_STAGE).timing.tsv
foreach scene {func_SS func_FF} {
  report_checks -scene $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $::layout_dir/reports/$::env(ECO_REPORT_STAGE).$scene.setup.rpt
  report_checks -scene $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $::layout_dir/reports/$::env(ECO_REPORT_STAGE).$scene.hold.rpt
}
