source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [lindex [get_lib_pins TIELO*/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins TIEHI*/H] 0]

# In the low-power revision a rebuilt cone gave a FIFO write pointer a 25th sink
# behind the copies of the fan-out stage (run LP-8), so its repair rebuilds none.
estimate_parasitics -placement
repair_timing -setup {*}[expr {$config eq "eukelade4_lp" ? "-skip_remap" : ""}]

estimate_parasitics -placement
report_stage 6_1_repair

write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def
