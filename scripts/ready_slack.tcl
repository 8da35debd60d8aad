# one corner per session
foreach lib $::env(READY_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
read_def $::env(READY_DEF)
set ::clock_tree_built 1
read_sdc $::env(READY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(READY_SPEF)

# worst setup and hold into each ready output
set report [open $::env(READY_REPORT) w]
puts $report "# port corner setup_ps hold_ps"
foreach port [lsort -dictionary [lmap port [get_ports smp_ready*] {get_full_name $port}]] {
  set setup [get_property [get_ports $port] slack_max]
  set hold [get_property [get_ports $port] slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    puts "ready_slack FAIL: no timed path to $port"
    exit 1
  }
  puts $report [format "%s %s %.1f %.1f" $port $::env(READY_CORNER) $setup $hold]
}
close $report
