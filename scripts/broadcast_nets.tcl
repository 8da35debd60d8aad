source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow chains.tcl]

proc fail {message} {
  puts "broadcast_nets FAIL: $message"
  exit 1
}

# registers by their names without the top's prefix and the cell suffix
set groups {
  configuration {^u_cfg_sync\.(g_slice\[[0-9]+\]\.value\[[0-9]+\]|cfg_number\[[0-9]+\])$}
  reset {^u_reset_tree\.(rst\[[0-9]+\]|branch)$}
  stall {^g_lane\[[0-9]+\]\.u_lane\.u_back\.u_fifo\.stall$}
}
set scan_enable scan_en
set widest_count 5
set search_limit 1000

foreach name {PNR_DIR PNR_LEFS PNR_START_DEF PNR_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set stages [list 4_2_stitch $::env(PNR_START_DEF) 5_clone $::env(PNR_DEF)]
foreach file [concat $::env(PNR_LEFS) [dict values $stages]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

proc load_block {def} {
  set db [odb::dbDatabase_create]
  if {[catch {
    foreach lef $::env(PNR_LEFS) {
      odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $def]
  } message]} {
    fail "cannot read $def ($message)"
  }
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL" || [llength [[$chip getBlock] getInsts]] == 0} {
    fail "no design in $def"
  }
  return [list $db [$chip getBlock]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc midpoint {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A sink's lane is the g_lane index in its name. A cell that synthesis named
# (_N_) carries none, so it takes the lane of the named cells that it drives,
# searched forward through logic and repeaters. Several lanes or none make it shared.
proc lane_of {inst} {
  set name [plain [$inst getName]]
  if {[regexp {g_lane\[([0-9]+)\]} $name -> lane]} {
    return $lane
  }
  if {![regexp {^_[0-9]+_$} $name]} {
    return shared
  }
  set lanes {}
  set seen [dict create $inst 1]
  set queue [list $inst]
  while {[llength $queue] && [dict size $lanes] < 2 && [dict size $seen] < $::search_limit} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$output getNet] getBTerms]]} {
        dict set lanes shared 1
      }
      foreach iterm [[$output getNet] getITerms] {
        set next [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen $next]} {
          continue
        }
        dict set seen $next 1
        set next_name [plain [$next getName]]
        if {[regexp {g_lane\[([0-9]+)\]} $next_name -> lane]} {
          dict set lanes $lane 1
        } elseif {[regexp {^_[0-9]+_$} $next_name] || [repeater_kind $next] ne ""} {
          lappend queue $next
        } else {
          dict set lanes shared 1
        }
      }
    }
  }
  return [expr {[dict size $lanes] == 1 ? [lindex [dict keys $lanes] 0] : "shared"}]
}
# Sinks of a net, counted through buffers and inverters as the copy stage counts
# them. The scan output buffer is a sink, since it stands for its port.
proc trace {net} {
  set sinks {}
  set repeaters 0
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[repeater_kind $inst] ne "" && ![string match scan_out_buffer* [$inst getName]]} {
        incr repeaters
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        lappend sinks [list [plain [$inst getName]] {*}[midpoint [$inst getBBox]] [lane_of $inst] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list [$bterm getName] {*}[midpoint [$bterm getBBox]] shared port]
      }
    }
  }
  return [list $sinks $repeaters]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# sink count, chain inputs, lane split of the others, box and half-perimeter
proc spread {sinks} {
  set columns [list [llength $sinks] [llength [lsearch -all -index 4 $sinks SI]]]
  set lanes {}
  foreach sink $sinks {
    if {[lindex $sink 4] ne "SI"} {
      dict incr lanes [lindex $sink 3]
    }
  }
  foreach lane [concat $::lanes shared] {
    lappend columns [expr {[dict exists $lanes $lane] ? [dict get $lanes $lane] : 0}]
  }
  if {![llength $sinks]} {
    return [concat $columns - - - - -]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lassign $box x0 y0 x1 y1
  return [concat $columns [lmap value $box {format %.2f [um $value]}] [format %.2f [um [expr {$x1 - $x0 + $y1 - $y0}]]]]
}

# one register with its copies, sinks taken together
proc register_row {root instances} {
  set own [lsearch -index 0 -inline $instances ""]
  set sinks [concat {*}[lmap instance $instances {lindex $instance 3}]]
  set repeaters [tcl::mathop::+ {*}[lmap instance $instances {lindex $instance 4}]]
  return [concat $root [format %.2f [um [lindex $own 1]]] [format %.2f [um [lindex $own 2]]] \
    [expr {[llength $instances] - 1}] $repeaters [spread $sinks]]
}

proc register_head {} {
  return [concat register x y copies repeaters [lane_heads] x0 y0 x1 y1 hp]
}

proc lane_heads {} {
  return [concat sinks chain [lmap lane $::lanes {string cat lane $lane}] shared]
}

proc table {lines} {
  set widths {}
  foreach line $lines {
    for {set column 0} {$column < [llength $line]} {incr column} {
      set width [string length [lindex $line $column]]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
    }
  }
  foreach line $lines {
    set cells {}
    for {set column 0} {$column < [llength $line]} {incr column} {
      lappend cells [format [expr {$column ? "%[lindex $widths $column]s" : "%-[lindex $widths $column]s"}] [lindex $line $column]]
    }
    lappend ::report [join $cells "  "]
  }
  lappend ::report ""
}

set report {}
foreach {stage def} $stages {
  lassign [load_block $def] db block
  set dbu [$block getDbUnitsPerMicron]

  # prefix and lanes, from the first layout
  if {![info exists prefix]} {
    foreach inst [$block getInsts] {
      set name [plain [$inst getName]]
      set at [string first u_cfg_sync. $name]
      if {$at == 0 || $at > 0 && [string index $name $at-1] eq "."} {
        set prefix [string range $name 0 $at-1]
        break
      }
    }
    if {![info exists prefix]} {
      fail "no u_cfg_sync instance in $def"
    }
    set count 0
    foreach inst [$block getInsts] {
      if {[regexp {g_lane\[([0-9]+)\]} [plain [$inst getName]] -> lane]} {
        set count [expr {max($count, $lane + 1)}]
      }
    }
    set lanes {}
    for {set lane 0} {$lane < $count} {incr lane} {
      lappend lanes $lane
    }
    lappend report "broadcast_nets: $top, [llength $lanes] lanes, prefix '$prefix'"
    lappend report "sinks: input pins reached through buffers and inverters (repeaters), scan output buffers and output ports counted as sinks"
    lappend report "chain: sinks that are scan inputs (SI), left out of the lane split"
    lappend report "lanes: g_lane index in the sink's name, or for a cell named by synthesis (_N_) the one lane of the named cells it drives through logic, else shared"
    lappend report "locations: cell centres in um, box x0 y0 x1 y1 of the sinks, hp its half-perimeter"
    lappend report ""
  }
  lappend report "== $stage ($def)"
  lappend report ""

  # registers and their copies, by group and root
  set members {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[string range $name 0 [string length $prefix]-1] ne $prefix || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set copy ""
    regexp {_clone[0-9]+$} $name copy
    set root [regsub {\$.*$} [regsub {(_clone[0-9]+)+$} [string range $name [string length $prefix] end] {}] {}]
    dict for {group pattern} $groups {
      if {[regexp $pattern $root]} {
        dict lappend members $group $root [list $inst $copy]
      }
    }
  }

  dict for {group pattern} $groups {
    if {![dict exists $members $group]} {
      fail "no register of group $group ($pattern) in $def"
    }
    set roots {}
    foreach {root entry} [dict get $members $group] {
      lassign $entry inst copy
      set output [$inst getFirstOutput]
      lassign [expr {$output ne "NULL" && [$output getNet] ne "NULL" ? [trace [$output getNet]] : {{} 0}}] sinks repeaters
      dict lappend roots $root [list $copy {*}[midpoint [$inst getBBox]] $sinks $repeaters]
    }
    set names [lsort -dictionary [dict keys $roots]]
    set copies [tcl::mathop::+ 0 {*}[lmap root $names {expr {[llength [dict get $roots $root]] - 1}}]]
    lappend report "$group: [llength $names] registers, $copies copies"

    # The configuration bits are tabled by slice. A bit counts in one_each when
    # it reaches exactly one sink in every lane.
    if {$group eq "configuration"} {
      set slices {}
      foreach root $names {
        regexp {^u_cfg_sync\.(g_slice\[[0-9]+\]|cfg_number)} $root -> slice
        dict lappend slices $slice $root
      }
      set lines [list [concat slice bits copies [lane_heads] sinks_min sinks_max one_each hp_mean hp_max \
        regs_x0 regs_y0 regs_x1 regs_y1 x0 y0 x1 y1 hp]]
      foreach slice [concat [lsort -dictionary [dict keys $slices]] all] {
        set bits [expr {$slice eq "all" ? $names : [dict get $slices $slice]}]
        set counts {}
        set spans {}
        set one_each 0
        set all_sinks {}
        set places {}
        set slice_copies 0
        foreach root $bits {
          set instances [dict get $roots $root]
          set sinks [concat {*}[lmap instance $instances {lindex $instance 3}]]
          set row [spread $sinks]
          lappend counts [llength $sinks]
          if {[lindex $row end] ne "-"} {
            lappend spans [lindex $row end]
          }
          if {[lrange $row 2 [llength $lanes]+1] eq [lrepeat [llength $lanes] 1]} {
            incr one_each
          }
          lappend all_sinks {*}$sinks
          incr slice_copies [expr {[llength $instances] - 1}]
          foreach instance $instances {
            lappend places [list $root {*}[lrange $instance 1 2] shared QN]
          }
        }
        set whole [spread $all_sinks]
        lappend lines [concat $slice [llength $bits] $slice_copies [lrange $whole 0 end-5] \
          [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] $one_each \
          [expr {[llength $spans] ? [format %.2f [expr {[tcl::mathop::+ {*}$spans] / [llength $spans]}]] : "-"}] \
          [expr {[llength $spans] ? [tcl::mathfunc::max {*}$spans] : "-"}] \
          [lrange [spread $places] end-4 end-1] [lrange $whole end-4 end]]
      }
      table $lines

      lappend report "configuration: the $widest_count bits with the widest sinks"
      set rows [lmap root $names {
        set row [register_row $root [dict get $roots $root]]
        expr {[lindex $row end] eq "-" ? [continue] : $row}
      }]
      table [concat [list [register_head]] [lrange [lsort -real -decreasing -index end $rows] 0 $widest_count-1]]
    } else {
      set lines [list [register_head]]
      foreach root $names {
        lappend lines [register_row $root [dict get $roots $root]]
      }
      table $lines
    }

    # each copy and the register it was made from
    if {$copies} {
      lappend report "$group copies: each instance and the sinks it serves"
      set lines [list [concat instance x y repeaters [lane_heads] x0 y0 x1 y1 hp]]
      foreach root $names {
        set instances [lsort -dictionary -index 0 [dict get $roots $root]]
        if {[llength $instances] < 2} {
          continue
        }
        foreach instance $instances {
          lassign $instance copy x y sinks repeaters
          lappend lines [concat $root$copy [format %.2f [um $x]] [format %.2f [um $y]] $repeaters [spread $sinks]]
        }
      }
      table $lines
    }
  }

  # scan enable, the port's own net and the tree behind it
  set port [$block findBTerm $scan_enable]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port $scan_enable in $def"
  }
  set net [$port getNet]
  lassign [trace $net] sinks repeaters
  lassign [midpoint [$port getBBox]] x y
  set direct [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  lappend report "$scan_enable: port at [format {%.2f %.2f} [um $x] [um $y]], $direct pins on the port net, $repeaters repeaters"
  table [list [concat net [lane_heads] x0 y0 x1 y1 hp] [concat $scan_enable [spread $sinks]]]

  odb::dbDatabase_destroy $db
}

set path [file join $::env(PNR_DIR) reports broadcast_nets.rpt]
file mkdir [file dirname $path]
set file [open $path w]
puts $file [join $report \n]
close $file
puts [join $report \n]
puts "broadcast_nets: written to $path"
