# West pins of release 1.0

# The pin placer assigns the strap, reset and scan pins by the netlist, so
# the grade's netlist would give them other places. Take every signal pin's
# layer and box from release 1.0's rebuilt pin stage instead, so that the
# grade keeps 1.0's pins and pin order.
set handle [open $::env(GRADE_PIN_DEF)]
set text [read $handle]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
  error "pins: no units in $::env(GRADE_PIN_DEF)"
}
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
  error "pins: no PINS section in $::env(GRADE_PIN_DEF)"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
set copied 0
foreach {match name layer x0 y0 x1 y1 status x y} [regexp -all -inline -- $pattern [string range $text $start $end]] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: the block has no pin $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set box [lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] {
    expr {$value * $dbu / $def_units}
  }]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
  $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
  incr copied
}

# Stop unless every signal pin of the block was copied
set signals 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$copied != $signals} {
  error "pins: copied $copied pins from $::env(GRADE_PIN_DEF), the block has $signals signal pins"
}
puts "pins: $copied signal pins placed as in $::env(GRADE_PIN_DEF)"
