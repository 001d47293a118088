# pqs compact derivative, functional mode

# Clock
set period 677.9
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Scan enable, low in this mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 5 [get_ports {code_ready result_*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clock_at [at_mean_arrival clk]

# Chain, north in and south out
set chain_inputs [get_ports -filter "direction == input" chain_*]
set chain_outputs [get_ports -filter "direction == output" chain_*]
set_input_delay {*}$clock_at -max 305 $chain_inputs
set_input_delay {*}$clock_at -min 0 $chain_inputs
set_output_delay {*}$clock_at -max 305 $chain_outputs
set_output_delay {*}$clock_at -min 0 $chain_outputs

# Code port
set code_inputs [get_ports {code_valid code_data* code_keep* code_last}]
set_input_delay {*}$clock_at -max 240 $code_inputs
set_input_delay {*}$clock_at -min 0 $code_inputs
set_output_delay {*}$clock_at -max 240 [get_ports code_ready]
set_output_delay {*}$clock_at -min 0 [get_ports code_ready]

# Result port
set result_outputs [get_ports {result_valid result_data* result_last}]
set_input_delay {*}$clock_at -max 240 [get_ports result_ready]
set_input_delay {*}$clock_at -min 0 [get_ports result_ready]
set_output_delay {*}$clock_at -max 240 $result_outputs
set_output_delay {*}$clock_at -min 0 $result_outputs

# Reset, strap and scan
set west_inputs [get_ports {rst_n inst_id* scan_en scan_in*}]
set_input_delay {*}$clock_at -max 305 $west_inputs
set_input_delay {*}$clock_at -min 0 $west_inputs
set_output_delay {*}$clock_at -max 305 [get_ports scan_out*]
set_output_delay {*}$clock_at -min 0 [get_ports scan_out*]

# Instance strap
# inst_id may change only while rst_n is held low for at least 16 cycles,
# and the testbench asserts that rule. Three periods bound its settling.
set_max_delay [expr {3 * $period}] -ignore_clock_latency -from [get_ports inst_id*]
# The same rule leaves no hold hazard on the strap.
set_false_path -hold -from [get_ports inst_id*]
