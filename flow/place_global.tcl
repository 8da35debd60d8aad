source [file join [file dirname [info script]] setup.tcl]

report_stage 4_0_place_start

set options [list -timing_driven -density $place_density]
if {$place_route_aim ne ""} {
  lappend options -routability_driven -routability_target_rc_metric $place_route_aim
}
if {$fifo_padding} {
  set_placement_padding -instances [get_cells u_core.g_lane*.u_lane.u_back.u_fifo.*] -left $fifo_padding -right $fifo_padding
}
global_placement {*}$options

estimate_parasitics -placement
report_stage 4_1_place

write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def
