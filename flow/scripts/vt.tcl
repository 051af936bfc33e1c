source $::env(FLOW_SCRIPTS)/views.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
read_db $::env(DWC_DIR)/eco.odb
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(SDC)

# parasitics as the final stage extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(DWC_DIR)/vt.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "vt: before"
report_worst_slack -max
report_worst_slack -min

# last setup misses, by threshold voltage
# The ECO's repair sees its own wires for the nets it touches, and sign-off
# read run b6 4.7 ps worse. Here the worst path of clk, timed with the
# extracted wires, has its LVT logic cells moved to SLVT until it keeps the
# margin. An SLVT cell has the LVT cell's footprint and pins, so no wire
# changes; the final stage applies the same swaps to the routed database.
set margin 3.0
set swaps {}
for {set round 0} {$round < 40} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -path_group clk -sort_by_slack] 0]
    set slack [get_property $path slack]
    if {$slack >= $margin} break
    set moved 0
    set seen {}
    foreach point [get_property $path points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set master [get_property $cell ref_name]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || ![string match *_ASAP7_75t_L $master]} continue
        set twin [string map {_75t_L _75t_SL} $master]
        set libs [get_lib_cells */$twin]
        if {![llength $libs]} continue
        replace_cell $cell [lindex $libs 0]
        lappend swaps [list $name $twin]
        incr moved
    }
    puts [format "vt: round %d, worst %.2f ps at %s, %d cells moved to SLVT" $round $slack \
        [get_full_name [get_property $path endpoint]] $moved]
    if {!$moved} {
        puts "vt: no LVT logic cell left on the worst path"
        break
    }
}

# slew misses on the extracted wires
# The ECO repairs slew with its own wire estimates, and run b8a's final
# extraction found two pins 1.4 ps over the limit. The driver of each pin
# still over it at either corner moves to SLVT, whose stronger drive gives
# a faster edge on the same wire.
utl::teeStringBegin
report_check_types -max_slew -violators
set text [utl::teeStringEnd]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
    if {$driver eq ""} {
        puts "vt: slew at $pin has no driving cell"
        continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[lsearch -index 0 $swaps $name] >= 0} continue
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || ![string match *_ASAP7_75t_L $master]} {
        puts "vt: slew at $pin, driver $name ($master) is not an LVT logic cell"
        continue
    }
    set twin [string map {_75t_L _75t_SL} $master]
    set libs [get_lib_cells */$twin]
    if {![llength $libs]} continue
    replace_cell $cell [lindex $libs 0]
    lappend swaps [list $name $twin]
    puts "vt: slew at $pin, driver $name moved to $twin"
}
report_check_types -max_slew -violators

puts "vt: after"
report_worst_slack -max
report_worst_slack -min
report_tns -max
set out [open $::env(DWC_DIR)/vt_swaps.txt w]
foreach swap $swaps {
    puts $out $swap
}
close $out
puts "vt: [llength $swaps] cells moved to SLVT"
