proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc miss {message} {
    lappend ::misses $message
    puts "miss: $message"
}
