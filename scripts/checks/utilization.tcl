source [file join [file dirname [info script]] common.tcl]

run_check utilization {
    set block [open_database CHECK_DB]
    set lowest [setting UTILIZATION_MIN]
    set highest [setting UTILIZATION_MAX]
    lassign [setting FROZEN_CORE] frozen_width frozen_height

    set cell_area 0.0
    set cell_count 0
    set macro_area 0.0
    set macro_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            incr macro_count
        } elseif {![is_physical_only $master]} {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    if {$cell_count == 0 || $macro_count == 0 || $core_area <= 0} {
        error "no cells, macros or core in the database"
    }

    # The outline is fixed at RTL freeze, so the core must be the frozen
    # one, and the utilization follows the netlist within the band.
    set width [microns [$core dx]]
    set height [microns [$core dy]]
    puts [format "utilization: core %.3f x %.3f um, frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]
    if {abs($width - $frozen_width) > 0.0005 || abs($height - $frozen_height) > 0.0005} {
        miss [format "core %.3f x %.3f um is not the frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]
    }

    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "utilization: %d cells %.1f um2, %d macros %.1f um2, core %.3f x %.3f um = %.1f um2" \
        $cell_count $cell_area $macro_count $macro_area [microns [$core dx]] [microns [$core dy]] $core_area]
    puts [format "utilization: %.2f%%, target %s to %s%%" $utilization $lowest $highest]
    if {$utilization < $lowest || $utilization > $highest} {
        miss [format "utilization %.2f%% outside %s to %s%%" $utilization $lowest $highest]
    }
}
