source $::env(FLOW_SCRIPTS)/views.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
read_db $::env(DWC_DIR)/grt.odb
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(SDC)
set reports $::env(DWC_DIR)/reports

# fill ahead of detailed routing, so the router sees the decaps; each
# flavour's rows take their own fill cells
set fill {}
foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT ""} $vt]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$tag
    }
}
filler_placement $fill
global_connect
check_placement -verbose

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log \
    -drc_report_iter_step 5 -or_seed 1 -verbose 1

# ASAP7's technology LEF carries no antenna rules, so this only confirms
# that nothing is found.
check_antennas -report_file $reports/antenna.log

write_db $::env(DWC_DIR)/route.odb
