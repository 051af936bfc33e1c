source $::env(FLOW_SCRIPTS)/views.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/trunk.tcl
read_db $::env(DWC_DIR)/resize.odb
read_corner_views
set_dont_use $::env(DONT_USE_CELLS)
read_constraints $::env(SDC)

source $platform/setRC.tcl
set_upper_layer_rc
# Tree wires are estimated on M5, where the tree is routed; the platform's
# clock figure is nearer M2's resistance and overstates insertion delay.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set flavour [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]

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

# clock gate clones
# The tree builder clusters the sinks of a net only above 200 of them, and
# below a gate of 100 to 258 registers it builds a plain tree of three
# levels, the deepest branch of the whole tree. Gates with more than 64
# registers are therefore cloned, each clone with the same clock, enable
# and test inputs, and the registers are shared out along the longer side
# of their box, each clone placed at the centre of its share.
# A share, or a gate's whole set, that spans more than 30 um is split again
# at its widest gap along its longer side, wherever that gap is 10 um or
# more: in run b5 the last share of a requantizer's product gate held 8
# registers placed 30 um beyond the others, among the other requantizer's,
# and the subtree that reached them from the clone between the two groups
# was the deepest branch of the tree.
set gate_limit 64
set share_reach 30.0
set share_gap 10.0
proc gap_split {group reach gap} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $group] < 2} { return [list $group] }
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($dx, $dy) <= $reach * $dbu} { return [list $group] }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set group [lsort -integer -index $index $group]
    set widest 0
    set at 0
    for {set i 1} {$i < [llength $group]} {incr i} {
        set step [expr {[lindex $group $i $index] - [lindex $group [expr {$i - 1}] $index]}]
        if {$step > $widest} {
            set widest $step
            set at $i
        }
    }
    if {$widest < $gap * $dbu} { return [list $group] }
    return [concat [gap_split [lrange $group 0 [expr {$at - 1}]] $reach $gap] \
                   [gap_split [lrange $group $at end] $reach $gap]]
}
set clones 0
set gap_splits 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }

    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set parts [expr {([llength $loads] + $gate_limit - 1) / $gate_limit}]
    set share [expr {([llength $loads] + $parts - 1) / $parts}]
    set groups {}
    for {set part 0} {$part < $parts} {incr part} {
        set pieces [gap_split [lrange $loads [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] \
            $share_reach $share_gap]
        incr gap_splits [expr {[llength $pieces] - 1}]
        lappend groups {*}$pieces
    }
    if {[llength $groups] == 1} continue
    set part 0
    foreach group $groups {
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]] / [llength $group])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]] / [llength $group])}]
        set driver $gate
        if {$part > 0} {
            set driver [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$part"]
            foreach pin {CLK ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} { [$driver findITerm $pin] connect $net }
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_$part"]
            $net setSigType CLOCK
            [$driver findITerm GCLK] connect $net
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $net
            }
            incr clones
        }
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr part
    }
}
puts "cts: $gap_splits shares split at a gap"
puts "cts: $clones clock gate clones"

# memory clock drivers
# Each memory's clock pin (25 fF) gets a strong buffer of its own just
# outside the macro beside the pin. The tree builder takes the buffer as a
# sink of the same balanced tree as the clock gates, with the buffer's own
# delay counted, so the memories are clocked with the registers.
set memory_driver [$db findMaster BUFx12f_ASAP7_75t_SL]
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set clock_net [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - 4 * $dbu}]
    } else {
        set x [expr {[$box xMax] + $dbu}]
    }
    set driver [odb::dbInst_create $block $memory_driver "memory_clock_$count"]
    set net [odb::dbNet_create $block "memory_clk_$count"]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$driver findITerm Y] connect $net
    [$driver findITerm A] connect $clock_net
    $driver setLocation $x [expr {$pin_y - 2 * $dbu}]
    $driver setPlacementStatus PLACED
    incr count
}
puts "cts: $count memory clock drivers"


set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[string match memory_clock_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# tree
# The mux is held at the southwest corner, where the clock enters. The tree builder starts its
# tree at the centre of the sinks, so the mux output runs to the centre as
# the trunk, and every leaf net below it, gated or free, is balanced.
# Tree buffers are SLVT, which takes about 40 ps off the insertion delay;
# they are a few hundred cells of the SLVT share. They are BUFx12f and
# BUFx16f only: in run b5 a BUFx8 leaf buffer took 41 ps to the window
# former's gate, and with the weaker sizes left out the global-route estimate
# of that branch fell from 391 to 356 ps, and of the whole tree from 299-391
# to 288-362 ps.
set buffers [list BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]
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

# placement of the tree buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# delay buffers against the deepest branch, on placement wires
set ::clock_tree_built 1
read_constraints $::env(SDC)
trim_delay_buffers {estimate_parasitics -placement} {} {}

# early branches
# The input stream's registers take in_* with a minimum input delay of 0
# from the mean clock arrival, so they are clocked well ahead of the mean.
# A memory's inputs come from registers at about the mean against a hold
# time of 50 ps, so the memories are clocked a little ahead of it. Their
# clock gates and memory drivers are moved after the tree to the tree net
# that gives their sinks the lead below. The line buffer's staging
# registers, which take the beat from the input stream, stay at the mean:
# clocked with the input stream in trial h4, they moved the hold repair to
# the registers after them.
set input_lead 50
set memory_lead 25
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} { lappend registers $iterm }
}
set mean [late_arrival $registers]
if {$mean eq ""} { error "cts: a register has no clock arrival after the tree" }
set gate_before {}
foreach iterm $registers { dict set gate_before [$iterm getName] [gate_above $iterm] }
set input_gates {}
set memory_drivers {}
foreach inst [$block getInsts] {
    if {[string match input_stream/* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend input_gates $inst
    } elseif {[string match memory_clock_* [$inst getName]]} {
        lappend memory_drivers $inst
    }
}
set moves [concat [hang_early $input_gates CLK [expr {$mean - $input_lead}] 60 0.2] \
                  [hang_early $memory_drivers A [expr {$mean - $memory_lead}] 60 0.2]]

# late branches
# Where the latest register below a clock gate, or below a leaf buffer of
# the free registers, lies beyond the mean, the gate or buffer is moved in
# the same way to the tree net that brings its registers late_lead ahead of
# the mean, in two passes. This takes the tail of the tree's arrivals, which
# sets the insertion delay.
set late_lead 4
for {set pass 0} {$pass < 2} {incr pass} {
    set ungated {}
    foreach net [ungated_tree_nets] { dict set ungated $net 1 }
    set late {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [lsearch -exact $input_gates $inst] < 0} {
            set pin CLK
        } elseif {[string match BUF* $master] && [string match clkbuf_leaf_* [$inst getName]] &&
                  [dict exists $ungated [[$inst findITerm A] getNet]]} {
            set pin A
        } else {
            continue
        }
        set latest 0
        foreach sink [sinks_below [$inst findITerm $pin]] {
            set arrival [get_property [sta::find_pin [$sink getName]] arrival_max_rise]
            if {[finite $arrival]} { set latest [expr {max($latest, $arrival)}] }
        }
        if {$latest > $mean} { lappend late [list $latest $inst $pin] }
    }
    foreach pin {CLK A} {
        set insts {}
        foreach entry [lsort -real -decreasing -index 0 $late] {
            if {[lindex $entry 2] eq $pin} { lappend insts [lindex $entry 1] }
        }
        lappend moves {*}[hang_early $insts $pin [expr {$mean - $late_lead}] 60 0.2]
    }
}
puts "hang: [remove_unloaded_buffers] tree buffers left without a load removed"
estimate_parasitics -placement
set latest 0
foreach iterm $registers {
    set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    if {![finite $arrival]} { error "cts: [$iterm getName] has no clock arrival after the moves" }
    set latest [expr {max($latest, $arrival)}]
}
puts [format "hang: %d clock inputs moved, mean late arrival of the registers %.1f ps, latest %.1f ps at SS" \
    [llength $moves] [late_arrival $registers] $latest]

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# every register behind the clock gate it had, and every gate and memory
# driver still on the tree above the gates
foreach iterm $registers {
    if {[gate_above $iterm] ne [dict get $gate_before [$iterm getName]]} {
        error "cts: [$iterm getName] is no longer behind [dict get $gate_before [$iterm getName]]"
    }
}
set ungated {}
foreach net [ungated_tree_nets] { dict set ungated $net 1 }
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set pin CLK
    } elseif {[string match memory_clock_* [$inst getName]]} {
        set pin A
    } else {
        continue
    }
    if {![dict exists $ungated [[$inst findITerm $pin] getNet]]} {
        error "cts: [$inst getName] is clocked from [[[$inst findITerm $pin] getNet] getName], below a clock gate"
    }
}
unset_case_analysis [get_ports test_mode]

estimate_parasitics -placement
report_clock_skew
report_cts

write_db $::env(DWC_DIR)/cts.odb
