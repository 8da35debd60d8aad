source [file join [file dirname [info script]] .. flow settings.tcl]

# the specification's spread between the loop's stages
set spread_limit_ps 150.0

foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
foreach lib $::env(PNR_LIBS) {
  read_liberty $lib
}
read_def $::env(PNR_DEF)
read_sdc $::env(PNR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted parasitics on a routed layout, estimates on a placed one
if {[info exists ::env(PNR_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(PNR_SPEF)
} else {
  estimate_parasitics -placement
}

# lanes, from the SRAMs that each one owns
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master && [regexp $lane_pattern [$inst getName] -> lane]} {
    dict set lanes $lane {}
  }
}
set lanes [lsort -integer [dict keys $lanes]]
if {$loop_lane ni $lanes} {
  puts "loop_slack: FAIL, lane $loop_lane has no SRAM (lanes $lanes)"
  exit 1
}

# worst setup slack at the data inputs of every lane's loop stage registers
set stages {}
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  if {![regexp $lane_pattern $name -> lane]} {
    continue
  }
  if {[regexp $loop_west_pattern $name]} {
    set stage 8
  } elseif {![regexp $loop_pattern $name -> stage]} {
    continue
  }
  set data [sta::find_pin $name/D]
  if {$data eq "NULL" || $data eq ""} {
    continue
  }
  set slack [get_property $data slack_max]
  set key [list $lane $stage]
  if {![dict exists $stages $key]} {
    dict set stages $key [list $slack $name 1]
    continue
  }
  lassign [dict get $stages $key] worst worst_name count
  if {$slack < $worst} {
    set worst $slack
    set worst_name $name
  }
  dict set stages $key [list $worst $worst_name [incr count]]
}
foreach lane $lanes {
  set found [lsort -integer [lmap key [dict keys $stages] {expr {[lindex $key 0] == $lane ? [lindex $key 1] : [continue]}}]]
  if {$found ne {1 2 3 4 5 6 7 8}} {
    puts "loop_slack: FAIL, found stages {$found} of lane $lane, not 1 to 8"
    exit 1
  }
}

# per lane: the worst stage and the spread between stages
set summary {}
foreach lane $lanes {
  set registers 0
  set slacks {}
  foreach stage {1 2 3 4 5 6 7 8} {
    lassign [dict get $stages [list $lane $stage]] slack name count
    dict set slacks $stage $slack
    incr registers $count
  }
  set worst_stage [lindex [lsort -real -stride 2 -index 1 $slacks] 0]
  set worst [dict get $slacks $worst_stage]
  set spread [expr {[tcl::mathfunc::max {*}[dict values $slacks]] - $worst}]
  set result [expr {$worst > 0 && $spread <= $spread_limit_ps ? "PASS" : "FAIL"}]
  dict set summary $lane [list $registers $worst $worst_stage $spread $result]
}

set worst_lane [lindex [lsort -real -stride 2 -index {1 1} $summary] 0]
set spread_lane [lindex [lsort -real -decreasing -stride 2 -index {1 3} $summary] 0]
set worst [lindex [dict get $summary $worst_lane] 1]
set worst_stage [lindex [dict get $summary $worst_lane] 2]
set spread [lindex [dict get $summary $spread_lane] 3]
set failed [lmap lane $lanes {expr {[lindex [dict get $summary $lane] 4] eq "FAIL" ? $lane : [continue]}}]
set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]

set table_name [expr {[info exists ::env(PNR_SLACK_TABLE)] ? $::env(PNR_SLACK_TABLE) : "loop_slack.txt"}]
set table [open $::env(PNR_DIR)/reports/$table_name w]
foreach channel [list stdout $table] {
  puts $channel [format "%-6s %9s %10s  %s" stage registers slack_ps "worst endpoint"]
  foreach stage {1 2 3 4 5 6 7 8} {
    lassign [dict get $stages [list $loop_lane $stage]] slack name count
    puts $channel [format "%-6s %9d %10.1f  %s" $stage $count $slack $name]
  }
  puts $channel ""
  puts $channel [format "%-6s %9s %10s %6s %10s  %s" lane registers worst_ps stage spread_ps result]
  foreach lane $lanes {
    lassign [dict get $summary $lane] registers lane_worst lane_stage lane_spread result
    puts $channel [format "%-6s %9d %10.1f %6s %10.1f  %s" $lane $registers $lane_worst $lane_stage $lane_spread $result]
  }
  puts $channel [format "loop_slack: %s, %d lanes, worst %.1f ps (lane %s stage %s), widest spread %.1f ps (lane %s), limit %.0f ps%s" \
    $verdict [llength $lanes] $worst $worst_lane $worst_stage $spread $spread_lane $spread_limit_ps \
    [expr {[llength $failed] ? ", [expr {[llength $failed] > 1 ? "lanes" : "lane"}] [join $failed {, }] failed" : ""}]]
}
close $table
if {$verdict ne "PASS"} {
  exit 1
}
