# pqs compact derivative synthesis

# Run the common script with the derivative's SRAMs, whose one LUT store
# takes the place of the four
set handle [open tools/synth.tcl]
set script [read $handle]
close $handle
set count [regsub -line {^set srams \{fakeram_256x128 fakeram_256x64 fakeram7_64x256\}$} $script \
  {set srams {fakeram_256x128 fakeram_256x64 fakeram7_256x256}} script]
if {$count != 1} {
  error "synth_compact: the SRAM list was not found in tools/synth.tcl"
}
eval $script
