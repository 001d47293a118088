# Scan flop swap

source [file dirname [info script]]/load.tcl
read_stage 4_pins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin and tie its enable to scan_en. The twin
# has the same D, CLK and QN pins, so the functional wiring stays; it takes
# the flop's name in a new instance, since the masters' pin lists differ.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}
global_connect

# Stop on registers that have no scan twin, since they would be left off
# the chains
if {[llength $refused]} {
  error "scan: [llength $refused] registers without a scan twin, first [lindex $refused 0]"
}
puts "scan: $swapped flops swapped for scan flops, enables on scan_en"

write_stage 5_scan
