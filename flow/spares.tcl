source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# centre of the instances whose names match a regular expression
proc centroid {pattern} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$::block getInsts] {
    if {![regexp $pattern [plain_name $inst]]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "spares: no instance matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# keep-outs: every SRAM with its halo
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# A site inside a keep-out moves to the nearest point just outside it, in the core.
proc clear_of_keepouts {x y} {
  set margin [expr {round(2.0 * $::dbu)}]
  while {[set box [in_keepout $x $y]] ne ""} {
    lassign $box x0 y0 x1 y1
    set best ""
    foreach candidate [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                            [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
      lassign $candidate cx cy
      if {$cx <= [$::core xMin] || $cx >= [$::core xMax] || $cy <= [$::core yMin] || $cy >= [$::core yMax]} {
        continue
      }
      set cost [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $cx $cy]
      }
    }
    lassign $best -> x y
  }
  return [list $x $y]
}

# cluster sites: a regular grid over the core, one beside each lane front, and two beside the merge
set columns [expr {int(ceil([microns [$core dx]] / $spare_pitch))}]
set rows [expr {int(ceil([microns [$core dy]] / $spare_pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend sites [list "grid_${row}_${column}" \
      [expr {[$core xMin] + ($column + 0.5) * $step_x}] [expr {[$core yMin] + ($row + 0.5) * $step_y}]]
  }
}

set lanes {}
foreach inst [$block getInsts] {
  if {[regexp $lane_pattern [plain_name $inst] -> lane] && $lane ni $lanes} {
    lappend lanes $lane
  }
}
foreach lane [lsort -integer $lanes] {
  lappend sites [list "front_$lane" {*}[centroid "^u_core\\.g_lane\\\[$lane\\\]\\.u_lane\\.u_front\\.input_stage\\."]]
}

lassign [centroid {^u_core\.u_merge\.}] merge_x merge_y
set beside [expr {$spare_merge_offset * $dbu}]
lappend sites [list merge_north $merge_x [expr {$merge_y + $beside}]]
lappend sites [list merge_south $merge_x [expr {$merge_y - $beside}]]

# free intervals of each row, less taps and other fixed cells
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc is_free {y x0 x1} {
  if {[in_keepout $x0 $y] ne "" || [in_keepout [expr {$x1 - 1}] $y] ne ""} {
    return 0
  }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      lassign $span s0 s1
      if {$x0 < $s1 && $s0 < $x1} {
        return 0
      }
    }
  }
  return 1
}

# The nearest free place in the rows around a point, at the row's site pitch.
proc nearest_place {x y width} {
  set best ""
  foreach row $::row_list {
    lassign $row row_y row_x0 row_x1 orient site_width height
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > 10.0 * $::dbu || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set start [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site_width) * $site_width}]
    for {set offset 0} {$offset < 400} {incr offset} {
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $offset * $site_width}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < $row_x0 || $x1 > $row_x1 || ![is_free $row_y $x0 $x1]} {
          continue
        }
        set cost [expr {$dy + abs($x0 + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x0 $row_y $orient]
        }
        break
      }
      if {$best ne "" && $offset * $site_width > [lindex $best 0]} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free place near [microns $x] [microns $y]"
  }
  return [lrange $best 1 end]
}

# clusters: cells from the middle outwards, inputs held low, outputs open
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $spare_tie]
set spares {}
set holders {}
set flops {}
foreach site $sites {
  lassign $site name x y
  lassign [clear_of_keepouts $x $y] x y
  set members {}
  dict for {master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list $master "spare_${name}_[string tolower [lindex [split $master _] 0]]_$index"]
    }
  }
  set inputs {}
  foreach member [concat $members [list [list $spare_tie "spare_${name}_hold_0"] [list $spare_tie "spare_${name}_hold_1"]]] {
    lassign $member master_name inst_name
    set master [$db findMaster $master_name]
    lassign [nearest_place $x $y [$master getWidth]] px py orient
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    dict lappend taken $py [list $px [expr {$px + [$master getWidth]}]]
    if {[string match *_hold_* $inst_name]} {
      lappend holders $inst
      continue
    }
    lappend spares $inst
    if {[$inst findITerm SI] ne "NULL"} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      lappend inputs [$inst findITerm D]
      lappend flops $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }

  # each holder takes half of the cluster's inputs, within the fanout limit
  set cluster_holders [lrange $holders end-1 end]
  set nets {}
  foreach holder $cluster_holders {
    set net [odb::dbNet_create $block "[$holder getName]_low"]
    [$holder findITerm L] connect $net
    lappend nets $net
  }
  set half [expr {([llength $inputs] + 1) / 2}]
  if {$half > $max_register_sinks} {
    error "spares: cluster $name has [llength $inputs] inputs for two holders"
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $nets [expr {$index / $half}]]
    incr index
  }
}

# The gates and ties must survive the repairs. The flops stay free, since a
# dont_touch flop stops the tree builder.
set_dont_touch [concat [lmap inst [concat $spares $holders] {
  expr {[lsearch -exact $flops $inst] < 0 ? [get_cells [plain_name $inst]] : [continue]}
}]]
foreach holder $holders {
  set_dont_touch [get_nets [string map {\\ {}} [[[$holder findITerm L] getNet] getName]]]
}
require_supplies

# The first pass could not see the clusters, so the cells around them are spread
# again with the same aims, the spares fixed.
set options [list -incremental -timing_driven -density $place_density]
if {$place_route_aim ne ""} {
  lappend options -routability_driven -routability_target_rc_metric $place_route_aim
}
global_placement {*}$options
estimate_parasitics -placement
report_stage 4_1_spares

# reach: the farthest standard cell from its nearest cluster
set centres [lmap site $sites {lrange $site 1 2}]
set reach 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach centre $centres {
    lassign $centre sx sy
    set distance [expr {hypot($cx - $sx, $cy - $sy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set reach [expr {max($reach, $nearest)}]
}

set area 0.0
foreach inst [concat $spares $holders] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set count [expr {[llength $spares] + [llength $holders]}]
puts [format "spares: %d clusters (%d x %d grid, %d beside lane fronts, 2 beside the merge)" \
  [llength $sites] $rows $columns [llength $lanes]]
puts [format "spares: %d cells (%d spare, %d holding ties, %d flops), %.1f um2, %.2f%% of %d placed cells" \
  $count [llength $spares] [llength $holders] [llength $flops] $area [expr {100.0 * $count / $cells}] $cells]
puts [format "spares: every placed cell within %.1f um of a cluster" [microns $reach]]
set file [open $::env(PNR_DIR)/reports/spares.txt w]
puts $file "# cluster x_um y_um"
foreach site $sites {
  lassign $site name x y
  lassign [clear_of_keepouts $x $y] x y
  puts $file [format "%s %.3f %.3f" $name [microns $x] [microns $y]]
}
close $file

write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def
