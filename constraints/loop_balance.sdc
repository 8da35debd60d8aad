# loop stage balance
# Each loop stage must end within 150 ps of the others in setup slack. Timed only
# against the 1176 ps period, synthesis and repair slow the carry-propagate adders
# of some stages into ripple chains while the carry-save stages stay fast, and the
# slacks spread over 500 ps. Every path into a loop stage register is therefore
# held to 450 ps in synthesis and in the layout flow. This only tightens the
# functional constraints, and sign-off does not read it. Stage 8 includes the
# units' W registers (g_west), which close the recursion.
set loop_registers [get_cells -hierarchical {*loop.stage* *loop.g_west*}]
set_max_delay 450 -to $loop_registers
