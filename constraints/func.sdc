# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# test pins
if {![info exists test_pins_free]} {
  # scan shift off and the core reset in use
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_fanout 24 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# samples, west edge
set samples [get_ports {smp_data* smp_unit* smp_comp* smp_valid*}]
set_input_delay {*}$core -max 530 $samples
set_input_delay {*}$core -min 0 $samples
set_output_delay {*}$core -max 530 [get_ports smp_ready*]
set_output_delay {*}$core -min 0 [get_ports smp_ready*]

# reconstruction, east edge
set_output_delay {*}$core -max 590 [get_ports {rec_data* rec_valid*}]
set_output_delay {*}$core -min 0 [get_ports {rec_data* rec_valid*}]

# compressed stream, east edge
set stream [get_ports {cmp_data* cmp_lane* cmp_unit* cmp_last cmp_valid}]
set_input_delay {*}$core -max 470 [get_ports cmp_ready]
set_input_delay {*}$core -min 0 [get_ports cmp_ready]
set_output_delay {*}$core -max 470 $stream
set_output_delay {*}$core -min 0 $stream

# AHB-Lite, south edge
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_out [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$bus -max 1000 $ahb_in
set_input_delay {*}$bus -min 0 $ahb_in
set_output_delay {*}$bus -max 1000 $ahb_out
set_output_delay {*}$bus -min 0 $ahb_out

# test pins and scan ports, idle in this mode
# scan chain 15 is the hclk chain
set core_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 235 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max 235 $core_test_out
set_output_delay {*}$core -min 0 $core_test_out
set_input_delay {*}$bus -max 235 [get_ports {scan_in[15]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus -max 235 [get_ports {scan_out[15]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[15]}]

# core reset
# rst_n is asynchronous and reaches only the two reset synchronizer stages, so it
# gets a bound of one core period in place of a recovery and removal check
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk to hclk
# The acknowledge, ACTIVE and the Gray tag-error counts enter 2-flop synchronizers
# in hclk. One core period keeps the skew between Gray bits below one count, and the
# hold check has no meaning between the two clocks.
set into_bus [get_cells {*u_acknowledge_sync.meta* *u_status_sync.u_active_sync.meta* *u_status_sync.u_gray_sync.meta*}]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to $into_bus
set_false_path -hold -from [get_clocks clk] -to $into_bus

# hclk to clk
# The request enters a 2-flop synchronizer in clk, bounded like the paths above.
set into_core [get_cells {*u_cfg_sync.u_request_sync.meta*}]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks hclk] -to $into_core
set_false_path -hold -from [get_clocks hclk] -to $into_core

# The holding registers are loaded before the request rises and stay still until
# the acknowledge returns, so the core copies them two clk edges after the request
# at the earliest. One core period bounds the path, and no hold check applies.
set holding [get_cells {*u_regfile.hold_weights* *u_regfile.hold_bound* *u_regfile.hold_number*}]
set next_configuration [get_cells {*u_cfg_sync.g_slice*value* *u_cfg_sync.cfg_number*}]
set_max_delay -ignore_clock_latency 1176 -from $holding -to $next_configuration
set_false_path -hold -from $holding -to $next_configuration

# The core's next free configuration number and its next configuration's number
# rest while the handshake is idle, and the register file takes them only with
# PENDING = 0, at an accepted APPLY or when PENDING first falls after an AHB
# reset. One core period bounds the path, like the holding registers', and no
# hold check applies.
set core_numbers [get_cells {*u_cfg_sync.probe* *u_cfg_sync.cfg_number*}]
set taken_number [get_cells {*u_regfile.number* *u_regfile.hold_number*}]
set_max_delay -ignore_clock_latency 1176 -from $core_numbers -to $taken_number
set_false_path -hold -from $core_numbers -to $taken_number
