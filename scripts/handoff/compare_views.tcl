source [file join [file dirname [info script]] common.tcl]

proc read_lines {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}

# every line alike but the library name, every table within the tolerance
proc compare_views {first second tolerance} {
    set first_lines [read_lines $first]
    set second_lines [read_lines $second]
    if {[llength $first_lines] != [llength $second_lines]} {
        miss "[file tail $second]: [llength $second_lines] lines, [file tail $first] [llength $first_lines]"
        return
    }
    set values_pattern {^\s*values\("([^"]*)"\);$}
    set tables 0
    set largest 0.0
    set apart 0
    set pin ""
    set number 0
    foreach ours $first_lines theirs $second_lines {
        incr number
        if {[regexp {^library \(\w+\) \{$} $ours] && [regexp {^library \(\w+\) \{$} $theirs]} {
            continue
        }
        regexp {^\s*pin\("([^"]+)"\)} $ours -> pin
        if {[regexp $values_pattern $ours -> left] && [regexp $values_pattern $theirs -> right]} {
            incr tables
            set left [split $left ,]
            set right [split $right ,]
            set difference 0.0
            if {[llength $left] == [llength $right]} {
                foreach a $left b $right {
                    set difference [expr {max($difference, abs($a - $b))}]
                }
            } else {
                set difference Inf
            }
            set largest [expr {max($largest, $difference)}]
            if {$difference > $tolerance && [incr apart] <= 5} {
                miss "[file tail $second] line $number, pin $pin: [join $right ,], [file tail $first] [join $left ,]"
            }
        } elseif {$ours ne $theirs && [incr apart] <= 5} {
            miss "[file tail $second] line $number, pin $pin: '[string trim $theirs]', [file tail $first] '[string trim $ours]'"
        }
    }
    puts [format "views: %s against %s, %d tables, largest difference %.5f ps, %d lines apart" \
        [file tail $second] [file tail $first] $tables $largest $apart]
    if {$tables == 0} {
        miss "[file tail $second] has no timing tables"
    }
}

set misses {}
if {[catch {
    set tolerance [setting COMPARE_TOLERANCE_PS]
    set pairs [setting COMPARE_PAIRS]
    if {[llength $pairs] % 2} {
        error "COMPARE_PAIRS holds an odd number of files"
    }
    foreach {first second} $pairs {
        foreach path [list $first $second] {
            if {![file exists $path]} {
                error "$path not found"
            }
        }
        compare_views $first $second $tolerance
    }
} message]} {
    puts "views: could not run: $message"
    puts "VIEWS FAIL"
    exit 1
}
if {[llength $misses]} {
    puts "VIEWS FAIL"
    exit 1
}
puts "VIEWS PASS"
