# one corner per session: with both loaded, the fast view takes the slow
# corner's clock-to-output delays
source $::env(FLOW_SCRIPTS)/views.tcl
read_db $::env(DWC_DIR)/final.odb
set corner $::env(VIEW_CORNER)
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

# functional mode, with ideal input edges: write_timing_model counts a
# port's driving cell into every arc, the clock port's too, and a later
# set_input_transition does not remove it, so the mode's driving cell is
# left out while its constraints are read
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $::env(ROOT)/constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_input_transition 0 [all_inputs]
read_spef $::env(DWC_DIR)/final.spef
write_timing_model -library_name dwc_$corner -cell_name dwc $::env(DWC_DIR)/dwc_$corner.lib
