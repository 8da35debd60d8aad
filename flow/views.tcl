# Each timing view is written in a session with one corner's libraries alone,
# because with several corners loaded the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top. PNR_SDC is a copy of the
# functional constraints without set_driving_cell, since a driver on the clock
# port would be counted into every arc of the model.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set views $::env(PNR_VIEWS_DIR)

if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)

  # parasitics of this corner, then the timing model on them
  extract_parasitics -ext_model_file $::env(PNR_RCX_RULES)
  write_spef $views/${top}_$corner.spef
  read_spef $views/${top}_$corner.spef
  report_stage views_$corner
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
} else {
  # The reserved M7 tracks are obstructions in the database, and the abstract
  # must leave them open for the bus that the top routes there.
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/$top.lef

  # The abstract blocks every layer in use over the whole die. On M7 the block
  # is cut into columns that keep each reserved track and its spacing open.
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set spacing [ord::dbu_to_microns [$layer getSpacing]]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set columns {}
  set left 0.0
  for {set track $reserved_offset} {$track < $die_width} {set track [expr {$track + $reserved_pitch}]} {
    set right [expr {$track - $reserved_width / 2 - $spacing}]
    if {$right > $left} {
      lappend columns [format "     RECT %.3f 0 %.3f %.3f ;" $left $right $die_height]
    }
    set left [expr {$track + $reserved_width / 2 + $spacing}]
  }
  if {$left < $die_width} {
    lappend columns [format "     RECT %.3f 0 %.3f %.3f ;" $left $die_width $die_height]
  }

  set handle [open $views/$top.lef]
  set lines [split [read $handle] \n]
  close $handle
  set edited {}
  set in_obstruction 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set skip [expr {$name eq $reserved_layer}]
      lappend edited $line
      if {$skip} {
        lappend edited {*}$columns
      }
      continue
    }
    if {$skip && [regexp {^\s*(RECT|POLYGON)} $line]} {
      continue
    }
    set skip 0
    lappend edited $line
  }
  set handle [open $views/$top.lef w]
  puts -nonewline $handle [join $edited \n]
  close $handle

  write_sdc -map_hpins $views/$top.sdc
  set removed {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend removed [$master getName]
      }
    }
  }
  write_verilog -remove_cells $removed $views/$top.v
}
