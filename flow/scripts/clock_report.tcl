# clock arrival at every sink of one database at one corner, by branch
source $::env(FLOW_SCRIPTS)/views.tcl
set corner $::env(CLOCK_REPORT_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt $::env(ASAP7_USE_VT) {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(CLOCK_REPORT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::clk_period_ps [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 938}]
source $::env(ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_upper_layer_rc
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    read_spef $::env(CLOCK_REPORT_SPEF)
    set parasitics "extracted, [file tail $::env(CLOCK_REPORT_SPEF)]"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set report [open $::env(CLOCK_REPORT) w]
proc say {text} {
    puts $::report $text
    puts $text
}

# the chain of clock drivers above a sink pin, root last
proc branch_of {iterm} {
    set steps {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend steps [list [$inst getName] [[$inst getMaster] getName] [$driver getName]]
        set input "NULL"
        foreach pin {A CLK} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} { set input $found; break }
        }
        if {$input eq "NULL" || [string match clock_select/* [$inst getName]]} break
        set net [$input getNet]
    }
    return $steps
}

# kind of sink: memory, input stream, free or gated
proc kind_of {iterm steps} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return memory }
    set gated 0
    foreach step $steps {
        if {[string match ICG* [lindex $step 1]]} { set gated 1 }
    }
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit eq "input_stream"} { return [expr {$gated ? "input stream, gated" : "input stream, free"}] }
    return [expr {$gated ? "gated" : "free"}]
}

set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set iterm [sta::sta_to_db_pin $pin]
    set steps [branch_of $iterm]
    lappend sinks [list $late $early [get_full_name $pin] [kind_of $iterm $steps] $steps]
}
set sinks [lsort -real -index 0 $sinks]
say "clock arrival at $corner ($tag), $parasitics, [file tail $::env(CLOCK_REPORT_DB)], clk at $::clk_period_ps ps"
say [format "sinks %d, late %.1f to %.1f ps, skew %.1f ps" [llength $sinks] \
    [lindex $sinks 0 0] [lindex $sinks end 0] [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]]

# by kind
set kinds {}
foreach sink $sinks { dict lappend kinds [lindex $sink 3] $sink }
say ""
say [format "%-22s %6s %8s %8s %8s %8s" kind sinks "late min" "late mean" "late max" "early mean"]
dict for {kind members} $kinds {
    set lates [lmap member $members {lindex $member 0}]
    set earlies [lmap member $members {lindex $member 1}]
    say [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" $kind [llength $members] \
        [tcl::mathfunc::min {*}$lates] [expr {[::tcl::mathop::+ {*}$lates] / [llength $lates]}] \
        [tcl::mathfunc::max {*}$lates] [expr {[::tcl::mathop::+ {*}$earlies] / [llength $earlies]}]]
}

# latest sinks with their branch, root first
set count [expr {[info exists ::env(CLOCK_REPORT_LATEST)] ? $::env(CLOCK_REPORT_LATEST) : 10}]
say ""
say "latest $count sinks, late arrival at each driver's output from the root"
foreach sink [lrange [lreverse $sinks] 0 [expr {$count - 1}]] {
    lassign $sink late early name kind steps
    say [format "%.1f ps  %s  (%s)" $late $name $kind]
    foreach step [lreverse $steps] {
        lassign $step inst master pin
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set db_inst [$block findInst $inst]
        lassign [$db_inst getLocation] x y
        say [format "    %7.1f  %-44s %-22s (%.1f, %.1f)" $arrival $inst $master \
            [expr {double($x) / 1000}] [expr {double($y) / 1000}]]
    }
}
close $report

# branches by clock gate, or by leaf driver for free sinks
set branches {}
foreach sink $sinks {
    lassign $sink late early name kind steps
    set key [lindex $steps 0 0]
    foreach step $steps {
        if {[string match ICG* [lindex $step 1]]} { set key [lindex $step 0]; break }
    }
    dict lappend branches $key $late
}
set rows {}
dict for {key lates} $branches {
    lappend rows [list [tcl::mathfunc::max {*}$lates] [tcl::mathfunc::min {*}$lates] [llength $lates] $key]
}
set rows [lsort -real -decreasing -index 0 $rows]
set report [open $::env(CLOCK_REPORT) a]
say ""
say "latest [expr {min(30, [llength $rows])}] of [llength $rows] branches (clock gate, or leaf driver of free sinks)"
foreach row [lrange $rows 0 29] {
    lassign $row latest earliest count key
    lassign [[$block findInst $key] getLocation] x y
    say [format "%7.1f %7.1f %5d  %-50s (%.1f, %.1f)" $latest $earliest $count $key [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report
