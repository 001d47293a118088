# Hand-off constraints of one mode

set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set output $::env(HANDOFF_SDC)
puts "handoff_sdc: $mode from $source_sdc at $::env(HANDOFF_CORNER)"

# Read the signed-off netlist and its parasitics. The abstracts tell the
# SRAMs apart, which the port budgets leave out of the mean clock arrival.
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(TOP)
read_spef $::env(HANDOFF_SPEF)

# Constrain the routed block as sign-off does, so that the port budgets
# take their reference register from the built tree
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them, in ps and fF
set_cmd_units -time ps -capacitance fF
set written $output.written
write_sdc -no_timestamp -digits 4 $written

# Find the reference register that the block's constraints chose. With
# HANDOFF_REFERENCE=ungated the port budgets count instead from a register
# outside every clock gate, the chosen one where it lies there. With
# HANDOFF_REFERENCE=offset they count from the same register, and each
# port delay also carries the difference between the clock's arrival at
# the chosen register and at that one at this corner, late in a -max delay
# and early in a -min delay, so that every budget stays where the block's
# constraints put it. The ECO's hold repair reads the constraints' own
# choice, which must stay as it is for release 1.1's layout to repeat.
set handle [open $written]
set chosen [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} [read $handle]]]
close $handle
if {[llength $chosen] != 1 || ![regexp {\{([^\}]*)\}} [lindex $chosen 0] -> chosen]} {
  error "handoff_sdc: the port delays name [llength $chosen] reference pins, not one"
}
source [file dirname [info script]]/reference_register.tcl
set rule [expr {[info exists ::env(HANDOFF_REFERENCE)] ? $::env(HANDOFF_REFERENCE) : "constraints"}]
set offset {0.0 0.0}
if {$rule eq "ungated"} {
  lassign [reference_register::pick clk [get_pins $chosen]] reference early late distance
} elseif {$rule eq "offset"} {
  lassign [reference_register::pick clk [get_pins $chosen]] reference early late distance
  lassign [reference_register::reported clk [get_pins $chosen]] chosen_early chosen_late
  set offset [list [expr {$chosen_early - $early}] [expr {$chosen_late - $late}]]
  puts [format "handoff_sdc: offset of %s from %s, %.4f ps early and %.4f ps late" \
    $chosen $reference {*}$offset]
  set early $chosen_early
  set late $chosen_late
} elseif {$rule eq "constraints"} {
  set reference $chosen
  lassign [reference_register::reported clk [get_pins $chosen]] early late
  set distance 0.0
} else {
  error "handoff_sdc: HANDOFF_REFERENCE is '$rule', not constraints, ungated or offset"
}
set mean [mean_clock_arrival clk]
puts [format "handoff_sdc: reference register %s (%s), clock at %.4f to %.4f ps, %.4f ps from %s's, mean arrival %.4f ps" \
  $reference $rule $early $late $distance $chosen $mean]
if {abs(($early + $late) / 2 - $mean) > 0.1} {
  error "handoff_sdc: the clock at $reference lies more than 0.1 ps from the mean arrival"
}

# Returns the commands of an SDC, each with the comment lines right above it
proc sdc_commands {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set commands {}
  set comment {}
  set command ""
  foreach line $lines {
    if {$command ne ""} {
      append command \n $line
    } elseif {[regexp {^\s*#} $line]} {
      lappend comment $line
      continue
    } elseif {[string trim $line] eq ""} {
      set comment {}
      continue
    } else {
      set command $line
    }
    if {![string match {*\\} $line]} {
      lappend commands [list $command $comment]
      set command ""
      set comment {}
    }
  }
  if {$command ne ""} {
    error "$path ends inside a command"
  }
  return $commands
}

proc first_word {command} {
  lindex [regexp -inline {\S+} $command] 0
}

# Returns a port delay with its reference pin replaced or, given the
# clock's early and late arrival there, with no reference pin and the
# arrival in the delay: the late one in a -max delay and the early one in
# a -min delay, as sign-off's timer takes them. Given an early and late
# offset and no arrivals, the replaced reference pin's delay carries the
# offset in the same way.
proc port_delay {command reference {arrivals {}} {offset {0.0 0.0}}} {
  set pattern {\s-reference_pin \[get_pins \{[^\}]*\}\]}
  if {[llength [regexp -all -inline $pattern $command]] != 1} {
    error "handoff_sdc: no single reference pin in '$command'"
  }
  set replaced [regsub $pattern $command " -reference_pin \[get_pins {[string map {\\ \\\\ & \\&} $reference]}\]"]
  if {![llength $arrivals] && $offset eq {0.0 0.0}} {
    return $replaced
  }
  set sides [regexp -all -inline {\s-(?:max|min)\s} $command]
  if {[string first \n $command] >= 0 || [llength $sides] != 1
      || [regexp {\s-(clock_fall|network_latency_included|source_latency_included)\s} $command]
      || ![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*)$} [regsub $pattern $command ""] -> name delay rest]} {
    error "handoff_sdc: port delay not written as a number: '$command'"
  }
  set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
  set late_side [expr {[string trim [lindex $sides 0]] eq "-max"}]
  if {![llength $arrivals]} {
    lassign $offset early late
    set shift [expr {$late_side ? $late : $early}]
    regexp {^\S+ \S+ (.*)$} $replaced -> rest
    return [format "%s %.4f %s" $name [expr {$delay + $sign * $shift}] $rest]
  }
  lassign $arrivals early late
  set arrival [expr {$late_side ? $late : $early}]
  format "%s %.4f %s" $name [expr {$delay + $sign * $arrival}] $rest
}

# Returns what an exception is known by: its command, its -setup or -hold
# and the ports it names, without bit indices
proc exception_key {command} {
  set words [regexp -all -inline {\S+} [string map {\\ " " \[ " " \] " " \{ " " \} " " \" " "} $command]]
  set name [lindex $words 0]
  set sides [lsearch -all -inline -regexp $words {^-(setup|hold)$}]
  set ports {}
  foreach {match port} [regexp -all -inline {get_ports\s+[\{"]?\s*([A-Za-z_][A-Za-z_0-9]*)} $command] {
    lappend ports $port
  }
  list $name $sides [lsort -unique $ports]
}

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
  set_disable_timing set_clock_groups set_logic_zero set_logic_one set_sense}

# Collect the written reason of each exception in the block's constraints
set reasons {}
foreach entry [sdc_commands $source_sdc] {
  lassign $entry command comment
  if {[first_word $command] ni $exception_commands} {
    continue
  }
  if {![llength $comment]} {
    error "handoff_sdc: no written reason above '[lindex [split $command \n] 0]' in $source_sdc"
  }
  dict set reasons [exception_key $command] $comment
}

# Writes a hand-off file with each exception's reason above it, and
# without the writer's banners, and returns the counts of commands,
# exceptions and port delays. The file must stand alone, so a line that
# reads another file or the environment stops the step.
proc write_constraints {path header reference arrivals {offset {0.0 0.0}}} {
  upvar #0 written written reasons reasons exception_commands exception_commands
  set copied 0
  set explained 0
  set delays 0
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts $handle [join $header \n]
  foreach entry [sdc_commands $written] {
    set command [lindex $entry 0]
    if {[regexp {(^|\s)(source|read_sdc|include)\s|::env|\$env|/opt/} $command]} {
      error "handoff_sdc: the written constraints do not stand alone: [lindex [split $command \n] 0]"
    }
    if {[first_word $command] in $exception_commands} {
      set key [exception_key $command]
      if {![dict exists $reasons $key]} {
        error "handoff_sdc: no written reason for the exception $key"
      }
      puts $handle ""
      puts $handle [join [dict get $reasons $key] \n]
      incr explained
    }
    if {[first_word $command] in {set_input_delay set_output_delay}} {
      set command [port_delay $command $reference $arrivals $offset]
      incr delays
    }
    puts $handle $command
    incr copied
  }
  close $handle
  list $copied $explained $delays
}

set title "# $::env(TOP) [dict get {func functional shift {scan shift}} $mode] mode, hand-off constraints"
set origin [list "# Written by scripts/handoff_sdc.tcl from $source_sdc on the signed-off" \
  "# netlist and parasitics at $::env(HANDOFF_CORNER). Times are in ps and capacitances in fF."]

# Write the hand-off file
set notes [dict create constraints [list "# The block's constraints chose the register."] \
  ungated [list "# No clock gate serves the register. It is the constraints' choice, or else" \
    "# the register whose clock edges lie nearest that one's."] \
  offset [list "# No clock gate serves the register. It is the constraints' choice, or else" \
    "# the register whose clock edges lie nearest that one's, and each port delay" \
    "# then carries the clock's arrival at $chosen less that" \
    [format "# at the register, %.4f ps late in a -max delay and %.4f ps early in a -min delay." \
      [lindex $offset 1] [lindex $offset 0]]]]
set header [list $title "" {*}$origin \
  "# Port delays count from the clock arrival at a reference register near the" \
  "# mean arrival of the tree at this corner, so each corner has a file of its own." \
  {*}[dict get $notes $rule]]
lassign [write_constraints $output $header $reference {} $offset] copied explained delays
puts "handoff_sdc: wrote $output, $copied commands, $explained exceptions with their reasons,\
  $delays port delays from $reference"

# Write the same constraints with the reference register's arrival in
# every port delay, for a timer that takes an output delay's reference pin
# as a capture clock. Such a timer counts a -max output delay from the
# early arrival with a reconvergence credit, and read scan_out[12] 23 ps
# tighter than sign-off's timer at TT on the 1.1 layout.
set fixed [expr {[info exists ::env(HANDOFF_FIXED_SDC)] ? $::env(HANDOFF_FIXED_SDC) :
  [file join [file dirname $output] fixed [file tail $output]]}]
set counted [expr {$rule eq "offset" ? $chosen : $reference}]
set header [list $title "" {*}$origin \
  "# Port delays include the clock arrival at $counted at this corner," \
  [format "# %.4f ps late in every -max delay and %.4f ps early in every -min delay." $late $early]]
lassign [write_constraints $fixed $header $reference [list $early $late]] copied explained delays
puts "handoff_sdc: wrote $fixed, $copied commands, $explained exceptions with their reasons,\
  $delays port delays as numbers"
file delete $written
