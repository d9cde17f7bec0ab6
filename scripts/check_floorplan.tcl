# ---------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets of a placed partition
# ---------------------------------------------------------------------------

read_db $::env(CHECK_DB)
source $::env(TCU_ROOT)/flow/scripts/sizes.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set level  [string map {tcu_ ""} [$block getName]]
set errors 0

proc fail {message} {
    global errors
    puts "FAIL  $message"
    incr errors
}

proc pass {message} {
    puts "ok    $message"
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ---------------------------------------------------------------------------
# Expectations by level
# ---------------------------------------------------------------------------

set expected(bank,chains)      4
set expected(prefetch,chains)  2
set expected(max_chain)        1000
set expected(min_halo)         1.0
set expected(top_layer)        M5
set expected(pin_layers)       {M4 M5}

# Utilization is planned at 56% of the final cells, which are the
# synthesized cells plus 33.5% for scan, clock tree and repair. A placed
# partition has scan and repair but no clock tree yet, so it may sit up to
# 6 points below the target and 2 above.
set expected(utilization)    0.56
set expected(growth)         1.335
set expected(plan_tolerance) 0.01
set expected(util_low)       [expr {$expected(utilization) - 0.06}]
set expected(util_high)      [expr {$expected(utilization) + 0.02}]

# Pin edges: pattern, edge
set expected(bank,pins) {
    {.*                      bottom}
}
set expected(prefetch,pins) {
    {pl_.*                          top}
    {pf_(issue|done|retry)\[[01]\]  bottom}
    {pf_(issue|done|retry)\[[23]\]  top}
    {.*                             bottom|top}
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set width  [format %.3f [um [$die dx]]]
set height [format %.3f [um [$die dy]]]
if {$width != $size(${level}_width) || $height != $size(${level}_height)} {
    fail "outline $width x $height differs from the plan $size(${level}_width) x $size(${level}_height)"
} else {
    pass "outline $width x $height um as planned"
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set planned [expr {($size(${level}_cells) * $expected(growth) + $size(${level}_macros)) / $core_area}]
if {$size(utilization) != $expected(utilization) || $size(growth) != $expected(growth)} {
    fail "sizes use $size(utilization) utilization and $size(growth) growth"
} elseif {abs($planned - $expected(utilization)) > $expected(plan_tolerance)} {
    fail [format "planned utilization %.3f, target %.2f" $planned $expected(utilization)]
} else {
    pass [format "planned utilization %.3f of the final cells" $planned]
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { continue }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$cell_area / $core_area}]
if {$placed < $expected(util_low) || $placed > $expected(util_high)} {
    fail [format "placed utilization %.3f outside %.2f to %.2f" $placed \
        $expected(util_low) $expected(util_high)]
} else {
    pass [format "placed utilization %.3f" $placed]
}

# ---------------------------------------------------------------------------
# Macros and keep-outs
# ---------------------------------------------------------------------------

set macros 0
set before $errors
foreach inst [$block getInsts] {
    if {![$inst isBlock]} { continue }
    incr macros
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name turned to [$inst getOrient]"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $expected(min_halo) || [um [$halo xMax]] < $expected(min_halo)} {
        fail "macro $name has no side keep-out of $expected(min_halo) um"
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < [$box yMax] && [$rbox yMax] > [$box yMin]} {
            fail "row [$row getName] enters the keep-out of $name"
            break
        }
    }

    # A top or bottom halo is held by cut rows or by a placement blockage
    foreach {y0 y1} [list [expr {[$box yMin] - [$halo yMin]}] [$box yMin] [$box yMax] [expr {[$box yMax] + [$halo yMax]}]] {
        if {$y1 - $y0 < [expr {round($expected(min_halo) * $dbu)}]} { continue }
        set held 1
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
                set held 0
            }
        }
        foreach blockage [$block getBlockages] {
            set bbox [$blockage getBBox]
            if {[$bbox xMin] <= $x0 && [$bbox xMax] >= $x1 && [$bbox yMin] <= $y0 && [$bbox yMax] >= $y1} {
                set held 1
            }
        }
        if {!$held} {
            fail "halo band of $name at y [um $y0] is open to placement"
        }
    }
}

if {$macros == 0} {
    fail "no macros"
} elseif {$errors == $before} {
    pass "$macros macros checked for orientation and keep-out"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    incr pins
    set edge none
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $expected(pin_layers)} {
                fail "pin $name on $layer"
            }
            if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
                || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
                fail "pin $name reaches outside the die"
                incr misplaced
            }
            if {[$box yMin] <= [$die yMin]} { set edge bottom }
            if {[$box yMax] >= [$die yMax]} { set edge top }
            if {[$box xMin] <= [$die xMin]} { set edge left }
            if {[$box xMax] >= [$die xMax]} { set edge right }
        }
    }
    foreach rule $expected($level,pins) {
        lassign $rule pattern edges
        if {[regexp "^($pattern)\$" $name]} {
            if {![regexp "^($edges)\$" $edge]} {
                fail "pin $name on the $edge edge, planned $edges"
                incr misplaced
            }
            break
        }
    }
}

set clock [[$block findBTerm clk] getBBox]
set clock_x [um [expr {([$clock xMin] + [$clock xMax]) / 2}]]
if {abs($clock_x - [um [$die xMax]] / 2.0) > 1.0 || [$clock yMin] > [$die yMin]} {
    fail [format "clock pin at x %.3f, planned at the middle of the south edge" $clock_x]
}
if {$misplaced == 0} {
    pass "$pins pins on their planned edges and layers, clock in the middle"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Each chain is traced from its scan_in port through SI and QN to its
# scan_out port. Buffers and hold delay cells that port buffering or repair
# put into the chain are followed.
proc buffered_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue] > 0 && [llength $found] < 64} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} { continue }
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { continue }
            set out [[[$iterm getInst] findITerm Y] getNet]
            if {$out ne "NULL" && $out ni $found} {
                lappend found $out
                lappend queue $out
            }
        }
    }
    return $found
}

proc next_scan_flop {net} {
    foreach candidate [buffered_nets $net] {
        foreach iterm [$candidate getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
        }
    }
    return ""
}

proc reaches_port {net name} {
    foreach candidate [buffered_nets $net] {
        foreach bterm [$candidate getBTerms] {
            if {[$bterm getName] eq $name} { return 1 }
        }
    }
    return 0
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
if {$chains != $expected($level,chains)} {
    fail "$chains scan chains, planned $expected($level,chains)"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} { incr scan_flops }
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        fail "flop [$inst getName] has no scan input"
    }
}

set stitched 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {$length <= $scan_flops} {
        set flop [next_scan_flop $net]
        if {$flop eq ""} { break }
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} { break }
    }
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$length > $expected(max_chain)} {
        fail "chain $chain holds $length flops, more than $expected(max_chain)"
    }
    lappend lengths $length
    incr stitched $length
}
if {$stitched != $scan_flops} {
    fail "chains hold $stitched of $scan_flops scan flops"
} else {
    pass "$chains chains of [join $lengths {, }] flops cover every scan flop"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set before $errors
if {$::env(MAX_ROUTING_LAYER) ne $expected(top_layer)} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the partitions route up to $expected(top_layer)"
}
set top_level [[[ord::get_db_tech] findLayer $expected(top_layer)] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getTopLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                fail "supply shape of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
if {$errors == $before} {
    pass "routing and supplies up to $expected(top_layer)"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$errors > 0} {
    puts "check_floorplan: $level FAILED with $errors errors"
    exit 1
}
puts "check_floorplan: $level passed"
