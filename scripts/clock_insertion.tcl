# Clock insertion delay

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set limit $::env(MAX_INSERTION)
set clock_name clk
set failures {}
set_thread_count $::env(CLOCK_THREADS)
puts "clock_insertion: $mode mode at $corner, limit $limit ps"

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)

# Read one corner
# The list holds the cells ahead of the SRAMs, whose Liberty is in ns: the
# first library read sets the session's units to ps and fF.
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}

# Refuse a clock slew limit that this script leaves unmeasured
set handle [open $::env(CLOCK_SDC)]
set sdc_text [read $handle]
close $handle
if {[regexp -line {^\s*set_max_transition\M.*-clock_path} $sdc_text]} {
  lappend failures "the SDC limits clock slew (set_max_transition -clock_path), which this script does not measure"
} else {
  puts "clock_insertion: the SDC sets no set_max_transition -clock_path, so clock slew is not measured here"
}

# Constrain the mode and propagate the clock
# ::clock_tree_built stays unset, so the port budgets count from the clock
# edge. That changes no clock arrival and saves a pass over every register.
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
  puts "clock_insertion: FAIL, the SDC defines no clock $clock_name"
  exit 1
}
set sources [lmap source [get_property $clock sources] { get_full_name $source }]
if {$sources ne $clock_name} {
  lappend failures "clock $clock_name starts at {$sources}, not at the port $clock_name"
}
with_output_to_variable properties {report_clock_properties $clock}
if {![regexp -line "^$clock_name\\s+(\[-0-9.\]+)\\s+(\[-0-9.\]+)" $properties -> period rise_edge]} {
  puts "clock_insertion: FAIL, no waveform for $clock_name in:\n$properties"
  exit 1
}
puts "clock_insertion: clock $clock_name, period $period ps, rising edge at $rise_edge ps"

# Read the extracted parasitics
read_spef $::env(CLOCK_SPEF)

# Refuse cells without a timing view, whose clock pins would go unseen
set block [ord::get_db_block]
set unmodeled {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] ni {"" NULL}} continue
  set name [get_full_name $cell]
  if {[[[$block findInst $name] getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend unmodeled $name
  }
}
if {[llength $unmodeled]} {
  puts "clock_insertion: FAIL, [llength $unmodeled] cells have no Liberty view, first [lindex $unmodeled 0]"
  exit 1
}

# Find the sinks: every Liberty clock pin of a cell
set sinks {}
foreach pin [get_pins -filter "is_clock == 1" */*] {
  set inst [get_property $pin instance]
  if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
    set class SRAM
  } elseif {[get_property $inst is_clock_gate]} {
    set class "clock gate"
  } elseif {[get_property $inst is_sequential]} {
    set class register
  } else {
    set class other
  }
  dict lappend sinks $class $pin
}
set counts [dict map {class pins} $sinks { llength $pins }]
set sink_count [tcl::mathop::+ 0 {*}[dict values $counts]]
puts "clock_insertion: $sink_count sinks ([join [lmap {class count} $counts { string cat "$count " $class }] {, }])"
if {$sink_count == 0} {
  puts "clock_insertion: FAIL, the layout has no clock sinks"
  exit 1
}

# Compare with the timer's own register list
set timer_registers [llength [all_registers -clock_pins]]
set expected 0
foreach class {register SRAM} {
  if {[dict exists $counts $class]} {
    incr expected [dict get $counts $class]
  }
}
if {$timer_registers != $expected} {
  lappend failures "the timer lists $timer_registers register clock pins, the netlist $expected registers and SRAMs"
}

# Walk the clock network back from the sinks to its drivers
set drivers {}
set pending [concat {*}[dict values $sinks]]
set seen {}
for {set index 0} {$index < [llength $pending]} {incr index} {
  set pin [lindex $pending $index]
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [dict exists $seen [get_full_name $net]]} continue
  dict set seen [get_full_name $net] 1
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    if {[llength [get_property $port clocks]]} {
      dict set drivers [get_full_name $port] 1
    }
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![llength [get_property $driver clocks]]} continue
    dict set drivers [get_full_name $driver] 1
    foreach input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        lappend pending $input
      }
    }
  }
}
puts "clock_insertion: [dict size $seen] nets lead to the sinks, [dict size $drivers] of them driven by the clock"

# Refuse clock nets that the parasitics leave out
# The report escapes brackets in the driver names, which the timer's own
# names do not.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name] && [dict exists $drivers [string map {\\ {}} $name]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  lappend failures "[llength $bare] clock nets have no parasitics, first the one driven by [lindex $bare 0]"
} else {
  puts "clock_insertion: every clock net has parasitics"
}

# Measure the rising edge at every sink
# The late arrival, with the SDC's late derates, is the insertion delay.
set head "($clock_name ^) r "
set arrivals {}
set missing {}
dict for {class pins} $sinks {
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend arrivals [list [expr {$late - $rise_edge}] [expr {$early - $rise_edge}] $class [get_full_name $pin]]
  }
}
if {[llength $missing]} {
  lappend failures "[llength $missing] of $sink_count sinks have no arrival of $clock_name rising, first [lindex $missing 0]"
}
puts "clock_insertion: [llength $arrivals] of $sink_count sinks measured"

# Summarize by class
set summary [open $::env(CLOCK_SUMMARY) w]
puts [format "  %-12s %7s %9s %9s %9s" class pins "min ps" "mean ps" "max ps"]
set worst_all -1e9
foreach class [concat [dict keys $sinks] all] {
  set values [lmap entry $arrivals {
    if {$class ne "all" && [lindex $entry 2] ne $class} continue
    lindex $entry 0
  }]
  if {![llength $values]} {
    puts [format "  %-12s %7d %9s %9s %9s" $class 0 - - -]
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "  %-12s %7d %9.1f %9.1f %9.1f" $class [llength $values] $low $mean $high]
  puts $summary [join [list $mode $corner $class [llength $values] [format %.1f $low] [format %.1f $mean] [format %.1f $high] $limit] ,]
  if {$class eq "all"} {
    set worst_all $high
  }
}
close $summary

# List the ten latest sinks
puts "  latest sinks (late and early arrival, ps):"
foreach entry [lrange [lsort -real -decreasing -index 0 $arrivals] 0 9] {
  lassign $entry late early class name
  puts [format "    %7.1f %7.1f  %-10s %s" $late $early $class $name]
}

# Hold every sink to the limit
set over [lmap entry $arrivals {
  if {[lindex $entry 0] <= $limit} continue
  lindex $entry 3
}]
if {[llength $over]} {
  lappend failures "[llength $over] sinks over $limit ps, latest [format %.1f $worst_all] ps"
}

foreach failure $failures {
  puts "clock_insertion: FAIL, $failure"
}
if {[llength $failures]} {
  puts "clock_insertion: FAIL ($mode $corner)"
  exit 1
}
puts "clock_insertion: PASS ($mode $corner), latest [format %.1f $worst_all] ps against $limit ps"
exit 0
