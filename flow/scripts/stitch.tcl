source $::env(FLOW_SCRIPTS)/views.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
proc read_fast_views {} [string map {_SS_ _FF_} [info body read_timing_views]]
read_fast_views
read_db $::env(DWC_DIR)/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_upper_layer_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 16

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# a buffer between a scan port's net and the chain's, placed at the pin
proc port_buffer {from pin name to} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    set box [[lindex [$pin getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}] \
        [expr {max([$core yMin], min([$core yMax] - 2000, [$box yMin]))}]
    $buffer setPlacementStatus PLACED
    return $to
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[string map {/ _ \\ {} [ {} ] {}} [$inst getName]]"]
        $iterm connect $net
    }
    return $net
}

# scan flops and the reset synchronizer
set flops {}
set synchronizer {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend flops $inst
    } elseif {[string match DFFASR* $master]} {
        set unit [odb::dbStringProperty_find $inst unit]
        if {$unit ne "NULL" && [$unit getValue] eq "reset_sync"} {
            lappend synchronizer $inst
        }
    }
}
if {[llength $synchronizer] != 2} {
    error "stitch: expected two reset_sync flops, found [llength $synchronizer]"
}

lassign $synchronizer first second
if {[[$first findITerm D] getNet] eq [[$second findITerm QN] getNet]} {
    lassign [list $second $first] first second
}
if {[[$second findITerm D] getNet] ne [[$first findITerm QN] getNet]} {
    error "stitch: [$first getName] and [$second getName] are not one synchronizer"
}

# scan_in[15] must reach the first stage through its RTL multiplexer
set head_in [[$block findBTerm {scan_in[15]}] getNet]
set cone [list [[$first findITerm D] getNet]]
set found 0
for {set level 0} {$level < 4 && !$found} {incr level} {
    set inputs {}
    foreach net $cone {
        if {$net eq $head_in} { set found 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$driver isOutputSignal] == 0} continue
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
    }
    set cone $inputs
}
if {!$found} {
    error "stitch: scan_in\[15\] does not reach [$first getName]/D"
}

# The synchronizer's scan output is a buffered copy of its QN that nothing
# else loads. Chain 15 continues from it, so the synchronizer stays whole at
# the head and no chain ends on the first stage.
set head_net [[$second findITerm QN] getNet]
foreach iterm [$head_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set copy [[$inst findITerm Y] getNet]
    if {$copy ne "NULL" && [$copy getITermCount] == 1 && [$copy getBTermCount] == 0} {
        set head_net $copy
    }
}
puts "stitch: chain 15 starts scan_in\[15\] -> [$first getName] -> [$second getName] -> [$head_net getName]"

# chain lengths, within one flop of each other
set total [expr {[llength $flops] + 2}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}

# items {inst x y ...} in rows of the given height, south to north or back,
# each row walked the other way from the one before
proc snake {items bin direction} {
    set rows {}
    foreach item $items {
        dict lappend rows [expr {[lindex $item 2] / $bin}] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$east} { set row [lreverse $row] }
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

# clock branch of a flop: its clock gate, or its own leaf where it has none
proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set above [$driver getInst]
        set master [[$above getMaster] getName]
        if {[string match ICG* $master]} {
            return [$above getName]
        }
        set input [$above findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $leaf
}

# The scan pins share a short stretch of the south edge at the west end.
# The die is cut into vertical strips of equal flop count, chain 15 in the
# westmost next to the synchronizer, and each chain runs north up the west
# half of its strip and back south down the east half, so that both of its
# ends lie near the pins. Along the way a chain takes the flops of one clock
# branch (a clock gate, or a leaf of free registers) together, and within
# a branch the flops of each leaf together, from the latest leaf at FF to
# the earliest. A step between two leaves of one branch then goes to a leaf
# clocked no later, on a clock path that is common down to the branch, and
# needs no hold buffer. Steps between branches carry the OCV of their whole
# clock paths, so each half strip is cut into bands of 30 um and the
# branches of a band are taken from the latest to the earliest too.
set placed {}
foreach inst $flops {
    lassign [center $inst] x y
    lappend placed [list $inst $x $y [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
}
set placed [lsort -integer -index 1 $placed]

set flop_row [expr {2 * $dbu}]
set band_height [expr {30 * $dbu}]
set orders {}
set start 0
set branch_groups 0
set leaf_groups 0
for {set strip 0} {$strip < $chains} {incr strip} {
    set chain [expr {$chains - 1 - $strip}]
    set count [expr {[lindex $lengths $chain] - ($chain == $chains - 1 ? 2 : 0)}]
    set members [lrange $placed $start [expr {$start + $count - 1}]]
    incr start $count

    # branches of this strip, each at the centre of its flops
    set branches {}
    foreach member $members {
        dict lappend branches [branch_of [lindex $member 0]] $member
    }
    set groups {}
    dict for {branch group} $branches {
        set x 0
        set y 0
        foreach member $group {
            incr x [lindex $member 1]
            incr y [lindex $member 2]
        }
        lappend groups [list $group [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    }
    incr branch_groups [llength $groups]
    set groups [lsort -integer -index 1 $groups]

    set half [expr {([llength $groups] + 1) / 2}]
    set order {}
    foreach column [list [lrange $groups 0 $half-1] [lrange $groups $half end]] direction {up down} {
        set bands {}
        foreach group $column {
            set latency 0.0
            foreach member [lindex $group 0] { set latency [expr {$latency + [lindex $member 3]}] }
            dict lappend bands [expr {[lindex $group 2] / $band_height}] \
                [linsert $group end [expr {$latency / [llength [lindex $group 0]]}]]
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set column {}
        foreach key $keys {
            lappend column {*}[lsort -real -decreasing -index 3 [dict get $bands $key]]
        }
        foreach group $column {
            set leaves {}
            foreach member [lindex $group 0] {
                dict lappend leaves [[[lindex $member 0] findITerm CLK] getNet] $member
            }
            set runs {}
            dict for {leaf run} $leaves {
                set latency 0.0
                foreach member $run { set latency [expr {$latency + [lindex $member 3]}] }
                lappend runs [list $run [expr {$latency / [llength $run]}]]
            }
            incr leaf_groups [llength $runs]
            foreach run [lsort -real -decreasing -index 1 $runs] {
                foreach member [snake [lindex $run 0] $flop_row $direction] {
                    lappend order [lindex $member 0]
                }
            }
        }
    }
    dict set orders $chain $order
}
puts "stitch: $leaf_groups runs of one clock leaf in $branch_groups runs of one branch over $chains chains"

# free the scan outputs from the RTL's tie-low
foreach chain [lsort -integer [dict keys $orders]] {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    $bterm disconnect
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
        }
        if {$loads} break
        set next "NULL"
        foreach inst $drivers {
            set master [[$inst getMaster] getName]
            if {![string match TIELO* $master] && ![string match BUF* $master]} {
                error "stitch: scan_out\[$chain\] is driven by [$inst getName] ($master)"
            }
            if {[string match BUF* $master]} { set next [[$inst findITerm A] getNet] }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# connect
set report [open $::env(DWC_DIR)/scan_chains.txt w]
set total_length 0
set stitched 0
set longest 0
foreach chain [lsort -integer [dict keys $orders]] {
    set order [dict get $orders $chain]
    set in_pin [$block findBTerm "scan_in\[$chain\]"]
    set out_pin [$block findBTerm "scan_out\[$chain\]"]
    set members {}
    if {$chain == $chains - 1} {
        set net $head_net
        set point [center $second]
        set members [list [$first getName] [$second getName]]
        set wire [expr {[distance [center $in_pin] [center $first]] + [distance [center $first] $point]}]
    } else {
        set net [$in_pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_pin connect $net
        }
        set net [port_buffer $net $in_pin "scan_in_buffer_$chain" [odb::dbNet_create $block "scan_in_$chain"]]
        set point [center $in_pin]
        set wire 0
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set next [center $inst]
        set wire [expr {$wire + [distance $point $next]}]
        set point $next
        set net [output_net $inst QN]
        lappend members [$inst getName]
    }
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_pin connect $port_net
    port_buffer $net $out_pin "scan_out_buffer_$chain" $port_net
    set wire [expr {$wire + [distance $point [center $out_pin]]}]

    # every stage inverts, the synchronizer's two included
    puts $report "chain $chain flops [llength $members] inverted [expr {[llength $members] % 2}]"
    set position 0
    foreach name $members {
        puts $report "$chain $position $name"
        incr position
    }
    set wire [expr {double($wire) / $dbu}]
    set total_length [expr {$total_length + $wire}]
    incr stitched [llength $members]
    set longest [expr {max($longest, [llength $members])}]
    puts [format "stitch: chain %2d  %4d flops  scan wire %6.0f um" $chain [llength $members] $wire]
}
close $report
puts [format "stitch: %d flops on %d chains, longest %d, scan wire %.0f um (Manhattan, cell centres)" \
    $stitched $chains $longest $total_length]

# every scan flop on a chain and in shift on scan_en, through its buffers
proc from_port {net port} {
    while {$net ne "NULL" && $net ne $port} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$net eq $port}]
}
set scan_enable [[$block findBTerm scan_en] getNet]
set open {}
foreach inst $flops {
    if {[[$inst findITerm SI] getNet] eq "NULL" || ![from_port [[$inst findITerm SE] getNet] $scan_enable]} {
        lappend open [$inst getName]
    }
}
if {[llength $open]} {
    error "stitch: [llength $open] scan flops left off a chain, first [lrange $open 0 9]"
}
foreach chain [lsort -integer [dict keys $orders]] {
    if {[[$block findBTerm "scan_out\[$chain\]"] getNet] eq "NULL"} {
        error "stitch: scan_out\[$chain\] unconnected"
    }
}
puts "stitch: every SDFH SI pin connected"

write_db $::env(DWC_DIR)/stitch.odb
write_verilog $::env(DWC_DIR)/stitch.v
