# ---------------------------------------------------------------------------
# scan_stitch.tcl : chains by location after global placement
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# A caller may name the chains (scan_chains, bit numbers of scan_in and
# scan_out) and the flops they take (scan_flops). By default every scan_in
# bit of the level gets a chain and every scan flop is stitched.
if {![info exists scan_chains]} {
    set scan_chains {}
    while {[$block findBTerm "scan_in\[[llength $scan_chains]\]"] ne "NULL"} {
        lappend scan_chains [llength $scan_chains]
    }
}
if {[llength $scan_chains] == 0} {
    error "no scan_in ports"
}
foreach chain $scan_chains {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[$block findBTerm $port] eq "NULL"} {
            error "chain $chain has no port $port"
        }
    }
}
set chains [llength $scan_chains]
if {![info exists scan_flops]} {
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} { lappend scan_flops $inst }
    }
}

# ---------------------------------------------------------------------------
# Order along a serpentine
# ---------------------------------------------------------------------------

# Flops are walked in horizontal bands, alternating direction, and the walk
# is cut into equal chains, so that every chain covers one compact region.
# Macros that stand over most of the core's height split it into columns,
# which are walked one after the other from west to east, because a band
# that ran on across such a macro would have to detour below or above it.
# Inside a column the flops of each clock net (each clock gate's output,
# and the free clock) are walked together, since a shift path between two
# gated branches sees their skew and needed hold buffers at every hop.
# Each walk runs the other way up from the one before it.
set band [expr {round(4.32 * $dbu)}]
set core [$block getCoreArea]
set column_edges {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box getDY] > 0.5 * [$core dy]} {
        lappend column_edges [$box xMax]
    }
}
set column_edges [lsort -integer $column_edges]

set walks [dict create]
foreach inst $scan_flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column 0
    foreach edge $column_edges {
        if {$x > $edge} { incr column }
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    dict lappend walks [list $column $clock] [list [expr {$y / $band}] $x $inst]
}

set keyed {}
set walk_index 0
foreach walk [lsort -integer -index 0 [lsort -index 1 [dict keys $walks]]] {
    set up [expr {$walk_index % 2 == 0}]
    set members {}
    foreach entry [dict get $walks $walk] {
        lassign $entry row x inst
        lappend members [list [expr {$up ? $row : -$row}] [expr {$row % 2 == 0 ? $x : -$x}] $inst]
    }
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -index 0 $members]
    lappend keyed {*}$members
    incr walk_index
}
set total [llength $keyed]
if {$total < $chains} {
    error "$total scan flops for $chains chains"
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc distance {inst box} {
    set inst_box [$inst getBBox]
    return [expr {abs([$inst_box xMin] - [$box xMin]) + abs([$inst_box yMin] - [$box yMin])}]
}

# A flop is on the free clock when its clock pin hangs on the clock port's
# net itself, ahead of any clock gate (the tree is not built yet).
proc free_clock {block inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    return 0
}

# Moves the chain's free-clock flop nearest the pin box to the front or the
# back of the member list, and returns the new list
proc move_nearest_free {block members box place} {
    set best ""
    set best_distance 0
    set last_index [expr {[llength $members] - 1}]
    foreach inst $members index [lsearch -all $members *] {
        # The other end's flop stays where it is
        if {($place eq "front" && $index == $last_index) || ($place eq "back" && $index == 0)} { continue }
        if {![free_clock $block $inst]} { continue }
        set d [distance $inst $box]
        if {$best eq "" || $d < $best_distance} {
            set best $index
            set best_distance $d
        }
    }
    if {$best eq ""} { return $members }
    set inst [lindex $members $best]
    set members [lreplace $members $best $best]
    if {$place eq "front"} {
        return [linsert $members 0 $inst]
    }
    return [linsert $members end $inst]
}

set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
set lengths {}
set free_ends 0
foreach chain $scan_chains index [lsearch -all $scan_chains *] {
    set first [expr {$index * $total / $chains}]
    set last  [expr {($index + 1) * $total / $chains - 1}]

    # Each chain ends at whichever of its two ends lies nearer its scan_out
    # pin, which keeps the path to the port short.
    set members [lmap entry [lrange $keyed $first $last] {lindex $entry 2}]
    set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    if {[distance [lindex $members 0] $pin] < [distance [lindex $members end] $pin]} {
        set members [lreverse $members]
    }

    # The chain's first and last flops are port registers of scan_in and
    # scan_out, which sign-off's port skew measures against the mean
    # arrival. A flop behind a clock gate arrives late: the bank's chain 3
    # began on one of fill line 1's gated flops, 62.7 ps after the mean
    # against the 46.9 ps limit (run 025). Each end therefore takes the
    # chain's free-clock flop nearest its pin, where the chain has one.
    set in_pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    if {![free_clock $block [lindex $members 0]]} {
        set members [move_nearest_free $block $members $in_pin front]
    }
    if {![free_clock $block [lindex $members end]]} {
        set members [move_nearest_free $block $members $pin back]
    }
    foreach end {0 end} name {first last} {
        if {![free_clock $block [lindex $members $end]]} {
            puts "scan_stitch: warning: chain $chain has no free-clock flop for its $name place"
        } else {
            incr free_ends
        }
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [output_net $block $inst QN]
    }

    # The RTL ties scan_out off. The port is moved to a new net driven by a
    # buffer beside the last flop, which keeps the port load off the
    # functional net, and the old driver goes if it now drives nothing.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$bterm getNet]
    $bterm disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
    }
    set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $bterm connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set box [[lindex $members end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    lappend lengths [expr {$last - $first + 1}]
}

global_connect
puts "scan_stitch: chains $scan_chains of [join $lengths {, }] flops"
puts "scan_stitch: $free_ends of [expr {2 * $chains}] chain ends on free-clock flops"
