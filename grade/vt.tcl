# SLVT by slack

# Returns the logic cells and those of them in SLVT, taps and fill left out
proc count_slvt {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $cells $slvt
}

proc worst_setup {} {
  tcl::mathfunc::min {*}[lmap scene [get_scenes] { worst_slack -max -scene [$scene name] }]
}

# Swap cells on the failing paths to SLVT, one pass at a time, and stop at
# the stop share so that later repairs keep room under the limit
proc swap_to_slvt {margin stop_share} {
  lassign [count_slvt] cells slvt
  set worst [worst_setup]
  puts [format "vt: setup %.1f ps, SLVT %d of %d cells (%.2f%%)" $worst $slvt $cells [expr {100.0 * $slvt / $cells}]]
  if {$worst >= $margin} {
    return
  }
  unset_dont_use *_ASAP7_75t_SL
  for {set pass 1} {$pass <= 8} {incr pass} {
    if {100.0 * $slvt / $cells >= $stop_share} {
      puts "vt: SLVT at the stop share of $stop_share%"
      break
    }
    repair_timing -setup -setup_margin $margin -sequence vt_swap -max_passes 1
    set before $slvt
    lassign [count_slvt] cells slvt
    set worst [worst_setup]
    puts [format "vt: pass %d, setup %.1f ps, SLVT %d of %d cells (%.2f%%)" $pass $worst $slvt $cells \
      [expr {100.0 * $slvt / $cells}]]
    if {$worst >= $margin || $slvt == $before} {
      break
    }
  }
  set_dont_use *_ASAP7_75t_SL
}

swap_to_slvt $::env(SETUP_MARGIN) $::env(SLVT_STOP_SHARE)
