source $::env(FLOW_SCRIPTS)/views.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/flavour.tcl
read_db $::env(DWC_DIR)/stitch.odb
read_corner_views
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $platform/setRC.tcl
set_upper_layer_rc
set_wire_rc -clock -layer M5

# scan wires, then timing with the tree
estimate_parasitics -placement

# drivers sized for their load
# Synthesis leaves cells of the smallest drive on heavy nets, and the repairs
# below leave them while the slew is under the limit: in run b8a the 1,200 MHz
# grade's worst path ran through an INVx1 and a BUFx2 of ten loads each, at
# 250 and 149 ps of slew. Every such driver whose output slew is over 140 ps
# at SS takes the next drive of its function and Vt.
set db [ord::get_db]
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+)(x1|xp[0-9]+|x2)(_ASAP7_75t_(?:L|SL))$} $master -> function drive suffix]} continue
    if {[string match {*DF*} $function] || ($drive eq "x2" && $function ne "BUF")} continue
    set slew 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slew [expr {max($slew, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
    }
    if {$slew <= 140} continue
    foreach larger {x2 x3 x4} {
        if {$larger eq $drive} continue
        set stronger [$db findMaster $function$larger$suffix]
        if {$stronger ne "NULL" && [llength [$stronger getMTerms]] == [llength [[$inst getMaster] getMTerms]]} {
            $inst swapMaster $stronger
            incr sized
            break
        }
    }
}
puts "repair: $sized drivers over 140 ps of slew moved to a larger drive"
estimate_parasitics -placement
# The resizer's pruned buffer list keeps the least leaky flavour, RVT,
# whatever is marked don't-use. repair_design takes the full list, setup
# repair keeps the pruned one, since it crashes with the full list (signal
# 11), and what it leaves in RVT is moved to LVT. Hold buffers come from the
# LVT library alone.
set_opt_config -disable_buffer_pruning true
repair_design -slew_margin 20 -cap_margin 20
set_opt_config -disable_buffer_pruning false
report_clock_min_period
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
keep_rvt_to_wrappers
repair_timing -hold -hold_margin 10 -verbose -libraries [get_libs *INVBUF_LVT*]

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

# hold again after legalization
# Legalizing the hold buffers left paths 5 ps under the margin in trial h4.
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -verbose -libraries [get_libs *INVBUF_LVT*]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay min -group_path_count 5 -format summary
report_check_types -max_slew -max_capacitance -max_fanout -violators

# hold buffers by kind of path
set hold_buffers 0
set on_scan 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
    incr hold_buffers
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} { incr on_scan }
        }
    }
}
puts "repair: $hold_buffers hold buffers, $on_scan of them driving a scan input"

write_db $::env(DWC_DIR)/repair.odb
