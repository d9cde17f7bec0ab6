# ---------------------------------------------------------------------------
# floorplan_helpers.tcl : macro and port queries shared by the levels
# ---------------------------------------------------------------------------

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc on_grid {value step} {
    return [format %.3f [expr {floor($value / $step + 1e-6) * $step}]]
}

proc microns {dbu_value} {
    return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Left and right edge of the macros of one master, in microns
proc macro_span {master} {
    set left  1e9
    set right -1e9
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} { continue }
        set box [$inst getBBox]
        set left  [expr {min($left,  [microns [$box xMin]])}]
        set right [expr {max($right, [microns [$box xMax]])}]
    }
    return [list $left $right]
}

# Signal ports whose name, without the bit index, matches the pattern
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
        if {[regexp "^($pattern)(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# Bits of a packed per-bank bus, width bits per bank
proc bus_bits {name width banks} {
    set found {}
    foreach bank $banks {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend found "$name\[[expr {$bank * $width + $bit}]\]"
        }
    }
    return $found
}

# Clock pin on an M5 track at the middle of an edge
proc place_clock_pin {edge} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set x [expr {floor(([microns [$die xMax]] / 2.0 - 0.012) / 0.048) * 0.048 + 0.012}]
    # place_pin centres the shape on the location, so the centre is kept
    # half a pin length inside the edge.
    set y [expr {$edge eq "top" ? [microns [$die yMax]] - 0.144 : 0.144}]
    place_pin -pin_name clk -layer M5 -location [list [format %.3f $x] $y] -pin_size {0.024 0.288}
}

# Pins on M4 and M5 within the edge spans that the level's pins.tcl sets.
# The spans and bus groups are kept in the database, so the global stage
# calls this again without declaring them.
proc place_level_pins {} {
    place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
        -corner_avoidance 2.0
}
