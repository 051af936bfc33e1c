# core clock
# The period is that of a speed grade, in ps: 938 for 1,066 MHz unless the
# reader sets clk_period_ps first (833 for 1,200 MHz). Port budgets are
# absolute and the same at both grades.
if {![info exists ::clk_period_ps]} {
    set ::clk_period_ps 938
}
create_clock -name clk -period $::clk_period_ps [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram_256x64 has a typical view only, so its delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# The flow reads both modes in one session, with test_mode and scan_en
# left free, so that it repairs functional and shift paths together.
if {![info exists ::flow_both_modes]} {
    # functional mode selects clk at the clock mux and D at every scan flop
    set_case_analysis 0 [get_ports test_mode]
    # scan enable low in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# input stream
set_input_delay {*}$outside -max 420 [get_ports {in_tdata[*] in_tvalid in_tlast in_tuser}]
set_input_delay {*}$outside -min 0 [get_ports {in_tdata[*] in_tvalid in_tlast in_tuser}]
set_output_delay {*}$outside -max 420 [get_ports in_tready]
set_output_delay {*}$outside -min 0 [get_ports in_tready]

# output stream
set_output_delay {*}$outside -max 375 [get_ports {out_tdata[*] out_tvalid out_tlast out_tuser[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_tdata[*] out_tvalid out_tlast out_tuser[*]}]
set_input_delay {*}$outside -max 420 [get_ports out_tready]
set_input_delay {*}$outside -min 0 [get_ports out_tready]

# status
# cfg_error is a level with no handshake and no budget of its own. It is
# given the output stream's 375 ps, since it leaves by the east edge with
# the stream and goes to the same neighbor.
set_output_delay {*}$outside -max 375 [get_ports cfg_error]
set_output_delay {*}$outside -min 0 [get_ports cfg_error]

# scan ports
# The chains carry no data in this mode, but their ends reach scan flop
# pins whose checks stay active, so they are timed against clk.
set_input_delay {*}$outside -max 420 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 375 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through reset_sync, so
# only a bound on its wire to the synchronizer is kept, from the pin.
set_max_delay $::clk_period_ps -ignore_clock_latency -from [get_ports rst_n]
# the release is resynchronized, so the asynchronous pins need no hold
set_false_path -hold -from [get_ports rst_n]

# reset gate of the east ports
# out_tvalid and cfg_error are the AND of their own register with the
# synchronizer's output, which is there to close them at once when rst_n
# falls. Their registers are cleared while reset is held and stay low for at
# least one edge after the synchronizer releases, so no edge of the
# synchronizer's output can reach these ports through the gate.
set_false_path -from [get_pins reset_release/second_stage/CLK] -to [get_ports {out_tvalid cfg_error}]
