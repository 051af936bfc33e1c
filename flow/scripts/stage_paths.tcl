# worst path of each pipeline stage at one corner, functional mode, with the
# final parasitics; STAGE_PERIOD_PS sets the grade's period. Columns: the
# arrival at the startpoint's output (clock and clock-to-output), the data
# path after it, the required time and the slack, in ps
source $::env(FLOW_SCRIPTS)/views.tcl
set corner $::env(STAGE_CORNER)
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
read_db $::env(DWC_DIR)/final.odb
read_spef $::env(DWC_DIR)/final.spef
set ::clock_tree_built 1
set ::clk_period_ps $::env(STAGE_PERIOD_PS)
source $::env(ROOT)/constraints/func.sdc

# stage, startpoints, endpoints
set macros [get_cells -filter "ref_name == fakeram_256x64" buffer/*]
set stages [list \
    "line-buffer read" $macros [get_pins former/*/D] \
    "staging read select" [get_cells former/staging_read_select*] [get_pins former/*/D] \
    "window to row select" [get_cells former/window*] [get_pins taps/*/D] \
    "tap select broadcast" [get_cells taps/*] [get_pins taps/operands*/D] \
    "multiplier" [get_cells taps/operands*] [get_pins lanes*/products*/D] \
    "adder tree" [get_cells lanes*/products*] [get_pins lanes*/partial*/D] \
    "accumulator" [get_cells lanes*/partial*] [get_pins lanes*/sum*/D] \
    "result FIFO" [get_cells lanes*] [get_pins results/*/D] \
    "requantizer product" [get_cells results/*] [get_pins requantizers*/partial*/D] \
    "requantizer round" [get_cells requantizers*/partial*] [get_pins requantizers*/value*/D] \
    "requantizer saturate" [get_cells requantizers*/value*] [get_pins requantizers*/pixels*/D] \
    "packer" [get_cells requantizers*] [get_pins output_stream/*/D] \
    "scheduler" [get_cells scheduler/*] [get_pins scheduler/*/D] \
    "scheduler to line buffer" [get_cells scheduler/*] [get_pins buffer/*/D] \
    "configuration to line buffer" [get_cells configuration/*] [get_pins buffer/*/D] \
    "coefficient store" [get_cells input_stream/*] \
        [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" coefficients/*] -filter "direction == input"] \
    "input ports" [get_ports in_*] {} \
    "out_tready" [get_ports out_tready] {} \
    "output ports" {} [get_ports out_*] \
    "in_tready" {} [get_ports in_tready] \
    "clock-gate enables, ports" [all_inputs] [get_pins */*gate*/gate_cell*/ENA] \
    "clock-gate enables" [all_registers] [get_pins */*gate*/gate_cell*/ENA] \
]

set out [open $::env(STAGE_REPORT) w]
puts $out [format "%-30s %8s %8s %8s %8s  %s" stage start data required slack "endpoint <- startpoint"]
foreach {stage from to} $stages {
    set options [list -path_delay max]
    if {[llength $from]} { lappend options -from $from }
    if {[llength $to]} { lappend options -to $to }
    set path [lindex [find_timing_paths {*}$options] 0]
    if {$path eq ""} {
        puts "stage_paths: no path for $stage"
        exit 1
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set slack [get_property $path slack]
    puts $out [format "%-30s %8.1f %8.1f %8.1f %8.1f  %s <- %s" $stage $launch \
                   [expr {$arrival - $launch}] [expr {$arrival + $slack}] $slack \
                   [get_full_name $end] [get_full_name $start]]
    report_checks {*}$options -fields {slew cap fanout} -digits 1 -format full_clock_expanded \
        >> $::env(STAGE_REPORT).paths
}
close $out
puts "stage_paths: written $::env(STAGE_REPORT)"
