# floorplan
set top [expr {[info exists ::env(PNR_TOP)] ? $::env(PNR_TOP) : "eukelade"}]
set config [expr {[info exists ::env(PNR_CONFIG)] ? $::env(PNR_CONFIG) : $top}]
set target_utilization 0.53
set aspect_ratio 1.5

# The outline of each design was frozen with the RTL of db8016c at the core that
# the rule in floorplan.tcl gives its netlist at 53%, with no allowance for hold
# buffers (runs L4-1 and F4-1). Later changes keep it, and the rule only reports
# the core it would choose now. A design with no entry takes the derived core.
set frozen_cores {
  eukelade {193.968 127.440}
  eukelade4 {223.344 146.880}
}
set scan_flop_area 0.3645
set core_margin 2.16
set macro_master fakeram7_256x32
set macro_halo 2.0
set macro_channel 14.0
set tap_distance 25
set tap_min_row 4.0

# taps, which tapcell inserts after the outline: the cell and its density per
# um of row, as measured on the L3-4 floorplan (3,430 taps on 488 rows of 194.832 um)
set tap_estimate_cell TAPCELL_ASAP7_75t_L
set taps_per_um 0.03607

# SRAM corners step on 0.432 um, common to the sites (0.054) and the M4 and M5
# pitches (0.048), so the SRAM pins stay on track
set macro_grid 0.432

# lane and bank of an SRAM, and the loop stages of one lane, from instance names
set lane_pattern {lane[^0-9]*([0-9]+)}
set sram_pattern {memory[^0-9]*([0-9]+)}
# The loop check judges every lane and tables one of them stage by stage. The
# derivative tables lane 1, whose loop stage registers stand farthest from
# their SRAM pair (sram_nets.py --loop, placed DEF of F4-3).
set loop_lane [dict get {eukelade 0 eukelade4 1} $top]
# Stage 8 holds the stage8_* output registers and the units' W registers
# (g_west), which recon loads and the W select of the next cycle reads.
set loop_pattern {loop[./]stage([1-8])_}
set loop_west_pattern {loop[./]g_west}

# routing layers and the reserved M7 tracks
set horizontal_reserve [expr {$config eq "eukelade4" ? 0.15 : 0.2}]
set signal_layers M2-M7
set clock_layers M4-M7
set reserved_layer M7
set reserved_offset 0.016
set reserved_pitch 0.192
set reserved_width 0.032

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_spacing_tracks 4

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.032
set m7_pitch 4.224
set m8_width 1.6
set m8_pitch 21.6
set m9_width 1.6
set m9_pitch 21.6
set macro_m5_width 0.12
set macro_m5_pitch 2.16
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# scan
set scan_clock_chains {clk 15 hclk 1}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {*reset_sync*}
set scan_out_buffer BUFx2_ASAP7_75t_L

# placement
# The 17-entry beat FIFOs put 528 more flops beside the merge, where the
# derivative's global routes crossed the capacity of a few gcells at 0.62 (runs
# F5-3 and LP-5). Small netlist changes move that crowding, so each four-lane
# configuration takes the highest density that routed: 0.60 for eukelade4 (run
# F5-4) and 0.58 for the low-power revision, which crossed 18 gcells at 0.60
# (runs LP-7 and LP-8).
set place_density [expr {$config eq "eukelade4_lp" ? 0.58 : $top eq "eukelade4" ? 0.60 : 0.62}]
# With its pins from the released abstract, eukelade4 crossed 16 gcells at 0.60
# and 6 at 0.58 (runs F5-5 and F5-6), all over the four FIFOs beside the merge.
# Padding each FIFO cell by a site on both sides in global placement left one
# or two (F5-7 to F5-11), and 0.15 of reserve on the horizontal M4 and M6 none
# (F5-14). The revision keeps its own placement (LP-8).
set fifo_padding [expr {$config eq "eukelade4" ? 1 : 0}]

# Four lanes bring four beat FIFOs and their packers to the merge in the middle
# of the east side, where placement by wire length and timing alone left an M4
# edge over capacity (run F4-1). The derivative also places by its routes, and
# aims at 0.8 of their capacity, since at the usual aim of 1.0 the placer's own
# estimate (0.81 at the top 1%) made no room at all (run F4-2).
set place_route_aim [expr {$top eq "eukelade4" ? 0.8 : ""}]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*}

# Spare cells of the derivative, in clusters on a grid of at most this pitch
# so that every cell lies within about 25 um of one. The library has no
# multiplexer, so an AO22 with an inverter stands in. The flops have only QN,
# so AND2 and OR2 save an inverter in front of a taken flop.
set spare_pitch 35.0
set spare_merge_offset 12.0
set spare_cells {
  SDFHx1_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  INVx2_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  HB1xp67_ASAP7_75t_L 2
  TIEHIx1_ASAP7_75t_L 1
  TIELOx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L

# register cloning
set max_register_sinks 24
set clone_spread_um 60.0
set clone_inverter INVx2_ASAP7_75t_L

# clock gates, as the clock_gate wrapper instantiates them
set clock_gate_pattern {^ICG}
set clock_gate_clock_pin CLK
set clock_gate_enable_pin ENA

# cell kinds that a fanout count passes through
set buffer_pattern {^(BUF|HB)}
set inverter_pattern {^(INV|CKINV)}
