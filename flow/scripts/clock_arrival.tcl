# ---------------------------------------------------------------------------
# clock_arrival.tcl : clock arrival at a pin, by corner
# ---------------------------------------------------------------------------

# Late arrival of the rising clock edge at a pin, in ps, at one corner. The
# helper comes from the sign-off SDC library that every SDC of the project
# sources, and gives each corner apart, where get_property gives the worst.
proc clock_arrival {pin corner} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    foreach {key time} $found {
        lassign $key clock key_corner edge
        if {$key_corner eq $corner && $edge eq "rise"} {
            return [sta::time_sta_ui $time]
        }
    }
    return ""
}

# Clock pins of the registers (groups: registers, srams), without clock gates
proc clock_sinks {group} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
        set sram [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
        if {$sram == ($group eq "srams")} { lappend pins $pin }
    }
    return $pins
}
