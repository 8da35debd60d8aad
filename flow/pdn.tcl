source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

# The M7 straps are one track wide and sit on the two free tracks between reserved
# ones, VDD and VSS side by side, so the pitch is a multiple of three tracks.
set core_llx [lindex [ord::get_core_area] 0]
set free_track [expr {$reserved_offset + $reserved_pitch / 3}]
set first [expr {ceil(($core_llx - $free_track) / $reserved_pitch) * $reserved_pitch + $free_track}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$reserved_pitch / 3 - $m7_width}] \
  -pitch $m7_pitch -offset [expr {$first - $core_llx}] -starts_with POWER -snap_to_grid

# The M7 straps are one cut wide, and pdngen trims each to its outermost via, so a
# V7 cut at a strap's end has no M7 beyond it. The M8 straps are therefore kept
# inside the outermost M6 straps, so that every M7 strap ends on an M6 connection
# instead. Their count is even, so that VDD and VSS both reach the top and the
# bottom of the core, where the SRAM rows stand, and they are centred in the core
# height.
lassign [ord::get_core_area] core_llx core_lly core_urx core_ury
set core_height [expr {$core_ury - $core_lly}]
set m8_half_pitch [expr {$m8_pitch / 2}]
set m8_straps [expr {int(floor(($core_height - $m8_width) / $m8_half_pitch)) + 1}]
if {$m8_straps % 2} {
  incr m8_straps -1
}
set m8_offset [expr {($core_height - ($m8_straps - 1) * $m8_half_pitch - $m8_width) / 2}]
set m8_top [expr {$m8_offset + ($m8_straps - 1) * $m8_half_pitch + $m8_width}]
set m6_top [expr {$m6_offset + floor(($core_height - $m6_offset - $m6_width) / $m6_pitch) * $m6_pitch}]
if {$m8_offset < $m6_offset + $m6_width || $m8_top > $m6_top} {
  error [format "pdn: M8 straps from %.3f to %.3f um leave no M6 strap beyond them (M6 from %.3f to %.3f um)" \
    $m8_offset $m8_top $m6_offset [expr {$m6_top + $m6_width}]]
}
puts [format "pdn: %d M8 straps from %.3f to %.3f um of the core height" $m8_straps $m8_offset $m8_top]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_half_pitch - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# M5 straps over each SRAM join its M4 supply pins to the core's M6 straps. The
# macro grid's halo is kept under the row cut, so the rails of the first row beside
# an SRAM still meet a core M5 strap.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo [expr {$macro_halo / 4}]
add_pdn_stripe -grid sram -layer M5 -width $macro_m5_width -spacing 0.072 -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# pdngen drops a strap that stands at minimum spacing from an obstruction, which every
# M7 strap does from its reserved neighbours, so the reserved-track obstructions are
# lifted while the grid is built and put back unchanged afterwards.
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} {
    lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

pdngen -failed_via_report $::env(PNR_DIR)/reports/pdn_failed_vias.rpt

set layer [[ord::get_db_tech] findLayer $reserved_layer]
foreach box $reserved {
  odb::dbObstruction_create $block $layer {*}$box
}

# every supply pin on its net, and each net one connected grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(PNR_DIR)/reports/pdn_$net.rpt
}
require_supplies

write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def
