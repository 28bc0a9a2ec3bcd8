# Parasitics of the routed top, one SPEF a timing corner

read_db $::env(TOP_DATABASE)

# ASAP7 gives one set of extraction rules, so every corner gets the same extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)

foreach corner $::env(SPEF_CORNERS) {
  write_spef $::env(SPEF_DIR)/pbuf_slice_$corner.spef
}
