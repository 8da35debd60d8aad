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

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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
# taken off the net here and hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set pin [$inst findITerm clk]
    dict set sram_clocks $inst [[$pin getNet] getName]
    $pin disconnect
  }
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off the tree"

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

# Each SRAM gets a buffer of its own beside the leaf buffer nearest its clock
# pin, driven from the same net, so it is clocked at the leaf level of the tree.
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

set sram_buffer BUFx4_ASAP7_75t_L
dict for {inst net_name} $sram_clocks {
  set pin [$inst findITerm clk]
  set root [$block findNet $net_name]
  set target [center $pin]
  set best ""
  foreach leaf [leaf_drivers $root] {
    lassign $leaf buffer parent
    set gap [distance [center $buffer] $target]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $buffer $parent]
    }
  }
  if {$best eq ""} {
    $pin connect $root
    puts "cts: [$inst getName] clock on $net_name, which has no tree"
    continue
  }
  lassign $best gap buffer parent
  $pin connect $parent
  set location [lmap value [center $buffer] {ord::dbu_to_microns $value}]
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  insert_buffer -buffer_cell $sram_buffer -load_pins [sta::db_to_sta_pin $pin] \
    -location $location -buffer_name ${name}_clock -net_name ${name}_clock
  puts [format "cts: [$inst getName] clock beside [$buffer getName] (%.1f um from its pin)" [ord::dbu_to_microns $gap]]
}

# Port budgets follow the tree from here on: the constraints are read again
# with the mean clock arrival of the registers as reference.
set ::clock_tree_built 1
read_constraints $::env(PNR_SDC)
estimate_parasitics -placement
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
