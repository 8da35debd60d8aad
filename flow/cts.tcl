# The stage rule leaves PNR_LIBS empty, so setup.tcl reads no library and the
# slow and fast libraries are read here, one corner each.
define_corners slow fast
foreach lib $::env(PNR_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PNR_FAST_LIBS) {
  read_liberty -corner fast $lib
}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] chains.tcl]

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp $::buffer_pattern $master] || [regexp $::inverter_pattern $master]}]
}

# Sign-off wants a buffer between every port and the logic behind it. The
# repairs would take out a lone repeater behind an input, so the port buffers
# are kept out of their reach.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $port_buffers]
detailed_placement
puts "cts: [llength $port_buffers] port buffers"

# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of the registers that feed them. Their clock pins are
# taken off the net here and hung on the register tree once it stands. Where a
# clock gate drives an SRAM alone, the gate's clock pin is taken off instead,
# and the gate stays the SRAM's only driver.
proc sram_gate {pin} {
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set gate [$driver getInst]
  set loads [lmap iterm [[$pin getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![regexp $::clock_gate_pattern [[$gate getMaster] getName]] || [llength $loads] != 1} {
    return ""
  }
  return $gate
}

set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set pin [$inst findITerm clk]
    set gate [sram_gate $pin]
    if {$gate ne ""} {
      set pin [$gate findITerm $clock_gate_clock_pin]
      dict set sram_gates $inst $gate
    }
    dict set sram_clocks $inst [[$pin getNet] getName]
    $pin disconnect
  }
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off the tree, [dict size $sram_gates] of them behind a clock gate"

# trees
# The platform prices clock wires at 51 ohm/um, which suits none of the layers
# the tree is routed on; M5 (19 ohm/um) is the middle of the clock layers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
# A bound on skew, where the tree builder takes one, comes from the make include.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 {*}$::env(PNR_CTS_OPTIONS)
report_cts -out_file $::env(PNR_DIR)/reports/7_cts_tree.rpt

# chains along the tree
# The list of the placed chains stays in chains.txt for the placement's own
# check, and the chains from here on are listed in chains_final.txt.
restitch_by_tree
write_chains $::env(PNR_DIR)/chains_final.txt

# Port budgets follow the tree from here on: the constraints are read again
# with the mean clock arrival of the registers as reference.
set ::clock_tree_built 1
read_constraints $::env(PNR_SDC)
estimate_parasitics -placement

# SRAM clocks
# Each SRAM gets a buffer of its own by its clock pin. The buffer starts on the
# net that feeds the leaf buffer nearest the pin, and climbs the tree a level at
# a time while an SRAM input has less hold slack than the route stage's margin
# and the inputs keep their setup slack. Hung by distance alone, one SRAM was
# clocked 36 ps after a register that feeds it, and the 50 ps hold time of the
# SRAMs took 110 hold buffers (run L3-4).
proc leaf_drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set below [leaf_drivers $output]
    if {[llength $below]} {
      lappend found {*}$below
    } else {
      lappend found [list $inst $net]
    }
  }
  return $found
}

# worst hold and setup slack over the data inputs of an SRAM, and over the
# enable of its clock gate if it has one
proc input_slacks {inst {gate ""}} {
  set hold {}
  set setup {}
  set iterms [$inst getITerms]
  if {$gate ne ""} {
    lappend iterms [$gate findITerm $::clock_gate_enable_pin]
  }
  foreach iterm $iterms {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    foreach {side values} {slack_min hold slack_max setup} {
      set slack [get_property $pin $side]
      if {[string is double -strict $slack]} {
        lappend $values $slack
      }
    }
  }
  return [list [tcl::mathfunc::min 1e9 {*}$hold] [tcl::mathfunc::min 1e9 {*}$setup]]
}

set sram_buffer BUFx4_ASAP7_75t_L
# A gate that takes the buffer's place drives the SRAM's clock pin alone. The
# smallest gate, which the repair leaves as it is, gave that pin 0.3201 ns of
# slew at SS against the limit of 0.32 ns (run S17).
set sram_gate_cell ICGx3_ASAP7_75t_L
set sram_hold_goal 8
set leaves {}
foreach net_name [lsort -unique [dict values $sram_clocks]] {
  dict set leaves $net_name [leaf_drivers [$block findNet $net_name]]
}
dict for {inst net_name} $sram_clocks {
  set pin [$inst findITerm clk]
  set gate ""
  set entry $pin
  if {[dict exists $sram_gates $inst]} {
    set gate [dict get $sram_gates $inst]
    set entry [$gate findITerm $clock_gate_clock_pin]
  }
  set root [$block findNet $net_name]
  set target [center $pin]
  set best ""
  foreach leaf [dict get $leaves $net_name] {
    lassign $leaf buffer parent
    set gap [distance [center $buffer] $target]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $buffer $parent]
    }
  }
  if {$best eq ""} {
    $entry connect $root
    puts "cts: [$inst getName] clock on $net_name, which has no tree"
    continue
  }
  lassign $best gap leaf parent
  $entry connect $parent

  # beside the pin, outside the halo
  set box [$inst getBBox]
  lassign [lmap value $target {ord::dbu_to_microns $value}] x y
  if {[lindex $target 0] < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo - 1.0}]
  } else {
    set x [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo + 1.0}]
  }
  if {$gate eq ""} {
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    insert_buffer -buffer_cell $sram_buffer -load_pins [sta::db_to_sta_pin $pin] \
      -location [list $x $y] -buffer_name ${name}_clock -net_name ${name}_clock
    set input [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
  } else {
    # the gate itself takes the buffer's place by the pin
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
    set input $entry
  }
  estimate_parasitics -placement
  lassign [input_slacks $inst $gate] hold setup

  set levels 0
  while {$hold < $sram_hold_goal} {
    set feed [$input getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    lassign [input_slacks $inst $gate] next_hold next_setup
    if {$next_setup < 0} {
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      break
    }
    set hold $next_hold
    set setup $next_setup
    incr levels
  }
  puts [format "cts: %s clock on %s, %d levels above the leaf %s; inputs %.1f ps hold and %.1f ps setup slack" \
    [$inst getName] [[$input getNet] getName] $levels [$leaf getName] $hold $setup]
}

report_clock_skew -setup > $::env(PNR_DIR)/reports/7_cts_skew.rpt
report_clock_skew -hold >> $::env(PNR_DIR)/reports/7_cts_skew.rpt
report_stage 7_0_tree

# repair at both corners
# The SRAMs' 50 ps hold time is in their library, so their inputs need no margin
# of their own. Hold is repaired to zero here and to a margin on global routes,
# because a 10 ps margin at this point took 14,600 buffers on the trial netlist.
set hold_margin 0
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# scan_en reaches every scan flop, so it must come through a buffer tree
set scan_net [[$block findBTerm scan_en] getNet]
set widest 0
set levels 0
set nets [list $scan_net]
while {[llength $nets]} {
  incr levels
  set next {}
  foreach net $nets {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
      if {[is_repeater [$iterm getInst]]} {
        lappend next [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  set nets $next
}
puts "cts: scan_en tree has $levels levels, widest net $widest loads"
if {$widest > $max_register_sinks} {
  error "cts: a net of the scan_en tree drives $widest loads"
}

estimate_parasitics -placement
report_stage 7_cts
report_clock_skew -setup >> $::env(PNR_DIR)/reports/7_cts_skew.rpt
report_clock_skew -hold >> $::env(PNR_DIR)/reports/7_cts_skew.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} > $::env(PNR_DIR)/reports/7_cts_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap} > $::env(PNR_DIR)/reports/7_cts_paths.rpt

write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def
