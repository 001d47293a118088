# Reference register of the port budgets

namespace eval reference_register {
  variable fed {}
}

# Returns 1 where the net carries the clock from a port through buffers alone
proc reference_register::from_port {net} {
  variable fed
  if {[dict exists $fed $net]} {
    return [dict get $fed $net]
  }
  set verdict 0
  if {[llength [get_ports -quiet -of_objects $net]]} {
    set verdict 1
  } else {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
      set driver [get_cells -of_objects $drivers]
      set inputs [get_pins -of_objects $driver -filter "direction == input"]
      if {[get_property $driver is_buffer] && [llength $inputs] == 1} {
        set verdict [from_port [get_nets -of_objects $inputs]]
      }
    }
  }
  dict set fed $net $verdict
  return $verdict
}

# Returns the early and late arrival of the clock's rising edge at a pin
# as report_arrival gives them, in the session's time unit
proc reference_register::reported {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "reference_register: no rising edge of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# Returns {pin early late distance}: the reference register of the port
# budgets at the session's one corner, its clock's early and late arrival,
# and their largest distance from those at the register that the block's
# constraints chose. That register is kept where the clock reaches it from
# its port through buffers alone, and otherwise the register so reached
# whose arrivals lie nearest it, the first by name among equals. Behind a
# clock gate a register gets no rising edge in the shift mode in a timer
# that reads the kit's own clock-gate views, and every port budget that
# counts from it then goes unchecked.
proc reference_register::pick {clock chosen} {
  lassign [reported $clock $chosen] target_early target_late
  set best {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    if {![from_port [get_nets -of_objects $pin]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set distance [expr {max(abs($early - $target_early), abs($late - $target_late))}]
    set name [get_full_name $pin]
    if {![llength $best] || $distance < [lindex $best 0] || ($distance == [lindex $best 0] && $name < [lindex $best 1])} {
      set best [list $distance $name $pin]
    }
  }
  if {![llength $best]} {
    error "reference_register: no register of $clock is reached through buffers alone"
  }

  # Check the arrival properties against report_arrival, since they read
  # the rising transition at the pin rather than the clock's rising edge
  lassign $best distance name pin
  lassign [reported $clock $pin] early late
  if {abs($early - [get_property $pin arrival_min_rise]) > 1e-3 || abs($late - [get_property $pin arrival_max_rise]) > 1e-3} {
    error "reference_register: the arrival at $name reads $early to $late in report_arrival"
  }
  list $name $early $late [expr {max(abs($early - $target_early), abs($late - $target_late))}]
}
