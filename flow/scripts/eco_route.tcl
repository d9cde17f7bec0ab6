# ---------------------------------------------------------------------------
# eco_route.tcl : detailed route of a routed database after an ECO
# ---------------------------------------------------------------------------

# Removes the wires of signal nets
proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Signal nets of a cell and of every cell whose outline comes within
# $reach um of it
proc access_neighbour_nets {block inst reach} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set r [expr {round($reach * $dbu)}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $r}]
    set y0 [expr {[$box yMin] - $r}]
    set x1 [expr {[$box xMax] + $r}]
    set y1 [expr {[$box yMax] + $r}]
    set nets [dict create]
    foreach other [$block getInsts] {
        set b [$other getBBox]
        if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} { continue }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
        }
    }
    return [dict keys $nets]
}

# Runs the script $route. A detailed route on a routed database can stop in
# pin access (DRT-1231) on a pin of a net that was not touched, next to a new
# cell. The nets of that pin's cell and of the cells within 2 um then lose
# their wires too, and the route runs again, up to $rounds times. The error
# carries only its code, so the route's messages are kept (tee) to find the
# pin. Returns 1 if the last route still stopped, with its message in
# ::eco_route_message.
proc route_with_access_retry {block route rounds} {
    set route_log ""
    set stopped [catch {tee -variable route_log $route} ::eco_route_message]
    set round 0
    while {$stopped && [incr round] <= $rounds} {
        set nets {}
        foreach {- pin_inst} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $route_log] {
            set inst [$block findInst $pin_inst]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $pin_inst]]
            }
            if {$inst eq "NULL"} {
                puts "eco: cell $pin_inst of the pin-access stop not found"
                continue
            }
            puts "eco: pin-access stop at [$inst getName], round $round"
            lappend nets {*}[access_neighbour_nets $block $inst 2.0]
        }
        if {[llength $nets] == 0} { break }
        set nets [lsort -unique $nets]
        puts "eco: wires of [llength $nets] nets around the stop removed"
        destroy_wires $nets
        set route_log ""
        set stopped [catch {tee -variable route_log $route} ::eco_route_message]
    }
    return $stopped
}
