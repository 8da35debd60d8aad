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

set report $::env(PNR_DIR)/reports/final_checks.rpt
set failures {}

proc masters_of_type {type} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq $type} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# fill the gaps that an ECO left, taps kept
set fillers [masters_of_type CORE_SPACER]
set taps [masters_of_type CORE_WELLTAP]
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# final checks
set placement_faults [catch {check_placement -verbose -report_file_name $::env(PNR_DIR)/reports/final_placement.rpt}]
if {$placement_faults} {
  lappend failures "placement is not legal"
}

set empty 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr empty
  }
}
if {$empty} {
  lappend failures "$empty cells are not placed"
}

set routed [design_is_routed -verbose]
if {!$routed} {
  lappend failures "the design is not fully routed"
}

set antennas [check_antennas -report_file $::env(PNR_DIR)/reports/final_antenna.rpt]
if {$antennas} {
  lappend failures "$antennas antenna violations"
}

# A report with lines but no marker that the count below can read fails too.
drt::check_drc -output_file $::env(PNR_DIR)/reports/final_drc.rpt
set handle [open $::env(PNR_DIR)/reports/final_drc.rpt]
set text [read $handle]
close $handle
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers} {
  lappend failures "$markers DRC markers"
} elseif {[string trim $text] ne ""} {
  lappend failures "reports/final_drc.rpt has lines but no marker that could be counted"
}

set handle [open $report w]
puts $handle "placement_faults $placement_faults"
puts $handle "unplaced_cells $empty"
puts $handle "routed $routed"
puts $handle "antenna_violations $antennas"
puts $handle "drc_markers $markers"
close $handle

# final database, DEF and netlists
write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def
write_verilog -remove_cells [concat $fillers $taps] [file rootname $::env(PNR_OUT)].v
write_verilog [file rootname $::env(PNR_OUT)]_fill.v

set spef [file rootname $::env(PNR_OUT)].spef
extract_parasitics -ext_model_file $::env(PNR_RCX_RULES)
write_spef $spef
read_spef $spef
report_stage final
report_wire_length -summary

if {[llength $failures]} {
  error "finish: [join $failures {, }]"
}
