source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# cell area as placement will see it, every flop counted as its scan twin
set std_area 0.0
set flop_count 0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    set std_area [expr {$std_area + max($area, $scan_flop_area)}]
    incr flop_count
  } else {
    set std_area [expr {$std_area + $area}]
  }
}

# Taps at the density that tapcell gave the L3-4 floorplan (3,430 on 488 rows of
# 194.832 um), since they are inserted only after the outline is chosen.
set site [[$db findMaster $tap_estimate_cell] getSite]
set row_height [um [$site getHeight]]
set tap_master_area [expr {[um [[$db findMaster $tap_estimate_cell] getWidth]] * $row_height}]
proc tap_area {width height} {
  return [expr {$height / $::row_height * $width * $::taps_per_um * $::tap_master_area}]
}

# The rule: rows in steps of eight, so that both core edges fall on the SRAM pin
# grid, and widths on that grid. Of the cores whose die lies within 0.01 of the
# aspect ratio, the one whose utilization at the start of global placement comes
# nearest the target. Hold buffers have no allowance: they go into the whitespace.
set row_step [expr {8 * $row_height}]
set cells [expr {$std_area + $macro_area}]
set guess [expr {sqrt($cells / $target_utilization / $aspect_ratio)}]
set best ""
for {set rows [expr {int($guess / $row_step) - 4}]} {$rows <= int($guess / $row_step) + 4} {incr rows} {
  set height [expr {$rows * $row_step}]
  set width [expr {round($cells / $target_utilization / $height / $macro_grid)}]
  for {set step [expr {$width - 8}]} {$step <= $width + 8} {incr step} {
    set candidate [expr {$step * $macro_grid}]
    set die_aspect [expr {($candidate + 2 * $core_margin) / ($height + 2 * $core_margin)}]
    set used [expr {$cells + [tap_area $candidate $height]}]
    set error [expr {abs($used / ($candidate * $height) - $target_utilization)}]
    if {abs($die_aspect - $aspect_ratio) <= 0.01 && ($best eq "" || $error < [lindex $best 0])} {
      set best [list $error $candidate $height [expr {$used / ($candidate * $height)}]]
    }
  }
}
if {$best eq ""} {
  error "floorplan: no core within 0.01 of aspect $aspect_ratio"
}
lassign $best -> derived_width derived_height derived_utilization
if {[dict exists $frozen_cores $top]} {
  lassign [dict get $frozen_cores $top] core_width core_height
  set kept "frozen core kept"
} else {
  set core_width $derived_width
  set core_height $derived_height
  set kept "no frozen core, derived core taken"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]

puts [format "floorplan: cells %.1f um2 (%d flops as scan flops), SRAMs %.1f um2, taps about %.1f um2" \
  $std_area $flop_count $macro_area [tap_area $core_width $core_height]]
puts [format "floorplan: derived core %.3f x %.3f um at %.2f%%, %s" $derived_width $derived_height [expr {100 * $derived_utilization}] $kept]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, planned utilization %.2f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cells + [tap_area $core_width $core_height]) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMs by lane, two rows of pairs in the west third
set lanes {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp $lane_pattern $name -> lane] || ![regexp $sram_pattern $name -> index]} {
    error "floorplan: cannot tell the lane and bank of SRAM $name"
  }
  dict lappend pairs $lane [list $index $inst]
  if {$lane ni $lanes} {
    lappend lanes $lane
  }
}
set lanes [lsort -integer $lanes]
set lane_count [llength $lanes]
set north [lrange $lanes 0 [expr {($lane_count + 1) / 2 - 1}]]
set south [lrange $lanes [expr {($lane_count + 1) / 2}] end]

# The lane nearer the middle of the core goes west in its row, so that its
# channel opens towards its own band, and the outer lane sits next to its loop.
set macro_east $core_llx
foreach {row_lanes edge} [list [lreverse $north] north $south south] {
  set x $core_llx
  foreach lane $row_lanes {
    set banks [lsort -index 0 -integer [dict get $pairs $lane]]
    if {[llength $banks] != 2} {
      error "floorplan: lane $lane has [llength $banks] SRAMs, not two"
    }
    foreach {orient bank} [list MY [lindex $banks 0 1] R0 [lindex $banks 1 1]] {
      set master [$bank getMaster]
      set width [um [$master getWidth]]
      set height [um [$master getHeight]]
      set y [expr {$edge eq "north" ? $core_ury - $height : $core_lly}]
      place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
      $bank setPlacementStatus FIRM
      set halo [expr {round($macro_halo * $dbu)}]
      odb::dbBox_create $bank $halo $halo $halo $halo
      if {$orient eq "MY"} {
        set x [snap_up [expr {$x + $width + $macro_channel}] $macro_grid]
      } else {
        set x [snap_up [expr {$x + $width}] $macro_grid]
      }
    }
  }
  set macro_east [expr {max($macro_east, $x)}]
}

# every SRAM inside the core, on the manufacturing grid, and clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# rows, taps and end caps, the tap in the flops' threshold voltage
foreach inst [$block getInsts] {
  if {[regexp {^DFF.*_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
    dict incr flop_vt $vt
  }
}
set main_vt [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_vt] 0]
set tap_master [lindex [lsort [lmap master [concat {*}[lmap lib [$db getLibs] {$lib getMasters}]] {
  expr {[$master getType] eq "CORE_WELLTAP" && [string match *_$main_vt [$master getName]] ? [$master getName] : [continue]}
}]] 0]
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_min_row

set_routing_layers -signal $signal_layers -clock $clock_layers

# Every third M7 track belongs to the reference-fetch bus that crosses the block,
# so an obstruction over the full height keeps every shape of the block off it.
set track_x $reserved_offset
while {$track_x < $die_width} {
  create_obstruction -layer $reserved_layer \
    -region [list [expr {$track_x - $reserved_width / 2}] 0 [expr {$track_x + $reserved_width / 2}] $die_height]
  set track_x [expr {$track_x + $reserved_pitch}]
}

# pins by edge, lane bands from the north
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

set band [expr {$core_height / $lane_count}]
set stream_low [expr {$core_lly + $core_height / 3}]
set stream_high [expr {$core_lly + 2 * $core_height / 3}]
foreach lane $lanes {
  set high [expr {$core_ury - $lane * $band}]
  set low [expr {$high - $band}]
  set samples {}
  foreach {port width} {smp_data 10 smp_unit 3 smp_comp 2 smp_valid 1 smp_ready 1} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend samples "$port\[[expr {$lane * $width + $bit}]\]"
    }
  }
  set_io_pin_constraint -pin_names $samples -region [format "left:%.3f-%.3f" $low $high]

  set recon {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend recon "rec_data\[[expr {$lane * 10 + $bit}]\]"
  }
  lappend recon "rec_valid\[$lane\]"
  set above [expr {$high - max($low, $stream_high)}]
  set below [expr {min($high, $stream_low) - $low}]
  if {$above >= $below && $above > 0.25 * $band} {
    set low [expr {max($low, $stream_high)}]
  } elseif {$below > 0.25 * $band} {
    set high [expr {min($high, $stream_low)}]
  }
  set_io_pin_constraint -pin_names $recon -region [format "right:%.3f-%.3f" $low $high]
}
set_io_pin_constraint -pin_names [port_names {cmp_*}] \
  -region [format "right:%.3f-%.3f" $stream_low $stream_high]

set south_middle [expr {($core_llx + $core_urx) / 2}]
set south_span [expr {0.2 * $core_width}]
set_io_pin_constraint -pin_names [concat [port_names {h*}] [port_names {clk rst_n scan_en test_mode}]] \
  -region [format "bottom:%.3f-%.3f" [expr {$south_middle - $south_span}] [expr {$south_middle + $south_span}]]
set_io_pin_constraint -pin_names [concat [port_names {scan_in*}] [port_names {scan_out*}]] \
  -region [format "bottom:%.3f-%.3f" [expr {$macro_east + $macro_halo}] $core_urx]

# A layout that takes a released layout's slot copies its pins from that
# layout's abstract (PNR_PIN_ABSTRACT) in place of placing them.
if {[info exists ::env(PNR_PIN_ABSTRACT)] && $::env(PNR_PIN_ABSTRACT) ne ""} {
  source [file join [file dirname [info script]] pins_from_abstract.tcl]
  pins_from_abstract $::env(PNR_PIN_ABSTRACT)
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance $core_margin
}

write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def
