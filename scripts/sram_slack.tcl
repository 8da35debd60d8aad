# one corner per session
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
read_def $::env(SRAM_DEF)
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SRAM_SPEF)

proc worst {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    puts "sram_slack FAIL: no timed path into [get_full_name [lindex $pins 0]]"
    exit 1
  }
  return $worst
}

# worst setup and hold over each SRAM's inputs, its enable and its clock gate's enable
set report [open $::env(SRAM_REPORT) w]
puts $report "# sram corner inputs_setup_ps inputs_hold_ps ce_in_setup_ps gate_enable_setup_ps gate_enable_hold_ps"
foreach sram [lsort -dictionary [lmap cell [get_cells -hierarchical *row_store.macro] {get_full_name $cell}]] {
  set inputs [lmap pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
    expr {[get_property $pin lib_pin_name] eq "clk" ? [continue] : $pin}
  }]
  set enable [get_pins $sram/ce_in]
  set gate_setup -
  set gate_hold -
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $sram/clk]] -filter "direction == output"]
  if {[llength $driver] == 1 && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
    set gate_enable [get_pins -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == ENA"]
    set gate_setup [format %.1f [worst $gate_enable slack_max]]
    set gate_hold [format %.1f [worst $gate_enable slack_min]]
  }
  puts $report [format "%s %s %.1f %.1f %.1f %s %s" $sram $::env(SRAM_CORNER) \
    [worst $inputs slack_max] [worst $inputs slack_min] [worst $enable slack_max] $gate_setup $gate_hold]
}
close $report
