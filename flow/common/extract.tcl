foreach lef [concat $env(KIT_TECH_LEF) $env(KIT_CELL_LEF) $env(EXTRACT_LEF)] {
  read_lef $lef
}
read_def $env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance. These are the kit's RC figures for V1 to V8, in
# ohms a cut; V9 carries supply only.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $env(KIT_RCX)
write_spef $env(EXTRACT_SPEF)
