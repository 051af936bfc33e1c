# constraints, stopping on a name that matches nothing or on anything that
# check_setup finds open
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {source $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "constraints: $sdc failed: $message"
    }
    set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no matching).*$} $log]
    if {[llength $unmatched]} {
        error "constraints: names in $sdc match nothing:\n[join $unmatched \n]"
    }
    # Registers see both clocks through the mux in the flow's constraints,
    # and SI pins stay open until the chains are stitched after placement.
    set problems {}
    foreach error [sta::check_timing_cmd 1 1 0 1 1 1 1] {
        set objects {}
        foreach name [lrange $error 1 end] {
            set pin [sta::find_pin $name]
            if {$pin ne "NULL" && [string first / $name] >= 0} {
                set iterm [sta::sta_to_db_pin $pin]
                if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] eq "SI"} continue
            }
            lappend objects $name
        }
        if {[llength $objects]} {
            lappend problems "[lindex $error 0] ([llength $objects] with SI pins set aside, first [lrange $objects 0 4])"
        }
    }
    if {[llength $problems]} {
        error "constraints: check_setup:\n[join $problems \n]"
    }
    puts "constraints: $sdc read, check_setup clean apart from unstitched SI pins"
}

# macro legality: fixed, inside the core, on the site and row grid, and
# clear of every other macro
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set problems {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] ||
            ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            lappend problems "$name is off the placement grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set box [[lindex $macros $i] getBBox]
        foreach other [lrange $macros [expr {$i + 1}] end] {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "[[lindex $macros $i] getName] overlaps [$other getName]"
            }
        }
    }
    if {[llength $problems]} {
        error "macros: illegal placement:\n[join $problems \n]"
    }
    puts "macros: [llength $macros] placed legally"
}

# every supply pin on a net, and each supply net whole from its block pins
proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins unconnected, first [lrange $open 0 9]"
    }
    foreach net {VDD VSS} {
        if {[llength [[$block findNet $net] getBTerms]] == 0} {
            error "supplies: $net has no block pin"
        }
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            error "supplies: $net grid check failed: $message"
        }
    }
    puts "supplies: every supply pin connected, grid whole"
}
