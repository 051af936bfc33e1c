# one mode at one corner, with the final parasitics, as sign-off times it
source $::env(FLOW_SCRIPTS)/views.tcl
set run $::env(TIMING_RUN)
if {![regexp {^((?:\d+_)?)(func|shift)_(slow|fast)$} $run -> prefix mode corner]} {
    error "unknown timing run $run"
}
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
# The clock gates' clock arcs hold only when ENA or SE is high, so with
# scan_en at 1 the timer passes no edge through them and the gated
# registers go untimed. Run-time copies of the sequential libraries drop
# that condition, so that shift mode times every register, as sign-off does.
set libs_dir $::env(DWC_DIR)/timing_libs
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
    set out [open $libs_dir/${run}_$name w]
    puts -nonewline $out $text
    close $out
    read_liberty $libs_dir/${run}_$name
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(DWC_DIR)/final.odb
read_spef $::env(DWC_DIR)/final.spef
set ::clock_tree_built 1
set ::clk_period_ps $::env(CLK_PERIOD_PS)
source $::env(ROOT)/constraints/$mode.sdc

set reports $::env(DWC_DIR)/reports
set figures {}
foreach value [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
                   [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]] {
    lappend figures [sta::format_time $value 1]
}
if {$mode eq "func"} {
    set grade "[regsub {(\d)(\d{3})$} [expr {round(1e6 / $::clk_period_ps)}] {\1,\2}] MHz"
} else {
    set grade "both grades"
}
set summary [format "timing: %-5s %-11s %-4s setup %8s ps, TNS %9s ps, hold %7s ps, TNS %8s ps" \
    $mode $grade $corner {*}$figures]
puts $summary

report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/setup_$run.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $reports/hold_$run.rpt

# line-buffer read: macro clock to window register
if {$mode eq "func"} {
    set macros [get_cells -filter "ref_name == fakeram_256x64" buffer/*]
    set windows [get_pins former/window*/D]
    report_checks -path_delay max -from $macros -to $windows -fields {slew cap fanout} -digits 1 \
        > $reports/line_buffer_read_$prefix$corner.rpt
    set read_path [lindex [find_timing_paths -path_delay max -from $macros -to $windows] 0]
    append summary ", line-buffer read [get_property $read_path slack] ps"
}

set file [open $reports/timing_$run.txt w]
puts $file $summary
close $file
