source $::env(FLOW_SCRIPTS)/views.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/flavour.tcl
read_db $::env(DWC_DIR)/route.odb
read_corner_views
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]
set reports $::env(DWC_DIR)/reports
file mkdir $reports

source $platform/setRC.tcl
set_upper_layer_rc
set_propagated_clock [all_clocks]

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on the routed database
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental

# slack with the routed wires, extracted in a session of their own, since
# extraction here would drop the router's patches
read_spef -corner slow $::env(DWC_DIR)/route.spef
read_spef -corner fast $::env(DWC_DIR)/route.spef
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

set_opt_config -disable_buffer_pruning true
repair_design -slew_margin 5 -cap_margin 5
set_opt_config -disable_buffer_pruning false
# Sign-off read run b6 4.7 ps worse than this stage's own parasitics
# (+1.5 against +6.2 ps), so setup is repaired to twice that.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_crit_vt_swap -verbose
keep_rvt_to_wrappers
# hold with 10 ps of margin, since every net is routed again below
repair_timing -hold -hold_margin 10 -verbose -libraries [get_libs *INVBUF_LVT*]

# slew misses on the extracted wires
# The resizer takes a net's wire from its global route once it touches it,
# and leaves a net alone that it finds within the limit so: on run b3 the
# requantizers' scan enable read 255 ps that way at the fast corner, and
# 334 ps with the extracted wires, as sign-off reads it. Each input still
# over the limit with the routed SPEF is therefore split off here, with
# every load of its net as far from the driver or farther, behind a
# buffer beside the driver.
proc slew_misses {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
proc pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}
set far_nets [dict create]
foreach name [slew_misses] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
        puts "eco: slew over the limit at $name, an output or a port, left to repair_design"
        continue
    }
    dict lappend far_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set split 0
set um [$block getDbUnitsPerMicron]
dict for {net_name misses} $far_nets {
    set net [get_nets -of_objects [lindex $misses 0]]
    set driver {}
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }
    if {$driver eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        puts "eco: slew over the limit on $net_name, driven by a port or a clock net, not split"
        continue
    }
    lassign [pin_xy $driver] x0 y0
    set reach {}
    foreach pin $misses {
        lassign [pin_xy $pin] x y
        lappend reach [expr {abs($x - $x0) + abs($y - $y0)}]
    }
    set reach [tcl::mathfunc::min {*}$reach]
    set far {}
    foreach pin $loads {
        lassign [pin_xy $pin] x y
        if {abs($x - $x0) + abs($y - $y0) >= $reach / 2} {
            lappend far $pin
        }
    }
    if {[llength $far] == [llength $loads]} {
        puts "eco: slew over the limit on $net_name, all [llength $loads] loads far from the driver, not split"
        continue
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $far \
        -location [list [expr {double($x0) / $um}] [expr {double($y0) / $um}]] \
        -buffer_name eco_slew_$split -net_name eco_slew_net_$split
    puts [format "eco: %s split, %d of %d loads from %.1f um behind eco_slew_%d" $net_name [llength $far] \
        [llength $loads] [expr {$reach / 2.0 / $um}] $split]
    incr split
}
# Cells as placed stay where they are, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
# new cells keep a site from their neighbours, as every cell was placed,
# so that no pin loses its access points
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# every signal net is routed again from its guides
# An incremental detailed route on the routed database stopped on pins
# without access points (DRT-1231) in cells that the ECO had not touched,
# another pin in each attempt (run b3: requantizers[0].unit/value[5]/SE,
# then former/window[2]/D), and each attempt began again at about 7,000
# violations. The router therefore starts, as in the route stage, from the
# guides with no signal wire; the global route is kept, and redone only
# for the nets of new and resized cells.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr changed
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
set dropped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
puts "eco: $changed cells new, moved or resized; wires of $dropped nets dropped"

# fill again, then route
set fill {}
foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT ""} $vt]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$tag
    }
}
set_placement_padding -global -left 0 -right 0
filler_placement $fill
global_connect
check_placement -verbose
# Should a pin still be left without access, the fill beside its cell is
# drawn again without decap cells, whose M1 can stand in the way, and the
# router runs again, up to three times.
set reach [$block getDbUnitsPerMicron]
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 \
        -or_seed 1 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
        error $message
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} { error $message }
    set box [$inst getBBox]
    set cleared 0
    foreach other [$block getInsts] {
        if {![string match {DECAP*} [[$other getMaster] getName]] && ![string match {FILLER*} [[$other getMaster] getName]]} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin] || [$other_box xMax] < [$box xMin] - $reach
            || [$other_box xMin] > [$box xMax] + $reach} continue
        odb::dbInst_destroy $other
        incr cleared
    }
    filler_placement [lsearch -all -inline -glob $fill FILLER*]
    global_connect
    puts "eco: $pin without access, $cleared fill cells beside its cell drawn again without decaps"
}

puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(DWC_DIR)/eco.odb
