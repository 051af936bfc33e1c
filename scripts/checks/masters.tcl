source [file join [file dirname [info script]] common.tcl]

set block [open_database CHECK_DB]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        puts "master [$lib getName] [$master getName]"
    }
}
foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] 1
}
foreach name [dict keys $used] {
    puts "instance master $name"
}
