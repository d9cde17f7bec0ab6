# ---------------------------------------------------------------------------
# bands_top.tcl : keep delay cells out of the repeater bands
# ---------------------------------------------------------------------------

# The repeater bands beside the prefetch partition are for the strip
# crossings' repeaters and the repair's wire buffers. Hold repair puts a
# delay cell at a partition pin, over the partition, and the legalizer took
# the nearest rows: 82 HB4 cells of the global-route stage filled the
# south band's last 7 um next to the east logic end, and the ECO's route
# left one short and one spacing violation among them (run 033). Most
# stood between a prefetch partition pin and a bank's prefetch-slot
# register in the east end. Every delay cell found in a band is moved to
# the mean place of its loads, kept inside the logic end nearest to them,
# before the legalization. Moved only into the nearer end's facing edge,
# the cells of a trial went back into the band, whose sites were the
# nearest free ones. Cells named in the dictionary $placed (an ECO's cells
# from before its repair) stay where they are.

# Boxes in database units of the rows whose names end in one of the
# suffixes, one box per suffix
proc row_boxes {block suffixes} {
    set boxes [dict create]
    foreach row [$block getRows] {
        if {![regexp {_([a-z]+)$} [$row getName] -> side] || $side ni $suffixes} { continue }
        set box [$row getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $boxes $side]} {
            lassign [dict get $boxes $side] left bottom right top
            set edges [list [expr {min($left, [lindex $edges 0])}] [expr {min($bottom, [lindex $edges 1])}] \
                [expr {max($right, [lindex $edges 2])}] [expr {max($top, [lindex $edges 3])}]]
        }
        dict set boxes $side $edges
    }
    foreach side $suffixes {
        if {![dict exists $boxes $side]} {
            error "the floorplan has no rows named *_$side"
        }
    }
    return $boxes
}

proc delay_cells_out_of_bands {{placed {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bands [row_boxes $block {south north}]
    set ends  [row_boxes $block {west east}]
    set margin [expr {round(1.0 * $dbu)}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match HB* [[$inst getMaster] getName]] || [$inst isFixed]} { continue }
        if {[dict exists $placed [$inst getName]]} { continue }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set in_band 0
        dict for {side edges} $bands {
            lassign $edges left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set in_band 1 }
        }
        if {!$in_band} { continue }
        # Mean place of the loads, or the cell itself without one
        set load_x 0
        set load_y 0
        set loads 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            lassign [$iterm getAvgXY] found lx ly
            if {!$found} { continue }
            set load_x [expr {$load_x + $lx}]
            set load_y [expr {$load_y + $ly}]
            incr loads
        }
        if {$loads > 0} {
            set x [expr {$load_x / $loads}]
            set y [expr {$load_y / $loads}]
        }
        set best ""
        dict for {side edges} $ends {
            lassign $edges left bottom right top
            set distance [expr {max($left - $x, $x - $right, 0)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set target_x [expr {min(max($x, $left + $margin), $right - $margin)}]
                set target_y [expr {min(max($y, $bottom + $margin), $top - $margin)}]
            }
        }
        $inst setLocation $target_x $target_y
        incr moved
    }
    puts "delay cells moved from the repeater bands into the logic ends: $moved"
    return $moved
}
