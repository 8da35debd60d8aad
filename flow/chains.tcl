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
  foreach inst [[ord::get_db_block] getInsts] {
    set input [$inst findITerm SI]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      $input disconnect
    }
    if {[string match scan_out_buffer* [$inst getName]]} {
      [$inst findITerm A] disconnect
    }
  }
}

# Each domain's flops are cut into columns of equal count, west to east. A chain
# runs north through the west half of its column and back south through the east
# half, so both of its ends lie near the scan pins on the south edge.
proc stitch_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set domain {}
  foreach clock [dict keys $::scan_clock_chains] {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SI] ne "NULL"} {
        dict set domain $inst $clock
      }
    }
  }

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
      dict set chains $chain $order
      incr chain
    }
  }

  # scan_in, QN to SI along the chain, a buffer to scan_out
  set buffer_master [$db findMaster $::scan_out_buffer]
  dict for {chain order} $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
