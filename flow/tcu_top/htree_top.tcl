# ---------------------------------------------------------------------------
# htree_top.tcl : clock H-tree from gpu_clk to the taps
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_port [$block findBTerm gpu_clk]
set clock_net [$clock_port getNet]
lassign [box_centre [$clock_port getBBox]] pin_x trunk_y

# Logic ends from their rows, less a margin for legalization
set margin [expr {round(2.0 * $dbu)}]
foreach side {west east} {
    set bounds {}
    foreach row [$block getRows] {
        if {![string match *_$side [$row getName]]} { continue }
        set box [$row getBBox]
        if {$bounds eq ""} {
            set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $bounds left bottom right top
        set bounds [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
            [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
    if {$bounds eq ""} {
        error "the floorplan has no rows at the $side end"
    }
    lassign $bounds left bottom right top
    set end_box($side) [list [expr {$left + $margin}] [expr {$bottom + $margin}] \
        [expr {$right - $margin}] [expr {$top - $margin}]]
}

proc into_box {side x y} {
    global end_box
    lassign $end_box($side) left bottom right top
    return [list [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]]
}

# Partition clock pins. The banks go to the node of their own column, the
# prefetch partition to the west node.
set partitions {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} { continue }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] ne $clock_net} {
        error "partition [$inst getName] is not clocked by gpu_clk"
    }
    lassign [box_centre [$iterm getBBox]] x y
    if {[[$inst getMaster] getName] eq "tcu_bank"} {
        set side [expr {$x < $middle ? "west" : "east"}]
    } else {
        set side west
    }
    lappend partitions [list [$inst getName] $iterm $x $y $side]
}
if {[llength $partitions] != 5} {
    error "expected five partition clock pins, found [llength $partitions]"
}

# Each node sits at its bank column's centre, 10.8 um above the
# trunk, so that the trunk passes no node on its way to the die centre
# (the trunk's guides in route_top.tcl rely on it). Above rather than below,
# because the prefetch pin on the strip's south edge then leaves every tap
# the same split of wire before and after its tap buffer.
set arm_offset [expr {round(10.8 * $dbu)}]
set arm_y [expr {$trunk_y + $arm_offset}]
foreach side {west east} {
    set sum 0
    set count 0
    foreach partition $partitions {
        lassign $partition name iterm x y partition_side
        if {$partition_side eq $side && [string match u_bank* $name]} {
            incr sum $x
            incr count
        }
    }
    set node($side) [into_box $side [expr {$sum / $count}] $arm_y]
}

puts "htree: pin at [microns $pin_x] [microns $trunk_y], die centre [microns $middle]"
foreach side {west east} {
    puts "htree: $side node at [microns [lindex $node($side) 0]] [microns [lindex $node($side) 1]]"
}

# ---------------------------------------------------------------------------
# Tap positions
# ---------------------------------------------------------------------------

# Every partition is fed by a node buffer, a wire of length a, a tap buffer
# and a wire of length b. The prefetch pin lies beyond the west end, so its
# tap stands at the end's edge nearest the pin and sets a + b for all five.
# Each bank's tap moves sideways from its column until its own a + b is the
# same, and along the column until b is as close as it can come.
proc manhattan {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

foreach partition $partitions {
    lassign $partition name iterm x y side
    if {![string match u_bank* $name]} {
        set tap($name) [into_box $side $x $y]
        set length [expr {[manhattan $node($side) $tap($name)] + [manhattan $tap($name) [list $x $y]]}]
        set stub [manhattan $tap($name) [list $x $y]]
    }
}
foreach partition $partitions {
    lassign $partition name iterm x y side
    if {![string match u_bank* $name]} { continue }
    lassign $node($side) node_x node_y
    set direct [manhattan $node($side) [list $x $y]]
    set aside [expr {max(0, ($length - $direct) / 2)}]
    set outward [expr {$node_x < $middle ? -1 : 1}]
    set tap_x [expr {$node_x + $outward * $aside}]

    # b = aside + |tap_y - y|, with tap_y between the node and the pin
    set along [expr {min(max($stub - $aside, 0), abs($node_y - $y))}]
    set tap_y [expr {$y + ($node_y > $y ? $along : -$along)}]
    set tap($name) [into_box $side $tap_x $tap_y]
}

# ---------------------------------------------------------------------------
# Sinks off gpu_clk
# ---------------------------------------------------------------------------

# The top's own sinks (flops and clock gates) are sorted by end. The port
# keeps only the root buffer.
foreach side {west east} {
    set gates($side) {}
    set flops($side) {}
}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[$inst isBlock]} { continue }
    lassign [$iterm getAvgXY] found x y
    set side [expr {$x < $middle ? "west" : "east"}]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates($side) $iterm
    } else {
        lappend flops($side) $iterm
    }
}

# ---------------------------------------------------------------------------
# Buffers and nets
# ---------------------------------------------------------------------------

set root_master   [$db findMaster BUFx16f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set htree_insts {}
set htree_nets {}

proc new_clock_net {name} {
    global block htree_nets
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    lappend htree_nets $net
    return $net
}

proc new_clock_buffer {name master location input output} {
    global block htree_insts
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lassign $location x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend htree_insts $inst
    return $inst
}

# Root beside the pin, on the trunk's line
set trunk_net [new_clock_net clk_trunk]
new_clock_buffer clk_root $root_master [into_box west $pin_x $trunk_y] $clock_net $trunk_net

# A buffer never takes the name of the net it drives. With shared names the
# SPEF's nodes of 8 H-tree nets read as buffer pins, and the netlist
# declared each name twice (run 020).

# One node buffer and one tap buffer for each partition. The node buffers of
# one node stand side by side, so that the trunk reaches them together.
set spread [expr {round(1.2 * $dbu)}]
set index(west) 0
set index(east) 0
foreach partition $partitions {
    lassign $partition name iterm x y side
    lassign $node($side) node_x node_y
    set place [list [expr {$node_x + $index($side) * $spread}] $node_y]
    incr index($side)
    set stub_net [new_clock_net clk_stub_$name]
    set tap_net [new_clock_net clk_tap_$name]
    new_clock_buffer clk_node_$name $branch_master $place $trunk_net $stub_net
    new_clock_buffer clk_tap_buffer_$name $branch_master $tap($name) $stub_net $tap_net
    $iterm connect $tap_net
    puts [format "htree: %-10s tap at %8s %8s, node to tap %7.2f um, tap to pin %7.2f um" $name \
        [microns [lindex $tap($name) 0]] [microns [lindex $tap($name) 1]] \
        [microns [manhattan $place $tap($name)]] [microns [manhattan $tap($name) [list $x $y]]]]
}

# The top's registers at each end hang on a node buffer of their own. The
# flops that no gate drives get a buffer in place of a gate, so that every
# flop of the top sits one gate or buffer below its end's root.
foreach side {west east} {
    lassign $node($side) node_x node_y
    set place [list [expr {$node_x + $index($side) * $spread}] $node_y]
    set root_net [new_clock_net clk_top_$side]
    new_clock_buffer clk_node_top_$side $branch_master $place $trunk_net $root_net
    foreach iterm $gates($side) {
        $iterm connect $root_net
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $flops($side) {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $flops($side)]
    set direct_net [new_clock_net clk_direct_$side]
    new_clock_buffer clk_direct_buffer_$side $branch_master \
        [into_box $side [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $root_net $direct_net
    foreach iterm $flops($side) {
        $iterm connect $direct_net
    }
    puts "htree: $side end, [llength $gates($side)] clock gates and $count ungated flops"
}

global_connect
