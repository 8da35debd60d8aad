source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] chains.tcl]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_2_place
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(PNR_DIR)/reports/6_2_place_paths.rpt

write_chains $::env(PNR_DIR)/chains.txt
require_constrained
require_supplies

write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def
