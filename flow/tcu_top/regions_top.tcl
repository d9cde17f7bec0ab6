# ---------------------------------------------------------------------------
# regions_top.tcl : strip cells to their logic ends
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Each unit goes to the end of the port or bank that it serves: ports 0
# and 1 and banks 0 and 2 at the west end, ports 2 and 3, banks 1 and 3
# and the L2 side at the east end. Each bank's copy of its grant decision
# serves the ports at the other end and sits there, and each end keeps the
# replay acknowledges of its own ports. The scan input stage stays by the
# scan pins. The reset registers of banks 1 and 3 go with their banks, and
# the rest of the reset unit stays by its pin. The return crossbar and the
# fill distribution span both ends, so only their registers are assigned
# by name.
set unit_end {
    g_bank[0].u_grant_copy/  east
    g_bank[2].u_grant_copy/  east
    g_bank[1].u_grant_copy/  west
    g_bank[3].u_grant_copy/  west
    replay_ack_west_q        west
    replay_ack_east_q        east
    scan_in_stage_q          west
    g_port[0].               west
    g_port[1].               west
    g_port[2].               east
    g_port[3].               east
    g_bank[0].               west
    g_bank[2].               west
    g_bank[1].               east
    g_bank[3].               east
    u_reset/g_bank[1].       east
    u_reset/g_bank[3].       east
    u_reset/                 west
    u_tiles/                 west
    u_plist/                 west
    u_invalidate/            west
    u_miss/                  east
    u_fill/in_               east
    u_fill/g_end[0].         west
    u_fill/g_end[1].         east
    u_return/g_station[0].   west
    u_return/g_station[2].   west
    u_return/g_station[1].   east
    u_return/g_station[3].   east
    u_return/g_port[0].      west
    u_return/g_port[1].      west
    u_return/g_port[2].      east
    u_return/g_port[3].      east
}

foreach side {west east} {
    set group($side) [$block findGroup ${side}_logic]
    if {$group($side) eq "NULL"} {
        error "the floorplan has no ${side}_logic region"
    }
}

foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isFixed]} { continue }
    set name [string map {\\ ""} [$inst getName]]
    foreach {prefix end} $unit_end {
        if {[string first $prefix $name] == 0} {
            set cell_end([$inst getName]) $end
            break
        }
    }
}

# Gates outside the units go to the end of what they drive, and failing
# that to the end of what drives them, so that a crossbar gate sits with
# its output register and a decoder with its input register.
proc terminal_end {inst} {
    global cell_end
    if {[$inst isBlock]} {
        if {[regexp {^u_bank([0-3])$} [$inst getName] -> bank]} {
            return [expr {$bank % 2 == 0 ? "west" : "east"}]
        }
        return ""
    }
    if {[info exists cell_end([$inst getName])]} {
        return $cell_end([$inst getName])
    }
    return ""
}

proc port_end {bterm} {
    global die_width dbu
    set box [$bterm getBBox]
    return [expr {[$box xMin] < $die_width * $dbu / 2 ? "west" : "east"}]
}

proc neighbour_ends {inst direction} {
    set ends {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        if {$direction eq "sinks" && ![$iterm isOutputSignal]} { continue }
        if {$direction eq "drivers" && ![$iterm isInputSignal]} { continue }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} { continue }
            if {$direction eq "sinks" && ![$other isInputSignal]} { continue }
            if {$direction eq "drivers" && ![$other isOutputSignal]} { continue }
            set end [terminal_end [$other getInst]]
            if {$end ne ""} { dict set ends $end 1 }
        }
        foreach bterm [$net getBTerms] {
            dict set ends [port_end $bterm] 1
        }
    }
    return [dict keys $ends]
}

set free {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isFixed]} { continue }
    if {![info exists cell_end([$inst getName])]} { lappend free $inst }
}
set unit_cells [expr {[array size cell_end]}]
foreach direction {sinks drivers} {
    set changed 1
    while {$changed} {
        set changed 0
        set left {}
        foreach inst $free {
            set ends [neighbour_ends $inst $direction]
            if {[llength $ends] == 1} {
                set cell_end([$inst getName]) [lindex $ends 0]
                set changed 1
            } else {
                lappend left $inst
            }
        }
        set free $left
    }
}

# Anything still undecided is tied to both ends alike and stays west
foreach inst $free {
    set cell_end([$inst getName]) west
}

foreach side {west east} {
    set members($side) 0
}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isFixed]} { continue }
    set side $cell_end([$inst getName])
    $group($side) addInst $inst
    incr members($side)
}
puts "regions: $unit_cells cells by unit, [expr {$members(west) + $members(east) - $unit_cells - [llength $free]}] by connection, [llength $free] undecided"
puts "regions: $members(west) cells west, $members(east) cells east"

