# Clock tree

source [file dirname [info script]]/load.tcl
read_stage 6_place
setup_timing

set block [ord::get_db_block]

# Price the clock on M5, where its trunk from the west pin is routed, and
# not at the platform's average clock wire
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Build the tree with a bounded skew. The upper half of its levels are routed
# at double spacing, the leaf nets at the default rule, since several hundred
# short leaves at double spacing would take tracks at the SRAM pin edges.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_NDR_LEVELS)
detailed_placement

# Read the constraints again behind the tree, so that the port budgets
# count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals 7_cts_tree

# Repair hold, then setup, and legalize
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
run_hook POST_REPAIR_SETUP_TCL
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals 7_cts
report_stage 7_cts
write_stage 7_cts
