# nets of the trunk: from the clock mux through the repeaters that the tree
# builder put on the long wire, up to the first net that branches
proc trunk_nets {} {
    set block [ord::get_db_block]
    set net [[[$block findInst clock_select/select_cell] findITerm Y] getNet]
    set nets [list $net]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
        lappend nets $net
    }
    return $nets
}
