# one corner per session: with both loaded, the fast view takes the slow
# corner's clock-to-output delays
source $::env(FLOW_SCRIPTS)/views.tcl
read_db $::env(DWC_DIR)/final.odb
# VIEW_NAME is a corner for the functional view, 1200_CORNER for that of
# the 1,200 MHz grade, or shift_CORNER for the view of test mode
set name $::env(VIEW_NAME)
if {[regexp {^shift_(slow|fast)$} $name -> corner]} {
    set mode shift
    set held {test_mode}
} elseif {[regexp {^(?:\d+_)?(slow|fast)$} $name -> corner]} {
    set mode func
    set held {test_mode scan_en}
} else {
    error "unknown view $name"
}
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
# sequential cells from the copies without the clock gates' when condition,
# as sign-off reads them
foreach vt $::env(ASAP7_USE_VT) {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
    read_liberty $::env(VIEW_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# The mode's constraints, with ideal input edges: write_timing_model counts
# a port's driving cell into every arc, the clock port's too, and a later
# set_input_transition does not remove it, so the mode's driving cell is
# left out while its constraints are read. With VIEW_SLEWS_OUT set, the
# session reads them with the driving cells instead, writes the slew that
# each driver gives at its port, and ends: the port arcs below are timed at
# those slews (VIEW_SLEWS), so that a tile that drives a pin with the same
# cell reads the port as sign-off does.
# The functional view holds test_mode and scan_en at 0, as func.sdc does.
# The test-mode view holds test_mode at 1, which selects scan_clk at the
# clock mux, and leaves scan_en free, so that it has scan_en's arcs as well
# as those of shift (scan_en 1) and capture (scan_en 0) at scan_clk.
set ::clock_tree_built 1
set ::clk_period_ps $::env(CLK_PERIOD_PS)
if {$mode eq "shift"} {
    set ::flow_both_modes 1
}
set measure [expr {[info exists ::env(VIEW_SLEWS_OUT)] && $::env(VIEW_SLEWS_OUT) ne ""}]
if {!$measure} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
}
source $::env(ROOT)/constraints/$mode.sdc
if {!$measure} {
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
}
if {$mode eq "shift"} {
    unset ::flow_both_modes
    set_case_analysis 1 [get_ports test_mode]
}
read_spef $::env(DWC_DIR)/final.spef
set slew_properties {slew_max_rise slew_max_fall slew_min_rise slew_min_fall}
if {$measure} {
    set handle [open $::env(VIEW_SLEWS_OUT) w]
    set count 0
    foreach port [all_inputs] {
        set values {}
        foreach property $slew_properties {
            set value [get_property $port $property]
            if {![string is double -strict $value] || $value < 0 || $value > 1000} {
                error "no slew $property at [get_full_name $port]: $value"
            }
            lappend values $value
        }
        puts $handle [list [get_full_name $port] {*}$values]
        incr count
    }
    close $handle
    puts "liberty: slews of the constraints' drivers at $count input ports written to $::env(VIEW_SLEWS_OUT)"
    exit
}
set_input_transition 0 [all_inputs]
set view $::env(DWC_DIR)/dwc_$name.lib
set model $::env(DWC_DIR)/dwc_${name}_model.lib
write_timing_model -library_name dwc_$name -cell_name dwc $model

# port arcs as sign-off times them
# write_timing_model leaves the derates out of every arc, keeps the false
# paths to the outputs and gives min analysis the max path. Each port arc is
# therefore set again from the block's own timing, with zero port delays and
# no uncertainty, so that the arcs hold the block's derates. The late view
# has the setup and hold checks and the latest clock-to-output delays, and
# the early view, for min analysis, the earliest ones.
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
# each input, the clock's too, at the slew of its driver in the constraints
if {![info exists ::env(VIEW_SLEWS)] || ![file exists $::env(VIEW_SLEWS)]} {
    error "VIEW_SLEWS does not name a file of port slews"
}
set slews_path $::env(VIEW_SLEWS)
set handle [open $slews_path]
set slewed 0
while {[gets $handle line] >= 0} {
    lassign $line port_name max_rise max_fall min_rise min_fall
    set port [get_ports -quiet $port_name]
    if {$port eq ""} {
        error "$slews_path names $port_name, which the netlist lacks"
    }
    set_input_transition -rise -max $max_rise $port
    set_input_transition -fall -max $max_fall $port
    set_input_transition -rise -min $min_rise $port
    set_input_transition -fall -min $min_fall $port
    incr slewed
}
close $handle
if {$slewed != [llength [all_inputs]]} {
    error "$slews_path gives $slewed of [llength [all_inputs]] input ports"
}
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

set checks {}
foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    if {$port_name in $held} {
        continue
    }
    foreach rf {rise fall} {
        set late [get_property $port slack_max_$rf]
        set early [get_property $port slack_min_$rf]
        if {[finite $late]} {
            dict set checks $port_name setup_rising $rf [expr {$period - $late}]
        }
        if {[finite $early]} {
            dict set checks $port_name hold_rising $rf [expr {-$early}]
        }
    }
}

# clock-to-output at each load of the model's table
set loads {}
set model_handle [open $model]
set model_text [read $model_handle]
close $model_handle
if {![regexp {index_1\("([^"]*)"\)} $model_text -> index]} {
    error "no load index in $model"
}
foreach load [split $index ,] {
    lappend loads [string trim $load]
}
set delays {}
foreach load $loads {
    set_load $load [all_outputs]
    foreach port [all_outputs] {
        set port_name [get_full_name $port]
        foreach rf {rise fall} {
            set late [get_property $port slack_max_$rf]
            set early [get_property $port slack_min_$rf]
            if {[finite $late] && [finite $early]} {
                dict lappend delays [list $port_name late $rf] [expr {$period - $late}]
                dict lappend delays [list $port_name early $rf] $early
            }
        }
    }
}

proc number_list {values} {
    set words {}
    foreach value $values {
        lappend words [format %.5f $value]
    }
    return [join $words ,]
}

# Rewrite the model's port arcs. Every arc that the model has must be
# found in the block's timing, and every check the block has must be in
# the model, so that no arc is silently left as written.
proc write_view {text side library out} {
    global checks delays
    set lines {}
    set pin ""
    set type ""
    set table ""
    set set_count 0
    set written {}
    foreach line [split $text \n] {
        if {[regexp {^library \((\w+)\)} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> table]} {
            set table constraint_$table
        } elseif {[regexp {^\s*cell_(rise|fall)\(template_1\)} $line -> table]} {
            set table cell_$table
        } elseif {[regexp {^(\s*)values\("[^"]*"\);} $line -> indent] && $table ne ""} {
            lassign [split $table _] kind rf
            if {$kind eq "constraint" && $type in {setup_rising hold_rising}} {
                if {![dict exists $checks $pin $type $rf]} {
                    error "the model has a $type $rf arc at $pin that the block does not time"
                }
                set line "${indent}values(\"[number_list [list [dict get $checks $pin $type $rf]]]\");"
                dict set written $pin $type $rf 1
                incr set_count
            } elseif {$kind eq "cell" && $type eq "rising_edge"} {
                if {![dict exists $delays [list $pin $side $rf]]} {
                    error "the model has a clock-to-output $rf arc at $pin that the block does not time"
                }
                set line "${indent}values(\"[number_list [dict get $delays [list $pin $side $rf]]]\");"
                incr set_count
            }
            set table ""
        }
        lappend lines $line
    }
    dict for {pin types} $checks {
        dict for {type edges} $types {
            foreach rf [dict keys $edges] {
                if {![dict exists $written $pin $type $rf]} {
                    error "the block times a $type $rf check at $pin that the model lacks"
                }
            }
        }
    }
    set handle [open $out w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    return $set_count
}

set count [write_view $model_text late dwc_$name $view]
write_view $model_text early dwc_${name}_min $::env(DWC_DIR)/dwc_${name}_min.lib
file delete $model
puts "liberty: mode $mode, corner $corner, $count arcs set from the block's timing,\
    written $view and [file rootname $view]_min.lib"
