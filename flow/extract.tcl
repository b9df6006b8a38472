# Parasitics of the routed bpu, annotated through a SPEF. In this OpenROAD,
# extract_parasitics alone leaves every net unannotated, and the timer then
# sees no wire at all. Cut resistances are the kit's, as the sign-off
# extraction sets them, since its technology LEF gives none.
proc extract_spef {file} {
  global kit
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
  write_spef $file
  read_spef $file
}
