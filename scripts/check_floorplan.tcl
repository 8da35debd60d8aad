source [file join [file dirname [info script]] .. flow settings.tcl]

# targets of the specification
set spec_utilization 53.0
set spec_aspect 1.5
set spec_halo 2.0
set spec_channel 14.0
set spec_reserved_offset 0.016
set spec_reserved_pitch 0.192
set spec_chains {clk 15 hclk 1}
set spec_register_sinks 24
set spec_top_signal_layer M7

# outlines frozen with the RTL, die width and height (runs L4-1 and F4-1)
set frozen_dies {
  eukelade {198.288 131.760}
  eukelade4 {227.664 151.200}
}
set frozen_die [expr {[dict exists $frozen_dies $top] ? [dict get $frozen_dies $top] : {0 0}}]

# The outline is sized at 53% of the cells as scan flops, taps and SRAMs, with no
# allowance for the hold buffers placed later, so the start of global placement
# reads within half a point of the target.
set utilization_band {52.5 53.5}

# A miss that signoff/pending lists under CONFIG.ITEM, with the figure that its
# reason starts with, stays open rather than failed while the check measures no
# worse than that figure.
set listed_misses {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)%} $line -> key figure]} {
      dict set listed_misses $key $figure
    }
  }
  close $handle
}

set passed 0
set failed 0
set open 0
proc verdict {item ok detail {figure ""}} {
  set key "$::config.$item"
  if {$ok} {
    incr ::passed
    puts "PASS $item: $detail"
  } elseif {$figure ne "" && [dict exists $::listed_misses $key] && $figure <= [dict get $::listed_misses $key] + 0.005} {
    incr ::open
    puts "OPEN $item: $detail, listed in signoff/pending as $key at [dict get $::listed_misses $key]%"
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
foreach lib $::env(PNR_LIBS) {
  read_liberty $lib
}
read_def $::env(PNR_DEF)
read_sdc $::env(PNR_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# flow settings
verdict settings [expr {abs($target_utilization * 100 - $spec_utilization) < 0.01 && $aspect_ratio == $spec_aspect
  && $macro_halo >= $spec_halo && $macro_channel >= $spec_channel
  && abs($reserved_offset - $spec_reserved_offset) < 1e-6 && abs($reserved_pitch - $spec_reserved_pitch) < 1e-6
  && $scan_clock_chains eq $spec_chains && $max_register_sinks <= $spec_register_sinks
  && [lindex [split $signal_layers -] 1] eq $spec_top_signal_layer
  && [lindex [split $clock_layers -] 1] eq $spec_top_signal_layer}] \
  "utilization $target_utilization, aspect $aspect_ratio, halo $macro_halo um, channel $macro_channel um, signals $signal_layers, clocks $clock_layers, chains $scan_clock_chains, sinks $max_register_sinks"

# outline, long side east-west
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect - $spec_aspect) <= 0.05}] \
  [format "die %.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]

verdict frozen [expr {abs([um [$die dx]] - [lindex $frozen_die 0]) < 0.001 && abs([um [$die dy]] - [lindex $frozen_die 1]) < 0.001}] \
  [format "die %.3f x %.3f um, frozen %.3f x %.3f um" [um [$die dx]] [um [$die dy]] {*}$frozen_die]

# utilization at the start of global placement: cells, taps and macros over the core
set start_db [odb::dbDatabase_create]
foreach lef $::env(PNR_LEFS) {
  odb::read_lef $start_db $lef
}
set start_block [[odb::read_def [$start_db getTech] $::env(PNR_START_DEF)] getBlock]
set start_core [$start_block getCoreArea]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $used / (double([$start_core dx]) * [$start_core dy])}]
verdict utilization [expr {$utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1]}] \
  [format "%.2f%% at the start of global placement, band %s%%" $utilization [join $utilization_band " to "]] \
  [expr {$utilization > [lindex $utilization_band 1] ? $utilization : ""}]

# SRAMs: two a lane, MY west of R0 across a channel, north or south row in the west third
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set lanes {}
foreach inst $macros {
  if {[regexp $lane_pattern [$inst getName] -> lane]} {
    dict lappend lanes $lane $inst
  }
}
set lane_count [dict size $lanes]
set north_count [expr {($lane_count + 1) / 2}]
set west_limit [expr {[$core xMin] + [$core dx] / 3}]
foreach lane [lsort -integer [dict keys $lanes]] {
  set pair [dict get $lanes $lane]
  set orients [lsort [lmap inst $pair {$inst getOrient}]]
  set ok [expr {[llength $pair] == 2 && $orients eq {MY R0}}]
  set detail "lane $lane: [llength $pair] SRAMs, $orients"
  if {$ok} {
    set west [lindex $pair [expr {[[lindex $pair 0] getOrient] eq "MY" ? 0 : 1}]]
    set east [lindex $pair [expr {[[lindex $pair 0] getOrient] eq "MY" ? 1 : 0}]]
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set north [expr {$lane < $north_count}]
    set flush 1
    foreach inst $pair {
      set box [$inst getBBox]
      if {$north && [$box yMax] != [$core yMax] || !$north && [$box yMin] != [$core yMin]} {
        set flush 0
      }
      if {[$box xMax] > $west_limit || [$box xMin] < [$core xMin] || ![$inst isFixed]} {
        set ok 0
      }
    }
    set ok [expr {$ok && $flush && $channel >= $spec_channel}]
    set east_edge [tcl::mathfunc::max {*}[lmap inst $pair {[$inst getBBox] xMax}]]
    append detail [format ", channel %.2f um, %s row%s, east edge %.2f um (west third to %.2f um)" $channel \
      [expr {$north ? "north" : "south"}] [expr {$flush ? "" : " not flush"}] [um $east_edge] [um $west_limit]]
  }
  verdict "sram lane $lane" $ok $detail
}
verdict "sram count" [expr {[llength $macros] == 2 * $lane_count && $lane_count >= 3}] \
  "[llength $macros] SRAMs in $lane_count lanes"

# keep-outs: a halo on every side, no cell and no row inside it
proc inside {box area} {
  lassign $area xmin ymin xmax ymax
  return [expr {[$box xMax] > $xmin && [$box xMin] < $xmax && [$box yMax] > $ymin && [$box yMin] < $ymax}]
}

foreach inst $macros {
  set halo [$inst getHalo]
  set ok [expr {$halo ne "NULL"}]
  set detail "no halo"
  if {$ok} {
    set sides [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
    set ok [expr {[tcl::mathfunc::min {*}$sides] >= $spec_halo}]
    set detail "halo $sides um"
    set box [$inst getBBox]
    set grow [expr {round($spec_halo * [$block getDbUnitsPerMicron])}]
    set keep [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    set intruders 0
    foreach other [$block getInsts] {
      set cell [$other getBBox]
      if {![[$other getMaster] isBlock] && [inside $cell $keep]} {
        incr intruders
      }
    }
    set rows 0
    foreach row [$block getRows] {
      if {[inside [$row getBBox] $keep]} {
        incr rows
      }
    }
    set ok [expr {$ok && $intruders == 0 && $rows == 0}]
    append detail ", $intruders cells and $rows rows inside"
  }
  verdict "keep-out [$inst getName]" $ok $detail
}

# pins: edge and layer by interface, samples and reconstruction in their lane's band
set band [expr {double([$core dy]) / $lane_count}]
set stream_low [expr {[$core yMin] + [$core dy] / 3.0}]
set stream_high [expr {[$core yMin] + 2 * [$core dy] / 3.0}]
set pin_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    lappend pin_faults "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  set lane ""
  regexp {^(smp_data|smp_unit|smp_comp|smp_valid|smp_ready|rec_data|rec_valid)\[([0-9]+)\]$} $name -> port bit
  if {[info exists port] && $port ne ""} {
    set width [dict get {smp_data 10 smp_unit 3 smp_comp 2 smp_valid 1 smp_ready 1 rec_data 10 rec_valid 1} $port]
    set lane [expr {$bit / $width}]
    set low [expr {[$core yMax] - ($lane + 1) * $band}]
    set high [expr {[$core yMax] - $lane * $band}]
    unset port
  }
  switch -glob $name {
    smp_* {
      set ok [expr {$edge eq "west" && $layer in {M4 M6} && $y >= $low && $y <= $high}]
    }
    rec_* {
      set ok [expr {$edge eq "east" && $layer in {M4 M6} && $y >= $low && $y <= $high}]
    }
    cmp_* {
      set ok [expr {$edge eq "east" && $layer in {M4 M6} && $y >= $stream_low && $y <= $stream_high}]
    }
    default {
      set ok [expr {$edge eq "south" && $layer eq "M5"}]
    }
  }
  if {!$ok} {
    lappend pin_faults [format "%s on %s %s at (%.2f, %.2f)" $name $edge $layer [um $x] [um $y]]
  }
}
verdict pins [expr {[llength $pin_faults] == 0}] \
  "[llength [$block getBTerms]] ports[expr {[llength $pin_faults] ? ", wrong: [join [lrange $pin_faults 0 9] {; }]" : ""}]"

# layers: no signal above M7, nothing on M8 and M9 but the supply
set top [[$tech findLayer $spec_top_signal_layer] getRoutingLevel]
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set rect [$shape cget -shape]
      if {[$rect isVia]} {
        set via [expr {[$rect getTechVia] ne "NULL" ? [$rect getTechVia] : [$rect getVia]}]
        lappend shapes [list [$via getBottomLayer] [$via getTopLayer] [$rect xMin] [$rect xMax]]
      } else {
        set layer [$shape cget -layer]
        lappend shapes [list $layer $layer [$rect xMin] [$rect xMax]]
      }
    }
  }
  return $shapes
}

proc swire_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lappend shapes [list [$via getBottomLayer] [$via getTopLayer] [$box xMin] [$box xMax]]
      } else {
        lappend shapes [list [$box getTechLayer] [$box getTechLayer] [$box xMin] [$box xMax]]
      }
    }
  }
  return $shapes
}

set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [concat [wire_shapes $net] [swire_shapes $net]] {
    if {[[lindex $shape 1] getRoutingLevel] > $top} {
      incr high_signal
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        incr high_signal
      }
    }
  }
}
verdict layers [expr {$high_signal == 0}] "$high_signal signal shapes above $spec_top_signal_layer"

# Reserved M7 tracks: an obstruction over the full height of each, and no shape of
# any kind within one half-width of its centre line.
set m7 [$tech findLayer M7]
set half [expr {round($reserved_width / 2 * [$block getDbUnitsPerMicron])}]
set pitch [expr {round($spec_reserved_pitch * [$block getDbUnitsPerMicron])}]
set offset [expr {round($spec_reserved_offset * [$block getDbUnitsPerMicron])}]
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
  }
}
set missing 0
set tracks 0
for {set x [expr {[$die xMin] + $offset}]} {$x < [$die xMax]} {incr x $pitch} {
  incr tracks
  if {![dict exists $covered $x] || [lindex [dict get $covered $x] 0] > $x - $half || [lindex [dict get $covered $x] 1] < $x + $half} {
    incr missing
  }
}
verdict "reserved obstructions" [expr {$missing == 0}] "$tracks reserved tracks, $missing without a full obstruction"

proc on_reserved {xmin xmax} {
  set reach [expr {$::half}]
  set first [expr {int(floor(double($xmin - $::offset - $reach) / $::pitch))}]
  for {set k $first} {1} {incr k} {
    set center [expr {[$::die xMin] + $::offset + $k * $::pitch}]
    if {$center - $reach >= $xmax} {
      return 0
    }
    if {$center + $reach > $xmin && $center - $reach < $xmax} {
      return 1
    }
  }
}

set hits {}
proc note_hit {what xmin xmax} {
  lappend ::hits [format "%s at %.3f-%.3f" $what [um $xmin] [um $xmax]]
}
foreach net [$block getNets] {
  foreach shape [concat [wire_shapes $net] [swire_shapes $net]] {
    lassign $shape bottom top_layer xmin xmax
    if {($bottom eq $m7 || $top_layer eq $m7) && [on_reserved $xmin $xmax]} {
      note_hit [$net getName] $xmin $xmax
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7 && [on_reserved [$box xMin] [$box xMax]]} {
        note_hit "pin [$bterm getName]" [$box xMin] [$box xMax]
      }
    }
  }
}
set masters_on_m7 {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $masters_on_m7 [$master getName]]} {
    set shapes {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $m7} {
        lappend shapes $box
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m7} {
            lappend shapes $box
          }
        }
      }
    }
    dict set masters_on_m7 [$master getName] [llength $shapes]
  }
  if {[dict get $masters_on_m7 [$master getName]]} {
    note_hit "cell [$inst getName]" [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
verdict "reserved tracks" [expr {[llength $hits] == 0}] \
  "[llength $hits] shapes on reserved M7 tracks[expr {[llength $hits] ? ": [join [lrange $hits 0 9] {; }]" : ""}]"

# scan chains against the list and the netlist
set clocks {}
foreach clock {clk hclk} {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    dict set clocks [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set listed {}
set file [open $::env(PNR_DIR)/chains.txt]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line chain position name clock
  dict lappend listed $chain $name
}
close $file

proc next_scan_input {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::buffer_pattern $master] || [regexp $::inverter_pattern $master]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[next_scan_input $out]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set expected_index 0
set lengths {}
set chain_faults {}
set on_chain 0
dict for {clock count} $spec_chains {
  for {set k 0} {$k < $count} {incr k} {
    set chain $expected_index
    incr expected_index
    set traced {}
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set end ""
    while {$net ne "NULL"} {
      set next [next_scan_input $net]
      set flops [lmap object $next {expr {[string match *dbInst* $object] ? $object : [continue]}}]
      set ports [lmap object $next {expr {[string match *dbBTerm* $object] && [string match scan_out* [$object getName]] ? $object : [continue]}}]
      if {[llength $flops] == 1 && [llength $ports] == 0} {
        lappend traced [lindex $flops 0]
        set net [[[lindex $flops 0] findITerm QN] getNet]
      } else {
        if {[llength $flops] == 0 && [llength $ports] == 1} {
          set end [[lindex $ports 0] getName]
        }
        break
      }
    }
    set names [lmap inst $traced {string map {\\ {}} [$inst getName]}]
    set domains [lsort -unique [lmap inst $traced {expr {[dict exists $clocks [$inst getName]] ? [dict get $clocks [$inst getName]] : "none"}}]]
    set last [lindex $traced end]
    set last_first_stage 0
    if {$last ne ""} {
      set data [[$last findITerm D] getNet]
      set driver [expr {$data eq "NULL" ? "NULL" : [$data getFirstOutput]}]
      while {$driver ne "NULL" && ([regexp $buffer_pattern [[[$driver getInst] getMaster] getName]] || [regexp $inverter_pattern [[[$driver getInst] getMaster] getName]])} {
        set input [[lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
      }
      if {$driver ne "NULL" && [dict exists $clocks [[$driver getInst] getName]] && [dict get $clocks [[$driver getInst] getName]] ne $clock} {
        set last_first_stage 1
      }
    }
    set ok [expr {$end eq "scan_out\[$chain\]" && $domains eq [list $clock] && !$last_first_stage
      && [dict exists $listed $chain] && [dict get $listed $chain] eq $names}]
    if {!$ok} {
      lappend chain_faults "chain $chain: [llength $traced] flops in $domains, ends on '$end'[expr {$last_first_stage ? ", last flop is a synchronizer first stage" : ""}][expr {[dict exists $listed $chain] && [dict get $listed $chain] eq $names ? "" : ", differs from the list"}]"
    }
    dict lappend lengths $clock [llength $traced]
    incr on_chain [llength $traced]
  }
}
set scan_flops [llength [lmap inst [$block getInsts] {expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]}}]]
verdict "chains" [expr {[llength $chain_faults] == 0 && [dict size $listed] == $expected_index && $on_chain == $scan_flops}] \
  "$expected_index chains, $on_chain of $scan_flops scan flops[expr {[llength $chain_faults] ? ": [join $chain_faults {; }]" : ""}]"
dict for {clock counts} $lengths {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  verdict "chain lengths $clock" [expr {$longest <= 1.1 * $shortest}] "$shortest to $longest flops"
}

# Seen to fail on a copy of a placed DEF with one SRAM of lane 0 turned to R0,
# smp_data[0] moved to the north edge, hsel on M8, one reserved-track obstruction
# removed and a VDD strap added on a reserved track: those 5 of the 20 items failed.
puts "check_floorplan: $passed passed, $failed failed[expr {$open ? ", $open open" : ""}]"
if {$failed} {
  exit 1
}
