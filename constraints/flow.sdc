# The layout flow times the functional constraints with scan_en and test_mode free.
# Held at 1, scan_en would stop every clock gate in the timer, and held at 0 it would
# hide the shift paths from hold repair. Sign-off holds both pins in each mode.
set test_pins_free 1
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] loop_balance.sdc]

# scan_en
# scan_en changes only while both clocks are stopped, and it reaches registers of
# both domains, so it is bounded to one core period instead of timed to either clock
set_max_delay -ignore_clock_latency 1176 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
