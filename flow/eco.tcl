# The stage rule leaves PNR_LIBS empty, so the libraries are read here by corner.
define_corners slow fast
foreach lib $::env(PNR_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PNR_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# At the top, flat timing reads hold inside a block 4 to 6 ps worse than the
# block alone, so ends within 6 ps of a hold miss count as failing too. The
# low-power revision must keep release 1.2's +15.2 ps of setup slack at SS, and
# its ECO stage repairs setup to 20 ps (runs LP-6b and LP-8).
set eco_setup_margin [expr {$config eq "eukelade4_lp" ? 20 : 0}]
set eco_hold_margin 6

# failing ends on the routed wires, both corners
set spef $::env(PNR_DIR)/9_0_routed.spef
extract_parasitics -ext_model_file $::env(PNR_RCX_RULES)
write_spef $spef
read_spef $spef
report_stage 9_0_routed

set endpoints {}
foreach {side margin} [list max $eco_setup_margin min $eco_hold_margin] {
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    dict set endpoints [get_full_name [get_property $path endpoint]] $side [get_property $path slack]
  }
}
set list_file [open $::env(PNR_DIR)/reports/9_eco_endpoints.rpt w]
puts $list_file "# endpoint check slack_ps"
dict for {pin checks} $endpoints {
  dict for {side slack} $checks {
    puts $list_file [format "%s %s %.1f" $pin [expr {$side eq "max" ? "setup" : "hold"}] $slack]
  }
}
close $list_file
puts "eco: [dict size $endpoints] endpoints within the margins"

set violations 0
if {[dict size $endpoints]} {
  # cells as they stand, to find what the repair touches
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  # Options that keep the repair to the failing ends, where the repair has
  # them, come from the make include.
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp {*}$::env(PNR_ECO_SETUP_OPTIONS)
  repair_timing -hold -hold_margin $eco_hold_margin {*}$::env(PNR_ECO_HOLD_OPTIONS)

  # Only new and resized cells may move in legalization.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco: [llength $touched] cells new or resized"

  # The wires of every net on a touched cell are taken up and routed again.
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets routed again"
  global_route -end_incremental

  detailed_route -output_drc $::env(PNR_DIR)/reports/9_eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: $violations violations after detailed routing"

  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
}

write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def

set spef [file rootname $::env(PNR_OUT)].spef
extract_parasitics -ext_model_file $::env(PNR_RCX_RULES)
write_spef $spef
read_spef $spef
report_stage 9_eco

if {$violations > 0} {
  error "eco: $violations routing violations remain, see reports/9_eco_drc.rpt"
}
