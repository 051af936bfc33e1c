source [file join [file dirname [info script]] common.tcl]

run_check aspect {
    set block [open_database CHECK_DB]
    set target [setting ASPECT_TARGET]
    set tolerance [setting ASPECT_TOLERANCE_PCT]

    set die [$block getDieArea]
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    if {$width <= 0 || $height <= 0} {
        error "die area is empty"
    }
    set ratio [expr {$width / $height}]
    set error_pct [expr {100.0 * abs($ratio / $target - 1.0)}]
    puts [format "aspect: die %.3f x %.3f um, %.1f um2" $width $height [expr {$width * $height}]]
    puts [format "aspect: width over height %.4f, target %s within %s%% (off by %.2f%%)" \
        $ratio $target $tolerance $error_pct]
    if {$error_pct > $tolerance} {
        miss [format "aspect %.4f is %.2f%% from %s" $ratio $error_pct $target]
    }
}
