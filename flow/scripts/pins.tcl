# pin sides, in microns from the die's corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set die_box [$block getDieArea]

# band between the memory rows
set band_low [$core_box yMin]
set band_high [$core_box yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core_box yMin]} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}

set sides {
    west {in_*}
    east {out_* cfg_error}
    south {clk scan_clk rst_n test_mode scan_en scan_in* scan_out*}
}
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set found 0
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {!$found && [string match $pattern $name]} {
                lappend $side $name
                set found 1
            }
        }
    }
    if {!$found} {
        error "pins: no side for port $name"
    }
}

# input stream on the west edge and output stream on the east edge, both
# in the band between the memory rows
set low [expr {double($band_low) / $dbu + 2.0}]
set high [expr {double($band_high) / $dbu - 2.0}]
set_io_pin_constraint -pin_names $west -region left:$low-$high
set_io_pin_constraint -pin_names $east -region right:$low-$high

# clocks, reset and test at the west end of the south edge, short of the
# first memory
set left [expr {double([$core_box xMin]) / $dbu}]
set right [expr {$left + $::env(WEST_GAP) - 2.0}]
set_io_pin_constraint -pin_names $south -region bottom:$left-$right

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
