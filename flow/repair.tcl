source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [lindex [get_lib_pins TIELO*/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins TIEHI*/H] 0]

estimate_parasitics -placement
repair_timing -setup

estimate_parasitics -placement
report_stage 6_1_repair

write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def
