# LAYOUT
foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# PARASITICS
# The technology LEF gives the cuts no resistance, so each cut gets the
# kit's figure, as in sign-off's extraction.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
