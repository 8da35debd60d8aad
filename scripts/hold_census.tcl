source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow chains.tcl]

# Hold repair names its buffers hold<N>. Port buffers (input<N>, output<N>),
# clock buffers (clkbuf_*), the SRAM clock buffers (*_clock), scan output buffers
# and the buffers of setup and design repair (rebuffer<N>, load_slew<N>) are
# named otherwise and are not counted.
set hold_name {^hold[0-9]+$}

# A buffer that serves several classes is counted once, in the first of this
# list that it serves. A port path ends on an output port, or every one of its
# start points is an input port.
set classes {port sram scan functional other}

proc fail {message} {
  puts "hold_census FAIL: $message"
  exit 1
}

set design [expr {[info exists ::env(HOLD_DEF)] ? $::env(HOLD_DEF) : ""}]
if {$design eq "" || ![file readable $design]} {
  fail "cannot read the layout '$design'"
}
if {[catch {
  foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
  }
  set timed [info exists ::env(HOLD_LIBS)]
  if {$timed} {
    foreach lib $::env(HOLD_LIBS) {
      read_liberty $lib
    }
  }
  read_def $design
} message]} {
  fail "cannot read $design ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "no design in $design"
}

# cell kinds from the LEF alone: a clocked cell has a pin of use CLOCK
set clocked_masters {}
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::clocked_masters $name]} {
    set kind logic
    if {[$master isBlock]} {
      set kind block
    } elseif {[repeater_kind $inst] ne ""} {
      set kind repeater
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set kind clocked
        }
      }
    }
    dict set ::clocked_masters $name $kind
  }
  return [dict get $::clocked_masters $name]
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }
}

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  switch [cell_kind $inst] {
    block {
      return [expr {[[$inst getMaster] getName] eq $::macro_master ? "sram" : "other"}]
    }
    clocked {
      if {$pin eq "SI"} {
        return scan
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        return other
      }
      return functional
    }
  }
  return other
}

# endpoints that a net reaches through repeaters and logic, and whether logic
# lies on the way
proc endpoints {net} {
  set found {}
  set seen [dict create $net 1]
  set queue [list $net]
  set through_logic 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind in {repeater logic}} {
        if {$kind eq "logic"} {
          set through_logic 1
        }
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        }
      } else {
        lappend found [list [endpoint_class $iterm] $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
  }
  return [list $found $through_logic]
}

# Start points behind a net, as a mask: 1 an input port, 2 a register or SRAM.
# Tie cells and undriven nets add nothing.
set start_masks {}
proc start_mask {net} {
  if {[dict exists $::start_masks $net]} {
    return [dict get $::start_masks $net]
  }
  dict set ::start_masks $net 0
  set mask 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set mask [expr {$mask | 1}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[cell_kind $inst] in {block clocked}} {
      set mask [expr {$mask | 2}]
    } else {
      foreach input [signal_inputs $inst] {
        set mask [expr {$mask | [start_mask [$input getNet]]}]
      }
    }
  }
  dict set ::start_masks $net $mask
  return $mask
}

# census
set counts {}
set serving {}
set pins {}
set mixed 0
set logic_crossed 0
set unclassified {}
set total 0
foreach class $classes {
  dict set counts $class 0
  dict set serving $class 0
  dict set pins $class {}
}
foreach inst [$block getInsts] {
  if {![regexp $hold_name [$inst getName]]} {
    continue
  }
  incr total
  if {[repeater_kind $inst] ne "buffer"} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  set output [$inst getFirstOutput]
  set input [lindex [signal_inputs $inst] 0]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || $input eq ""} {
    lappend unclassified [$inst getName]
    continue
  }
  lassign [endpoints [$output getNet]] found through_logic
  if {![llength $found]} {
    lappend unclassified [$inst getName]
    continue
  }
  set served {}
  if {[start_mask [$input getNet]] == 1} {
    dict set served port 1
  }
  foreach endpoint $found {
    dict set served [lindex $endpoint 0] 1
  }
  if {[dict size $served] > 1} {
    incr mixed
  }
  foreach class [dict keys $served] {
    dict incr serving $class
  }
  incr logic_crossed $through_logic
  foreach class $classes {
    if {[dict exists $served $class]} {
      dict incr counts $class
      foreach endpoint $found {
        dict set pins $class [lindex $endpoint 1] 1
      }
      break
    }
  }
}
if {$total == 0} {
  fail "no instance in $design is named as a hold buffer ($hold_name)"
}
if {[llength $unclassified]} {
  fail "[llength $unclassified] hold buffers reach no endpoint, first [lindex $unclassified 0]"
}

puts "hold_census: $design"
puts [format "%-12s %8s %7s %10s %9s" class buffers share endpoints serving]
foreach class $classes {
  set count [dict get $counts $class]
  puts [format "%-12s %8d %6.1f%% %10d %9d" $class $count [expr {100.0 * $count / $total}] \
    [dict size [dict get $pins $class]] [dict get $serving $class]]
}
puts [format "%-12s %8d %6.1f%%" total $total 100.0]
puts "hold_census: $mixed buffers serve more than one class, $logic_crossed reach their endpoints through logic"

# chain neighbours, the flop that drives each SI through repeaters
proc clock_pin {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm clk]
  }
  return $pin
}

proc clock_driver {inst} {
  set pin [clock_pin $inst]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  set driver [[$pin getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

set pairs {}
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set net [$input getNet]
  set buffers 0
  set source ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set previous [$driver getInst]
    if {[repeater_kind $previous] eq ""} {
      if {[$previous findITerm SI] ne "NULL"} {
        set source $previous
      }
      break
    }
    if {[regexp $hold_name [$previous getName]]} {
      incr buffers
    }
    set net [[lindex [signal_inputs $previous] 0] getNet]
  }
  if {$source ne ""} {
    lappend pairs [list $source $inst $buffers]
  }
}

set groups {same different}
foreach group $groups {
  dict set pair_count $group 0
  dict set pair_buffers $group 0
  dict set pair_with $group 0
}
foreach pair $pairs {
  lassign $pair launch capture buffers
  set group [expr {[clock_driver $launch] eq [clock_driver $capture] ? "same" : "different"}]
  dict incr pair_count $group
  dict incr pair_buffers $group $buffers
  if {$buffers} {
    dict incr pair_with $group
  }
}
puts ""
puts "hold_census: [llength $pairs] chain neighbour pairs, QN to SI"
puts [format "%-22s %7s %14s %13s" "clock driver" pairs "with buffers" "hold buffers"]
foreach group $groups {
  puts [format "%-22s %7d %14d %13d" "$group leaf or gate" [dict get $pair_count $group] \
    [dict get $pair_with $group] [dict get $pair_buffers $group]]
}

# SRAM clocks, the buffer on each clock pin and the cell that feeds it. Hold
# buffers are counted straight in front of each SRAM's pins, through repeaters,
# so one that stands before both banks of a lane counts for each.
set srams [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $macro_master ? $inst : [continue]}
}]
puts ""
puts [format "%-48s %-44s %-28s %s" sram "clock buffer" "fed by" "hold buffers"]
foreach sram $srams {
  set buffer [clock_driver $sram]
  set parent ""
  if {$buffer ne ""} {
    set feed [lindex [signal_inputs $buffer] 0]
    if {$feed ne "" && [[$feed getNet] getFirstOutput] ne "NULL"} {
      set parent [[[[$feed getNet] getFirstOutput] getInst] getName]
    }
  }
  set count 0
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [repeater_kind [$driver getInst]] eq ""} {
        break
      }
      if {[regexp $hold_name [[$driver getInst] getName]]} {
        incr count
      }
      set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
    }
  }
  puts [format "%-48s %-44s %-28s %d" [$sram getName] [expr {$buffer eq "" ? "none" : [$buffer getName]}] $parent $count]
}

if {!$timed} {
  puts "hold_census: $total hold buffers classified; no libraries given, so no clock arrivals"
  exit 0
}

# clock arrivals and hold slack, one corner
if {[catch {
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(HOLD_SPEF)
} message]} {
  fail "cannot time $design ($message)"
}

proc sta_pin {iterm} {
  return [sta::find_pin [$iterm getName]]
}

proc arrival {pin side} {
  return [get_property $pin [expr {$side eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

# clock tree cells above a clock pin, nearest first
set tree_paths {}
proc tree_path {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[dict exists $::tree_paths $net]} {
    return [dict get $::tree_paths $net]
  }
  set path {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set input [lindex [lmap pin [[$driver getInst] getITerms] {
      expr {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK} ? $pin : [continue]}
    }] 0]
    set path [list $driver]
    if {$input ne ""} {
      lappend path {*}[tree_path $input]
    }
  }
  dict set ::tree_paths $net $path
  return $path
}

# The skew that hold sees: the capture clock late less the launch clock early,
# less the pessimism of the common part of the tree (late less early at the last
# cell the two share).
proc hold_skew {launch capture} {
  set launch_pin [clock_pin $launch]
  set capture_pin [clock_pin $capture]
  set above {}
  foreach driver [tree_path $launch_pin] {
    dict set above $driver 1
  }
  set common 0.0
  foreach driver [tree_path $capture_pin] {
    if {[dict exists $above $driver]} {
      set pin [sta_pin $driver]
      set common [expr {[arrival $pin late] - [arrival $pin early]}]
      break
    }
  }
  return [expr {[arrival [sta_pin $capture_pin] late] - [arrival [sta_pin $launch_pin] early] - $common}]
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]
}

puts ""
puts [format "%-22s %7s %9s %9s %9s %14s" "clock driver" pairs mean_ps p90_ps max_ps "worst hold ps"]
foreach group $groups {
  dict set skews $group {}
  dict set worst $group ""
}
foreach pair $pairs {
  lassign $pair launch capture
  set group [expr {[clock_driver $launch] eq [clock_driver $capture] ? "same" : "different"}]
  dict lappend skews $group [hold_skew $launch $capture]
  set slack [get_property [sta_pin [$capture findITerm SI]] slack_min]
  if {[dict get $worst $group] eq "" || $slack < [dict get $worst $group]} {
    dict set worst $group $slack
  }
}
foreach group $groups {
  set values [dict get $skews $group]
  if {![llength $values]} {
    continue
  }
  puts [format "%-22s %7d %9.1f %9.1f %9.1f %14.1f" "$group leaf or gate" [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [percentile $values 0.9] \
    [tcl::mathfunc::max {*}$values] [dict get $worst $group]]
}

# SRAM inputs: clock arrival at the SRAM against the registers that feed it
puts ""
puts [format "%-48s %10s %14s %18s %14s" sram clock_ps "feeding mean" "feeding earliest" "worst hold ps"]
foreach sram $srams {
  set name [$sram getName]
  set sram_clock [sta_pin [clock_pin $sram]]
  set inputs [lmap iterm [$sram getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk" ? [sta_pin $iterm] : [continue]}
  }]
  set arrivals {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set clock [sta::find_pin [get_full_name $cell]/CLK]
    if {$clock ne "" && $clock ne "NULL"} {
      lappend arrivals [arrival $clock early]
    }
  }
  set worst_slack [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]]
  puts [format "%-48s %10.1f %14.1f %18.1f %14.1f" $name [arrival $sram_clock early] \
    [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0}] \
    [expr {[llength $arrivals] ? [tcl::mathfunc::min {*}$arrivals] : 0}] $worst_slack]
}

# worst slack of each clock, and the worst hold endpoints
puts ""
puts [format "hold_census: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_group $name -path_delay $side] 0]
    if {$path ne ""} {
      puts [format "hold_census: %s %s WNS %.1f ps" $name [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack]]
    }
  }
}
set worst_count 4
puts [format "%-8s %-70s %s" slack_ps endpoint startpoint]
foreach path [lrange [lsort -real -index 0 [lmap path [find_timing_paths -path_delay min -group_path_count $worst_count -endpoint_path_count 1] {
  list [get_property $path slack] [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]
}]] 0 [expr {$worst_count - 1}]] {
  puts [format "%-8.1f %-70s %s" {*}$path]
}
puts "hold_census: $total hold buffers classified, timed with $::env(HOLD_SDC) and [llength $::env(HOLD_LIBS)] libraries from [file tail [lindex $::env(HOLD_LIBS) 0]]"
