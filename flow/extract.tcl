# Parasitics of a routed layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cut layers the via resistances, which the rules lack
foreach {layer ohms} $::env(VIA_RESISTANCES) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the rules' one model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
