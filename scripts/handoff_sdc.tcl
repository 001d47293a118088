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

# Write the hand-off file with each exception's reason above it, and
# without the writer's banners. The file must stand alone, so a line that
# reads another file or the environment stops the step.
set copied 0
set explained 0
set handle [open $output w]
puts $handle "# pqs [dict get {func functional shift {scan shift}} $mode] mode, hand-off constraints"
puts $handle ""
puts $handle "# Written by scripts/handoff_sdc.tcl from $source_sdc on the signed-off"
puts $handle "# netlist and parasitics at $::env(HANDOFF_CORNER). Times are in ps and capacitances in fF."
puts $handle "# Port delays count from the clock arrival at a reference register, which the"
puts $handle "# block's constraints chose nearest the mean arrival of the tree at this"
puts $handle "# corner, so each corner has a file of its own."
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
  puts $handle $command
  incr copied
}
close $handle
file delete $written

puts "handoff_sdc: wrote $output, $copied commands, $explained exceptions with their reasons"
