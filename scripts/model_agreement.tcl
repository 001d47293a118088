# Port timing of the routed block, for the model agreement

set corner $::env(MODEL_CORNER)
set_thread_count $::env(MODEL_THREADS)
puts "agreement: timing the block at $corner"

# Take the timer's settings that follow sign-off
source $::env(MODEL_TIMER_SETUP)

# Read the final layout and this corner's libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(MODEL_DEF)
foreach lib $::env(MODEL_LIB_FILES) {
  read_liberty $lib
}

# Time it as the view was written
read_spef $::env(MODEL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

set clock [get_clocks clk]
set period [get_property $clock period]
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Ideal ports and no external load, as in the model constraints
set_input_transition 0 [all_inputs]
set_load 0 $outputs

set handle [open $::env(AGREEMENT_TSV) w]
puts $handle "# corner $corner"
puts $handle "# period $period"
puts $handle "# input_slew 0"
puts $handle "# output_load 0"
puts $handle "# spef $::env(MODEL_SPEF)"
puts $handle "# def $::env(MODEL_DEF)"
puts $handle "# sdc $::env(MODEL_SDC)"
puts $handle "# kind\tport\trelated\tedge\tside\tvalue"

proc record {kind port related edge side value} {
  puts $::handle [join [list $kind $port $related $edge $side $value] "\t"]
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Worst path to a port, or nothing
proc port_path {edge port side {from {}}} {
  set options [list -${edge}_to $port -path_delay $side]
  if {[llength $from]} {
    lappend options -from $from
  }
  return [find_timing_paths {*}$options]
}

foreach port [get_ports *] {
  record port [get_full_name $port] - - - [get_property $port direction]
}

# Inputs to registers
# Every input switches at the clock edge and no output has a delay, so the
# slack at each input is that of its worst register check. Uncertainty
# belongs to the top, and the strap's three-period bound cannot stand in an
# arc, so both are taken out. The derates stay: the checks include them.
set_clock_uncertainty 0 $clock
unset_path_exceptions -setup -from [get_ports inst_id*]
set_input_delay 0 -clock $clock $data_inputs
unset_output_delay -clock $clock $outputs
puts "agreement: input checks of [llength $data_inputs] inputs"
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set setup_slack [get_property $port slack_max_$edge]
    if {[finite $setup_slack]} {
      record setup $name clk $edge max [expr {$period - $setup_slack}]
    } else {
      record setup $name clk $edge max none
    }
    set hold_slack [get_property $port slack_min_$edge]
    if {[finite $hold_slack]} {
      record hold $name clk $edge min [expr {-$hold_slack}]
    } else {
      record hold $name clk $edge min none
    }
  }
}

# Registers to outputs, without derates
# The view's delay arcs carry no derate, since the top's own applies to them.
unset_input_delay -clock $clock $data_inputs
unset_timing_derate
set_output_delay 0 -clock $clock $outputs
puts "agreement: clock to output of [llength $outputs] outputs"
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set path [port_path $edge $port $side]
      if {[llength $path]} {
        record delay $name clk $edge $side [get_property $path arrival]
      } else {
        record delay $name clk $edge $side none
      }
    }
  }
}

# Clock latency at the registers
# A falling clock edge arrives half a period late, which is taken off.
set clock_pins [all_registers -clock_pins]
puts "agreement: clock latency at [llength $clock_pins] register clock pins"
foreach edge {rise fall} offset [list 0 [expr {$period / 2}]] {
  set early {}
  set late {}
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_min_$edge]
    if {[finite $arrival]} {
      lappend early [expr {$arrival - $offset}]
    }
    set arrival [get_property $pin arrival_max_$edge]
    if {[finite $arrival]} {
      lappend late [expr {$arrival - $offset}]
    }
  }
  if {![llength $early] || ![llength $late]} {
    error "no clock arrival at the register clock pins"
  }
  record clock_tree clk clk $edge min [tcl::mathfunc::min {*}$early]
  record clock_tree clk clk $edge max [tcl::mathfunc::max {*}$late]
}

# Inputs straight to outputs
set_input_delay 0 -clock $clock $data_inputs
set through [find_timing_paths -from $data_inputs -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]
puts "agreement: [llength $through] outputs with a path from an input"
foreach end $through {
  set port [get_property $end endpoint]
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set found {}
      foreach path [find_timing_paths -from $data_inputs -${edge}_to $port -path_delay $side \
                      -group_path_count 100000 -endpoint_path_count 100000] {
        set start [get_full_name [get_property $path startpoint]]
        if {![dict exists $found $start]} {
          dict set found $start [get_property $path arrival]
        }
      }
      dict for {start arrival} $found {
        record comb $name $start $edge $side $arrival
      }
    }
  }
}

close $handle
puts "agreement: wrote $::env(AGREEMENT_TSV)"
