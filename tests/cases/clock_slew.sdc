# Clock insertion case with a clock slew limit
# The insertion check measures no clock slew, so it must refuse this SDC.

create_clock -name clk -period 677.9 [get_ports clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_max_transition 60 -clock_path [get_clocks clk]
