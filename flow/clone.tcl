source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] chains.tcl]

set db [ord::get_db]
estimate_parasitics -placement

# The chains are taken apart here and stitched again by location once the copies
# stand, which keeps their lengths even.
unstitch_chains

# Sinks of a register, counted through buffers and inverters. The scan output
# buffer counts as a sink, since it stands for its port.
proc sinks {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind ne "" && ![string match scan_out_buffer* [$inst getName]]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[sinks $out [expr {$inverted ^ ($kind eq "inverter")}]]
      }
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm $inverted]
  }
  return $found
}

proc register_loads {inst} {
  set loads {}
  foreach sink [sinks [[$inst findITerm QN] getNet]] {
    lassign $sink object inverted
    lappend loads [list $object $inverted {*}[place_of $object]]
  }
  return $loads
}

proc place_of {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads are split by recursive bisection along the wider side, each half taking a
# share of the registers by weight, so that every group stays near the given
# number of sinks. A member is a bundle {key x y weight}.
proc bisect {members groups} {
  if {$groups == 1} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $members]
  set west [expr {$groups / 2}]
  set total [tcl::mathop::+ {*}[lmap member $sorted {lindex $member 3}]]
  set target [expr {ceil(double($total) * $west / $groups)}]
  set cut 0
  set sum 0
  while {$cut < [llength $sorted] - 1 && $sum + [lindex $sorted $cut 3] <= $target} {
    incr sum [lindex $sorted $cut 3]
    incr cut
  }
  set cut [expr {max($cut, 1)}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $west] \
    [bisect [lrange $sorted $cut end] [expr {$groups - $west}]]]
}

proc spread {members} {
  set xs [lmap member $members {lindex $member 2}]
  set ys [lmap member $members {lindex $member 3}]
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set destroyed {}
proc remove_dead_repeaters {net} {
  while {$net ne "NULL" && ![dict exists $::destroyed $net] && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [repeater_kind [$driver getInst]] eq ""} {
      return
    }
    set inst [$driver getInst]
    set input [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set upstream [[lindex $input 0] getNet]
    odb::dbInst_destroy $inst
    dict set ::destroyed $net 1
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  set candidate $name
  set index 0
  while {[$block findNet $candidate] ne "NULL"} {
    set candidate "${name}_[incr index]"
  }
  return [odb::dbNet_create $block $candidate]
}

# CLONE_ONLY, a list of instance names or glob patterns, limits the copies to
# the registers it names. It is for isolating runs, which leave the other
# registers over the limit.
proc wanted {inst} {
  if {![info exists ::env(CLONE_ONLY)]} {
    return 1
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::env(CLONE_ONLY) {
    if {$name eq $pattern || [string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
if {[info exists ::env(CLONE_ONLY)]} {
  puts "clone: only registers matching [list $::env(CLONE_ONLY)]"
}

# Registers to clone: too many sinks, or a failing output with far-apart loads.
# A copy adds a sink to whatever drives its data input, so the passes repeat until
# no register is over the limit.
set limit [expr {$max_register_sinks - 1}]
set clone_file [open $::env(PNR_DIR)/clones.txt w]
puts $clone_file "# register clone sinks_before sinks_after reason"
set clone_count 0
set cloned {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set plans {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [register_loads $inst]
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    set reason fanout
    if {$pass == 1 && $groups < 2 && [llength $loads] >= 4 && [spread $loads] > $clone_spread_um} {
      set pin [sta::db_to_sta_pin $output]
      if {$pin ne "" && [get_property $pin slack_max] < 0} {
        set reason timing
        set groups 2
      }
    }
    if {$groups >= 2 && [wanted $inst]} {
      lappend plans [list $inst $reason]
    }
  }
  if {![llength $plans]} {
    break
  }

  # Loads are read again as each register comes up, since copies made earlier in
  # the pass may hang on its net.
  foreach plan $plans {
    lassign $plan inst reason
    set loads [register_loads $inst]
    set count [expr {[llength $loads] + 1}]
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    if {$reason eq "timing"} {
      set groups [expr {max($groups, 2)}]
    }
    if {$groups < 2} {
      continue
    }
    set name [$inst getName]
    set root [regsub {(_clone[0-9]+)+$} $name {}]
    set origin [place_of [$inst findITerm QN]]

    # Ports, and the register's own input where its output comes straight back, stay
    # with the register itself. The group nearest to it is its own.
    set fixed {}
    set movable {}
    foreach load $loads {
      set object [lindex $load 0]
      if {[string match *dbBTerm* $object] || [$object getInst] eq $inst} {
        lappend fixed $load
      } else {
        lappend movable $load
      }
    }

    # The data inputs of a register and its copies move together, so that the
    # copies keep one data net with their register.
    set bundles {}
    foreach load $movable {
      set object [lindex $load 0]
      set key $object
      if {[[$object getMTerm] getName] eq "D" && [regexp {^(SDF|DFF)} [[[$object getInst] getMaster] getName]]} {
        set key [regsub {(_clone[0-9]+)+$} [[$object getInst] getName] {}]
      }
      dict lappend bundles $key $load
    }
    set members [lmap key [dict keys $bundles] {
      set bundle [dict get $bundles $key]
      list $key [expr {[tcl::mathop::+ {*}[lmap load $bundle {lindex $load 2}]] / [llength $bundle]}] \
        [expr {[tcl::mathop::+ {*}[lmap load $bundle {lindex $load 3}]] / [llength $bundle]}] [llength $bundle]
    }]
    while 1 {
      set parts [bisect $members $groups]
      set heaviest [tcl::mathfunc::max {*}[lmap part $parts {tcl::mathop::+ 0 {*}[lmap member $part {lindex $member 3}]}]]
      if {$heaviest <= $limit || $groups >= [llength $members]} {
        break
      }
      incr groups
    }
    set parts [lmap part $parts {concat {*}[lmap member $part {dict get $bundles [lindex $member 0]}]}]
    set nearest 0
    set best ""
    for {set index 0} {$index < [llength $parts]} {incr index} {
      set part [lindex $parts $index]
      if {![llength $part]} {
        continue
      }
      set distance [expr {abs([tcl::mathop::+ {*}[lmap member $part {lindex $member 2}]] / [llength $part] - [lindex $origin 0]) \
        + abs([tcl::mathop::+ {*}[lmap member $part {lindex $member 3}]] / [llength $part] - [lindex $origin 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    set own [concat [lindex $parts $nearest] $fixed]
    set others [lreplace $parts $nearest $nearest]
    if {[llength $own] > $limit} {
      error "clone: $name keeps [llength $own] sinks with its ports"
    }

    # one copy per remaining group
    set index 0
    foreach part $others {
      if {![llength $part]} {
        continue
      }
      incr index
      while {[$block findInst "${root}_clone$index"] ne "NULL"} {
        incr index
      }
      set clone [odb::dbInst_create $block [$inst getMaster] "${root}_clone$index"]
      foreach pin {D CLK SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set x [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 2}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 3}]] / [llength $part]}]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      set direct [new_net "${root}_clone${index}_q"]
      [$clone findITerm QN] connect $direct

      set inverter_net ""
      set moved {}
      foreach member $part {
        lassign $member object inverted
        set old [$object getNet]
        $object disconnect
        if {$inverted} {
          if {$inverter_net eq ""} {
            set inverter [odb::dbInst_create $block [$db findMaster $clone_inverter] "${root}_clone${index}_inv"]
            set inverter_net [new_net "${root}_clone${index}_qb"]
            [$inverter findITerm A] connect $direct
            [$inverter findITerm Y] connect $inverter_net
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
          }
          $object connect $inverter_net
        } else {
          $object connect $direct
        }
        lappend moved $old
      }
      foreach old [lsort -unique $moved] {
        remove_dead_repeaters $old
      }

      puts $clone_file "[string map {\\ {}} $name] [string map {\\ {}} [$clone getName]] $count [llength $part] $reason"
      incr clone_count
    }
  }
  foreach plan $plans {
    dict set cloned [lindex $plan 0] 1
  }
}
close $clone_file
puts "clone: $clone_count copies of [dict size $cloned] registers"

stitch_chains
require_supplies

# every register within the limit now
set worst 0
set over {}
foreach inst [$block getInsts] {
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set count [llength [sinks [$output getNet]]]
    set worst [expr {max($worst, $count)}]
    if {$count > $max_register_sinks} {
      lappend over "[$inst getName] ($count)"
    }
  }
}
puts "clone: largest register fanout $worst sinks"
if {[llength $over] && [info exists ::env(CLONE_ONLY)]} {
  puts "clone: [llength $over] registers over $max_register_sinks sinks left by CLONE_ONLY"
} elseif {[llength $over]} {
  error "clone: registers over $max_register_sinks sinks: [join $over {, }]"
}

write_chains $::env(PNR_DIR)/chains.txt
require_constrained
estimate_parasitics -placement
report_stage 5_clone

write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def
set taps [lmap master [concat {*}[lmap lib [$db getLibs] {$lib getMasters}]] {
  expr {[$master getType] eq "CORE_WELLTAP" ? [$master getName] : [continue]}
}]
write_verilog -remove_cells $taps [file rootname $::env(PNR_OUT)].v
