# pqs compact derivative, scan shift mode

# Clock
create_clock -name clk -period 5000 [get_ports clk]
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
# Hold scan_en high, so every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 5 [get_ports {code_ready result_*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clock_at [at_mean_arrival clk]

# Every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$clock_at -max 1000 $inputs
set_input_delay {*}$clock_at -min 0 $inputs
set_output_delay {*}$clock_at -max 1000 [all_outputs]
set_output_delay {*}$clock_at -min 0 [all_outputs]

# Instance strap
# inst_id may change only while rst_n is held low for at least 16 cycles,
# and the testbench asserts that rule. Three functional periods bound its
# settling, as in the functional mode.
set_max_delay [expr {3 * 677.9}] -ignore_clock_latency -from [get_ports inst_id*]
# The same rule leaves no hold hazard on the strap.
set_false_path -hold -from [get_ports inst_id*]
