source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] chains.tcl]

stitch_chains
require_supplies
write_chains $::env(PNR_DIR)/chains.txt
require_constrained

write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def
