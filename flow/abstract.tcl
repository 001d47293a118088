# Timing model of one corner

set corner $::env(MODEL_CORNER)
set_thread_count $::env(MODEL_THREADS)
puts "abstract: corner $corner"

# Take the timer's settings that follow sign-off
source $::env(MODEL_TIMER_SETUP)

# Read the final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(MODEL_DEF)

# Read this corner's libraries alone, so that every arc is of this corner
foreach lib $::env(MODEL_LIB_FILES) {
  read_liberty $lib
}

# Extract the corner's parasitics where sign-off gives none. The platform's
# RC script sets the via resistances that the extraction rules lack.
set spef $::env(MODEL_SPEF)
if {[info exists ::env(MODEL_EXTRACT)] && $::env(MODEL_EXTRACT)} {
  source $::env(RC_TCL)
  puts "abstract: extracting $spef with $::env(RCX_RULES)"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# Time the routed block
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1

# Write the view under the hand-off name, which a speed grade sets apart
# from the layout's own
set name $::env(MODEL_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(MODEL_LIB)
puts "abstract: wrote $::env(MODEL_LIB)"
