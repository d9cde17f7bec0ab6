# ---------------------------------------------------------------------------
# report_top.tcl : grant round trip and logic-end fill
# ---------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/5_place_top.rpt
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# Ports 0 and 1 and banks 0 and 2 are served at the west end
proc end_of_port {port} { expr {$port < 2 ? "west" : "east"} }
proc end_of_bank {bank} { expr {$bank % 2 == 0 ? "west" : "east"} }

# ---------------------------------------------------------------------------
# Grant round trip
# ---------------------------------------------------------------------------

# A candidate leaves a port's registers, the bank's arbiter weighs it
# against the other ports, and the grant loads the station and skid buffer
# of the port in the same cycle. A port at the other end of the strip takes
# its grant from the arbiter's copy at its own end. Paths are grouped by the
# port that is loaded and the bank whose decision they pass. Name patterns
# use ? for the brackets of the generate blocks.
proc grant_paths {parasitics} {
    set worst_far ""
    set rows {}
    foreach port {0 1 2 3} {
        set start [get_cells "g_port*"]
        set finish [get_cells "g_port?${port}?.*"]
        foreach bank {0 1 2 3} {
            set far [expr {[end_of_port $port] ne [end_of_bank $bank]}]
            set decision [expr {$far ? "u_grant_copy" : "u_arbiter"}]
            set arbiter [get_cells "g_bank?${bank}?.${decision}/*"]
            set paths [find_timing_paths -path_delay max -from $start -through $arbiter -to $finish]
            if {[llength $paths] == 0} {
                lappend rows [list $port $bank - none]
                continue
            }
            set slack [expr {[get_property [lindex $paths 0] slack]}]
            lappend rows [list $port $bank [expr {$far ? "far" : "near"}] [format %.1f $slack]]
            if {$far && ($worst_far eq "" || $slack < [lindex $worst_far 2])} {
                set worst_far [list $port $bank $slack]
            }
        }
    }

    puts "Grant round trip at SS, $parasitics parasitics: worst setup slack (ps)"
    puts [format "%-6s %-6s %-6s %s" port bank ends slack]
    foreach row $rows {
        puts [format "%-6s %-6s %-6s %s" {*}$row]
    }
    if {$worst_far ne ""} {
        lassign $worst_far port bank
        puts ""
        puts "Worst far grant, port $port through the copy of the bank $bank arbiter"
        report_checks -path_delay max \
            -from [get_cells "g_port*"] \
            -through [get_cells "g_bank?${bank}?.u_grant_copy/*"] \
            -to [get_cells "g_port?${port}?.*"] \
            -fields {slew cap input_pins fanout} -digits 1
    }
}

# ---------------------------------------------------------------------------
# Fill of each logic end
# ---------------------------------------------------------------------------

proc end_fill {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach side {west east} {
        set left ""
        foreach row [$block getRows] {
            if {![string match *_$side [$row getName]]} { continue }
            set box [$row getBBox]
            if {$left eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
            }
            set left   [expr {min($left, [$box xMin])}]
            set bottom [expr {min($bottom, [$box yMin])}]
            set right  [expr {max($right, [$box xMax])}]
            set top    [expr {max($top, [$box yMax])}]
        }
        set cell_area 0.0
        set cells 0
        foreach inst [$block getInsts] {
            if {[$inst isBlock]} { continue }
            lassign [$inst getLocation] x y
            if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} { continue }
            set master [$inst getMaster]
            set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
            incr cells
        }
        set box_area [expr {($right - $left) * double($top - $bottom)}]
        puts [format "%-5s end %6d cells %8.1f um2 of %8.1f um2, %4.1f%%" $side $cells \
            [expr {$cell_area / $dbu / $dbu}] [expr {$box_area / $dbu / $dbu}] \
            [expr {100.0 * $cell_area / $box_area}]]
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Placement parasitics take M6 and M7 for every net (detail_top.tcl), which
# is what the strip crossings run on over the partitions.
utl::redirectFileBegin $report
puts "level      $::env(DESIGN_NAME)"
puts "partitions [join $::env(TOP_BLOCK_LIBS) {, }]"
puts ""
end_fill
puts ""
estimate_parasitics -placement
puts "Placement parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts ""
grant_paths placement
utl::redirectFileEnd
