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

# registers and macro clock pins below a clock pin, through buffers and gates
proc sinks_below {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match {*DF*} [[$inst getMaster] getName]]} {
        return [list $iterm]
    }
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} { lappend found {*}[sinks_below $load] }
        }
    }
    return $found
}

# the clock gate above a register, or none
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return none
}

proc finite {value} {
    return [regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value]
}

# mean late arrival at the pins, empty if there are none or one has none
proc late_arrival {iterms} {
    if {![llength $iterms]} { return "" }
    set total 0.0
    foreach iterm $iterms {
        set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
        if {![finite $arrival]} { return "" }
        set total [expr {$total + $arrival}]
    }
    return [expr {$total / [llength $iterms]}]
}

# nets of the tree above every clock gate and memory driver:
# from the clock mux down through tree buffers alone
proc ungated_tree_nets {} {
    set block [ord::get_db_block]
    set nets [list [[[$block findInst clock_select/select_cell] findITerm Y] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [string match memory_clock_* [$inst getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL"} { lappend nets $net }
        }
    }
    return $nets
}

# Moves the clock input of each instance to the tree net that brings its
# sinks nearest to the target late arrival: the arrival at the net's driver,
# the wire to the instance at per_um, and the instance's own delay to its
# sinks as it stands. Only nets of the tree above the gates are candidates,
# within reach and one instance to a net. Where no such net comes within
# 4 ps of the target, a net up to twice as far away can drive the instance
# through a BUFx16f of its own beside the net's driver, taken as 22 ps and
# 0.25 ps/um. An instance that another branch hangs on stays where it is.
# No move is aimed more than 5 ps ahead of the target. The
# moves are timed together on placement wires, and each is undone unless its
# sinks came nearer the target and no more than 10 ps ahead of it.
proc hang_early {insts pin target reach per_um} {
    global hung_nets hung_buffers
    if {![info exists hung_nets]} { set hung_nets {} }
    if {![info exists hung_buffers]} { set hung_buffers 0 }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set repeater [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    set drivers {}
    foreach net [ungated_tree_nets] {
        set output [$net getFirstOutput]
        set driver [$output getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        lassign [$driver getLocation] x y
        set arrival [get_property [sta::find_pin [$output getName]] arrival_max_rise]
        if {[finite $arrival]} { lappend drivers [list $net $x $y $arrival] }
    }
    set tried {}
    foreach inst $insts {
        set input [$inst findITerm $pin]
        set output [$inst findITerm [expr {$pin eq "A" ? "Y" : "GCLK"}]]
        if {[dict exists $hung_nets [$output getNet]]} continue
        set sinks [sinks_below $input]
        set before [late_arrival $sinks]
        set arrival [get_property [sta::find_pin [$input getName]] arrival_max_rise]
        if {$before eq "" || ![finite $arrival]} continue
        set own [expr {$before - $arrival}]
        lassign [$inst getLocation] x y
        set best ""
        foreach candidate $drivers {
            lassign $candidate net dx dy arrival
            if {[dict exists $hung_nets $net]} continue
            set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
            if {$distance > 2 * $reach} continue
            if {$distance <= $reach} {
                set predicted [expr {$arrival + $per_um * $distance + $own}]
                set option [list [expr {abs($predicted - $target)}] $net $predicted $distance 0 $dx $dy]
                if {$predicted >= $target - 5 && ($best eq "" || [lindex $option 0] < [lindex $best 0])} {
                    set best $option
                }
            }
            set predicted [expr {$arrival + 22 + 0.25 * $distance + $own}]
            set option [list [expr {abs($predicted - $target) + 4}] $net $predicted $distance 1 $dx $dy]
            if {$predicted >= $target - 5 && ($best eq "" || [lindex $option 0] < [lindex $best 0])} {
                set best $option
            }
        }
        if {$best eq ""} {
            puts "hang: no tree net within [expr {2 * $reach}] um of [$inst getName]"
            continue
        }
        lassign $best error net predicted distance repeated dx dy
        if {$error >= abs($before - $target)} continue
        dict set hung_nets $net 1
        set old_net [$input getNet]
        set buffer ""
        $input disconnect
        if {$repeated} {
            set buffer [odb::dbInst_create $block $repeater "hang_buffer_$hung_buffers"]
            set buffer_net [odb::dbNet_create $block "hang_clk_$hung_buffers"]
            incr hung_buffers
            $buffer_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffer_net
            $buffer setLocation [expr {$dx + ($x > $dx ? 2 : -2) * $dbu}] [expr {$dy + ($y > $dy ? 2 : -2) * $dbu}]
            $buffer setPlacementStatus PLACED
            $input connect $buffer_net
        } else {
            $input connect $net
        }
        lappend tried [list $inst $input $sinks $before $predicted $net $old_net $distance $buffer]
    }
    estimate_parasitics -placement
    set moves {}
    set undone 0
    foreach move $tried {
        lassign $move inst input sinks before predicted net old_net distance buffer
        set after [late_arrival $sinks]
        if {$after eq ""} { set after 1e9 }
        set through [expr {$buffer eq "" ? "" : " through [$buffer getName]"}]
        if {abs($after - $target) >= abs($before - $target) || $after < $target - 10} {
            $input disconnect
            $input connect $old_net
            if {$buffer ne ""} {
                set buffer_net [[$buffer findITerm Y] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $buffer_net
            }
            puts [format "hang: %-44s %4d sinks at %.1f ps, %.1f ps on %s%s, undone" \
                [$inst getName] [llength $sinks] $before $after [$net getName] $through]
            incr undone
            continue
        }
        puts [format "hang: %-44s %4d sinks, %.1f ps, now %.1f ps (predicted %.1f), on %s%s, %.0f um" \
            [$inst getName] [llength $sinks] $before $after $predicted [$net getName] $through $distance]
        lappend moves $move
    }
    if {$undone} { estimate_parasitics -placement }
    return $moves
}

# tree buffers left without a load, removed up the tree
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach net [ungated_tree_nets] {
            if {[llength [$net getITerms]] != 1 || [$net getBTermCount]} continue
            set driver [[$net getFirstOutput] getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} continue
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    return $removed
}
