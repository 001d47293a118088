# pqs compact derivative, pair, flat functional timing

# Clock
# The clk port drives both instances' clk pins directly, so the clock reaches
# the two blocks at the same time. This assumes a column clock distribution
# with no skew between neighbours, which lies outside the block.
set period 677.9
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Time the clock through both instances' trees, which are routed
set_propagated_clock [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs with a typical view only
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# Scan enable
set_case_analysis 0 [get_ports {north_scan_en south_scan_en}]

# Drivers and loads
# clk gets no driving cell, so that one driver loaded by both clk pins does
# not slow the edge for either of them.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3 [all_outputs]
set_load 5 [get_ports {*_code_ready *_result_*}]

# Port budgets count from the mean clock arrival at the registers of both
# instances, which share one netlist and one clock pin arrival
source /opt/signoff/sdc.tcl
set clock_at [at_mean_arrival clk]

# Chain at the pair's north and south edges
set chain_inputs [get_ports {north_chain_in_valid north_chain_in_data* south_chain_out_credit}]
set chain_outputs [get_ports {south_chain_out_valid south_chain_out_data* north_chain_in_credit}]
set_input_delay {*}$clock_at -max 305 $chain_inputs
set_input_delay {*}$clock_at -min 0 $chain_inputs
set_output_delay {*}$clock_at -max 305 $chain_outputs
set_output_delay {*}$clock_at -min 0 $chain_outputs

# Code ports
set code_inputs [get_ports {*_code_valid *_code_data* *_code_keep* *_code_last}]
set_input_delay {*}$clock_at -max 240 $code_inputs
set_input_delay {*}$clock_at -min 0 $code_inputs
set_output_delay {*}$clock_at -max 240 [get_ports *_code_ready]
set_output_delay {*}$clock_at -min 0 [get_ports *_code_ready]

# Result ports
set result_outputs [get_ports {*_result_valid *_result_data* *_result_last}]
set_input_delay {*}$clock_at -max 240 [get_ports *_result_ready]
set_input_delay {*}$clock_at -min 0 [get_ports *_result_ready]
set_output_delay {*}$clock_at -max 240 $result_outputs
set_output_delay {*}$clock_at -min 0 $result_outputs

# Reset, straps and scan
set west_inputs [get_ports {*_rst_n *_inst_id* *_scan_en *_scan_in*}]
set_input_delay {*}$clock_at -max 305 $west_inputs
set_input_delay {*}$clock_at -min 0 $west_inputs
set_output_delay {*}$clock_at -max 305 [get_ports *_scan_out*]
set_output_delay {*}$clock_at -min 0 [get_ports *_scan_out*]

# Instance straps
# inst_id may change only while rst_n is held low for at least 16 cycles,
# and the testbench asserts that rule. Three periods bound its settling.
set_max_delay [expr {3 * $period}] -ignore_clock_latency -from [get_ports *_inst_id*]
# The same rule leaves no hold hazard on the straps.
set_false_path -hold -from [get_ports *_inst_id*]
