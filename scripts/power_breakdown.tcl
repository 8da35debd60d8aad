source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow chains.tcl]

set started [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# inputs
# The layout is the routed DEF. Libraries, parasitics, port loads and drivers
# and the workload's activity are those that sign-off's power check used, from
# its run folder (POWER_SIGNOFF_DIR): its script's library list, which holds
# its own copies of some views, its TT parasitics, its port constraints and its
# activity file. Like that check, the breakdown defines no clock: every pin's
# activity is the workload's.
foreach name {POWER_LEFS POWER_DEF POWER_SIGNOFF_DIR POWER_TABLE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "power_breakdown: $name is not set"
  }
}
set signoff_dir $::env(POWER_SIGNOFF_DIR)
set check_script [file join $signoff_dir power power.tcl]
set ports_sdc [file join $signoff_dir power ports.sdc]
set spef [file join $signoff_dir parasitics TT.spef]
set activity_file [file join $signoff_dir activity activity.tcl]
foreach file [concat $::env(POWER_LEFS) $::env(POWER_DEF) $check_script $ports_sdc $spef $activity_file] {
  if {![file readable $file]} {
    error "power_breakdown: cannot read $file"
  }
}

# the library list, the one line of the check's script that sets it
set libs {}
set handle [open $check_script]
foreach line [split [read $handle] "\n"] {
  if {[string match {set ::so::libs *} $line]} {
    set reader [interp create -safe]
    set libs [$reader eval [string map {::so::libs libs} $line]]
    interp delete $reader
  }
}
close $handle
if {[llength $libs] == 0} {
  error "power_breakdown: $check_script sets no library list"
}
foreach lib $libs {
  if {![file readable $lib]} {
    error "power_breakdown: cannot read $lib, named in $check_script"
  }
}

# layout
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# port loads and drivers, written in pF and ns
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
puts "power_breakdown: layout read with [llength $libs] libraries, [elapsed]"

# activity
# The file is Tcl: a table ::so::activity(pin) {transitions/s duty}, then a loop
# that applies it with sign-off's own commands. In a bare interpreter that loop
# finds no pins, so only the table is kept, and any other command fails.
set reader [interp create]
$reader eval {
  namespace eval ::so {}
  proc get_pins {args} {}
  proc get_ports {args} {}
}
$reader eval [list source $activity_file]
set activity [$reader eval {array get ::so::activity}]
interp delete $reader

proc activity_key {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# annotation, open pins and outputs aside
set pins_by_value {}
set ports_by_value {}
set annotated 0
set left_out 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd]} {
    continue
  }
  set key [activity_key $pin]
  if {[$pin net] eq "NULL"} {
    incr left_out [dict exists $activity $key]
  } elseif {[dict exists $activity $key]} {
    dict lappend pins_by_value [dict get $activity $key] $pin
    incr annotated
  } else {
    lappend missing [get_full_name $pin]
  }
}
foreach port [get_ports *] {
  set key [activity_key $port]
  if {[get_property $port direction] ne "input"} {
    incr left_out [dict exists $activity $key]
  } elseif {[dict exists $activity $key]} {
    dict lappend ports_by_value [dict get $activity $key] $port
    incr annotated
  } else {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing]} {
  error "power_breakdown: [llength $missing] pins have no activity, first [lrange $missing 0 4]"
}
set unknown [expr {[dict size $activity] - $annotated - $left_out}]
if {$unknown} {
  error "power_breakdown: $unknown entries of the activity file name no pin of this layout"
}

# The file counts transitions per second, the command per ns, the unit set above.
dict for {value pins} $pins_by_value {
  lassign $value density duty
  set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
}
dict for {value ports} $ports_by_value {
  lassign $value density duty
  set_power_activity -input_ports $ports -density [expr {$density * 1e-9}] -duty $duty
}
puts "power_breakdown: activity on $annotated pins and ports ($left_out open pins and outputs left out), [elapsed]"

# clock network
# From the clock ports through repeaters and clock gates. The tree ends on
# register and SRAM clock pins, and the net each one hangs on marks its clock pin.
set block [ord::get_db_block]
set clock_cells {}
set clock_nets {}
set nets {}
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "power_breakdown: no clock port $port"
  }
  lappend nets [$bterm getNet]
}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    dict set clock_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set clock_cells $inst clock_gate
      } elseif {$kind ne ""} {
        dict set clock_cells $inst clock_$kind
      } else {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend next $output
      }
    }
  }
  set nets $next
}

proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

# units by name
set unit_patterns {
  lookahead {\.u_front\.(lookahead|g_memory\[[0-9]+\])\.}
  loop {\.u_front\.loop\.}
  coder {\.u_back\.u_coder\.}
  packer {\.u_back\.u_packer\.}
  fifo {\.u_back\.u_fifo\.}
  lane_io {\.u_lane\.(u_front|u_back)\.}
  merge {^u_core\.u_merge\.}
  regfile {^u_core\.(u_regfile|u_cfg_sync|u_status_sync|u_acknowledge_sync)\.}
  reset {^u_core\.(u_reset_tree|u_reset_sync)\.}
  other {^u_core\.}
}
# port units
set port_units {
  lane_io {^(smp_|rec_)}
  merge {^cmp_}
  regfile {^h}
  reset {^rst_n$}
}

proc port_unit {name} {
  foreach {unit pattern} $::port_units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

# loads by unit, scan pins aside
set net_units {}
proc load_units {net} {
  if {$net eq "NULL"} {
    return {}
  }
  if {[dict exists $::net_units $net]} {
    return [dict get $::net_units $net]
  }
  set counts {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater_kind $inst] ne ""} {
      dict for {unit count} [load_units [[$inst getFirstOutput] getNet]] {
        dict incr counts $unit $count
      }
    } else {
      dict incr counts [unit_of $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    dict incr counts [port_unit [$bterm getName]]
  }
  dict set ::net_units $net $counts
  return $counts
}

# A named cell has the unit of its name. A repeater has the unit of the cell or
# port that drives it through other repeaters, so that repair buffers stay with
# the signal they carry. Any other cell has the unit that most of its loads have.
set units {}
proc unit_of {inst} {
  if {[dict exists $::units $inst]} {
    return [dict get $::units $inst]
  }
  foreach {unit pattern} $::unit_patterns {
    if {[regexp $pattern [plain $inst]]} {
      dict set ::units $inst $unit
      return $unit
    }
  }
  # guard against register loops
  dict set ::units $inst other

  # repeaters, back to their driver
  set source $inst
  set unit ""
  while {$unit eq "" && [repeater_kind $source] ne ""} {
    set net NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      set unit other
    } elseif {[$net getFirstOutput] ne "NULL"} {
      set source [[$net getFirstOutput] getInst]
    } elseif {[llength [$net getBTerms]]} {
      set unit [port_unit [[lindex [$net getBTerms] 0] getName]]
    } else {
      set unit other
    }
  }
  if {$unit eq "" && $source ne $inst} {
    set unit [unit_of $source]
  } elseif {$unit eq ""} {
    # other cells, by their loads
    set counts {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict for {load count} [load_units [$iterm getNet]] {
          dict incr counts $load $count
        }
      }
    }
    set unit [expr {[dict size $counts] ? [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0] : "other"}]
  }
  dict set ::units $inst $unit
  return $unit
}

# power of every instance
interp recursionlimit {} 100000
set scene [sta::cmd_scene]
set rows {}
set clocked {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [plain $inst]
  set master [$inst getMaster]

  # spares taken by the ECO
  set taken 0
  if {[string match spare_* $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK}
          && ($net eq "NULL" || ![string match spare_*_hold_*_low [plain $net]])} {
        set taken 1
      }
    }
  }

  # groups
  if {[$master isBlock]} {
    set group sram
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    set group physical
  } elseif {[string match spare_* $name] && !$taken} {
    set group spare
  } elseif {[dict exists $clock_cells $inst]} {
    set group [dict get $clock_cells $inst]
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set group hold_buffer
  } elseif {[regexp {^(input|output)[0-9]+$|^scan_out_buffer_} $name]} {
    set group port_buffer
  } elseif {[regexp {_clone[0-9]+(_inv)?$} $name]} {
    set group fanout_copy
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set group register
    lappend clocked $cell
  } else {
    set group logic_[unit_of $inst]
  }
  if {$group eq "sram"} {
    lappend clocked $cell
  }

  if {[$cell liberty_cell] ne "NULL"} {
    set power [sta::instance_power $cell $scene]
  } elseif {$group eq "physical"} {
    set power {0 0 0 0}
  } else {
    error "power_breakdown: $name ([$master getName]) has no Liberty view"
  }
  dict set rows [get_full_name $cell] [list [$master getName] $group $power]
}
puts "power_breakdown: [dict size $rows] instances, [elapsed]"

# clock pins
# Registers and SRAMs again, with every pin but the clock pin at zero
# transitions and its duty kept, so that their internal power is their clock
# pin's alone.
set zeroed {}
foreach cell $clocked {
  set found {}
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[dict exists $clock_nets [$iterm getNet]]} {
      lappend found [[$iterm getMTerm] getName]
    }
  }
  if {[llength $found] != 1} {
    error "power_breakdown: [get_full_name $cell] has [llength $found] pins on the clock network"
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] eq [lindex $found 0]} {
      continue
    }
    dict lappend zeroed [lindex [dict get $activity [activity_key $pin]] 1] $pin
  }
}
dict for {duty pins} $zeroed {
  set_power_activity -pins $pins -density 0 -duty $duty
}
set clock_pin {}
foreach cell $clocked {
  dict set clock_pin [get_full_name $cell] [lindex [sta::instance_power $cell $scene] 0]
}
puts "power_breakdown: clock pins of [llength $clocked] registers and SRAMs, [elapsed]"

# table
set table [open $::env(POWER_TABLE) w]
puts $table [join {instance cell group internal_w switching_w leakage_w clock_pin_w total_w} \t]
set total 0.0
dict for {name row} $rows {
  lassign $row master group power
  lassign $power internal switching leakage sum
  set clock [expr {[dict exists $clock_pin $name] ? [dict get $clock_pin $name] : 0.0}]
  set values [lmap value [list $internal $switching $leakage $clock $sum] {format %.6e $value}]
  puts $table [join [list $name $master $group {*}$values] \t]
  set total [expr {$total + $sum}]
}
close $table
puts [format "power_breakdown: %.3f mW from Liberty, table %s, %s" [expr {$total * 1e3}] $::env(POWER_TABLE) [elapsed]]
