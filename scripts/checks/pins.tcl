source [file join [file dirname [info script]] common.tcl]

proc pin_side {bterm die} {
    set box [$bterm getBBox]
    set sides {}
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box yMax] == [$die yMax]} { lappend sides north }
    return $sides
}

run_check pins {
    set block [open_database CHECK_DB]
    set die [$block getDieArea]

    # bad copy, in memory only: in_tvalid and clk moved to the northeast corner
    if {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD) eq "1"} {
        foreach name {in_tvalid clk} {
            set bpin [lindex [[$block findBTerm $name] getBPins] 0]
            set box [lindex [$bpin getBoxes] 0]
            set layer [$box getTechLayer]
            set width [$box getDX]
            set height [$box getDY]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] [expr {[$die yMax] - $height}] \
                [$die xMax] [$die yMax]
            puts "pins: bad copy, $name moved to the northeast corner"
        }
    }

    set counts {west 0 east 0 corner 0}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match in_* $name]} {
            set target west
        } elseif {[string match out_* $name]} {
            set target east
        } elseif {$name in {clk scan_clk}} {
            set target corner
        } else {
            continue
        }
        if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
            miss "$name is not placed"
            continue
        }

        set sides [pin_side $bterm $die]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$target eq "corner"} {
            set low_west [expr {"west" in $sides && $y <= [$die yMin] + [$die dy] / 3.0}]
            set west_south [expr {"south" in $sides && $x <= [$die xMin] + [$die dx] / 3.0}]
            set good [expr {$low_west || $west_south}]
            puts [format "pins: %s at %.3f %.3f um on %s" $name [microns $x] [microns $y] [join $sides ,]]
        } else {
            set good [expr {$target in $sides}]
        }
        if {$good} {
            dict incr counts $target
        } else {
            miss [format "%s at %.3f %.3f um (%s), target %s" $name [microns $x] [microns $y] \
                [expr {[llength $sides] ? [join $sides ,] : "inside"}] $target]
        }
    }

    puts "pins: [dict get $counts west] in_* on the west edge, [dict get $counts east] out_* on the east edge, [dict get $counts corner] clocks at the southwest corner"
    if {[dict get $counts west] == 0 || [dict get $counts east] == 0} {
        miss "no stream port found on its edge"
    }
}
