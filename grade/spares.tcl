# Spare gates of the speed grade

source [file dirname [info script]]/../eco/edit.tcl

set spare_kinds {NAND2 NOR2 INV AOI22 OAI21}

# Returns a spare gate's kind, or nothing for a spare tie or another cell
proc spare_kind {inst} {
  if {![string match spare_* [$inst getName]]} {
    return ""
  }
  if {[regexp {^(NAND2|NOR2|INV|AOI22|OAI21)x[0-9]+[a-z]*_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> kind]} {
    return $kind
  }
  return ""
}

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    return 0
  }
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    return 0
  }
  expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc box_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Returns the distance from a point to the nearest point of a bucket
# table, searching ring by ring. Every point beyond ring r lies more than r
# buckets away, so the search stops once the best is within that.
proc nearest_in_buckets {table size x y} {
  set column [expr {int(floor($x / $size))}]
  set row [expr {int(floor($y / $size))}]
  set best Inf
  set most [dict get $table span]
  for {set reach 0} {$reach <= $most} {incr reach} {
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
      if {abs($i - $column) == $reach} {
        set rows {}
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
          lappend rows $j
        }
      } else {
        set rows [list [expr {$row - $reach}] [expr {$row + $reach}]]
      }
      foreach j $rows {
        if {![dict exists $table $i,$j]} continue
        foreach point [dict get $table $i,$j] {
          set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
          if {$distance < $best} {
            set best $distance
          }
        }
      }
    }
    if {$best <= $reach * $size} break
  }
  return $best
}

# Measures, from the placed cells, every logic cell's distance to the
# nearest spare of each kind. Returns a dict with each kind's spare count,
# worst distance and its cell, and the cells farther than the limit from a
# spare of some kind, as {distance x y name}, farthest first. Distances are
# in microns.
proc measure_spare_reach {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set size [expr {$limit * $dbu}]
  set span [expr {int(ceil(max([$die dx], [$die dy]) / $size)) + 1}]

  # Sort the spares into bucket tables by kind
  foreach kind $::spare_kinds {
    dict set tables $kind [dict create span $span]
    dict set counts $kind 0
  }
  set logic {}
  foreach inst [$block getInsts] {
    set kind [spare_kind $inst]
    if {$kind ne ""} {
      lassign [box_centre $inst] x y
      set key [expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]
      set table [dict get $tables $kind]
      dict lappend table $key [list $x $y]
      dict set tables $kind $table
      dict incr counts $kind
    } elseif {[is_logic_cell $inst]} {
      lappend logic $inst
    }
  }
  dict for {kind count} $counts {
    if {$count == 0} {
      error "measure_spare_reach: no spare $kind"
    }
  }

  # Find each cell's nearest spare of each kind
  foreach kind $::spare_kinds {
    dict set worst $kind [list 0.0 ""]
  }
  set far {}
  foreach inst $logic {
    lassign [box_centre $inst] x y
    set farthest 0.0
    foreach kind $::spare_kinds {
      set distance [expr {[nearest_in_buckets [dict get $tables $kind] $size $x $y] / $dbu}]
      if {$distance > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $distance [$inst getName]]
      }
      set farthest [expr {max($farthest, $distance)}]
    }
    if {$farthest > $limit} {
      lappend far [list $farthest $x $y [$inst getName]]
    }
  }
  dict create cells [llength $logic] counts $counts worst $worst far [lsort -real -decreasing -index 0 $far]
}

# Adds one spare group at a point for the legalizer, with tie cells of at
# most tie_loads loads, named as place_spare_groups names its groups.
# Returns the cells added.
proc add_spare_group {index group tie_loads x y} {
  set block [ord::get_db_block]
  set loads $tie_loads
  set tie_index 0
  set tie_net ""
  set added {}
  set cell_index 0
  foreach cell $group {
    lassign $cell master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "add_spare_group: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${index}_$cell_index]
    if {$inst eq "NULL"} {
      error "add_spare_group: spare_${index}_$cell_index exists"
    }
    foreach pin $pins {
      if {$loads == $tie_loads} {
        set tie_net [add_gate TIELOx1_ASAP7_75t_R spare_${index}_tie$tie_index {} L spare_${index}_low$tie_index $x $y]
        lappend added [$block findInst spare_${index}_tie$tie_index]
        incr tie_index
        set loads 0
      }
      [$inst findITerm $pin] connect $tie_net
      incr loads
    }
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    incr cell_index
  }
  return $added
}

# Adds each spare that stands inside a placement region to the region's
# group. The legalizer moves spares that are no members out of the chain
# guides, which leaves the guides' west cells up to 20 um from a spare.
# Returns the number of cells added to a group.
proc join_regions {insts} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      set inside 0
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set inside 1
        }
      }
      set groups [$region getGroups]
      if {$inside && [llength $groups]} {
        [lindex $groups 0] addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

proc print_spare_reach {label reach limit} {
  set kinds {}
  dict for {kind entry} [dict get $reach worst] {
    lassign $entry distance name
    lappend kinds [format "%s %.1f" $kind $distance]
  }
  set worst [lindex [lsort -real -decreasing -index 0 [dict values [dict get $reach worst]]] 0]
  puts [format "spares: %s, %d logic cells, worst reach %.1f um (%s), %d cells over %.1f um; by kind %s" \
    $label [dict get $reach cells] [lindex $worst 0] [lindex $worst 1] [llength [dict get $reach far]] $limit \
    [join $kinds {, }]]
}

# Places spare groups on a grid, legalizes, and adds a group at each logic
# cell that still lies more than the limit from a placed spare of some
# kind, until none does. New groups in one round keep half the limit apart,
# because the legalizer can move a group by several microns.
proc place_spares {pitch limit group tie_loads {rounds 8}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # Place the grid and legalize
  set grid_cells [place_spare_groups $pitch $group $tie_loads]
  set groups [llength $::spare_centers]
  set grid_groups $groups
  set joined [join_regions [find_insts_by_prefix spare_]]
  puts "spares: $joined grid cells join the placement region that holds them"
  detailed_placement
  set reach [measure_spare_reach $limit]
  print_spare_reach "grid of $grid_groups groups" $reach $limit

  # Add groups at the far cells, round by round
  set added_cells 0
  set round 0
  while {[llength [dict get $reach far]]} {
    incr round
    if {$round > $rounds} {
      error "place_spares: [llength [dict get $reach far]] logic cells still over $limit um after $rounds rounds"
    }
    set points {}
    foreach entry [dict get $reach far] {
      lassign $entry distance x y name
      set covered 0
      foreach point $points {
        if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) < $limit * $dbu / 2.0} {
          set covered 1
          break
        }
      }
      if {$covered} continue
      lappend points [list $x $y]
      set cells [add_spare_group $groups $group $tie_loads [expr {round($x)}] [expr {round($y)}]]
      incr joined [join_regions $cells]
      incr added_cells [llength $cells]
      incr groups
    }
    puts "spares: round $round, [llength [dict get $reach far]] far cells, [llength $points] groups added,\
      $joined spare cells in regions"
    detailed_placement
    set reach [measure_spare_reach $limit]
    print_spare_reach "round $round" $reach $limit
  }

  # Join the supplies and count the spares' area against the logic's
  global_connect
  set area 0.0
  set logic_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
      set area [expr {$area + $cell_area}]
      incr count
    } elseif {[is_logic_cell $inst]} {
      set logic_area [expr {$logic_area + $cell_area}]
    }
  }
  if {$count != $grid_cells + $added_cells} {
    error "place_spares: $count spare cells in the block against [expr {$grid_cells + $added_cells}] added"
  }
  puts [format "spares: %d groups (%d on the %.1f um grid, %d added in %d rounds), %d cells,\
    %.1f um2, %.2f%% of the logic cells' area" $groups $grid_groups $pitch [expr {$groups - $grid_groups}] $round \
    $count $area [expr {100.0 * $area / $logic_area}]]
  return $reach
}

# Place the grade's spares
place_spares $::env(GRADE_SPARE_PITCH) $::env(GRADE_SPARE_REACH) $::env(SPARE_GROUP) $::env(SPARE_TIE_LOADS)
