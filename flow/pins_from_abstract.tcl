# Pins of a layout that takes a released layout's slot: each signal pin gets the
# layer and rectangle that the released abstract gives it, so that ports, pins
# and outline stay as released. Fails unless the abstract's size is the die's
# and its signal pins are exactly the block's ports.
proc pins_from_abstract {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set units [$block getDbUnitsPerMicron]

  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  # pin name -> {use {layer x1 y1 x2 y2} ...}
  set pins {}
  set size {}
  set pin ""
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {[^ \t;]+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin use SIGNAL
        dict set pins $pin shapes {}
      }
      USE {
        if {$pin ne ""} {
          dict set pins $pin use [lindex $words 1]
        }
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne ""} {
          dict with pins $pin {
            lappend shapes [list $layer {*}[lrange $words 1 4]]
          }
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }

  set die [$block getDieArea]
  set die_size [list [expr {([$die xMax] - [$die xMin])}] [expr {([$die yMax] - [$die yMin])}]]
  if {[llength $size] != 2 || [lmap value $size {expr {round($value * $units)}}] ne $die_size} {
    error "pins_from_abstract: $path gives the size '$size', the die is $die_size units"
  }

  set placed 0
  set names {}
  dict for {name entry} $pins {
    if {[dict get $entry use] in {POWER GROUND}} {
      continue
    }
    lappend names $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins_from_abstract: $path has pin $name, which the block has no port for"
    }
    if {[llength [dict get $entry shapes]] == 0} {
      error "pins_from_abstract: $path gives pin $name no shape"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $entry shapes] {
      lassign $shape layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "pins_from_abstract: pin $name is on $layer_name, which the technology has no layer for"
      }
      odb::dbBox_create $bpin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
    }
    $bpin setPlacementStatus PLACED
    incr placed
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] ni $names} {
      error "pins_from_abstract: port [$bterm getName] has no pin in $path"
    }
  }
  puts "pins_from_abstract: $placed pins from $path"
}
