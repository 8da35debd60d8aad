source [file join [file dirname [info script]] settings.tcl]

# A constraint that matches nothing stops the flow, as does one that is dropped.
proc read_constraints {file} {
  set messages ""
  with_output_to_variable messages {read_sdc $file}
  puts -nonewline $messages
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|is dropped)} $messages]
  if {$unmatched} {
    error "constraints: $unmatched lines of $file match nothing"
  }
}

foreach lib $::env(PNR_LIBS) {
  read_liberty $lib
}
if {[file extension $::env(PNR_IN)] eq ".odb"} {
  read_db $::env(PNR_IN)
} else {
  foreach lef $::env(PNR_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(PNR_IN)
  link_design $top
}
if {![info exists skip_constraints]} {
  read_constraints $::env(PNR_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]

# An endpoint that no constraint reaches stops the flow once the chains are stitched.
proc require_constrained {} {
  set report ""
  with_output_to_variable report {check_setup -unconstrained_endpoints}
  if {[regexp {There are ([0-9]+) unconstrained endpoints} $report -> count]} {
    puts -nonewline $report
    error "constraints: $count endpoints are unconstrained"
  }
}

# worst and total setup slack of each clock, utilization, cells and area
proc report_stage {name} {
  set file [open $::env(PNR_DIR)/reports/$name.rpt w]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts $file [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $file "cells $cells"
  puts $file [format "cell_area_um2 %.1f" $cell_area]
  foreach clock {clk hclk} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      set total [expr {$total + $slack}]
    }
    if {$worst eq ""} {
      set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay max] 0] slack]
    }
    puts $file [format "setup_wns_%s_ps %.1f" $clock $worst]
    puts $file [format "setup_tns_%s_ps %.1f" $clock $total]
  }
  puts $file [format "hold_wns_ps %.1f" [worst_slack -min]]
  close $file
  set file [open $::env(PNR_DIR)/reports/$name.rpt]
  puts [read $file]
  close $file
}

# every supply pin of every cell on its net
proc require_supplies {} {
  global_connect
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating} {
    error "supplies: $floating supply pins are on no net"
  }
}
