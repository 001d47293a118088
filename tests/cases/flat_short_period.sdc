# pqs pair at a period too short for the chain

source [file dirname [info script]]/../../constraints/pqs_column_flat.sdc

# Redefine clk at 400 ps, which no chain path between the instances meets
create_clock -name clk -period 400 [get_ports clk]
