# Deliberate test bugs in a copy of a layout DEF, for the faults of the sign-off
# configuration. FAULT_KIND picks the bug, FAULT_DEF is read and written back.
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]

foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
foreach lib $::env(PNR_LIBS) {
  read_liberty $lib
}
read_def $::env(FAULT_DEF)
set block [ord::get_db_block]
set kind $::env(FAULT_KIND)

# a chain of delay cells in front of one input pin
proc delay_chain {iterm count} {
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set k 0} {$k < $count} {incr k} {
    set cell [odb::dbInst_create $::block $master fault_delay_$k]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $::block fault_delay_net_$k]
    [$cell findITerm Y] connect $net
  }
  $iterm connect $net
  puts "fault: $count delay cells in front of [$inst getName]/[[$iterm getMTerm] getName]"
}

switch $kind {
  loop_stage {
    # the first register of one loop stage of the lane whose table is judged
    set names {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[regexp $lane_pattern $name -> lane] && $lane == $loop_lane
          && [regexp $loop_pattern $name -> stage] && $stage == 4 && [$inst findITerm D] ne "NULL"} {
        lappend names $name
      }
    }
    if {![llength $names]} {
      error "fault: no register of loop stage 4 in lane $loop_lane"
    }
    delay_chain [[$block findInst [lindex [lsort $names] 0]] findITerm D] 16
  }
  port_clock {
    # a register behind smp_valid of lane 0, clocked late
    set ::clock_tree_built 1
    read_sdc $::env(PNR_SDC)
    set pins [get_fanout -from [get_ports {smp_valid[0]}] -flat -endpoints_only]
    set registers [lsort [lmap pin $pins {expr {[get_property $pin lib_pin_name] eq "D"
      ? [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] : [continue]}}]]
    if {![llength $registers]} {
      error "fault: no register behind smp_valid\[0\]"
    }
    delay_chain [[$block findInst [lindex $registers 0]] findITerm CLK] 8
  }
  unclone {
    # the sinks of the first register copy go back to their source
    set handle [open $::env(PNR_DIR)/clones.txt]
    set line [lindex [lsearch -all -inline -not -regexp [split [read $handle] \n] {^(#|\s*$)}] 0]
    close $handle
    lassign [lmap name [lrange $line 0 1] {string map {[ \\[ ] \\]} $name}] source copy
    set source_net ""
    foreach iterm [[$block findInst $source] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set source_net [$iterm getNet]
      }
    }
    set moved 0
    foreach iterm [[$block findInst $copy] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isInputSignal]} {
          $sink disconnect
          $sink connect $source_net
          incr moved
        }
      }
    }
    puts "fault: $moved sinks of $copy moved to $source"
  }
  reserved_strap {
    # a VDD strap on the reserved M7 track nearest the die's centre
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round($reserved_pitch * $dbu)}]
    set offset [expr {round($reserved_offset * $dbu)}]
    set half [expr {round($reserved_width / 2 * $dbu)}]
    set track [expr {[$die xMin] + $offset + ([$die dx] / 2 / $pitch) * $pitch}]
    set low [expr {[$die yMin] + [$die dy] / 3}]
    set high [expr {[$die yMin] + 2 * [$die dy] / 3}]
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $reserved_layer] \
      [expr {$track - $half}] $low [expr {$track + $half}] $high STRIPE
    puts [format "fault: VDD strap on %s at x %.3f um" $reserved_layer [ord::dbu_to_microns $track]]
  }
  default {
    error "fault: unknown kind $kind"
  }
}

write_def $::env(FAULT_DEF)
