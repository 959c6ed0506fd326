# Top detailed placement
source flow/top_load.tcl

# Legalize and improve
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(STAGE_OUTPUT)
