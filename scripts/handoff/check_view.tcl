source [file join [file dirname [info script]] common.tcl]

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# {port {max slack min slack}} in ps, as the netlist session wrote them
proc netlist_slacks {path} {
    set slacks {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        lassign $line port direction late early
        dict set slacks $port [dict create direction $direction max $late min $early]
    }
    close $handle
    return $slacks
}

# worst sign-off slack at each output port
proc signoff_output_slacks {path} {
    set slacks {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} continue
        lassign $fields - side role - slack endpoint
        if {$role ni {"output setup" "output hold"}} continue
        set value [expr {$slack * 1000.0}]
        if {![dict exists $slacks $endpoint $side] || $value < [dict get $slacks $endpoint $side]} {
            dict set slacks $endpoint $side $value
        }
    }
    close $handle
    return $slacks
}

set misses {}
if {[catch {
    set tolerance [setting CHECK_TOLERANCE_PS]
    foreach name {CHECK_VIEW CHECK_VIEW_MIN CHECK_NETLIST CHECK_SDC CHECK_PORTS CHECK_REFERENCE} {
        if {![file exists [setting $name]]} {
            error "[setting $name] not found"
        }
    }
    set free [expr {[info exists ::env(CHECK_FREE)] ? $::env(CHECK_FREE) : ""}]

    foreach file [setting CHECK_LIBS] {
        read_liberty $file
    }
    read_liberty -max [setting CHECK_VIEW]
    read_liberty -min [setting CHECK_VIEW_MIN]

    # one instance of the view, with the netlist's ports
    set handle [open [setting CHECK_NETLIST]]
    set head [read $handle 200000]
    close $handle
    if {![regexp {module\s+dwc\s*\(} $head]} {
        error "no module dwc at the head of [setting CHECK_NETLIST]"
    }
    set declarations {}
    set connections {}
    foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $head] {
        lappend declarations "  $direction $range $name;"
        lappend connections ".$name\($name\)"
    }
    if {![llength $connections]} {
        error "no port declarations in [setting CHECK_NETLIST]"
    }
    set wrapper [file join [setting CHECK_WORK] dwc_view_check.v]
    set handle [open $wrapper w]
    puts $handle "module dwc_view_check ([join [lmap c $connections {regsub {^\.(\w+)\(.*$} $c {\1}}] {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  dwc view ([join $connections {, }]);"
    puts $handle endmodule
    close $handle
    read_verilog $wrapper
    link_design dwc_view_check
    if {[catch {get_property [get_cells view] liberty_cell} cell] || $cell eq ""} {
        error "the view's cell dwc was not linked"
    }

    # The view's arcs hold the block's derates, so the tile's derates stop
    # at its instance. Internal pins of the constraints are not in the view.
    read_sdc [setting CHECK_SDC]
    set_timing_derate -early 1.0 -cell_delay [get_cells view]
    set_timing_derate -late 1.0 -cell_delay [get_cells view]
    foreach port $free {
        unset_case_analysis [get_ports $port]
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    set expected [netlist_slacks [setting CHECK_PORTS]]
    set signoff [signoff_output_slacks [setting CHECK_REFERENCE]]
    puts "timing: [file tail [setting CHECK_VIEW]] and [file tail [setting CHECK_VIEW_MIN]] with\
        [file tail [setting CHECK_SDC]], tolerance $tolerance ps"
    if {[llength $free]} {
        puts "timing: $free free, as in the view"
    }

    # every port but the clocks, against the netlist and against sign-off
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clocks [get_full_name $source]
        }
    }
    set compared 0
    set largest 0.0
    set signoff_compared 0
    set signoff_largest 0.0
    set apart 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clocks} continue
        if {![dict exists $expected $name]} {
            miss "$name is not in [file tail [setting CHECK_PORTS]]"
            incr apart
            continue
        }
        foreach side {max min} {
            set ours [get_property $port slack_$side]
            set theirs [dict get $expected $name $side]
            if {![finite $ours] && ![finite $theirs]} continue
            if {![finite $ours] || ![finite $theirs]} {
                if {[incr apart] <= 10} {
                    miss "$name $side: view $ours, netlist $theirs"
                }
                continue
            }
            incr compared
            set difference [expr {$ours - $theirs}]
            set largest [expr {max($largest, abs($difference))}]
            if {abs($difference) > $tolerance && [incr apart] <= 10} {
                miss [format "%s %s: view %.2f ps, netlist %.2f ps" $name $side $ours $theirs]
            }
            if {[dict exists $signoff $name $side] && $name ni $free} {
                incr signoff_compared
                set difference [expr {$ours - [dict get $signoff $name $side]}]
                set signoff_largest [expr {max($signoff_largest, abs($difference))}]
                if {abs($difference) > $tolerance && [incr apart] <= 10} {
                    miss [format "%s %s: view %.2f ps, sign-off %.2f ps" $name $side $ours \
                        [dict get $signoff $name $side]]
                }
            }
        }
    }
    puts [format "timing: %d port slacks against the netlist, largest difference %.2f ps" $compared $largest]
    puts [format "timing: %d output slacks against sign-off, largest difference %.2f ps" \
        $signoff_compared $signoff_largest]
    if {$compared == 0 || $signoff_compared == 0} {
        miss "nothing was compared"
    }
    if {$apart > 10} {
        miss "$apart port slacks apart in all"
    }
} message]} {
    puts "timing: could not run: $message"
    puts "VIEW FAIL"
    exit 1
}
if {[llength $misses]} {
    puts "VIEW FAIL"
    exit 1
}
puts "VIEW PASS"
