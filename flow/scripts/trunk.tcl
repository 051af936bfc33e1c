# nets of the trunk: from the clock mux through the repeaters that the tree
# builder put on the long wire, up to the first net that branches
proc trunk_nets {} {
    set block [ord::get_db_block]
    set net [[[$block findInst clock_select/select_cell] findITerm Y] getNet]
    set nets [list $net]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
        lappend nets $net
    }
    return $nets
}

# delay buffers against the deepest branch
# The tree builder pads shallow branches with delay buffers of about 18 ps
# to meet the deepest one, and overshoots. The deepest branch without a
# delay buffer sets the target, and a delay buffer is taken off again
# wherever the latest sink below it lies more than half its delay beyond
# that target, on placement wires. estimate is the command that sets the
# parasitics; before_edit and after_edit wrap each round's removals. Run
# after global route (on run b5's database), the removals left their nets
# on the estimator's list, and the next repair stopped (EST-0104).
proc clock_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$inst findITerm [expr {$pin eq "A" ? "Y" : "GCLK"}]] ne "NULL"} {
            return [list $inst [$input getNet]]
        }
    }
    return ""
}

proc trim_delay_buffers {estimate before_edit after_edit} {
    set block [ord::get_db_block]
    set_case_analysis 0 [get_ports test_mode]
    set removed 0
    while {1} {
        uplevel #0 $estimate
        set target 0
        set below {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            set latency [get_property $pin arrival_max_rise]
            set net [[sta::sta_to_db_pin $pin] getNet]
            set padded 0
            while {[set step [clock_driver $net]] ne ""} {
                lassign $step inst net
                if {[string match delaybuf* [$inst getName]]} {
                    set padded 1
                    dict lappend below [$inst getName] $latency
                }
            }
            if {!$padded} { set target [expr {max($target, $latency)}] }
        }
        set over {}
        dict for {name latencies} $below {
            set pad [$block findInst $name]
            set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] -
                             [get_property [get_pins $name/A] arrival_max_rise]}]
            if {[tcl::mathfunc::max {*}$latencies] - $delay / 2 > $target} { lappend over $pad }
        }
        puts [format "trim: deepest branch without delay buffers %.1f ps, %d delay buffers beyond it" $target [llength $over]]
        if {![llength $over]} break

        # nearest the root first, one on each path a round
        uplevel #0 $before_edit
        foreach pad $over {
            set net [[$pad findITerm A] getNet]
            set upper 0
            while {[set step [clock_driver $net]] ne ""} {
                lassign $step inst net
                if {[lsearch -exact $over $inst] >= 0} { set upper 1 }
            }
            if {$upper} continue
            set in_net [[$pad findITerm A] getNet]
            set out_net [[$pad findITerm Y] getNet]
            foreach iterm [$out_net getITerms] {
                if {[$iterm getInst] eq $pad} continue
                $iterm disconnect
                $iterm connect $in_net
            }
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $out_net
            incr removed
        }
        uplevel #0 $after_edit
    }
    unset_case_analysis [get_ports test_mode]
    puts "trim: $removed delay buffers taken off"
    return $removed
}
