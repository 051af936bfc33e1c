foreach file $::env(HANDOFF_LIBS) {
    read_liberty $file
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# committed constraints, as sign-off reads them
set ::clock_tree_built 1
set period $::env(CLK_PERIOD_PS)
set ::clk_period_ps $period
set grade "[regsub {(\d)(\d{3})$} [expr {round(1e6 / $period)}] {\1,\2}] MHz"
set source $::env(HANDOFF_SDC)
source $source
# A load set after an arrival was asked for is timed wrongly until the
# parasitics are read again.
read_spef $::env(HANDOFF_SPEF)
sta::worst_slack_cmd max

# arrivals at each reference register
# OpenSTA counts an input delay from the late arrival at its reference pin
# for -max and from the early one for -min, and an output delay likewise
# from the arrival on its own side, with no reconvergence credit, so the
# numbers below time exactly as the reference pin did.
set handle [open $source]
set text [read $handle]
close $handle
set references {}
foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    set words [set ::$variable]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival $clock gave no reference pin: is the clock propagated?"
    }
    set pin [lindex $words [expr {$at + 1}]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    set times [dict create early [format %.2f $early] late [format %.2f $late]]
    dict set references $variable [dict merge $times [dict create clock $clock pin [get_full_name $pin]]]
    puts "reference $variable: $clock at [get_full_name $pin], early [dict get $times early] ps,\
        late [dict get $times late] ps, mean of the registers [format %.2f [mean_clock_arrival $clock]] ps"
}
if {![dict size $references]} {
    error "$source asks for no mean arrival"
}

proc delay_line {indent command flags budget clock rest reference} {
    set side [expr {"-min" in $flags ? "-min" : "-max"}]
    set arrival [dict get $reference [expr {$side eq "-max" ? "late" : "early"}]]
    set value [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    return "$indent$command -clock $clock [join $flags] [format %.2f $value] $rest"
}

# Comments about the flow's session, where both modes are read together,
# are replaced by what holds in a stand-alone session of one mode. Any other
# comment that names the flow stops the script.
set flow_notes {
    "# The flow reads both modes in one session, with test_mode and scan_en\n# left free, so that it repairs functional and shift paths together.\n" ""
    "# Every delay is added, so that in the flow's session the ports keep their\n# functional budgets as well.\n" "# scan_clk is the only clock of this mode, so -add_delay gives each port\n# one budget a side.\n"
}
set text [string map $flow_notes $text]

# The grade's period is written in as a number, with a comment of its own.
set period_notes [list \
    "# The period is that of a speed grade, in ps: 938 for 1,066 MHz unless the\n# reader sets clk_period_ps first (833 for 1,200 MHz). Port budgets are\n# absolute and the same at both grades.\n" \
    "# $grade speed grade. Port budgets are absolute and the same at both grades.\n" \
    {$::clk_period_ps} $period]
set text [string map $period_notes $text]

# stand-alone copy
set lines {}
set block ""
foreach line [split [string trimright $text] \n] {
    if {$block ne ""} {
        lassign $block kind indent
        if {$line eq "$indent\}"} {
            set block ""
        } elseif {$kind eq "keep"} {
            lappend lines [regsub "^$indent    " $line $indent]
        }
        continue
    }
    if {[regexp {^(\s*)if \{\[info exists ::clock_tree_built\]} $line -> indent]} {
        lappend lines "${indent}set_propagated_clock \[all_clocks\]"
        set block [list drop $indent]
        continue
    }
    if {[regexp {^(\s*)if \{!\[info exists ::clk_period_ps\]\} \{$} $line -> indent]} {
        set block [list drop $indent]
        continue
    }
    # A switch that only the flow sets is never set in a stand-alone
    # session, so the lines that it guards always apply.
    if {[regexp {^(\s*)if \{!\[info exists ::\w+\]\} \{$} $line -> indent]} {
        set block [list keep $indent]
        continue
    }
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> variable clock]} {
        set reference [dict get $references $variable]
        lappend lines "# Port budgets count from the arrival of $clock at [dict get $reference pin],"
        lappend lines "# the register nearest the mean over all registers. It is [dict get $reference early] ps early and"
        lappend lines "# [dict get $reference late] ps late at this corner. Input delays add it and output delays subtract it."
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> indent command variable arguments]} {
        if {![dict exists $references $variable]} {
            error "unresolved line: $line"
        }
        set reference [dict get $references $variable]
        set clock [dict get $reference clock]
        if {![regexp {^((?:-[a-z_]+\s+)*)(-?[0-9.]+)\s+(.*)$} $arguments -> flags budget rest]} {
            error "unresolved line: $line"
        }
        if {"-max" in $flags || "-min" in $flags} {
            lappend lines [delay_line $indent $command $flags $budget $clock $rest $reference]
        } else {
            foreach side {-max -min} {
                lappend lines [delay_line $indent $command [concat $flags $side] $budget $clock $rest $reference]
            }
        }
        continue
    }
    lappend lines $line
}

set output [join $lines \n]
if {[regexp -line {^\s*#.*\mflow} $output line]} {
    error "comment about the flow left in the stand-alone constraints: $line"
}
foreach word {at_mean_arrival mean_clock_arrival reference_pin sdc.tcl ::} {
    if {[string first $word $output] >= 0} {
        error "$word is left in the stand-alone constraints"
    }
}
foreach variable [dict keys $references] {
    if {[regexp "\\$$variable\\M" $output]} {
        error "\$$variable is left in the stand-alone constraints"
    }
}
set handle [open $::env(HANDOFF_OUT) w]
set mode_line [dict get [list \
    func.sdc "# Functional mode at $grade: clk is the clock, test_mode and scan_en are held at 0." \
    shift.sdc "# Shift mode, at either grade: scan_clk is the clock, test_mode and scan_en are held at 1." \
] [file tail $source]]
puts $handle "# [file tail $source] with its clock arrivals resolved at the $::env(HANDOFF_CORNER) corner"
puts $handle $mode_line
puts $handle $output
close $handle
puts "written $::env(HANDOFF_OUT)"
