# Final 1.1 layout and views

source [file dirname [info script]]/../flow/load.tcl
read_stage 13_repair
set ::clock_tree_built 1
setup_timing

# Fill the rows and join the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::layout_dir/reports/14_final.drc.rpt

write_stage 14_final
write_verilog $::layout_dir/14_final.v
write_abstract_lef $::layout_dir/$::env(TOP).lef
