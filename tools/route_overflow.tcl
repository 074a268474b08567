# Overflow of a global route, read from the router's own message, for the layout scripts' checks.
# usage: set tracks [route_overflow {global_route -end_incremental}]
# Runs the command, printing all it prints as before, and returns the tracks by which gcell edges exceed their
# adjusted capacity (laypnr's GRT-9010), 0 where it reports none. A message of the router that says a route was
# left unfinished (GRT-0232, GRT-1288) makes it an error.
proc route_overflow {command} {
    utl::teeStringBegin
    set code [catch {uplevel 1 $command} result options]
    set text [utl::teeStringEnd]
    if {$code} {
        return -options $options $result
    }
    set tracks 0
    foreach line [split $text \n] {
        if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> edges sum]} {
            set tracks $sum
        } elseif {[regexp {GRT-9010\]} $line]} {
            error "route_overflow: unread line: $line"
        } elseif {[regexp {GRT-(0232|1288)\]} $line]} {
            error "route_overflow: $line"
        }
    }
    return $tracks
}
