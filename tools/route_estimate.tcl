# Global-route estimate worked out anew from the routes as they stand, for a layout stage's last estimate.
# usage: fresh_route_estimate, then estimate_parasitics -global_routing
# After repair and an incremental global route in the same session, laypnr's estimate gave other capacitances
# than a new session on the saved database, with the same resistances and lengths: on release 1.0's global
# route 93,432 nets differed, and paths of the stage's list by up to 37 ps. Choosing the estimate's kind again
# (taut routes, laypnr's default) makes the stage's estimate equal a new session's on every path.
proc fresh_route_estimate {} {
    set_global_route_estimate taut
}
