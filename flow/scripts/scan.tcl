source $::env(FLOW_SCRIPTS)/views.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
read_physical_views
read_timing_views

read_verilog $::env(SYNTH_NETLIST)
link_design dwc

set db [ord::get_db]
set block [ord::get_db_block]

proc count_cells {block label} {
    set cells 0
    set flops 0
    set scan 0
    foreach inst [$block getInsts] {
        incr cells
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master] || [string match SDF* $master]} { incr flops }
        if {[string match SDF* $master]} { incr scan }
    }
    puts [format "%-6s cells %d, flops %d, scan flops %d" $label $cells $flops $scan]
}

count_cells $block before

# units
# The flat database keeps only instance paths, so each macro and plain flop
# is tagged with the module type of the top-level unit that holds it, as
# the hierarchical netlist names them (\line_buffer$dwc.buffer buffer).
set units {}
set netlist [open $::env(SYNTH_NETLIST)]
set in_top 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^module dwc\(} $line]} {
        set in_top 1
    } elseif {$in_top && [string match endmodule* $line]} {
        break
    } elseif {$in_top && [regexp {^\s*\\([A-Za-z_]\w*)\$\S+\s+\\?(\S+)\s*\($} $line -> type name]} {
        dict set units $name $type
    }
}
close $netlist
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match DFFASR* [$master getName]]} continue
    set path [string map {\\ ""} [$inst getName]]
    set top [lindex [split $path /] 0]
    if {[dict exists $units $top]} {
        odb::dbStringProperty_create $inst unit [dict get $units $top]
    }
}

# swap DFFHQN for SDFH of the same drive and flavour
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

count_cells $block after

# Only the two reset synchronizer stages may stay without scan, since
# their scan multiplexers are in the RTL.
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match DLL* $master] && ![string match DHL* $master]} continue
    set unit [odb::dbStringProperty_find $inst unit]
    if {[string match DFFASRHQNx1_* $master] && $unit ne "NULL" && [$unit getValue] eq "reset_sync"} continue
    lappend plain "[$inst getName] ($master)"
}
if {[llength $plain]} {
    error "scan: [llength $plain] flops or latches left without scan:\n[join [lrange $plain 0 19] \n]"
}

read_constraints $::env(SDC)

write_verilog $::env(DWC_DIR)/scan.v
write_db $::env(DWC_DIR)/scan.odb
