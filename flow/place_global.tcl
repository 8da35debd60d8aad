source [file join [file dirname [info script]] setup.tcl]

report_stage 4_0_place_start

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage 4_1_place

write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def
