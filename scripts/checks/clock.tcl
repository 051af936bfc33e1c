source [file join [file dirname [info script]] common.tcl]

run_check clock {
    set corner [setting CLOCK_CORNER]
    set insertion_limit [setting CLOCK_INSERTION_MAX]
    set skew_limit [setting CLOCK_SKEW_MAX]
    source [setting FLOW_SCRIPTS]/views.tcl
    set block [open_database CHECK_DB]

    # fast views, the slow list with the FF files
    proc read_fast_views {} [string map {_SS_ _FF_} [info body read_timing_views]]
    switch $corner {
        slow { read_timing_views }
        fast { read_fast_views }
        default { error "corner $corner is neither slow nor fast" }
    }

    # mode func with the tree built
    set ::clock_tree_built 1
    set ::clk_period_ps [setting CLK_PERIOD_PS]
    source [setting CLOCK_SDC]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]

    source $platform/setRC.tcl
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        if {![file exists $::env(CHECK_SPEF)]} {
            error "$::env(CHECK_SPEF) not found"
        }
        read_spef $::env(CHECK_SPEF)
        puts "clock: parasitics from $::env(CHECK_SPEF)"
    } else {
        estimate_parasitics -placement
        puts "clock: note: parasitics estimated from placement"
    }
    sta::find_timing

    # latency of the rising edge at every flop and macro, late as derated
    set sinks [all_registers -edge_triggered -clock_pins]
    set latencies {}
    set early_latencies {}
    set unclocked {}
    set macro_sinks 0
    foreach pin $sinks {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            incr macro_sinks
        }
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late] || abs($late) > 1e6} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lappend latencies [list $late [get_full_name $pin]]
        lappend early_latencies [get_property $pin arrival_min_rise]
    }
    if {[llength $unclocked]} {
        error "[llength $unclocked] of [llength $sinks] sinks have no arrival of clk, first [lrange $unclocked 0 4]"
    }
    if {[llength $latencies] == 0} {
        error "no register clock pins"
    }

    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin
    lassign [lindex $latencies end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "clock: %s corner, %d sinks (%d macros), late latency %.1f to %.1f ps, early from %.1f ps" \
        $corner [llength $latencies] $macro_sinks $earliest $latest [tcl::mathfunc::min {*}$early_latencies]]
    puts "clock: latest $latest_pin, earliest $earliest_pin"
    set bins {}
    foreach entry $latencies {
        dict incr bins [expr {int([lindex $entry 0] / 10) * 10}]
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        puts [format "clock: %d to %d ps, %d sinks" $bin [expr {$bin + 10}] [dict get $bins $bin]]
    }
    puts [format "clock: insertion %.1f ps, limit %s ps" $latest $insertion_limit]
    puts [format "clock: skew %.1f ps, limit %s ps" $skew $skew_limit]
    if {$latest > $insertion_limit} {
        miss [format "insertion %.1f ps over %s ps" $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        miss [format "skew %.1f ps over %s ps" $skew $skew_limit]
    }
}
