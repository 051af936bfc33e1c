source $::env(FLOW_SCRIPTS)/views.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
read_db $::env(HOLD_PATHS_DB)
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_upper_layer_rc
set_propagated_clock [all_clocks]

# parasitics as the stage that wrote the database saw them
if {[info exists ::env(HOLD_PATHS_SPEF)]} {
    read_spef -corner slow $::env(HOLD_PATHS_SPEF)
    read_spef -corner fast $::env(HOLD_PATHS_SPEF)
} else {
    # signal layers' capacitance scaled, to fit the estimate to extraction
    if {[info exists ::env(HOLD_PATHS_CAP_SCALE)]} {
        set rc [open $platform/setRC.tcl]
        set scaled 0
        foreach line [split [read $rc] "\n"] {
            if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
                set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $::env(HOLD_PATHS_CAP_SCALE)}]
                puts "hold_paths: $layer capacitance [expr {$c * $::env(HOLD_PATHS_CAP_SCALE)}]"
                incr scaled
            }
        }
        close $rc
        if {$scaled != 6} {
            error "hold_paths: $scaled of the layers M2 to M7 found in $platform/setRC.tcl"
        }
    }
    set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}
report_worst_slack -min

# the worst hold path of every endpoint within 30 ps
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max 30 -fields {} > $::env(HOLD_PATHS_OUT)_$corner.rpt
}
