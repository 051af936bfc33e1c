# cell and memory views, slow corner
set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl

proc physical_view_files {} {
    global platform
    set files [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt $::env(ASAP7_USE_VT) {
        set tag [string map {VT ""} $vt]
        lappend files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    lappend files $platform/lef/fakeram_256x64.lef
    return $files
}

proc read_physical_views {} {
    foreach file [physical_view_files] {
        read_lef $file
    }
}

proc read_timing_views {} {
    global platform
    set lib_dir $platform/lib/NLDM
    foreach vt $::env(ASAP7_USE_VT) {
        foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                          OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                          SEQ_${vt}_SS_nldm_220123.lib] {
            read_liberty $lib_dir/asap7sc7p5t_$file
        }
    }
    read_liberty $lib_dir/fakeram_256x64.lib
}

# slow and fast corners, for the stages that repair hold
proc read_corner_views {} {
    global platform
    set lib_dir $platform/lib/NLDM
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach vt $::env(ASAP7_USE_VT) {
            foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                              OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                              SEQ_${vt}_${tag}_nldm_220123.lib] {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
            }
        }
        read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    }
}

# M8 and M9 carry only the grid, and the platform gives them no resistance
proc set_upper_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}
