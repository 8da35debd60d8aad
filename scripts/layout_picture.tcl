foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
read_def $::env(PNR_DEF)

# At a size that suits a README the cells are below one pixel. A placed design
# shows as its density on a 4 um grid, a routed one by its signal wires.
set routed [expr {[info exists ::env(PNR_PICTURE_ROUTED)] && $::env(PNR_PICTURE_ROUTED)}]
set options [list \
  {Nets/Power false} \
  {Nets/Ground false} \
  {Blockages/Routing false} \
  [list "Instances/Physical/Fill cell" false]]
if {!$routed} {
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement rebuild
  lappend options [list "Heat Maps/Placement Density" true]
}

set width_um [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set display {}
foreach option $options {
  lappend display -display_option $option
}
save_image -resolution [expr {$width_um / 640.0}] {*}$display $::env(PNR_PICTURE)
