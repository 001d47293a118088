# pqs compact derivative, timing model views

# These are the functional constraints without set_driving_cell and set_load,
# and with scan_en left free (below). The model writer counts a driving cell
# on the clock port into every arc and a fixed load into every output, so the
# views are characterized from ideal ports and the top's own drivers and
# loads are applied to them. Keep the rest in step with the functional mode.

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

# Scan enable
# Unlike the functional mode, scan_en is left free. The views are the
# block's only timing model, and a top that times its shift mode needs the
# setup and hold of scan_en at the scan flops and clock gates. Held low, the
# port would have no arc, and every other arc comes out the same either way.
# A top in its functional mode holds scan_en low itself.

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
# A Liberty arc cannot carry this bound, so the views give the strap's
# register checks, and the top must set its own exception on the strap.
set_max_delay [expr {3 * $period}] -ignore_clock_latency -from [get_ports inst_id*]
# The same rule leaves no hold hazard on the strap.
set_false_path -hold -from [get_ports inst_id*]
