proc miss {message} {
    global misses
    lappend misses $message
    puts "miss: $message"
}

# A check that stops on an error or a missing file fails like a miss.
proc run_check {name body} {
    global misses
    set misses {}
    set label [string toupper $name]
    if {[catch {uplevel #0 $body} message]} {
        puts "$name: could not run: $message"
        puts "$label FAIL"
        exit 1
    }
    if {[llength $misses]} {
        puts "$label FAIL"
        exit 1
    }
    puts "$label PASS"
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc open_database {variable} {
    set path [setting $variable]
    if {![file exists $path]} {
        error "$path not found"
    }
    read_db $path
    puts "database: $path"
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# taps, end caps, fill and decap
proc is_physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}
