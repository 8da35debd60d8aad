foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
read_def $::env(PNR_DEF)

# At a size that suits a README the cells are below one pixel and are not drawn,
# so the placement shows as its density on a 4 um grid, under macros and pins.
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild

set width_um [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width_um / 720.0}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(PNR_PICTURE)
