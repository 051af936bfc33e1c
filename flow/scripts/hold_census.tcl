source $::env(FLOW_SCRIPTS)/views.tcl
set corner $::env(CENSUS_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set margin [expr {[info exists ::env(CENSUS_MARGIN)] ? $::env(CENSUS_MARGIN) : 15}]
set later [expr {[info exists ::env(CENSUS_LATER)] ? $::env(CENSUS_LATER) : {}}]
set report [open $::env(CENSUS_REPORT) w]
set table [open $::env(CENSUS_TABLE) w]

proc say {text} {
    puts $::report $text
    puts $text
}

proc is_hold {inst} {
    return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc unit_of {name} {
    if {[string first / $name] < 0} { return top }
    regexp {^[A-Za-z_0-9]+} $name unit
    return $unit
}

proc kind_of {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return sram }
    set cell [$master getName]
    if {[string match ICG* $cell]} { return gate_enable }
    if {[string match SDF* $cell] || [string match DFF* $cell]} {
        if {$pin eq "SI"} { return scan_in }
        if {$pin eq "D"} { return data }
    }
    return other
}

# load pins below a hold buffer, through any hold buffers that follow it
proc loads_below {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {[is_hold [$load getInst]]} {
                lappend found {*}[loads_below [$load getInst]]
            } else {
                lappend found [list [$load getName] [kind_of $load]]
            }
        }
        foreach port [$net getBTerms] {
            lappend found [list [$port getName] port]
        }
    }
    return $found
}

# hold buffers of each stage
# Every database is opened apart from the timed one, and a buffer counts
# for a stage when its name first appears there. Each buffer is shared out
# evenly among the load pins below it, so the shares add up to the count.
proc census {path known_name} {
    upvar $known_name known
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set total 0
    set area 0.0
    set added {}
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![is_hold $inst]} continue
        incr total
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[dict exists $known [$inst getName]]} continue
        dict set known [$inst getName] 1
        lappend added [list [$inst getName] [[$inst getMaster] getName] [loads_below $inst]]
    }
    odb::dbDatabase_destroy $db
    return [list $total $added $area]
}

proc share_out {added} {
    set shares [dict create]
    foreach buffer $added {
        set loads [lsort -unique [lindex $buffer 2]]
        foreach load $loads {
            set share [expr {[dict exists $shares $load] ? [dict get $shares $load] : 0.0}]
            dict set shares $load [expr {$share + 1.0 / [llength $loads]}]
        }
    }
    return $shares
}

proc by_kind_and_unit {shares} {
    set groups [dict create]
    dict for {load share} $shares {
        lassign $load name kind
        set key [list $kind [unit_of $name]]
        if {![dict exists $groups $key]} { dict set groups $key {0 0.0} }
        lassign [dict get $groups $key] endpoints buffers
        dict set groups $key [list [incr endpoints] [expr {$buffers + $share}]]
    }
    return $groups
}

set known [dict create]
lassign [census $::env(CENSUS_BEFORE) known] before_total before_added
lassign [census $::env(CENSUS_AFTER) known] after_total added after_area
set stage [file rootname [file tail $::env(CENSUS_AFTER)]]
if {![llength $added]} {
    error "census: $::env(CENSUS_AFTER) holds no hold buffer that $::env(CENSUS_BEFORE) lacks"
}
say [format "hold buffers: %s %d, %s %d, %d new, cell area %.1f um2" [file rootname [file tail $::env(CENSUS_BEFORE)]] \
    $before_total $stage $after_total [llength $added] $after_area]
set shares [share_out $added]
foreach path $later {
    lassign [census $path known] total new area
    set name [file rootname [file tail $path]]
    say [format "hold buffers: %s %d, %d new, cell area %.1f um2" $name $total [llength $new] $area]
    dict for {key value} [by_kind_and_unit [share_out $new]] {
        say [format "  %-12s %-14s %4d load pins %7.1f buffers" {*}$key {*}$value]
    }
}

# timing views of one corner
# The clock gates' clock arcs are conditional on ENA or SE, and with scan_en
# held at 1 the timer passes no edge through them, so the condition is taken
# out of run-time copies of the sequential libraries, as the timing stage does.
set lib_dir $platform/lib/NLDM
set libs_dir [file dirname $::env(CENSUS_REPORT)]/census_libs_$corner
file mkdir $libs_dir
foreach vt $::env(ASAP7_USE_VT) {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
    set name asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    set in [open $lib_dir/$name]
    set text [string map [list {when : "(ENA) + (!ENA * SE)";} {}] [read $in]]
    close $in
    set out [open $libs_dir/$name w]
    puts -nonewline $out $text
    close $out
    read_liberty $libs_dir/$name
}
read_liberty $lib_dir/fakeram_256x64.lib
file delete -force $libs_dir

# the database before repair, with the repair stage's parasitics
read_db $::env(CENSUS_BEFORE)
set ::clock_tree_built 1
source $::env(SDC)
source $platform/setRC.tcl
set_upper_layer_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# clock branch of a clock pin: the gate above it, a memory driver, or the free tree
proc branch_of {iterm} {
    set net [$iterm getNet]
    set leaf [$net getName]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list free $leaf] }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} { return [list gated [$inst getName] $leaf] }
        if {[string match memory_clock_* [$inst getName]]} { return [list memory [$inst getName] $leaf] }
        if {![string match BUF* $cell]} { return [list free $leaf] }
        set net [[$inst findITerm A] getNet]
    }
    return [list free $leaf]
}

proc picoseconds {seconds} {
    return [expr {$seconds * 1e12}]
}

proc start_clock_pin {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "census: [$inst getName] has no clock pin"
}

# early arrival of one clock at a register's clock pin
# The latencies are read with the path search of the sign-off package's SDC
# procedures, which every constraint file here sources.
proc clock_arrival {iterm clock} {
    set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
    set times {}
    dict for {key time} [::clock_arrival::edges $vertex rise min] {
        if {[lindex $key 0] eq $clock} { lappend times $time }
    }
    return [picoseconds [tcl::mathfunc::min {*}$times]]
}

# A hold buffer can sit in front of a gate rather than an endpoint. The
# endpoint it protects is then taken as the one with the least hold slack
# among those that the gate's outputs reach, since a search through the pin
# takes about a second a query.
proc endpoints_after {iterm depth} {
    set found {}
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} $cell] || $depth == 0} {
        return [list [sta::find_pin [$iterm getName]]]
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} { lappend found {*}[endpoints_after $load [expr {$depth - 1}]] }
        }
        foreach port [[$output getNet] getBTerms] {
            lappend found [sta::find_pin [$port getName]]
        }
    }
    return $found
}

proc protected_endpoint {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { return $pin }
    set worst ""
    foreach end [endpoints_after $iterm 8] {
        if {$end eq "NULL"} continue
        set slack [get_property $end slack_min]
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $end] }
    }
    return [expr {$worst eq "" ? $pin : [lindex $worst 1]}]
}

proc worst_hold {pin} {
    set worst ""
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    foreach path $paths {
        if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
    }
    return $worst
}

# clock arrival by branch, functional clock
set_case_analysis 0 [get_ports test_mode]
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set class [lindex [branch_of $iterm] 0]
    if {[[[$iterm getInst] getMaster] isBlock]} { set class sram }
    dict lappend arrivals $class [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
unset_case_analysis [get_ports test_mode]
say "clock arrival of clk at $corner (early and late, ps):"
dict for {class values} $arrivals {
    set early [lmap value $values {lindex $value 0}]
    set late [lmap value $values {lindex $value 1}]
    say [format "  %-7s %5d pins  early %6.1f to %6.1f mean %6.1f  late %6.1f to %6.1f mean %6.1f" $class [llength $values] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [expr {[::tcl::mathop::+ {*}$early] / [llength $early]}] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {[::tcl::mathop::+ {*}$late] / [llength $late]}]]
}

# endpoints under the margin before repair
set under [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
set under_pins [dict create]
foreach path $under {
    dict set under_pins [get_full_name [get_property $path endpoint]] 1
}
say "endpoints under $margin ps of hold slack at $corner: [dict size $under_pins], worst [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# each endpoint's worst hold path, in the flow's session with both modes
# This build's path ends give no common path credit, so it is what is left
# of the required time after capture clock, hold time and uncertainty.
set uncertainty [expr {[info exists ::env(CENSUS_UNCERTAINTY)] ? $::env(CENSUS_UNCERTAINTY) : 8}]
set rows [dict create]
set protected [dict create]
dict for {load share} $shares {
    lassign $load name kind
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        say "census: $name not found before repair"
        continue
    }
    set pin [protected_endpoint $pin]
    dict set protected $load $pin
    set path [worst_hold $pin]
    if {$path eq ""} {
        dict set rows $load [list $share unconstrained]
        continue
    }
    set end [get_property $path endpoint]
    set end_pin [sta::sta_to_db_pin $end]
    set end_name [get_full_name $end]
    set end_kind [expr {$end_pin eq "NULL" ? "port" : [kind_of $end_pin]}]
    set start [get_property $path startpoint]
    set clock [get_name [$path target_clk]]
    set capture [picoseconds [$path target_clk_delay]]
    set library [picoseconds [$path margin]]
    set crpr [expr {$capture + $library + $uncertainty - [picoseconds [$path data_required_time]]}]
    set slack [picoseconds [$path slack]]
    set start_pin [sta::sta_to_db_pin $start]
    if {$start_pin eq "NULL"} {
        set start_branch port
        set launch [picoseconds [[[$path path] start_path] arrival]]
    } else {
        set clock_pin [start_clock_pin [$start_pin getInst]]
        set start_branch [branch_of $clock_pin]
        set launch [clock_arrival $clock_pin $clock]
    }
    set data [expr {[picoseconds [$path data_arrival_time]] - $launch}]
    set end_branch port
    if {$end_pin ne "NULL"} { set end_branch [branch_of [start_clock_pin [$end_pin getInst]]] }
    dict set rows $load [list $share $clock [get_full_name $start] $slack $launch $capture $crpr \
        $data $library $uncertainty $start_branch $end_branch $end_name $end_kind]
}

# the same endpoints with each mode's case analysis
set mode_slacks [dict create]
foreach {mode value} {func 0 shift 1} {
    set_case_analysis $value [get_ports test_mode]
    set_case_analysis $value [get_ports scan_en]
    dict for {load row} $rows {
        set path [worst_hold [dict get $protected $load]]
        dict set mode_slacks $load $mode [expr {$path eq "" ? "none" : [picoseconds [$path slack]]}]
    }
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
}

# cause of each endpoint's need
# need is the delay that the margin asks for, skew the capture clock's lead
# over the launch clock's after the common path is credited.
proc cause_of {kind row} {
    global margin
    lassign $row share clock start slack launch capture crpr data library uncertainty start_branch end_branch
    set need [expr {$margin - $slack}]
    set skew [expr {$capture - $launch - $crpr}]
    if {$need <= 0} { return met }
    if {[lindex $start_branch 0] eq "port"} { return port }
    if {$kind eq "sram" && $skew < $need} { return sram_hold }
    if {$skew >= $need} { return skew }
    if {$skew > 5} { return skew_and_short }
    return short
}

proc pair_of {row} {
    lassign $row share clock start slack launch capture crpr data library uncertainty start_branch end_branch
    set from [lindex $start_branch 0]
    set to [lindex $end_branch 0]
    if {$from eq "port" || $to eq "port"} { return "$from>$to" }
    if {[lindex $start_branch end] eq [lindex $end_branch end]} { return same_leaf }
    if {$from eq "gated" && $to eq "gated" && [lindex $start_branch 1] eq [lindex $end_branch 1]} { return same_gate }
    return "$from>$to"
}

puts $table [join {load endpoint kind unit buffers clock start slack launch capture crpr data hold uncertainty
    skew cause pair start_leaf end_leaf func_slack shift_slack} \t]
set causes [dict create]
set bands [dict create]
set modes [dict create]
set pairs [dict create]
set groups [dict create]
dict for {load row} $rows {
    lassign $load name kind
    if {[lindex $row 1] eq "unconstrained"} {
        puts $table [join [list $name none $kind [unit_of $name] [format %.2f [lindex $row 0]] none \
            [get_property [sta::find_pin $name] slack_min]] \t]
        if {![dict exists $causes unconstrained]} { dict set causes unconstrained {0 0.0 0.0} }
        lassign [dict get $causes unconstrained] count buffers
        dict set causes unconstrained [list [incr count] [expr {$buffers + [lindex $row 0]}] 0.0]
        continue
    }
    lassign $row share clock start slack launch capture crpr data library uncertainty start_branch end_branch end_name kind
    set cause [cause_of $kind $row]
    set pair [pair_of $row]
    set skew [expr {$capture - $launch - $crpr}]
    set band [expr {$cause eq "met" ? "met" : $skew < 5 ? "under 5 ps" : $skew < 15 ? "5 to 15 ps" : $skew < 30 ? "15 to 30 ps" : $skew < 60 ? "30 to 60 ps" : "60 ps or more"}]
    set flags [lmap mode {func shift} {
        set value [dict get $mode_slacks $load $mode]
        expr {$value ne "none" && $value < $margin}
    }]
    set mode [dict get {{1 1} both {1 0} func {0 1} shift {0 0} neither} $flags]
    foreach {dictionary key} [list causes $cause pairs $pair groups [list $kind [unit_of $end_name] $cause] \
                                   bands $band modes $mode] {
        if {![dict exists [set $dictionary] $key]} { dict set $dictionary $key {0 0.0 {}} }
        lassign [dict get [set $dictionary] $key] count buffers skews
        dict set $dictionary $key [list [incr count] [expr {$buffers + $share}] [lappend skews $skew]]
    }
    puts $table [join [list $name $end_name $kind [unit_of $end_name] [format %.2f $share] $clock $start \
        [format %.1f $slack] [format %.1f $launch] [format %.1f $capture] [format %.1f $crpr] [format %.1f $data] \
        [format %.1f $library] [format %.1f $uncertainty] [format %.1f $skew] $cause $pair \
        [lindex $start_branch end] [lindex $end_branch end] \
        {*}[lmap mode {func shift} {
            set value [dict get $mode_slacks $load $mode]
            expr {$value eq "none" ? "none" : [format %.1f $value]}
        }]] \t]
}
close $table

proc summary {title entries} {
    say $title
    dict for {key value} $entries {
        lassign $value count buffers skews
        set skews [lsort -real $skews]
        say [format "  %-40s %5d load pins %7.1f buffers  skew median %6.1f ps" $key $count $buffers \
            [lindex $skews [expr {[llength $skews] / 2}]]]
    }
}
summary "$stage buffers by cause at $corner:" $causes
summary "$stage buffers by clock branches (launch>capture) at $corner:" $pairs
summary "$stage buffers by kind, unit and cause at $corner:" $groups
summary "$stage buffers by skew at $corner:" $bands
summary "$stage buffers by mode under the margin at $corner (case analysis on test_mode and scan_en):" $modes

# buffers left if the skew were held to a bound
# An endpoint keeps the part of its buffers that its remaining need calls
# for, which matches the repair's count at about 7 ps a buffer at FF.
foreach scope {all gated>gated memory port} {
    foreach bound {0 5 10 20} {
        set kept 0.0
        dict for {load row} $rows {
            if {[lindex $row 1] eq "unconstrained"} continue
            lassign $row share clock start slack launch capture crpr
            set need [expr {$margin - $slack}]
            if {$need <= 0} continue
            set skew [expr {$capture - $launch - $crpr}]
            set pair [pair_of $row]
            set inside [expr {$scope eq "all" || $pair eq $scope || [string match "*>$scope" $pair] ||
                              [string match "$scope>*" $pair]}]
            if {$inside && $skew > $bound} { set need [expr {$need - ($skew - $bound)}] }
            set kept [expr {$kept + $share * max(0.0, $need) / ($margin - $slack)}]
        }
        say [format "skew of %-11s paths held to %2d ps at %s: %6.0f of the %d buffers left" \
            $scope $bound $corner $kept [llength $added]]
    }
}
close $report
