# The stage rule leaves PNR_LIBS empty, so the libraries are read here by corner.
# The constraints are read behind the tree, with port budgets at the mean arrival.
define_corners slow fast
foreach lib $::env(PNR_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PNR_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# M2 and M3 carry the pin access and most short nets, so they keep more of their
# capacity in reserve than the layers above.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 $horizontal_reserve
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 $horizontal_reserve
set_global_routing_layer_adjustment M7 0.2
set congestion_file $::env(PNR_DIR)/reports/8_route_congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -guide_file $::env(PNR_DIR)/8_route.guide -verbose

# The router accepts an edge over its adjusted capacity where free tracks are
# left, and lists it in the congestion report. Any such edge stops the stage.
set overflow 0
if {[file exists $congestion_file]} {
  set handle [open $congestion_file]
  set overflow [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
if {$overflow} {
  error "route: $overflow congested gcells after global routing, see reports/8_route_congestion.rpt"
}

estimate_parasitics -global_routing
report_stage 8_0_global

# repair on global routes
# Routing and extraction took about 3 ps of hold slack from global routes, and
# the ECO stage keeps 6 ps, so hold is repaired to 8 ps here.
set hold_margin 8
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 8_1_global_repair
report_checks -path_delay max -group_path_count 5 -fields {slew cap} > $::env(PNR_DIR)/reports/8_1_global_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} > $::env(PNR_DIR)/reports/8_1_global_hold.rpt
write_db [file rootname $::env(PNR_OUT)]_global.odb

# Detailed routing takes most of the stage, and a design far from timing will
# not close by routing alone, so a miss of more than 5% of the period stops here.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set setup_floor [expr {-0.05 * $period}]
set setup_worst [worst_slack -max]
if {$setup_worst < $setup_floor} {
  error [format "route: setup slack %.1f ps on global routes, below %.1f ps; detailed routing not started" $setup_worst $setup_floor]
}

# detailed route
detailed_route -output_drc $::env(PNR_DIR)/reports/8_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# ASAP7's technology LEF has no antenna rules, so the check below can only
# confirm that nothing is found, and there is no diode cell to repair with.
set antennas [check_antennas -report_file $::env(PNR_DIR)/reports/8_route_antenna.rpt]
puts "route: $antennas antenna violations"

# fill, taps kept
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which would drop the
# router's patches.
write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def

if {$violations > 0} {
  error "route: $violations routing violations remain, see reports/8_route_drc.rpt"
}
