source [file join [file dirname [info script]] common.tcl]

run_check slvt {
    set block [open_database CHECK_DB]
    set limit [setting SLVT_MAX_PCT]

    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical_only $master]} continue
        if {![regexp {_([A-Z]+)$} [$master getName] -> flavor]} {
            set flavor other
        }
        dict incr counts $flavor
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    if {$total == 0} {
        error "no standard cells in the database"
    }

    set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
    set share [expr {100.0 * $slvt / $total}]
    dict for {flavor count} $counts {
        puts [format "slvt: %-3s %7d cells %6.2f%%" $flavor $count [expr {100.0 * $count / $total}]]
    }
    puts [format "slvt: %d of %d cells are SLVT, %.2f%%, limit %s%%" $slvt $total $share $limit]
    if {$share > $limit} {
        miss [format "SLVT share %.2f%% over %s%%" $share $limit]
    }
}
