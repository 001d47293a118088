# Port and chain timing of the block or its views, in context

set scope $::env(CONTEXT_SCOPE)
set corner $::env(CONTEXT_CORNER)
set label "context_agreement: $scope $corner"
puts "$label: timing"

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc record {args} {
  puts $::handle [join $args \t]
}

# Read the libraries and the netlist: the routed block, one view in a
# wrapper, or two abutted copies of either
foreach lib $::env(CONTEXT_LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(CONTEXT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CONTEXT_TOP)

set handle [open $::env(CONTEXT_OUT) w]
puts $handle "# scope $scope"
puts $handle "# corner $corner"

# Time the chain across the abutment as the column does. The flat pair
# reads each copy's parasitics and the joined halves of the nets between
# them; the views' nets meet at abutted pins and carry none.
if {$scope in {flat_pair view_pair}} {
  set check $::env(CONTEXT_CHECK)
  set delay [dict get {setup max hold min} $check]
  if {$scope eq "flat_pair"} {
    read_spef -path u_north $::env(CONTEXT_SPEF)
    read_spef -path u_south $::env(CONTEXT_SPEF)
    read_spef $::env(CONTEXT_JOINED_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(CONTEXT_SDC)
  puts $handle "# check $check"

  # Each group: the driving copy's output, the port it feeds, driver, load
  set groups {
    data   {chain_out_data chain_in_data u_north u_south}
    valid  {chain_out_valid chain_in_valid u_north u_south}
    credit {chain_in_credit chain_out_credit u_south u_north}
  }
  set count 0
  dict for {group ports} $groups {
    lassign $ports output input from to
    foreach pin [lsort -dictionary -unique [lmap pin [get_pins -quiet "$to/$input $to/$input\[*\]"] { get_full_name $pin }]] {
      set path [lindex [find_timing_paths -path_delay $delay -through [get_pins $pin] \
                          -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path eq ""} {
        record chain $check $group $pin none
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      if {![string match $from/* $start]} {
        error "$label: the path through $pin starts at $start, not in $from"
      }
      record chain $check $group $pin [get_property $path slack]
      incr count
    }
  }
  close $handle
  puts "$label: $count chain paths timed, wrote $::env(CONTEXT_OUT)"
  exit 0
}

# Constrain the block or the view alike: the functional clock and derates,
# no uncertainty, which belongs to the top. The SRAM derates find cells in
# the block alone, since the view holds its SRAMs in its arcs.
set period $::env(CONTEXT_PERIOD)
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  set cells [get_lib_cells -quiet */$sram]
  if {[llength $cells]} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}
foreach {port value} $::env(CONTEXT_CASES) {
  set_case_analysis $value [get_ports $port]
}

# The strap has no hold check, as in the model constraints, so the view has
# no hold arc for it
set_false_path -hold -from [get_ports inst_id*]
puts $handle "# period $period"

set clock [get_clocks clk]
set clock_port [get_ports clk]
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock $outputs

# Read the condition of this session: the specified driver and loads, or
# the ends of the view's index ranges. Each condition has a session of its
# own, because the timer keeps a net's reduced parasitics from before a
# change of load.
set condition $::env(CONTEXT_CONDITION)
set driver ""
set slews {}
set loads {}
set source [open $::env(CONTEXT_CONDITIONS)]
foreach line [split [read $source] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lassign [split $line \t] kind name port value
  if {$kind ni {condition slew load}} {
    error "$label: unreadable condition line '$line'"
  }
  if {$name ne $condition} {
    continue
  }
  switch $kind {
    condition {
      set driver $value
    }
    slew {
      dict set slews $port $value
    }
    load {
      dict set loads $port $value
    }
  }
}
close $source
if {$driver eq ""} {
  error "$label: no condition $condition in $::env(CONTEXT_CONDITIONS)"
}
puts "$label: condition $condition"
puts $handle "# condition $condition"

# Drive the inputs and load the outputs
if {$driver ne "-"} {
  set_driving_cell -lib_cell $driver -pin Y [all_inputs]
} elseif {[dict size $slews] != [llength [all_inputs]]} {
  error "$label: [dict size $slews] slews for [llength [all_inputs]] inputs"
}
dict for {port slew} $slews {
  set_input_transition $slew [get_ports $port]
}
if {[dict size $loads] != [llength $outputs]} {
  error "$label: [dict size $loads] loads for [llength $outputs] outputs"
}
dict for {port load} $loads {
  set_load -pin_load $load [get_ports $port]
}
if {$scope eq "block"} {
  read_spef $::env(CONTEXT_SPEF)
}

# Returns a pin's arrival of one edge and side, or nothing
proc arrival {pin edge side} {
  set value [get_property $pin arrival_${side}_$edge]
  expr {[finite $value] ? $value : ""}
}

# Record the slew at the clock pin, which the view's clock tree arcs read
set clock_pin [expr {$scope eq "block" ? $clock_port : [get_pins u_block/clk]}]
foreach edge {rise fall} {
  record $condition slew clk clk $edge max [get_property $clock_pin slew_max_$edge]
}

# Record setup and hold of each input from its worst register check.
# Every input switches at the clock edge and no output has a delay. The
# timer gives a port whose net reaches no pin a slack of 0, so such a port
# is recorded as having no check.
foreach port $data_inputs {
  set port_name [get_full_name $port]
  if {![llength [get_pins -quiet -of_objects [get_nets -quiet $port_name]]]} {
    foreach edge {rise fall} {
      record $condition setup $port_name clk $edge max none
      record $condition hold $port_name clk $edge min none
    }
    continue
  }
  foreach edge {rise fall} {
    set slack [get_property $port slack_max_$edge]
    record $condition setup $port_name clk $edge max [expr {[finite $slack] ? $period - $slack : "none"}]
    set slack [get_property $port slack_min_$edge]
    record $condition hold $port_name clk $edge min [expr {[finite $slack] ? -$slack : "none"}]
  }
}

# Record clock to output of each output. The output delay is 0 against
# the ideal clock, so the late arrival is the period less the setup slack
# and the early one the hold slack.
foreach port $outputs {
  set port_name [get_full_name $port]
  foreach edge {rise fall} {
    set slack [get_property $port slack_max_$edge]
    record $condition delay $port_name clk $edge max [expr {[finite $slack] ? $period - $slack : "none"}]
    set slack [get_property $port slack_min_$edge]
    record $condition delay $port_name clk $edge min [expr {[finite $slack] ? $slack : "none"}]
  }
}

# Record inputs that reach an output with no register between, whose
# arrival is the period less the slack
set through [find_timing_paths -from $data_inputs -to $outputs -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1]
foreach path $through {
  record $condition comb [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
    - max [expr {$period - [get_property $path slack]}]
}

# Record the clock latency of the block's registers, without derates, as
# the view's clock tree arcs hold it. With a driving cell the timer puts
# the driver's delay on the clock net, where it cannot be told apart, so
# this is measured under the conditions by slew alone. The clock pin then
# sees the rising edge at 0 and the falling one half a period later.
if {$scope eq "block" && $driver eq "-"} {
  unset_timing_derate
  set clock_pins [all_registers -clock_pins]
  foreach edge {rise fall} offset [list 0 [expr {$period / 2}]] {
    set early {}
    set late {}
    foreach pin $clock_pins {
      lappend early {*}[arrival $pin $edge min]
      lappend late {*}[arrival $pin $edge max]
    }
    if {![llength $early] || ![llength $late]} {
      error "$label: no clock arrival at the register clock pins"
    }
    record $condition clock_tree clk clk $edge min [expr {[tcl::mathfunc::min {*}$early] - $offset}]
    record $condition clock_tree clk clk $edge max [expr {[tcl::mathfunc::max {*}$late] - $offset}]
  }
}

close $handle
puts "$label: wrote $::env(CONTEXT_OUT)"
