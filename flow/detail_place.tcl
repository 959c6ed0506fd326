# Detailed placement
source flow/load.tcl

# Legalize and improve
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
write_db $::env(STAGE_OUTPUT)
