source [file join [file dirname [info script]] common.tcl]

proc plain {name} {
    string map {\\ {}} $name
}

# {side {role endpoint} slack}, in ps
proc signoff_slacks {path} {
    set slacks {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} continue
        lassign $fields - side role - slack endpoint
        set key [list $role [plain $endpoint]]
        set value [expr {$slack * 1000.0}]
        if {![dict exists $slacks $side $key] || $value < [dict get $slacks $side $key]} {
            dict set slacks $side $key $value
        }
    }
    close $handle
    return $slacks
}

proc own_slacks {side} {
    set slacks {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
        set key [list [$end check_role] [plain [get_full_name [$end pin]]]]
        set value [expr {[$end slack] * 1e12}]
        if {![dict exists $slacks $key] || $value < [dict get $slacks $key]} {
            dict set slacks $key $value
        }
    }
    return $slacks
}

# worst slack, total negative slack and failing endpoints
proc summary {slacks} {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach value [dict values $slacks] {
        set worst [expr {min($worst, $value)}]
        if {$value < 0} {
            set total [expr {$total + $value}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

set misses {}
if {[catch {
    set tolerance [setting CHECK_TOLERANCE_PS]
    set reference [setting CHECK_REFERENCE]
    foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_REFERENCE} {
        if {![file exists [setting $name]]} {
            error "[setting $name] not found"
        }
    }

    foreach file [setting CHECK_LIBS] {
        read_liberty $file
    }
    read_verilog [setting CHECK_NETLIST]
    link_design dwc
    read_sdc [setting CHECK_SDC]
    read_spef [setting CHECK_SPEF]

    # sign-off's analysis settings, which an SDC cannot carry
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    set expected [signoff_slacks $reference]
    puts "timing: [file tail [setting CHECK_SDC]] against $reference, tolerance $tolerance ps"
    foreach {side word} {max setup min hold} {
        set ours [own_slacks $side]
        set theirs [dict get $expected $side]
        lassign [summary $ours] worst total failing
        lassign [summary $theirs] signoff_worst signoff_total signoff_failing
        puts [format "timing: %-5s worst %9.2f ps (sign-off %9.2f), total %10.2f ps (%10.2f),\
            %d failing of %d endpoints (%d of %d)" $word $worst $signoff_worst $total $signoff_total \
            $failing [dict size $ours] $signoff_failing [dict size $theirs]]
        if {abs($worst - $signoff_worst) > $tolerance} {
            miss [format "%s worst slack %.2f ps, sign-off %.2f ps" $word $worst $signoff_worst]
        }
        if {abs($total - $signoff_total) > $tolerance * max(1, $signoff_failing)} {
            miss [format "%s total negative slack %.2f ps, sign-off %.2f ps" $word $total $signoff_total]
        }
        if {$failing != $signoff_failing} {
            miss "$word fails on $failing endpoints, sign-off on $signoff_failing"
        }

        # endpoint by endpoint
        set apart 0
        set largest 0.0
        dict for {key value} $theirs {
            if {![dict exists $ours $key]} {
                if {[incr apart] <= 5} {
                    miss "$word [join $key { at }] is timed by sign-off only"
                }
                continue
            }
            set difference [expr {abs([dict get $ours $key] - $value)}]
            set largest [expr {max($largest, $difference)}]
            if {$difference > $tolerance && [incr apart] <= 5} {
                miss [format "%s %s: %.2f ps, sign-off %.2f ps" $word [join $key { at }] [dict get $ours $key] $value]
            }
        }
        dict for {key value} $ours {
            if {![dict exists $theirs $key] && [incr apart] <= 5} {
                miss "$word [join $key { at }] is not timed by sign-off"
            }
        }
        puts [format "timing: %-5s largest difference at one endpoint %.3f ps, %d endpoints apart" $word $largest $apart]
        if {$apart > 5} {
            miss "$word: $apart endpoints apart in all"
        }
    }

    # port slacks for the check of the Liberty views, with the ports that
    # the views leave free
    if {[info exists ::env(CHECK_PORTS)] && $::env(CHECK_PORTS) ne ""} {
        foreach port [expr {[info exists ::env(CHECK_FREE)] ? $::env(CHECK_FREE) : ""}] {
            unset_case_analysis [get_ports $port]
        }
        set handle [open $::env(CHECK_PORTS) w]
        foreach port [get_ports *] {
            puts $handle [list [get_full_name $port] [get_property $port direction] \
                [get_property $port slack_max] [get_property $port slack_min]]
        }
        close $handle
        puts "timing: port slacks written to $::env(CHECK_PORTS)"
    }
} message]} {
    puts "timing: could not run: $message"
    puts "TIMING FAIL"
    exit 1
}
if {[llength $misses]} {
    puts "TIMING FAIL"
    exit 1
}
puts "TIMING PASS"
