# Flat timing of two abutted instances

set scope $::env(FLAT_SCOPE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set out $::env(FLAT_OUT)
set alone_file $::env(FLAT_ALONE)
set delay [dict get {setup max hold min} $check]
set label "flat_timing: $corner $check"
set failures {}
set_thread_count $::env(FLAT_THREADS)
file mkdir $out

proc fail {text} {
  global failures label
  puts "$label: FAIL $text"
  lappend failures $text
}

proc names {objects} {
  lmap object $objects { get_full_name $object }
}

proc bus_pins {pattern} {
  lsort -dictionary -unique [names [get_pins -quiet "$pattern $pattern\[*\]"]]
}

proc pin_tail {pin} {
  lindex [split [get_full_name $pin] /] end
}

proc is_register {cell} {
  set master [get_lib_cells -of_objects $cell]
  expr {[get_property $master is_sequential] && ![get_property $master is_macro]}
}

# Returns the worst path through a pin, or nothing
proc worst_path {args} {
  global delay
  lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] 0
}

# Read the libraries and the final netlist
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_NETLIST)

# Returns the endpoints that check_setup finds unconstrained
proc unconstrained_endpoints {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set found {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {(\d+) unconstrained endpoints?} $line]} {
      set listing 1
    } elseif {$listing && [string match " *" $line]} {
      lappend found [string trim $line]
    } else {
      set listing 0
    }
  }
  return $found
}

# Chain groups: port driven by the driving instance, port it feeds
set groups {
  data   {chain_out_data chain_in_data u_north u_south}
  valid  {chain_out_valid chain_in_valid u_north u_south}
  credit {chain_in_credit chain_out_credit u_south u_north}
}

if {$scope eq "block"} {
  # Time the block alone with its own constraints and scan_en low
  link_design pqs
  read_spef $::env(FLAT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_case_analysis 0 [get_ports scan_en]

  # Record the unconstrained endpoints and the slack at every chain port
  set handle [open $alone_file w]
  foreach endpoint [unconstrained_endpoints] {
    puts $handle "unconstrained $endpoint"
  }
  dict for {group ports} $groups {
    lassign $ports output input
    foreach {side pattern option} [list out $output -to in $input -from] {
      set worst ""
      foreach port [lsort -unique [get_ports -quiet "$pattern $pattern\[*\]"]] {
        set path [worst_path $option $port]
        if {$path eq ""} {
          fail "no path at port [get_full_name $port]"
          continue
        }
        set slack [get_property $path slack]
        puts $handle "[get_full_name $port] $slack"
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        fail "no port $pattern"
        continue
      }
      puts [format "%s: block alone, %-6s %-3s worst %7.1f ps" $label $group $side $worst]
    }
  }
  close $handle
  if {[llength $failures]} {
    exit 1
  }
  puts "$label: block alone written to $alone_file"
  exit 0
}

# Link the pair and read each copy's parasitics. Then read the top's nets
# whole, because the halves of a net that leaves one copy are not joined, and
# its far loads would see no wire.
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pqs_pair
read_spef -path u_north $::env(FLAT_SPEF)
read_spef -path u_south $::env(FLAT_SPEF)
read_spef $::env(FLAT_JOINED_SPEF)

# Constrain the pair
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Read the block alone's slack at its chain ports
set alone {}
set alone_unconstrained {}
if {[catch {open $alone_file} handle]} {
  fail "no block-alone slack in $alone_file"
} else {
  foreach {name value} [read $handle] {
    if {$name eq "unconstrained"} {
      dict set alone_unconstrained $value 1
    } else {
      dict set alone $name $value
    }
  }
  close $handle
}

# Check the pair leaves no endpoint unconstrained beyond the block's own
set inherited {}
foreach endpoint [unconstrained_endpoints] {
  regsub {^(north_|south_|u_north/|u_south/)} $endpoint {} name
  if {[dict exists $alone_unconstrained $name]} {
    dict set inherited $name 1
  } else {
    fail "$endpoint is unconstrained"
  }
}
if {[dict size $inherited]} {
  puts "$label: unconstrained in both copies as in the block alone: [join [dict keys $inherited] {, }]"
}

# Time every path across the abutment, one through each net
set report [open $out/pair_$corner.rpt w]
puts $report [format "%-22s %9s %9s %9s %9s  %s" net flat wire "alone out" "alone in" "startpoint -> endpoint"]
set summary {}
dict for {group ports} $groups {
  lassign $ports output input from to
  set count 0
  set worst ""
  set worst_alone ""
  foreach driver_pin [bus_pins $from/$output] {
    set bit [string range $driver_pin [string length $from/$output] end]
    set load_pin $to/$input$bit
    set path [worst_path -through [get_pins $load_pin]]
    if {$path eq ""} {
      fail "no path through $load_pin"
      continue
    }

    # Check the path runs from a register of one copy to one of the other
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {![string match $from/* $start_name] || ![is_register [get_cells -of_objects $start]]} {
      fail "path through $load_pin starts at $start_name, not at a register of $from"
    }
    if {![string match $to/* $end_name] || ![is_register [get_cells -of_objects $end]]} {
      fail "path through $load_pin ends at $end_name, not at a register of $to"
    }

    # Check the far load sees the wire of both halves
    set driven_at ""
    set wire ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      if {[string match $to/* [get_full_name [get_property $point pin]]]} {
        set wire [expr {$arrival - $driven_at}]
        break
      }
      set driven_at $arrival
    }
    if {$wire eq "" || $wire <= 0} {
      fail "net through $load_pin reaches its far load with no wire delay"
    }

    set slack [get_property $path slack]
    set sides {}
    foreach port [list $output$bit $input$bit] {
      if {[dict exists $alone $port]} {
        set side [dict get $alone $port]
        lappend sides [format %.1f $side]
        if {$worst_alone eq "" || $side < $worst_alone} {
          set worst_alone $side
        }
      } else {
        lappend sides -
      }
    }
    puts $report [format "%-22s %9.1f %9.2f %9s %9s  %s -> %s" $input$bit $slack [expr {$wire eq "" ? 0 : $wire}] \
      {*}$sides $start_name $end_name]
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $load_pin
    }
  }
  if {!$count} {
    fail "no $group path from $from to $to"
    continue
  }
  if {$worst < 0} {
    fail [format "negative %s slack %.1f ps on %s through %s" $check $worst $group $worst_pin]
  }
  if {$worst_alone eq ""} {
    fail "no block-alone slack for $group"
  }
  dict set summary $group [list $count $worst $worst_alone $worst_pin]
}

# Keep the worst path of each group in full
dict for {group figures} $summary {
  puts $report "\n$group"
  with_output_to_variable text {
    report_checks -path_delay $delay -through [get_pins [lindex $figures 3]] -format full_clock_expanded \
      -fields {slew cap input_pin} -digits 2
  }
  puts $report $text
}
close $report

# Print the chain paths against the block alone
puts [format "%s: %-6s %5s %9s %9s %12s" $label group paths flat alone "flat - alone"]
dict for {group figures} $summary {
  lassign $figures count worst worst_alone
  if {$worst_alone eq ""} {
    puts [format "%s: %-6s %5d %9.1f %9s %12s" $label $group $count $worst - -]
  } else {
    puts [format "%s: %-6s %5d %9.1f %9.1f %+12.1f" $label $group $count $worst $worst_alone [expr {$worst - $worst_alone}]]
  }
}
puts "$label: alone is the worse of the block's own output and input port slack; paths in $out/pair_$corner.rpt"

# Returns the library cells on the clock path of a register by instance name
proc clock_cells {cell} {
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {![llength $driver]} {
    return {}
  }
  set leaf [get_cells -of_objects $driver]
  set found {}
  foreach clock_cell [concat [list $leaf] [get_fanin -to [get_pins -of_objects $leaf -filter "direction == input"] -only_cells -flat]] {
    if {![get_property $clock_cell is_hierarchical]} {
      dict set found [get_full_name $clock_cell] [get_lib_cells -of_objects $clock_cell]
    }
  }
  return $found
}

# Counts the register stages from an instance's chain input to its output
# by following data pins; scan inputs are left out, since scan_en is low
proc register_stages {instance input output limit} {
  set drivers {}
  foreach pin [get_fanin -to [get_pins $instance/$output] -startpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {![string match $instance/* [get_full_name $pin]] || ![is_register $cell]} {
      return [list 0 "[get_full_name $pin] reaches $instance/$output without a register" {}]
    }
    dict set drivers [get_full_name $cell] 1
  }
  if {![dict size $drivers]} {
    return [list 0 "no register drives $instance/$output" {}]
  }
  set front [get_pins $instance/$input]
  set stages {}
  for {set depth 1} {$depth <= $limit} {incr depth} {
    set cells {}
    foreach pin [get_fanout -from $front -endpoints_only -flat] {
      if {[string match $instance/* [get_full_name $pin]] && [pin_tail $pin] eq "D"} {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    if {![dict size $cells]} {
      break
    }
    lappend stages {*}[dict keys $cells]
    set reached 0
    foreach name [dict keys $drivers] {
      incr reached [dict exists $cells $name]
    }
    if {$reached == [dict size $drivers]} {
      return [list $depth "" $stages]
    }
    if {$reached} {
      return [list 0 "$instance/$output is reached at more than one depth" $stages]
    }
    set front [get_pins -of_objects [get_cells [dict keys $cells]] -filter "direction == output"]
  }
  return [list 0 "$instance/$output is not reached within $limit stages" $stages]
}

# Measure the chain latency in both copies
set expected $::env(FLAT_LATENCY)
set bound $::env(FLAT_LATENCY_MAX)
set latencies {}
foreach instance {u_north u_south} {
  foreach {group output input} {data chain_out_data chain_in_data valid chain_out_valid chain_in_valid} {
    set depths {}
    set registers {}
    foreach pin [bus_pins $instance/$output] {
      set bit [string range $pin [string length $instance/$output] end]
      lassign [register_stages $instance $input$bit $output$bit [expr {$bound + 1}]] depth problem stages
      if {$problem ne ""} {
        fail "chain latency: $problem"
      }
      dict incr depths $depth
      lappend registers {*}$stages
    }
    if {![dict size $depths]} {
      fail "chain latency: no $instance/$output"
      continue
    }
    puts "$label: chain latency $instance $group [join [lmap {depth bits} $depths { format "%d cycles (%d bits)" $depth $bits }] {, }]"
    lappend latencies {*}[dict keys $depths]

    # Check the strap reaches no stage and no stage clock is gated
    set cells [get_cells [lsort -unique $registers]]
    set sources [names [get_fanin -to [get_pins -of_objects $cells -filter "direction == input"] -startpoints_only -flat]]
    if {[llength [lsearch -all -inline $sources *inst_id*]]} {
      fail "chain latency: inst_id reaches a $group stage of $instance"
    }
    foreach cell $cells {
      dict for {name master} [clock_cells $cell] {
        if {[get_property $master is_clock_gate]} {
          fail "chain latency: [get_full_name $cell] is clocked through the gate $name"
        }
      }
    }
  }
}
set latencies [lsort -unique $latencies]
if {[llength $latencies] != 1} {
  fail "chain latency differs between bits or instances: $latencies cycles"
} elseif {$latencies != $expected || $latencies > $bound} {
  fail "chain latency $latencies cycles, specified $expected and at most $bound"
} else {
  puts "$label: chain latency $latencies cycles in both instances, specified $expected; the strap reaches no stage and no stage clock is gated"
}

if {[llength $failures]} {
  puts "$label: FAILED ([llength $failures] problems)"
  exit 1
}
puts "$label: PASS"
