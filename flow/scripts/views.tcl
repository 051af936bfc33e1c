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
