# ---------------------------------------------------------------------------
# eco_top_route.tcl : detailed route of the top's routed ECO
# ---------------------------------------------------------------------------

proc route_eco {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log \
        -droute_end_iter 40 -verbose 1
}

# Routes the nets without wires. A route that stops in pin access
# (DRT-1231) on a pin of a net beside a new cell is not routed again in
# the same session: in run 028 such a retry began from 6,633 violations
# before it had routed anything, with the wires of every net it was given
# removed, and stayed at 6,635 from its 14th pass on; the router keeps
# state from the stopped route. The nets of the stopped pin's cell and of
# the cells within 2 um lose their wires as well, every wire that the
# stopped route was given is removed again, and the database is saved as
# 6_eco_placed.odb for eco_top_reroute.tcl, which the make recipe then
# runs in a new session. Returns 1 if the database was saved so.
proc eco_route_or_save {block nets} {
    set route_log ""
    if {![catch {tee -variable route_log route_eco} message]} {
        return 0
    }
    set around {}
    foreach {- pin_inst} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $route_log] {
        set inst [$block findInst $pin_inst]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $pin_inst]]
        }
        if {$inst eq "NULL"} {
            error "eco: cell $pin_inst of the pin-access stop not found"
        }
        puts "eco: pin-access stop at [$inst getName]"
        lappend around {*}[access_neighbour_nets $block $inst 2.0]
    }
    if {[llength $around] == 0} {
        error "eco: detailed route stopped: $message"
    }
    set around [lsort -unique $around]
    destroy_wires $nets
    destroy_wires $around
    puts "eco: wires of [llength $around] nets around the stop removed besides the [llength $nets] nets of the route; placed database saved for a route in a new session"
    save_stage 6_eco_placed.odb
    return 1
}
