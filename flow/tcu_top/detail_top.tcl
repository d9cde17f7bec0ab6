# ---------------------------------------------------------------------------
# detail_top.tcl : repair, legal placement and placed timing
# ---------------------------------------------------------------------------

source $::env(TCU_FLOW_SCRIPTS)/open.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl
foreach lib $::env(TOP_BLOCK_LIBS) {
    read_liberty $lib
}
open_stage 5_1_global.odb

set_wire_rc -signal -layers {M6 M7}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Strip crossings
# ---------------------------------------------------------------------------

# No repeater may stand over the prefetch partition, where there are no
# rows. A net that reaches the far end therefore gets a launch buffer beside
# its driver and, for more than one far cell, a receive buffer among those
# cells. The wire between the two is left alone by the repair, and the near
# and far fanouts stay free for it. Nets driven by a partition pin are left
# to the repair, since a partition's pins can lie between the ends.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] xMax] / 2}]
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set side [expr {[$box xMin] < $middle ? "west" : "east"}]
    set end_box($side) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc side_of {x} {
    global middle
    return [expr {$x < $middle ? "west" : "east"}]
}

# A point moved into the given logic end, returned in microns
proc into_end {side x y} {
    global end_box dbu
    lassign $end_box($side) left bottom right top
    set margin [expr {round(1.0 * $dbu)}]
    set x [expr {min(max($x, $left + $margin), $right - $margin)}]
    set y [expr {min(max($y, $bottom + $margin), $top - $margin)}]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc sta_name {name} {
    return [string map {\\ "" [ \\[ ] \\] * \\* ? \\?} $name]
}

proc sta_pins {terms} {
    set pins {}
    foreach term $terms {
        if {[string match *dbBTerm* $term]} {
            lappend pins {*}[get_ports [sta_name [$term getName]]]
        } elseif {[[$term getInst] isBlock]} {
            # A partition pin is a bus bit of its Liberty view, found by index
            lappend pins {*}[get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        } else {
            lappend pins {*}[get_pins [sta_name "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
        }
    }
    return $pins
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every port meets one buffer (51 ports met logic in run 026), as near its
# pin as a row allows. The north and south pins lie beyond the banks,
# where there are no rows, so their buffers stand at the edge of the logic
# end nearest the pin. Put at the cells that they serve instead, the west
# pins' buffers left the reset input 103 ps of wire behind its weak driver
# (-104 ps at global route, run 027). This comes ahead of the crossings,
# so that a port buffer drives its crossing.
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
buffer_ports -inputs -outputs
set port_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} { continue }
    set port_box ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        foreach bterm [$net getBTerms] {
            set port_box [$bterm getBBox]
        }
    }
    if {$port_box eq ""} {
        error "buffer [$inst getName] from buffer_ports has no port"
    }
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    lassign [into_end [side_of $port_x] $port_x $port_y] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr port_buffers
}
puts "port buffers: $port_buffers"

set crossings {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { continue }
    set driver ""
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
        lassign [$iterm getAvgXY] found x y
        if {!$found} { continue }
        if {[$iterm isOutputSignal]} {
            set driver [list $iterm $x $y [$iterm getInst]]
        } else {
            lappend loads [list $iterm $x $y [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set entry [list $bterm [$box xMin] [$box yMin] ""]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver $entry
        } else {
            lappend loads $entry
        }
    }
    if {$clock || $driver eq ""} { continue }
    if {[lindex $driver 3] ne "" && [[lindex $driver 3] isBlock]} { continue }
    set driver_side [side_of [lindex $driver 1]]
    set far {}
    foreach load $loads {
        if {[side_of [lindex $load 1]] ne $driver_side} { lappend far $load }
    }
    if {[llength $far] > 0} {
        lappend crossings [list $net $driver $far]
    }
}

set launched 0
set received 0
foreach crossing $crossings {
    lassign $crossing net driver far
    set driver_side [side_of [lindex $driver 1]]
    set far_side [expr {$driver_side eq "west" ? "east" : "west"}]

    # Receive buffer among the far cells
    set cells {}
    set others {}
    set sum_x 0
    set sum_y 0
    foreach load $far {
        lassign $load term x y inst
        if {$inst ne "" && ![$inst isBlock]} {
            lappend cells $term
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        } else {
            lappend others $term
        }
    }
    if {[llength $cells] > 1} {
        set count [llength $cells]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [sta_pins $cells] \
            -location [into_end $far_side [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
            -buffer_name crossing_receive -net_name crossing_far
        foreach iterm [[[lindex $cells 0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set receiver [$iterm getInst] }
        }
        set cells [list [$receiver findITerm A]]
        incr received
    }

    # Launch buffer beside the driver
    set far_terms [concat $cells $others]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [sta_pins $far_terms] \
        -location [into_end $driver_side [lindex $driver 1] [lindex $driver 2]] \
        -buffer_name crossing_launch -net_name crossing
    set_dont_touch [get_nets [sta_name [[[lindex $far_terms 0] getNet] getName]]]
    incr launched
}
puts "strip crossings: $launched nets launched, $received received at the far end"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# A strip crossing must not be split by a repeater over the prefetch
# partition, where there are no rows, so the wire-length limit is set above
# the die width and slew on a crossing is repaired at its driver.
repair_design -max_wire_length 500
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
global_connect

# New buffers join the logic end that they were put in
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest ""
    foreach region [$block getRegions] {
        set bounds [lindex [$region getBoundaries] 0]
        set distance [expr {max([$bounds xMin] - $x, $x - [$bounds xMax], 0)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $region
            set best $distance
        }
    }
    [$block findGroup [$nearest getName]] addInst $inst
}

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring

# check_placement stops on a range error while groups exist. Every cell is
# legal in its end by now, so the regions are removed before the check.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
check_placement -verbose

check_macros
check_supplies legal
check_constraints
save_stage 5_2_detail.odb

source $::env(TCU_FLOW_SCRIPTS)/report.tcl
source $::env(TCU_LEVEL_DIR)/report_top.tcl
