source $::env(FLOW_SCRIPTS)/views.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/flavour.tcl
source $::env(FLOW_SCRIPTS)/trunk.tcl
read_db $::env(DWC_DIR)/repair.odb
read_corner_views
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $platform/setRC.tcl
set_upper_layer_rc
set block [ord::get_db_block]
set reports $::env(DWC_DIR)/reports
file mkdir $reports

# a clock buffer of a register's own, beside it
proc own_clock_buffer {pin cell name} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set um [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -net [get_nets [[$iterm getNet] getName]] -load_pins $pin \
        -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] -buffer_name $name
    [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
}

# early clock sinks
# The tree builder can hang a register on a branch buffer rather than a
# leaf, 75 ps or more ahead of the latest sink. Such a register gets a clock
# buffer of its own beside it, which takes about 25 ps at the slow corner.
set_wire_rc -clock -layer M5
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend latencies [list [get_property $pin arrival_max_rise] $pin]
}
set latest [tcl::mathfunc::max {*}[lmap entry $latencies {lindex $entry 0}]]
set early 0
foreach entry $latencies {
    lassign $entry latency pin
    if {$latency >= $latest - 75} continue
    own_clock_buffer $pin BUFx2_ASAP7_75t_L early_clock_$early
    puts [format "grt: %s at %.1f ps, latest %.1f ps, behind early_clock_%d" [get_full_name $pin] $latency $latest $early]
    incr early
}

# registers on a branch
# A register hung on a branch net, beside the next level's buffers, sees
# that net's whole wire: in run b3 one such register's clock pin had 75.8 ps
# of slew at the typical corner, against 60. It too gets a buffer of its
# own beside it.
set branch 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set drives_buffers 0
    foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [string match {BUF*} [[[$sink getInst] getMaster] getName]]} {
            set drives_buffers 1
            break
        }
    }
    if {!$drives_buffers} continue
    own_clock_buffer $pin BUFx4f_ASAP7_75t_SL branch_clock_$branch
    puts [format "grt: %s on branch net %s, behind branch_clock_%d" [get_full_name $pin] [$net getName] $branch]
    incr branch
}
unset_case_analysis [get_ports test_mode]
set_placement_padding -global -left 1 -right 1
detailed_placement

# signals and tree on M2 to M7, trunk on M6 and M7, grid alone on M8 and M9
# The router takes one layer range for all clock nets, so during this
# route only the trunk is marked as clock and the other tree nets take the
# signal range.
set trunk [trunk_nets]
set tree {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [lsearch -exact $trunk $net] < 0} {
        lappend tree $net
        $net setSigType SIGNAL
    }
}
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M6-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose
foreach net $tree {
    $net setSigType CLOCK
}
set_routing_layers -clock M2-$::env(MAX_ROUTING_LAYER)
foreach net $trunk {
    report_wire_length -net [$net getName] -global_route -verbose
}

# repair with global-route parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set_opt_config -disable_buffer_pruning true
repair_design -slew_margin 10 -cap_margin 10
set_opt_config -disable_buffer_pruning false
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_crit_vt_swap -verbose
keep_rvt_to_wrappers
repair_timing -hold -hold_margin 10 -verbose -libraries [get_libs *INVBUF_LVT*]
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay min -group_path_count 5 -format summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew

write_db $::env(DWC_DIR)/grt.odb
