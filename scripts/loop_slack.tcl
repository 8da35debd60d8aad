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

# stage registers of one lane's loop, by name, and the worst setup slack at their inputs
set stages {}
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  if {![regexp $lane_pattern $name -> lane] || $lane != $loop_lane || ![regexp $loop_pattern $name -> stage]} {
    continue
  }
  set data [sta::find_pin $name/D]
  if {$data eq "NULL" || $data eq ""} {
    continue
  }
  set slack [get_property $data slack_max]
  if {![dict exists $stages $stage] || $slack < [lindex [dict get $stages $stage] 0]} {
    dict set stages $stage [list $slack $name [expr {[dict exists $stages $stage] ? [lindex [dict get $stages $stage] 2] + 1 : 1}]]
  } else {
    dict set stages $stage [lreplace [dict get $stages $stage] 2 2 [expr {[lindex [dict get $stages $stage] 2] + 1}]]
  }
}
if {[dict size $stages] != 8} {
  puts "loop_slack: found stages [lsort [dict keys $stages]] of lane $loop_lane, not 1 to 8"
  exit 1
}

set table_name [expr {[info exists ::env(PNR_SLACK_TABLE)] ? $::env(PNR_SLACK_TABLE) : "loop_slack.txt"}]
set table [open $::env(PNR_DIR)/reports/$table_name w]
foreach channel [list stdout $table] {
  puts $channel [format "%-6s %9s %10s  %s" stage registers slack_ps "worst endpoint"]
  foreach stage [lsort -integer [dict keys $stages]] {
    lassign [dict get $stages $stage] slack name count
    puts $channel [format "%-6s %9d %10.1f  %s" $stage $count $slack $name]
  }
}
set slacks [lmap stage [dict keys $stages] {lindex [dict get $stages $stage] 0}]
set worst [tcl::mathfunc::min {*}$slacks]
set spread [expr {[tcl::mathfunc::max {*}$slacks] - $worst}]
set verdict [expr {$worst > 0 && $spread <= $spread_limit_ps ? "PASS" : "FAIL"}]
foreach channel [list stdout $table] {
  puts $channel [format "loop_slack: %s, worst %.1f ps, spread %.1f ps (limit %.0f ps)" $verdict $worst $spread $spread_limit_ps]
}
close $table
if {$verdict ne "PASS"} {
  exit 1
}
