# pqs synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set srams {fakeram_256x128 fakeram_256x64 fakeram7_64x256}

# Read the slow corner's cells, standard cells first for their units
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}

# Read the layers and cell outlines for the wire estimate
read_lef $lef_dir/asap7_tech_1x_201209.lef
set lef_flavour {LVT L RVT R SLVT SL}
foreach vt $::env(SYNTH_VT) {
  read_lef [glob $lef_dir/asap7sc7p5t_28_[dict get $lef_flavour $vt]_1x_*.lef]
}
foreach sram $srams {
  read_lef $lef_dir/$sram.lef
}

# Leave 5% of every register path for what layout loses, on top of the
# constraints' own derate
set_layout_estimate -figures {derate 0.05}

# Bar flops that have no scan twin, and the cells that the platform bars
set_dont_use {DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Read the RTL
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

# Keep every register of the RTL, under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Read the constraints, or time a lone unit against the functional clock
if {$::env(SYNTH_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
} else {
  create_clock -name clk -period 677.9 [get_ports clk]
  set_clock_uncertainty -setup 20 [get_clocks clk]
  set_timing_derate -late -cell_delay 1.05
  set unit_ports [all_inputs -no_clocks]
  set_input_delay -clock clk 200 $unit_ports
  set_output_delay -clock clk 200 [all_outputs]
}

# Time ports from the registers' clock edge, as the port budgets count from
# the mean clock arrival. A zero network latency stops the estimate of the
# tree, which would otherwise take its depth off every output budget.
set_clock_latency 0 [all_clocks]

# Keep the kit's gate in every clock-gate wrapper, also one that is always open
set clock_gates [get_cells -hierarchical *.u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Synthesize
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/$top.v

# Report size, area and the worst paths
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 30 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# Count cells by threshold voltage
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set report [open $out/vt.txt w]
dict for {vt count} $counts {
  puts $report [format "%-6s %8d %6.2f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
