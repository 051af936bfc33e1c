# targets
set utilization_target 54.0
set utilization_tolerance 1.0
set aspect_target 1.5
set top_signal_layer M7
set west_share 0.60
set channel_min 7.0
set channel_max 9.0
set halo_min 1.0

set failures {}
proc miss {message} {
    global failures
    lappend failures $message
    puts "MISS: $message"
}
proc pass {message} {
    puts "ok:   $message"
}

# flow settings
foreach {name target} [list CORE_UTILIZATION $utilization_target DIE_ASPECT $aspect_target \
                           MAX_ROUTING_LAYER $top_signal_layer] {
    if {![info exists ::env($name)]} {
        miss "setting $name is not given"
    } elseif {$::env($name) != $target} {
        miss "setting $name is $::env($name), target $target"
    } else {
        pass "setting $name = $target"
    }
}

read_db $::env(PLACED_DB)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {double($value) / $::dbu}] }

# routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
    miss "signal routing stops at level [$block getMaxRoutingLayer], target $top_signal_layer (level $top_level)"
} else {
    pass "signal routing up to $top_signal_layer"
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
    }
}
if {$high_wires} {
    miss "$high_wires signal wire shapes above $top_signal_layer"
}

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect_target) > 0.001} {
    miss [format "outline %.3f x %.3f um is %.4f:1, target 3:2" [um [$die dx]] [um [$die dy]] $ratio]
} else {
    pass [format "outline %.3f x %.3f um, 3:2" [um [$die dx]] [um [$die dy]]]
}

# utilization: cells of the scan netlist and macros over the core, taps apart
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    miss [format "utilization %.2f%%, target %.0f%% within %.0f point" $utilization $utilization_target $utilization_tolerance]
} else {
    pass [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2)" $utilization $cell_area $macro_area]
}

# memories: rows against the north and south core edges
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {north {} south {}}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        miss "unexpected macro $name"
        continue
    }
    if {[$core yMax] - [$box yMax] >= 0 && [$core yMax] - [$box yMax] < $row_height} {
        dict lappend rows north $inst
    } elseif {[$box yMin] == [$core yMin]} {
        dict lappend rows south $inst
    } else {
        miss "$name is flush with neither the north nor the south core edge"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        miss "$name is off the placement grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is not fixed"
    }
}

set channels {}
dict for {side members} $rows {
    set by_x [lsort -integer -index 0 [lmap inst $members {list [[$inst getBBox] xMin] $inst}]]
    set line_buffer {}
    set coefficient {}
    foreach entry $by_x {
        set inst [lindex $entry 1]
        set unit [odb::dbStringProperty_find $inst unit]
        set unit [expr {$unit eq "NULL" ? "" : [$unit getValue]}]
        if {$unit eq "line_buffer"} {
            lappend line_buffer $inst
        } elseif {$unit eq "coef_store"} {
            lappend coefficient $inst
        } else {
            miss "[$inst getName] is neither a line-buffer nor a coefficient macro"
        }
    }
    if {[llength $line_buffer] != 4 || [llength $coefficient] != 1} {
        miss "$side row holds [llength $line_buffer] line-buffer and [llength $coefficient] coefficient macros, target 4 and 1"
        continue
    }
    set orients [lmap inst $line_buffer {$inst getOrient}]
    if {$orients ne {MY R0 MY R0}} {
        miss "$side line-buffer orientations west to east are $orients, target MY R0 MY R0"
    } else {
        pass "$side line-buffer row MY R0 MY R0"
    }
    set east_end [[[lindex $line_buffer end] getBBox] xMax]
    if {$east_end > [$die xMin] + $west_share * [$die dx]} {
        miss [format "$side line-buffer row ends at %.3f um, beyond the west 60%% of the die" [um $east_end]]
    }
    if {[[[lindex $coefficient 0] getBBox] xMin] < $east_end} {
        miss "$side coefficient macro is not at the east end of the row"
    } else {
        pass "$side coefficient macro at the east end of the row"
    }
    foreach pair {{0 1} {2 3}} {
        set west [[lindex $line_buffer [lindex $pair 0]] getBBox]
        set east [[lindex $line_buffer [lindex $pair 1]] getBBox]
        set channel [um [expr {[$east xMin] - [$west xMax]}]]
        if {$channel < $channel_min || $channel > $channel_max} {
            miss [format "$side pin channel %.3f um wide, target about 8 um" $channel]
        } else {
            pass [format "$side pin channel %.3f um" $channel]
        }
        lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    }
}

# keep-outs: soft blockages over the channels, no row close to a macro
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 &&
            [$box yMin] <= $y0 && [$box yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered} {
        miss [format "no soft blockage over the pin channel at x %.3f um" [um $x0]]
    }
}
set halo [expr {round($halo_min * $dbu)}]
set close_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set macro [$inst getBBox]
        if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
            incr close_rows
        }
    }
}
if {$close_rows} {
    miss "$close_rows row segments lie within $halo_min um of a macro"
} else {
    pass "rows keep $halo_min um or more from every macro"
}

# pin sides
set band_low [[lindex [dict get $rows south] 0] getBBox]
set band_high [[lindex [dict get $rows north] 0] getBBox]
set band [list [$band_low yMax] [$band_high yMin]]
set first_macro [lindex [lsort -integer [lmap inst $macros {[$inst getBBox] xMin}]] 0]
set misplaced {}
set counts {west 0 east 0 south 0}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    lappend misplaced "$name pin on [[$box getTechLayer] getName], target M9"
                }
            }
        }
        continue
    }
    set box [$bterm getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match in_* $name]} {
        set side west
        set good [expr {[$box xMin] == [$die xMin] && $centre_y > [lindex $band 0] && $centre_y < [lindex $band 1]}]
    } elseif {[string match out_* $name] || $name eq "cfg_error"} {
        set side east
        set good [expr {[$box xMax] == [$die xMax] && $centre_y > [lindex $band 0] && $centre_y < [lindex $band 1]}]
    } else {
        set side south
        set good [expr {[$box yMin] == [$die yMin] && $centre_x < $first_macro}]
    }
    if {$good} {
        dict incr counts $side
    } else {
        lappend misplaced [format "%s at %.3f %.3f, target %s" $name [um $centre_x] [um $centre_y] $side]
    }
}
if {[llength $misplaced]} {
    foreach line $misplaced { miss "pin $line" }
} else {
    pass "pins: [dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south, supplies on M9"
}

if {[llength $failures]} {
    error "floorplan check: [llength $failures] misses"
}
puts "floorplan check: all targets met"
