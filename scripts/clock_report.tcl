# one corner per session
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

set corner $::env(CLOCK_CORNER)
set report [open $::env(CLOCK_REPORT) w]
set failures 0

# A register that sits on a port path must be clocked within this window of
# the mean arrival, in ps: 5% of the period, but never under 30 ps.
set window_share 0.05
set window_floor 30.0

# port registers, on the data ports that carry a budget
set data_inputs [get_ports {smp_* cmp_ready hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready} -filter "direction == input"]
set data_outputs [get_ports {smp_ready* rec_* cmp_* hrdata* hreadyout hresp} -filter "direction == output"]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -flat -endpoints_only] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] input
}
foreach pin [get_fanin -to $data_outputs -flat -startpoints_only] {
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] output
  }
}

proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

puts $report "corner $corner"
puts $report [format "%-6s %8s %8s %8s %8s %8s %8s %8s %8s %6s" \
  clock sinks min_ps mean_ps max_ps skew_ps window_ps port_regs port_dev_ps result]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set window [expr {max($window_share * $period, $window_floor)}]

  # sinks of the tree: register clock pins, without clock gates and macros
  set arrivals {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    dict set arrivals [get_full_name $cell] [arrival $pin]
  }
  if {![dict size $arrivals]} {
    puts $report "$name: no register sinks"
    incr failures
    continue
  }
  set values [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

  set worst 0.0
  set worst_name ""
  set count 0
  dict for {cell side} $port_registers {
    if {![dict exists $arrivals $cell]} {
      continue
    }
    incr count
    set deviation [expr {abs([dict get $arrivals $cell] - $mean)}]
    if {$deviation > $worst} {
      set worst $deviation
      set worst_name $cell
    }
  }
  set result [expr {$worst <= $window ? "pass" : "FAIL"}]
  if {$result ne "pass"} {
    incr failures
  }
  puts $report [format "%-6s %8d %8.1f %8.1f %8.1f %8.1f %8.1f %8d %8.1f %6s" \
    $name [dict size $arrivals] $low $mean $high [expr {$high - $low}] $window $count $worst $result]
  if {$worst_name ne ""} {
    puts $report "  farthest port register: $worst_name"
  }

  # SRAM clock pins against the same mean
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] {
      if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $name] >= 0} {
        puts $report [format "  macro %s %+.1f ps from the mean" [get_full_name $pin] [expr {[arrival $pin] - $mean}]]
      }
    }
  }
}
close $report
puts [read [open $::env(CLOCK_REPORT)]]

if {$failures} {
  error "clock_report: $failures clocks outside the window at corner $corner"
}
