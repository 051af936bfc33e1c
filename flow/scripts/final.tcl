source $::env(FLOW_SCRIPTS)/views.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
read_db $::env(DWC_DIR)/eco.odb

# threshold-voltage swaps of the vt stage
set db [ord::get_db]
set swaps [open $::env(DWC_DIR)/vt_swaps.txt]
foreach line [split [read $swaps] \n] {
    if {[llength $line] != 2} continue
    lassign $line name master
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![$inst swapMaster [$db findMaster $master]]} {
        error "final: cannot move $name to $master"
    }
}
close $swaps

read_corner_views
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]
set reports $::env(DWC_DIR)/reports

# database, layout and netlist, written ahead of extraction, which drops
# the router's patches
global_connect
check_supplies
write_db $::env(DWC_DIR)/final.odb
write_def $::env(DWC_DIR)/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $::env(DWC_DIR)/final.v
write_abstract_lef -bloat_occupied_layers $::env(DWC_DIR)/final.lef

# parasitics
# ASAP7 has one set of extraction rules, so both corners read the same
# parasitics, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(DWC_DIR)/final.spef

# timing at both corners with extracted wires
read_spef -corner slow $::env(DWC_DIR)/final.spef
read_spef -corner fast $::env(DWC_DIR)/final.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format summary
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary
report_checks -path_delay max -scenes slow -fields {slew cap fanout} > $reports/worst_setup_slow.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} > $reports/worst_hold_fast.rpt
report_checks -path_delay min -scenes slow -fields {slew cap fanout} > $reports/worst_hold_slow.rpt
report_checks -path_delay max -scenes fast -fields {slew cap fanout} > $reports/worst_setup_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area

# picture
exec klayout -b -r $::env(FLOW_SCRIPTS)/image.py -rd def_file=$::env(DWC_DIR)/final.def \
    -rd lefs=[join [physical_view_files] ,] -rd out=$::env(DWC_DIR)/routed.png
exec klayout -b -r $::env(FLOW_SCRIPTS)/units.py -rd def_file=$::env(DWC_DIR)/final.def \
    -rd lefs=[join [physical_view_files] ,] -rd out=$::env(DWC_DIR)/units.png -rd width_px=900 -rd height_px=600
