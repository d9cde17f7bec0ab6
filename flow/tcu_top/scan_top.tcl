# ---------------------------------------------------------------------------
# scan_top.tcl : the top's own four chains and the scan input stage
# ---------------------------------------------------------------------------

# Chains 0 to 17 belong to the partitions and pass through their own scan
# ports. The top's own flops sit in two ends 300 um apart and are walked
# along a serpentine, west end first, then cut into four chains of equal
# length. The west end holds more than two chains' worth (2,001 flops in
# run 026, against 1,000 a chain), so the third chain starts at the west
# end's last rows and crosses the strip once.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set top_chains {18 19 20 21}

# ---------------------------------------------------------------------------
# Flops of each end along a serpentine
# ---------------------------------------------------------------------------

# The RTL's scan input stage (scan_in_stage_q) belongs to the partition
# chains and is left out here.
set band [expr {round(4.32 * $dbu)}]
set middle [expr {[[$block getDieArea] xMax] / 2}]
foreach side {west east} {
    set keyed($side) {}
}
set stage_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} { continue }
    if {[regexp {^scan_in_stage_q\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> chain]} {
        lappend stage_flops $chain $inst
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set side [expr {$x < $middle ? "west" : "east"}]
    lappend keyed($side) [list $row [expr {$row % 2 == 0 ? $x : -$x}] $inst]
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

# A chain whose last flop stands in the east end ends on one more scan flop
# beside its west pin, with D and SI both on the chain, as the partition
# chains do below: the last chain's output crossed 300 um from the east end
# and missed the output budget by 22.2 ps at SS (run 027).
proc stitch_chain {chain flops retime} {
    global block db dbu
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set previous [$bterm getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
        $bterm connect $previous
    }

    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_QN"]
            $qn connect $previous
        }
    }

    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$retime} {
        set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] "scan_retime_$chain"]
        foreach pin {D SI} {
            [$flop findITerm $pin] connect $previous
        }
        set west_group [$block findGroup west_logic]
        set west_box [lindex [[$west_group getRegion] getBoundaries] 0]
        set pin_box [$bterm getBBox]
        set y [expr {min(max([$pin_box yMin], [$west_box yMin]), [$west_box yMax] - [[$flop getMaster] getHeight])}]
        $flop setLocation [expr {[$west_box xMin] + round(2.0 * $dbu)}] $y
        $flop setPlacementStatus PLACED
        $west_group addInst $flop
        set previous [odb::dbNet_create $block "scan_retime_${chain}_QN"]
        [$flop findITerm QN] connect $previous
        lappend flops $flop
    }

    # The RTL ties scan_out low. The port moves to a buffer beside the last
    # flop, which keeps the port load off the flop's functional net.
    set tie_net [$bterm getNet]
    $bterm disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie_net
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $bterm connect $out_net
    set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set box [[lindex $flops end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [[lindex $flops end] getGroup] addInst $buffer
    return [llength $flops]
}

set walk {}
foreach side {west east} {
    set side_walk [lsort -integer -index 1 $keyed($side)]
    foreach entry [lsort -integer -index 0 $side_walk] {
        lappend walk [list $side [lindex $entry 2]]
    }
}
set total [llength $walk]
set count [llength $top_chains]
set lengths {}
set retimed_own {}
set index 0
foreach chain $top_chains {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set flops {}
    set sides {}
    foreach entry [lrange $walk $first $last] {
        lassign $entry side inst
        lappend flops $inst
        if {$side ni $sides} { lappend sides $side }
    }
    set label [expr {[llength $sides] == 1 ? [lindex $sides 0] : "both"}]
    set retime [expr {[lindex $sides end] eq "east"}]
    lappend lengths "$chain $label [stitch_chain $chain $flops $retime]"
    if {$retime} { lappend retimed_own $chain }
    incr index
}

# ---------------------------------------------------------------------------
# Retiming flops on the partitions' chains
# ---------------------------------------------------------------------------

# A partition's scan output crosses up to the die's width to its west pin,
# and missed the output budget by up to 180.5 ps at SS (run 019). Each
# partition chain therefore ends on one scan flop of the top beside its
# pin, with D and SI both on the chain, so that it shifts in either mode.
proc pin_net {name} {
    global block
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} { error "port $name has no net" }
    return $net
}
set clock_net [pin_net gpu_clk]
set enable_net [pin_net scan_en]
set retime_master [$db findMaster SDFHx1_ASAP7_75t_L]
set west_group [$block findGroup west_logic]
set west_box [lindex [[$west_group getRegion] getBoundaries] 0]
set west_left   [$west_box xMin]
set west_bottom [$west_box yMin]
set west_top    [$west_box yMax]
foreach chain $retimed_own {
    set flop [$block findInst "scan_retime_$chain"]
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm CLK] connect $clock_net
}
set retimed {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set chain_net [$bterm getNet]
    set from_partition 0
    if {$chain_net ne "NULL"} {
        foreach iterm [$chain_net getITerms] {
            if {[[$iterm getInst] isBlock]} { set from_partition 1 }
        }
    }
    if {!$from_partition} { continue }
    $bterm disconnect
    set out_net [odb::dbNet_create $block "scan_out_retime_$chain"]
    $bterm connect $out_net
    set flop [odb::dbInst_create $block $retime_master "scan_retime_$chain"]
    foreach {pin net} [list D $chain_net SI $chain_net SE $enable_net CLK $clock_net QN $out_net] {
        [$flop findITerm $pin] connect $net
    }
    set pin_box [$bterm getBBox]
    set y [expr {min(max([$pin_box yMin], $west_bottom), $west_top - [$retime_master getHeight])}]
    $flop setLocation [expr {$west_left + round(2.0 * $dbu)}] $y
    $flop setPlacementStatus PLACED
    $west_group addInst $flop
    lappend retimed $chain
}

# A partition chain's scan input crosses up to the die's width from its
# west pin, after an input budget of 515 ps: the east bank's inputs missed
# setup by up to 113.0 ps at global route before repair in a trial on
# views with wire delay (run 025). The RTL therefore registers each one
# (scan_in_stage_q), and that flop stands beside its pin. It shifts the
# port's bit in either mode, so its SI joins its D.
proc from_port {net port_net} {
    if {$net eq $port_net} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [expr {[[[$iterm getInst] findITerm A] getNet] eq $port_net}]
        }
    }
    return 0
}
set retimed_in {}
foreach {chain flop} $stage_flops {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set d_net [[$flop findITerm D] getNet]
    if {$bterm eq "NULL" || $d_net eq "NULL" || ![from_port $d_net [$bterm getNet]]} {
        error "[$flop getName] does not take scan_in\[$chain\] at its D"
    }
    if {[$flop getGroup] ne $west_group} {
        error "[$flop getName] is not in the west end"
    }
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $d_net
    set pin_box [$bterm getBBox]
    set y [expr {min(max([$pin_box yMin], $west_bottom), $west_top - [[$flop getMaster] getHeight])}]
    $flop setLocation [expr {$west_left + round(2.0 * $dbu)}] $y
    $flop setPlacementStatus PLACED
    lappend retimed_in $chain
}
set retimed_in [lsort -integer $retimed_in]
if {[llength $retimed_in] != 18} {
    error "scan input stage: [llength $retimed_in] flops found, 18 expected"
}

# A net that has a port's name but is not the port's net is written to
# the netlist as that port, which then has two drivers. The partition
# chains' scan outputs keep such nets once their retiming flops take the
# ports (sign-off's structure check, 18 nets, run 026), so they are renamed
# here, and a check of a database from before the routed ECO reads the
# chains as written (run 027).
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        set new_name "[string map {[ _ ] {}} [$bterm getName]]_inner"
        if {[$block findNet $new_name] ne "NULL"} {
            error "scan_top: cannot rename [$net getName], $new_name exists"
        }
        $net rename $new_name
        incr renamed
    }
}
puts "scan_top: $renamed nets with a port's name renamed"

global_connect
puts "scan_top: chains [join $lengths {, }] flops"
puts "scan_top: retiming flops on chains $retimed"
puts "scan_top: input retiming flops on chains $retimed_in"
puts "scan_top: output retiming flops on the top's own chains $retimed_own"
