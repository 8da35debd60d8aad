# Swapped flops lose the exceptions that name them until the constraints are read again.
set skip_constraints 1
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops to their scan twins, same drive, same threshold
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Za-z0-9]*)_(ASAP7_75t_[A-Z]+)$} $master -> plain suffix]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded || ![dict exists $scan_twins $plain]} {
    lappend kept "$name ($master)"
    continue
  }
  set twin [$db findMaster "[dict get $scan_twins $plain]_$suffix"]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# only the reset synchronizer stays off the chains
puts "scan_swap: $swapped flops swapped, [llength $kept] kept"
foreach line $kept {
  puts "scan_swap: kept $line"
}
if {[llength $kept] != 2} {
  error "scan_swap: [llength $kept] flops have no scan twin, where only the two reset synchronizer stages may"
}

require_supplies

write_db $::env(PNR_OUT)
write_def [file rootname $::env(PNR_OUT)].def
