# Netlist and placement edits for the ECO

# Returns a name as written, without the database's escapes
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Returns the instances whose plain names match a regular expression
proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# Returns the instances whose plain names start with a string
proc find_insts_by_prefix {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [plain_name $inst]] == 0} {
      lappend found $inst
    }
  }
  return $found
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]}
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set iterm
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

# Returns the output pin of a register
proc register_output {inst} {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "register_output: [$inst getName] drives nothing"
}

# Returns the ports and registers that a net's logic starts from, as a
# sorted list of names
proc net_support {net} {
  global support_memo
  set name [$net getName]
  if {[info exists support_memo($name)]} {
    return $support_memo($name)
  }
  set support {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend support [list port [plain_name $bterm]]
    }
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[is_register $inst]} {
      lappend support [list register [plain_name $inst]]
    } else {
      foreach iterm [signal_iterms $inst] {
        if {![$iterm isOutputSignal]} {
          lappend support {*}[net_support [$iterm getNet]]
        }
      }
    }
  }
  set support_memo($name) [lsort -unique $support]
  return $support_memo($name)
}

# Searches a net's fan-in level by level for the nearest net whose support
# meets a test, and returns that net with what the test returned
proc nearest_net_with_support {start test} {
  set level [list $start]
  set seen {}
  while {[llength $level]} {
    set next {}
    foreach net $level {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set result [$test [net_support $net]]
      if {$result ne ""} {
        return [list $net $result]
      }
      set driver [net_driver $net]
      if {$driver eq "" || [is_register [$driver getInst]]} continue
      foreach iterm [signal_iterms [$driver getInst]] {
        if {![$iterm isOutputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set level $next
  }
  return ""
}

# A target compare starts from inst_id[3:0] and bits 7:4 of one register
# bus; returns the bus's name, or nothing
proc is_target_compare {support} {
  if {[llength $support] != 8} {
    return ""
  }
  set ports {}
  set buses {}
  set bits {}
  foreach entry $support {
    lassign $entry kind name
    if {$kind eq "port"} {
      lappend ports $name
    } elseif {[regexp {^(.*)\[([0-9]+)\]} $name -> bus bit]} {
      lappend buses $bus
      lappend bits $bit
    }
  }
  if {[lsort $ports] ne [list {inst_id[0]} {inst_id[1]} {inst_id[2]} {inst_id[3]}]} {
    return ""
  }
  if {[llength [lsort -unique $buses]] != 1 || [lsort -integer $bits] ne {4 5 6 7}} {
    return ""
  }
  lindex $buses 0
}

# Adds a gate with its inputs on the given nets and a new output net, placed
# at a point for the legalizer; returns the output net
proc add_gate {master_name name inputs output net_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "add_gate: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm $output] connect $net
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Locks every placed cell, and returns each one's status and place to
# restore
proc lock_base_cells {} {
  set status {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
      dict set status [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
      $inst setPlacementStatus LOCKED
    }
  }
  return $status
}

# Restores the base cells' status, and stops if any of them moved
proc restore_base_cells {status} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name entry} $status {
    lassign $entry placement x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "restore_base_cells: base cell $name was removed"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      incr moved
    }
    $inst setPlacementStatus $placement
  }
  if {$moved} {
    error "restore_base_cells: $moved base cells moved"
  }
  puts "eco: [dict size $status] base cells in place"
}

# Places spare groups on a grid over the rows, clear of the macros. A group
# is a list of cells, each {master input-pins}; each group's inputs are tied
# low by tie cells of at most tie_loads loads. Returns the number of cells
# added.
proc place_spare_groups {pitch group tie_loads} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set step [expr {round($pitch * $dbu)}]
  set core [$block getCoreArea]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

  # Collect the macros' keep-outs and the rows
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Add a group at each grid point that lies on a row and off the macros
  set added 0
  set groups 0
  set centers {}
  for {set grid_y [expr {[$core yMin] + $step / 2}]} {$grid_y < [$core yMax]} {incr grid_y $step} {
    for {set grid_x [expr {[$core xMin] + $step / 2}]} {$grid_x < [$core xMax]} {incr grid_x $step} {
      set x $grid_x
      set y $grid_y
      set point [clear_point $x $y $rows $keepouts [expr {$step / 2}] $dbu]
      if {$point eq ""} continue
      lassign $point x y
      set loads $tie_loads
      set tie_index 0
      set tie_net ""
      set cell_index 0
      foreach cell $group {
        lassign $cell master_name pins
        set name spare_${groups}_$cell_index
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
          error "place_spare_groups: no cell $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        foreach pin $pins {
          if {$loads == $tie_loads} {
            set tie_net [add_gate TIELOx1_ASAP7_75t_R spare_${groups}_tie$tie_index {} L spare_${groups}_low$tie_index $x $y]
            incr tie_index
            incr added
            set loads 0
          }
          [$inst findITerm $pin] connect $tie_net
          incr loads
        }
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr added
        incr cell_index
      }
      lappend centers [list $x $y]
      incr groups
    }
  }
  puts [format "spares: %d groups of %d gates on a %.1f um grid" $groups [llength $group] $pitch]
  set ::spare_centers $centers
  return $added
}

# Returns a grid point if it lies on a row and off the keep-outs, else the
# nearest point just outside the keep-out that holds it, within a reach;
# nothing if neither is free. Groups then also serve the channels between
# the SRAMs.
proc clear_point {x y rows keepouts reach dbu} {
  if {![point_in_boxes $x $y $keepouts]} {
    return [expr {[point_in_boxes $x $y $rows] ? [list $x $y] : ""}]
  }
  set gap [expr {round(1.0 * $dbu)}]
  set best ""
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {!($x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1)} continue
    foreach candidate [list [list [expr {$x0 - $gap}] $y] [list [expr {$x1 + $gap}] $y] \
                            [list $x [expr {$y0 - $gap}]] [list $x [expr {$y1 + $gap}]]] {
      lassign $candidate cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance > $reach || [point_in_boxes $cx $cy $keepouts] || ![point_in_boxes $cx $cy $rows]} continue
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lrange $best 1 2
}

proc point_in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Reports the largest distance from a logic cell to the nearest spare group
proc report_spare_reach {pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set step [expr {round($pitch * $dbu)}]
  set core [$block getCoreArea]
  set grid {}
  foreach center $::spare_centers {
    lassign $center x y
    dict lappend grid [expr {($x - [$core xMin]) / $step}],[expr {($y - [$core yMin]) / $step}] $center
  }
  set worst 0
  set worst_name ""
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {($x - [$core xMin]) / $step}]
    set row [expr {($y - [$core yMin]) / $step}]
    set nearest ""
    for {set reach 1} {$nearest eq "" || $reach <= 2} {incr reach} {
      for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
          if {![dict exists $grid $i,$j]} continue
          foreach center [dict get $grid $i,$j] {
            set distance [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1]) / $dbu}]
            if {$nearest eq "" || $distance < $nearest} {
              set nearest $distance
            }
          }
        }
      }
      if {$reach > 20} break
    }
    incr cells
    if {$nearest ne "" && $nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  puts [format "spares: %d logic cells, the farthest %.1f um from a group (%s)" $cells $worst $worst_name]
}

# Returns each net's pins, by net name
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Returns the nets that are new or whose pins differ from the signatures
proc changed_nets {before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $net
    }
  }
  return $changed
}
