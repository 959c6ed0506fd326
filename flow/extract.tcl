# Extraction of a routed database
source flow/load_built.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUTPUT)
puts "extract: wrote $::env(SPEF_OUTPUT)"
