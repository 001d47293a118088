# Final layout of the grade

source [file dirname [info script]]/../flow/load.tcl
read_stage 11_repair
set ::clock_tree_built 1
setup_timing

# Fill the rows and join the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::layout_dir/reports/12_final.drc.rpt

write_stage 12_final
write_verilog $::layout_dir/12_final.v
write_abstract_lef $::layout_dir/$::env(TOP).lef
