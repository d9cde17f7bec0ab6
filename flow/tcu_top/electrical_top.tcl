# ---------------------------------------------------------------------------
# electrical_top.tcl : buffers for slew and capacitance on routed wires
# ---------------------------------------------------------------------------

# repair_design buffers a net along its estimated Steiner tree, which a
# routed database read with its extracted parasitics does not have. After
# run 033's ECO, sign-off still found 23 drivers over their capacitance
# limit in the parameter-list decoder that the ECO's repair_design had
# found and left. What repair_design leaves is mended here:
#  - a driver over its capacitance limit gets a buffer beside it, which
#    takes every load of its net;
#  - load pins over the slew limit get a buffer among them, so that the
#    long wire ends on one pin.
# Held nets (dont-touch: the strip crossings and input wires) are left and
# counted.

# Violating pins of one check, as STA pins, read from the timer's own
# violator report
proc electrical_violators {check} {
    set text ""
    tee -variable text -quiet "report_check_types -$check -violators"
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            if {[llength [get_ports -quiet $name]] == 1} { continue }
            error "$check violator $name is not one pin"
        }
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

proc pins_centre {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
}

proc buffer_electrical_violations {} {
    set cap_cell  [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
    set slew_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
    set added 0
    set held 0

    # Drivers over their capacitance limit
    foreach pin [electrical_violators max_capacitance] {
        if {[get_property $pin direction] ne "output"} { continue }
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
            incr held
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0} { continue }
        incr added
        insert_buffer -buffer_cell $cap_cell -load_pins $loads -location [pins_centre [list $pin]] \
            -buffer_name eco_cap_$added -net_name eco_cap_net_$added
    }

    # Load pins over the slew limit, by net
    set by_net [dict create]
    foreach pin [electrical_violators max_slew] {
        if {[get_property $pin direction] ne "input"} { continue }
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
            incr held
            continue
        }
        dict lappend by_net [get_full_name $net] $pin
    }
    dict for {name pins} $by_net {
        incr added
        insert_buffer -buffer_cell $slew_cell -load_pins $pins -location [pins_centre $pins] \
            -buffer_name eco_slew_$added -net_name eco_slew_net_$added
    }
    puts "eco: $added buffers for capacitance and slew on routed wires, $held violations on held nets left"
    return $added
}
