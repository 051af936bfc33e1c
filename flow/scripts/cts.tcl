source $::env(FLOW_SCRIPTS)/views.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/trunk.tcl
read_db $::env(DWC_DIR)/resize.odb
read_corner_views
read_constraints $::env(SDC)

source $platform/setRC.tcl
set_upper_layer_rc
# Tree wires are estimated on M5, where the tree is routed; the platform's
# clock figure is nearer M2's resistance and overstates insertion delay.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set flavour [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]

# memories off the tree
# The tree builder clocks memories on a macro tree of their own, well ahead
# of the flops, so their clock pins are taken off and hung on register
# leaves once the tree is built.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend memory_clocks $iterm [$iterm getNet]
    $iterm disconnect
}

# clock mux and gates
# The wrappers name RVT cells of the smallest drive, which take 150 ps
# at the slow corner, so the mux and every clock gate are moved to SLVT.
set faster 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "AO22x2_ASAP7_75t_R" && [string match clock_select/* [$inst getName]]} {
        $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
        incr faster
    } elseif {$master eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_SL]
        incr faster
    }
}
puts "cts: $faster clock mux and gate cells moved to SLVT"
[$block findInst clock_select/select_cell] setPlacementStatus FIRM

# tree
# The mux is held at the southwest corner, where the clock enters. The tree builder starts its
# tree at the centre of the sinks, so the mux output runs to the centre as
# the trunk, and every leaf net below it, gated or free, is balanced.
# Tree buffers are SLVT, which takes about 40 ps off the insertion delay;
# they are a few hundred cells of the SLVT share.
set buffers [list BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL]
clock_tree_synthesis -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# trunk on M6 and M7 with double spacing
create_ndr -name clock_trunk -spacing {M6:M7 0.064}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net [trunk_nets] {
    $net setNonDefaultRule $trunk_rule
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [format "%s (%.1f, %.1f)" [[$iterm getInst] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts "cts: trunk net [$net getName] to [join $loads {, }]"
}
puts [format "cts: die centre (%.1f, %.1f) um" \
    [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]

# memories onto the nearest leaf of the free tree
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set drives_flops 0
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
            set drives_flops 1
            break
        }
    }
    if {!$drives_flops} continue

    # free leaves only: no clock gate between the leaf and the trunk
    set gated 0
    set driver [$inst findITerm A]
    while {1} {
        set source [[$driver getNet] getFirstOutput]
        if {$source eq "NULL"} break
        set source_inst [$source getInst]
        if {[string match ICG* [[$source_inst getMaster] getName]]} {
            set gated 1
            break
        }
        set driver [$source_inst findITerm A]
        if {$driver eq "NULL"} break
    }
    if {!$gated} { lappend leaves $inst }
}
if {![llength $leaves]} {
    error "cts: no leaf buffer of the free tree found"
}
foreach {iterm old_net} $memory_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "cts: %s clock on %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}

write_db $::env(DWC_DIR)/cts_tree.odb

# timing with the tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_min_period

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay min -group_path_count 5 -format summary
report_clock_skew
report_cts

write_db $::env(DWC_DIR)/cts.odb
