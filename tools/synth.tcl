set out [lindex $argv 0]
set lanes [lindex $argv 1]
set top $env(SYNTH_TOP)
set_thread_count $env(SYNTH_THREADS)

# slow corner, LVT first so that it sets the units
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# Flops must have an SDFH twin for the scan swap after the floorplan, so DFFHQx4,
# negative-edge flops and latches are barred. The RTL places ICGx1 itself.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n hresetn}

# design
set parameters {}
if {$lanes ne ""} {
  lappend parameters -parameter LANES=$lanes
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff constraints/func.sdc
read_sdc constraints/loop_balance.sdc

file delete -force $out/stages
synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -to [get_clocks clk] -path_count 10 > $out/paths_clk.txt
report_checks -to [get_clocks hclk] -path_count 10 > $out/paths_hclk.txt
report_checks -to [get_clocks clk] -format end -group_path_count 200 > $out/ends_clk.txt
report_estimate > $out/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt

write_netlist $out/$top.v
