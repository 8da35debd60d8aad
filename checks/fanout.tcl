set limit 24
set design $::env(CHECK_DESIGN)
set worst_count [expr {[info exists ::env(CHECK_WORST)] ? $::env(CHECK_WORST) : 10}]

proc fail {message} {
  puts "fanout FAIL: $message"
  exit 1
}

if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  if {[string match *.def $design]} {
    read_def $design
  } else {
    read_verilog $design
    link_design [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "eukelade"}]
  }
} message]} {
  fail "cannot read $design ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $design"
}

# repeaters by their Liberty function
set kinds {}
proc kind {master} {
  set name [$master getName]
  if {![dict exists $::kinds $name]} {
    set kind sink
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells]} {
      set cell [lindex $cells 0]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        set kind repeater
      }
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

# sinks of a net, counted through buffers and inverters
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[kind [$inst getMaster]] eq "repeater"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [sinks [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

set registers [all_registers -cells]
if {[llength $registers] == 0} {
  fail "no registers in $design"
}
set counts {}
foreach register $registers {
  set inst [sta::sta_to_db_inst $register]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend counts [list [sinks [$iterm getNet]] [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    }
  }
}
# Seen to fail on tests/cases/checks/fanout_wide.v (26 sinks) and on the
# synthesized netlist, which is not cloned yet (282 sinks).
set counts [lsort -integer -decreasing -index 0 $counts]
set over [llength [lmap entry $counts {expr {[lindex $entry 0] > $limit ? 1 : [continue]}}]]

puts "fanout: worst register outputs, sinks counted through buffers and inverters"
foreach entry [lrange $counts 0 [expr {$worst_count - 1}]] {
  puts [format "fanout: %4d  %s" {*}$entry]
}
set worst [lindex $counts 0 0]
if {$over == 0} {
  puts "fanout PASS: at most $worst sinks on any of [llength $counts] register outputs in $design, limit $limit"
} else {
  fail "$over register outputs drive more than $limit sinks, the worst $worst, in $design"
}
