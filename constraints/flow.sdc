# both modes in one session
# The flow repairs functional and shift paths in one pass, so it reads the
# two mode files with test_mode and scan_en left free. Each port then carries
# the budgets of both modes, against clk and against scan_clk.
set ::flow_both_modes 1
# One layout serves both speed grades, so the flow times it at the faster
# one, 1,200 MHz, whose paths are the same with 105 ps less to spare.
set ::clk_period_ps 833
set constraints [file dirname [file normalize [info script]]]
source $constraints/func.sdc
source $constraints/shift.sdc
unset ::flow_both_modes

# test_mode, held by case analysis in each mode file, is free here and
# takes the test clock's budget
set_input_delay {*}$outside -max 2000 [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]

# clk and scan_clk meet only in clock_mux, and test_mode lets one of them
# through, so no path runs between them.
set_clock_groups -logically_exclusive -group clk -group scan_clk
