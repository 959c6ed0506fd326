# Parasitics for one corner
read_db $::env(HANDOFF_DB)
puts "handoff: $::env(HANDOFF_CORNER) parasitics of $::env(HANDOFF_DB)"

# Extract with the kit's one rule set
# ASAP7 ships a single RC model, so every corner's file holds the same extraction.
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff: wrote $::env(HANDOFF_SPEF)"
