proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp $::buffer_pattern $master]} {
    return buffer
  }
  if {[regexp $::inverter_pattern $master]} {
    return inverter
  }
  return ""
}

# scan inputs and chain outputs that a net reaches, with the inversions on the way
proc chain_successors {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind ne ""} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[chain_successors $out [expr {$inverted ^ ($kind eq "inverter")}]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  return $found
}

# A synchronizer's first stage is a flop whose data comes straight from a register
# of the other domain. No chain may end on one, because the crossing check of
# sign-off fails such a chain.
proc source_register {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[repeater_kind $inst] eq ""} {
      return $inst
    }
    set input [[lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0] getNet]
    if {$input eq "NULL"} {
      return ""
    }
    set driver [$input getFirstOutput]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc unstitch_chains {} {
  set ::unstitched_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set input [$inst findITerm SI]
    if {[string match scan_out_buffer* [$inst getName]]} {
      set input [$inst findITerm A]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend ::unstitched_nets [$input getNet]
      $input disconnect
    }
  }
}

# scan flops of each chain clock
proc scan_domains {} {
  set domain {}
  foreach clock [dict keys $::scan_clock_chains] {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SI] ne "NULL"} {
        dict set domain $inst $clock
      }
    }
  }
  return $domain
}

proc synchronizer_first_stages {domain} {
  set first_stages {}
  dict for {inst clock} $domain {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      continue
    }
    set source [source_register $data]
    if {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne $clock} {
      dict set first_stages $inst 1
    }
  }
  puts "chains: [dict size $first_stages] synchronizer first stages"
  return $first_stages
}

# the last flop that is no synchronizer first stage moves to the end
proc end_on_register {order first_stages chain} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [dict exists $first_stages [lindex $order $last]]} {
    incr last -1
  }
  if {$last != [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }
  if {[dict exists $first_stages [lindex $order end]]} {
    error "chains: chain $chain has only synchronizer first stages"
  }
  return $order
}

# Each domain's flops are cut into columns of equal count, west to east. A chain
# runs north through the west half of its column and back south through the east
# half, so both of its ends lie near the scan pins on the south edge.
proc stitch_chains {} {
  set domain [scan_domains]
  set first_stages [synchronizer_first_stages $domain]

  set chains {}
  set chain 0
  dict for {clock count} $::scan_clock_chains {
    set flops [lsort -integer -index 1 [lmap inst [dict keys [dict filter $domain value $clock]] {
      list $inst {*}[center $inst]
    }]]
    set total [llength $flops]
    if {$total < 2 * $count} {
      error "chains: $total $clock flops for $count chains"
    }
    for {set column 0} {$column < $count} {incr column} {
      set members [lrange $flops [expr {$column * $total / $count}] [expr {($column + 1) * $total / $count - 1}]]
      set half [expr {[llength $members] / 2}]
      set order [concat \
        [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $members $half end]]]
      set order [lmap member $order {lindex $member 0}]
      dict set chains $chain [end_on_register $order $first_stages $chain]
      incr chain
    }
  }
  connect_chains $chains
}

# The net that feeds a chain's first SI: the scan_in port's net, or the output
# of the buffers that stand behind the port once the ports are buffered.
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [repeater_kind [[lindex $loads 0] getInst]] ne "buffer"} {
      return $net
    }
    set next [[[lindex $loads 0] getInst] getFirstOutput]
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return $net
    }
    set net [$next getNet]
  }
}

proc connect_chains {chains} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # scan_in, QN to SI along the chain, a buffer to scan_out
  set buffer_master [$db findMaster $::scan_out_buffer]
  dict for {chain order} $chains {
    set net [chain_head $chain]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $qn connect $net
      }
    }

    # The scan output is tied low in the RTL. The tie is taken off the port, and a
    # buffer keeps the port's load off the last flop's functional net.
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      set port [$block findBTerm "scan_out\[$chain\]"]
      set old [$port getNet]
      if {$old ne "NULL"} {
        $port disconnect
        set drivers [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength [$old getITerms]] == [llength $drivers] && [llength [$old getBTerms]] == 0} {
          foreach iterm $drivers {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $old
        }
      }
      set name "scan_out\[$chain\]"
      if {[$block findNet $name] ne "NULL"} {
        set name "scan_out_$chain"
      }
      set out [odb::dbNet_create $block $name]
      $port connect $out
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      [$buffer findITerm Y] connect $out
    }
    [$buffer findITerm A] connect $net
    set box [[lindex $order end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}

# Once the clock tree stands, the chains follow it. A depth-first walk of each
# clock's tree lists its scan flops so that neighbours share the last cell of
# the tree wherever they can, and the list is cut into the clock's chains.
# Neighbours on one leaf buffer or clock gate see almost no skew, so the short
# QN to SI paths need no hold buffers.
proc restitch_by_tree {} {
  set block [ord::get_db_block]
  set domain [scan_domains]
  set first_stages [synchronizer_first_stages $domain]
  report_neighbours before
  unstitch_chains

  set chains {}
  set chain 0
  dict for {clock count} $::scan_clock_chains {
    set ::tree_members [dict filter $domain value $clock]
    set ::tree_counts {}
    set ::tree_place [center [$block findBTerm "scan_in\[$chain\]"]]
    set order [tree_walk [[$block findBTerm $clock] getNet]]
    set walked {}
    foreach inst $order {
      dict set walked $inst 1
    }
    set missing [lmap inst [dict keys $::tree_members] {
      expr {[dict exists $walked $inst] ? [continue] : $inst}
    }]
    if {[llength $missing]} {
      error "chains: [llength $missing] $clock scan flops are not on the $clock tree, first [[lindex $missing 0] getName]"
    }
    set order [shorten_runs $order]
    set total [llength $order]
    if {$total < 2 * $count} {
      error "chains: $total $clock flops for $count chains"
    }
    for {set index 0} {$index < $count} {incr index} {
      set members [lrange $order [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
      set members [end_on_register $members $first_stages $chain]
      dict set chains $chain $members
      incr chain
    }
  }
  connect_chains $chains
  remove_idle_repeaters

  report_neighbours after
}

# chain neighbours, read from the netlist: how many share a clock driver, and
# the wire between them
proc report_neighbours {label} {
  set pairs 0
  set shared 0
  set length 0
  foreach inst [[ord::get_db_block] getInsts] {
    set input [$inst findITerm SI]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set driver [[$input getNet] getFirstOutput]
    while {$driver ne "NULL" && [repeater_kind [$driver getInst]] ne ""} {
      set feed [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set driver [expr {[$feed getNet] eq "NULL" ? "NULL" : [[$feed getNet] getFirstOutput]}]
    }
    if {$driver eq "NULL" || [[$driver getInst] findITerm SI] eq "NULL"} {
      continue
    }
    set launch [$driver getInst]
    incr pairs
    if {[clock_leaf $launch] eq [clock_leaf $inst]} {
      incr shared
    }
    lassign [center $launch] x1 y1
    lassign [center $inst] x2 y2
    incr length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  }
  puts [format "chains: %s, %d of %d neighbours on one clock driver, %.0f um between neighbours" \
    $label $shared $pairs [ord::dbu_to_microns $length]]
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  return [[$net getFirstOutput] getInst]
}

# loads of a clock net: scan flops of the walk, and the buffers, inverters and
# clock gates (ICG) that pass the clock on
proc tree_loads {net} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::tree_members $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
    } elseif {[repeater_kind $inst] ne "" || [regexp {^ICG} [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend branches [$output getNet]
      }
    }
  }
  return [list $flops $branches]
}

# scan flops below a clock net: count and summed location
proc tree_count {net} {
  if {![dict exists $::tree_counts $net]} {
    dict set ::tree_counts $net {0 0 0}
    lassign [tree_loads $net] flops branches
    set count [llength $flops]
    set x 0
    set y 0
    foreach inst $flops {
      lassign [center $inst] fx fy
      incr x $fx
      incr y $fy
    }
    foreach branch $branches {
      lassign [tree_count $branch] bc bx by
      incr count $bc
      incr x $bx
      incr y $by
    }
    dict set ::tree_counts $net [list $count $x $y]
  }
  return [dict get $::tree_counts $net]
}

proc gap {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The flops of a net come first, each the nearest to the one before, then its
# branches, the nearest first.
proc tree_walk {net} {
  lassign [tree_loads $net] flops branches
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_span ""
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set span [gap $::tree_place [center [lindex $flops $index]]]
      if {$best_span eq "" || $span < $best_span} {
        set best $index
        set best_span $span
      }
    }
    set inst [lindex $flops $best]
    lappend order $inst
    set ::tree_place [center $inst]
    set flops [lreplace $flops $best $best]
  }
  set branches [lmap branch $branches {expr {[lindex [tree_count $branch] 0] ? $branch : [continue]}}]
  while {[llength $branches]} {
    set best 0
    set best_span ""
    for {set index 0} {$index < [llength $branches]} {incr index} {
      lassign [tree_count [lindex $branches $index]] count x y
      set span [gap $::tree_place [list [expr {$x / $count}] [expr {$y / $count}]]]
      if {$best_span eq "" || $span < $best_span} {
        set best $index
        set best_span $span
      }
    }
    lappend order {*}[tree_walk [lindex $branches $best]]
    set branches [lreplace $branches $best $best]
  }
  return $order
}

# Within each run of flops on one clock driver, stretches are reversed (2-opt)
# while that shortens the chain.
proc shorten_runs {order} {
  set runs {}
  set run {}
  set previous ""
  foreach inst $order {
    set driver [clock_leaf $inst]
    if {$driver ne $previous && [llength $run]} {
      lappend runs $run
      set run {}
    }
    lappend run [list $inst [center $inst]]
    set previous $driver
  }
  lappend runs $run

  set result {}
  set before ""
  for {set index 0} {$index < [llength $runs]} {incr index} {
    set run [lindex $runs $index]
    set after [lindex $runs [expr {$index + 1}] 0 1]
    set size [llength $run]
    set improved 1
    while {$improved} {
      set improved 0
      for {set first 0} {$first < $size - 1} {incr first} {
        for {set last [expr {$first + 1}]} {$last < $size} {incr last} {
          set head [lindex $run $first 1]
          set tail [lindex $run $last 1]
          set outside [expr {$first > 0 ? [lindex $run [expr {$first - 1}] 1] : $before}]
          set beyond [expr {$last < $size - 1 ? [lindex $run [expr {$last + 1}] 1] : $after}]
          set old 0
          set new 0
          if {$outside ne ""} {
            incr old [gap $outside $head]
            incr new [gap $outside $tail]
          }
          if {$beyond ne ""} {
            incr old [gap $tail $beyond]
            incr new [gap $head $beyond]
          }
          if {$new < $old} {
            set run [lreplace $run $first $last {*}[lreverse [lrange $run $first $last]]]
            set improved 1
          }
        }
      }
    }
    lappend result {*}[lmap member $run {lindex $member 0}]
    set before [lindex $run end 1]
  }
  return $result
}

# Buffers that fed only the old scan paths are taken out with their nets.
proc remove_idle_repeaters {} {
  set removed 0
  set destroyed {}
  foreach net $::unstitched_nets {
    while {$net ne "NULL" && ![dict exists $destroyed $net] && [llength [$net getBTerms]] == 0} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set driver [$net getFirstOutput]
      if {[llength $loads] || $driver eq "NULL" || [repeater_kind [$driver getInst]] eq ""} {
        break
      }
      set inst [$driver getInst]
      set input [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set upstream [[lindex $input 0] getNet]
      odb::dbInst_destroy $inst
      dict set destroyed $net 1
      odb::dbNet_destroy $net
      incr removed
      set net $upstream
    }
  }
  puts "chains: $removed buffers of the old scan paths removed"
}

# The chain list is read back from the netlist, through buffers and inverters, so
# it always describes the database that is written with it.
proc write_chains {file} {
  set block [ord::get_db_block]
  set clocks {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      dict set clocks [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
  }
  set out [open $file w]
  puts $out "# chain position instance clock inverted"
  set total 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    while 1 {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        close $out
        error "chains: chain $chain breaks after position $position ([llength $next] successors)"
      }
      lassign [lindex $next 0] kind object inverted
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          close $out
          error "chains: chain $chain ends on [$object getName]"
        }
        break
      }
      set name [$object getName]
      puts $out "$chain $position [string map {\\ {}} $name] [dict get $clocks $name] $inverted"
      incr position
      incr total
      set net [[$object findITerm QN] getNet]
    }
  }
  close $out

  set flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      incr flops
    }
  }
  if {$flops != $total} {
    error "chains: [expr {$flops - $total}] scan flops are on no chain"
  }
  puts "chains: $total flops on 16 chains in $file"
}
