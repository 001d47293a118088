# Timing of the final layout

source [file dirname [info script]]/load.tcl
read_stage 11_final
set ::clock_tree_built 1
setup_timing

# Time the wires as sign-off extracts them
read_spef $::layout_dir/11_final.spef
report_clock_arrivals 11_final
report_stage 11_final
