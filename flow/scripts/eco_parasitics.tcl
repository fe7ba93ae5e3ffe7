# Corner parasitics of a routed database

read_db $::env(ECO_PARASITICS_DB)

# Extract and scale the capacitance to each corner's RC
define_process_corner -ext_model_index 0 X
foreach corner $::env(CORNERS) {
  set factor $::env(RC_CAP_FACTOR_[string toupper $corner])
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(ECO_PARASITICS_STEM)_$corner.spef
  puts "eco_parasitics: $corner at $factor times the extracted capacitance"
}
