# The stage rule leaves PNR_LIBS empty, so the libraries are read here by corner.
define_corners slow fast
foreach lib $::env(PNR_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PNR_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] chains.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# worst setup and hold slack into each smp_ready port at both corners
proc report_ready {file} {
  extract_parasitics -ext_model_file $::env(PNR_RCX_RULES)
  set handle [open $file w]
  puts $handle "# port corner setup_ps hold_ps"
  foreach port [lsort -dictionary [lmap port [get_ports smp_ready*] {get_full_name $port}]] {
    foreach corner {slow fast} {
      set slacks {}
      foreach side {max min} {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side -corner $corner] 0]
        lappend slacks [format %.1f [get_property $path slack]]
      }
      puts $handle "$port $corner [join $slacks { }]"
    }
  }
  close $handle
  set handle [open $file]
  puts -nonewline [read $handle]
  close $handle
}

# The D pins of a register and of its copies carry the same next state, though
# copies of a copied source sit on other nets. The net whose driver lies nearest
# the given point is taken.
proc next_state {pattern x y} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![regexp $pattern [plain_name $inst]] || [$inst findITerm D] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm D] getNet]
    set box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "eco: no register matches $pattern"
  }
  return [lindex $best 1]
}

# An unused spare has every input on a holding tie's net.
proc is_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_hold_*_low [plain_name $net]]} {
        return 0
      }
    }
  }
  return 1
}

proc nearest_spare {master x y} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master || ![is_unused $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "eco: no unused $master left"
  }
  return [lindex $best 1]
}

proc centroid {pattern} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: no instance matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

report_ready $::env(PNR_DIR)/reports/eco_ready_before.rpt

# cells and wires as the base left them
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Each lane's ready register: a spare flop beside the lane front loads the OR of
# the next states of the FIFO's stall register and of the front's leaf reset.
# The flop has only QN, so the port gets the NOR. It keeps its place in its
# scan chain, and the port buffer moves from the old gate to its QN net.
set ready_flop SDFHx1_ASAP7_75t_L
set ready_gate OR2x2_ASAP7_75t_L
set lanes [llength [get_ports smp_ready*]]
global_route -start_incremental
set changed {}
set taken {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set front "^u_core\\.g_lane\\\[$lane\\\]\\.u_lane\\.u_front\\.input_stage\\."
  lassign [centroid $front] x y
  set stall [next_state "^u_core\\.g_lane\\\[$lane\\\]\\.u_lane\\.u_back\\.u_fifo\\.stall\\\$" $x $y]
  set leaf [next_state "^u_core\\.u_reset_tree\\.rst\\\[[expr {4 * $lane}]\\\]\\\$" $x $y]

  set flop [nearest_spare $ready_flop $x $y]
  set gate [nearest_spare $ready_gate $x $y]
  lappend taken [plain_name $flop] [plain_name $gate]

  set port [$block findBTerm "smp_ready\[$lane\]"]
  set buffer [[[$port getNet] getFirstOutput] getInst]
  if {[repeater_kind $buffer] ne "buffer"} {
    error "eco: smp_ready\[$lane\] has no port buffer"
  }
  set buffer_input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set old [$buffer_input getNet]

  # dont_touch guards the spares and port buffers against the repairs, not against this edit
  set guarded [lmap inst [list $gate $buffer] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
  foreach inst $guarded {
    $inst setDoNotTouch 0
  }
  foreach iterm [list [$gate findITerm A] [$gate findITerm B] [$flop findITerm D]] {
    set net [$iterm getNet]
    dict set changed $net 1
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
  }
  [$gate findITerm A] connect $stall
  [$gate findITerm B] connect $leaf
  set next [odb::dbNet_create $block "eco_ready_next_$lane"]
  [$gate findITerm Y] connect $next
  [$flop findITerm D] connect $next

  set chain_net [[$flop findITerm QN] getNet]
  $buffer_input disconnect
  $buffer_input connect $chain_net

  foreach net [list $stall $leaf $next $chain_net $old] {
    dict set changed $net 1
  }
  foreach inst $guarded {
    $inst setDoNotTouch 1
  }
  puts "eco: lane $lane takes [plain_name $flop] and [plain_name $gate], port buffer [plain_name $buffer] from [plain_name $old] to [plain_name $chain_net]"
}

# wires of the changed nets only
dict for {net -} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets routed again"
set handle [open $::env(PNR_DIR)/reports/eco_ready_nets.txt w]
puts $handle "# nets whose pins changed"
foreach net [lsort [lmap net [dict keys $changed] {plain_name $net}]] {
  puts $handle $net
}
close $handle

global_route -end_incremental
detailed_route -output_drc $::env(PNR_DIR)/reports/eco_ready_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"

# no cell added, moved, resized or removed
set moved 0
set other 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr other
    continue
  }
  lassign [dict get $before_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
  dict unset before_cells $name
}
incr other [dict size $before_cells]
puts "eco: cells taken [llength $taken] ([join $taken {, }]), moved or resized $moved, added or removed $other"
if {$moved || $other} {
  error "eco: the base's cells changed"
}

write_chains $::env(PNR_DIR)/chains_final.txt
report_ready $::env(PNR_DIR)/reports/eco_ready_after.rpt

# the taken flops' data inputs
set handle [open $::env(PNR_DIR)/reports/eco_ready_flops.rpt w]
puts $handle "# flop corner setup_ps hold_ps"
foreach name $taken {
  set pin [get_pins -quiet "$name/D"]
  if {$pin eq ""} {
    continue
  }
  foreach corner {slow fast} {
    set slacks {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
      lappend slacks [format %.1f [get_property $path slack]]
    }
    puts $handle "$name $corner [join $slacks { }]"
  }
}
close $handle

write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def

if {$violations > 0} {
  error "eco: $violations routing violations remain, see reports/eco_ready_drc.rpt"
}
