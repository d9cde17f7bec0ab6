# ---------------------------------------------------------------------------
# route_top.tcl : global route, trunk guides and repair
# ---------------------------------------------------------------------------

set flow_corners {slow fast}
set clock_tree_built 1
source $::env(TCU_FLOW_SCRIPTS)/open.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl
foreach lib $::env(TOP_BLOCK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_BLOCK_FAST_LIBS) {
    read_liberty -corner fast $lib
}
open_stage 5_3_cts.odb
source $::env(TCU_LEVEL_DIR)/clock_report_top.tcl
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layers {M6 M7}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# Signals on M2 to M7, clock nets between buffers on M6 and M7. M2 and M3
# keep the platform's reserve for detailed routing, M4 to M7 less, because
# the strip's wires reach the far end only over the partitions.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M6-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.0

# The partitions' abstracts obstruct M1 to M4, and their M5 obstruction is
# laid as routing blockages by the power grid stage. With the obstruction in
# the abstract, the router counted only 4 of 9 M6 tracks above it and did not
# converge in 30 rounds; with the blockage and no M4 to M7 reserve it
# converged in 17 (run 016).
set m5 [$tech findLayer M5]
set m5_blockages 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m5} { incr m5_blockages }
}
if {$m5_blockages == 0} {
    error "5_3_cts.odb has no M5 blockage over the partitions"
}
puts "M5 blockages over the partitions: $m5_blockages"

# The worst tenth of the nets by slack gets preference in the congestion
# rounds. The first route sent strip crossings of the grant round trip up
# to 355 um, 142 um of it on M7 over a bank, and 115 um of another on M2
# and M4 (run 019).
set critical_percent 10

pin_access
global_route -congestion_iterations 30 -critical_nets_percentage $critical_percent \
    -congestion_report_file $::env(REPORTS_DIR)/5_4_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port delays count from the register nearest the mean clock arrival,
# chosen when the constraints are read. Read before the clocks were
# propagated, they took another register, so the repair saw the input
# ports met where sign-off found hold misses of up to 36.5 ps (run 019).
read_sdc $::env(TCU_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Wide strip crossings
# ---------------------------------------------------------------------------

# A strip crossing cannot take a repeater over the partitions, so a
# crossing on a failing path gets a wide wire on M6 and M7 instead. Each
# of the two crossings of the grant round trip cost over 300 ps at SS
# (run 019). Double width broke the deck's M6.W.3 and M7.W.3, which allow
# no even multiple of the minimum width, and its spacing broke the 0.072 um
# that a wire wider than the minimum needs (run 026). Three times the
# minimum width takes two thirds off the resistance.
create_ndr -name strip_crossing \
    -width   {M1:M3 0.018 M4:M5 0.024 M6:M7 0.096 M8:Pad 0.040} \
    -spacing {M1:M3 0.018 M4:M5 0.024 M6:M7 0.072 M8:Pad 0.040}

# Gives the rule to every strip crossing on a path that misses setup by
# more than the margin, and returns how many crossings newly got it.
proc widen_failing_crossings {margin} {
    set block [ord::get_db_block]
    set wide_rule [$block findNonDefaultRule strip_crossing]
    set wide_nets [dict create]
    set unread {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 \
            -endpoint_path_count 1] {
        if {[catch {get_property $path points} points]} {
            lappend unread $points
            continue
        }
        foreach point $points {
            if {[catch {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "input"} {
                    set net [get_nets -of_objects $pin]
                    set name [get_full_name $net]
                    # Only the held launch and repeater wires: a receive
                    # buffer's fanout is left to the repair, whose undo
                    # stopped on a wide net there (ODB-0445, run 035).
                    if {[regexp {(^|/)crossing(_mid)?[0-9]*$} $name]} {
                        dict set wide_nets $name $net
                    }
                }
            } message]} {
                lappend unread $message
            }
        }
    }
    set added 0
    dict for {name net} $wide_nets {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getNonDefaultRule] eq "NULL"} {
            $db_net setNonDefaultRule $wide_rule
            incr added
        }
    }
    puts "wide strip crossings: [dict size $wide_nets] nets on paths under $margin ps, $added newly widened"
    if {[llength $unread] > 0} {
        puts "warning: [llength $unread] path points or crossings not read for widening, first: [lindex $unread 0]"
    }
    return $added
}
widen_failing_crossings 0

set report_stage 5_4_grt_before_repair
source $::env(TCU_FLOW_SCRIPTS)/timing_report.tcl
report_clock_top 5_4_grt_before_repair

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Setup repair goes without pin swaps and gate cloning, as in the clock tree
# stage, to keep loads on the held strip crossings. The wire-length limit is
# above the die width, as at placement, so that no repeater is put over a
# partition for length alone.
#
# The repair works on the first route's parasitics, and the top is then
# routed again from the start. In the router's incremental mode the
# electrical repair alone took 14 minutes (run 019), and the partitions'
# setup repair stopped there with GRT-0229 (run 018).
#
# scan_en is held at 0 by the functional case analysis, so only the clock
# tree stage's repair, on placement estimates of M6 and M7, had buffered
# it. Routed on the lower layers, a buffer there drove 103 scan-enable
# pins at 460.8 ps, and sign-off found 448 of them over the slew limit at
# SS (run 033). The case is lifted for each electrical repair here, on the
# global route's parasitics.
source $::env(TCU_LEVEL_DIR)/bands_top.tcl
proc repair_electrical {} {
    unset_case_analysis [get_ports scan_en]
    repair_design -max_wire_length 500
    set_case_analysis 0 [get_ports scan_en]
}
# Nets with a non-default rule are held from the repair while it runs. In
# run 035 the setup repair of the first round stopped the stage (ODB-0445,
# "No undo_updateField support for type dbTechNonDefaultRule") when it
# undid a move on a widened receive-side net; the rule's object has no undo
# in the repair's journal. Holding those nets cost the first repair 47 ps
# (run 035), so only the held launch and repeater wires are widened now,
# and this guard should find no net left to hold. The nets get their own
# dont-touch state back after the repair.
proc hold_wide_nets {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "nets with a non-default rule held from the repair: [llength $held]"
    return $held
}
proc release_wide_nets {held} {
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# Input ports whose hold is short get a hold buffer as their port buffer,
# in place of the buffer that buffer_ports put there: a change of master,
# with no new cell or net. In run 044 the ports into the parameter-list
# registers met hold by 4.9 ps here and missed it by 25.1 ps at FF (26.2 ps
# at SS) after the detailed route, whose extracted clock wires put the
# top's registers 65 ps later than this stage's estimate; the ECO then put
# 420 delay cells at those registers, two per port, and its route did not
# converge. On run 044's routed database, the port buffer of such a port
# made HB1xp67 to HB4xp67 gave 9 to 38 ps of hold at a setup cost of 30 to
# 150 ps at SS.
#
# A change of master drops the estimated parasitics of the cell's nets, and
# a port timed without them read 74 ps less hold than with them (a trial on
# run 044's database). So the cells go in waves: every port still short
# takes the next larger cell, the parasitics are estimated once for the
# wave, and a port whose setup slack falls under the floor, or whose hold
# gains nothing, goes back to its last cell and leaves the search, as does
# one that reaches the target.
set port_hold_target 35
set port_setup_floor 30
proc port_hold_cells {target setup_floor} {
    set block [ord::get_db_block]
    set names {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    # port name -> {instance, kept master, level of the kept master, hold}
    set active [dict create]
    set original [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} { continue }
        set net [$bterm getNet]
        if {$net eq "NULL"} { continue }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} { continue }
        set db_inst [[lindex $iterms 0] getInst]
        set master [[$db_inst getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} { continue }
        set hold [get_property [get_ports [$bterm getName]] slack_min]
        if {$hold eq "" || $hold >= $target} { continue }
        dict set active [$bterm getName] [list [$db_inst getName] $master [lsearch $names $master] $hold]
        dict set original [$bterm getName] $master
    }
    set kept [dict create]
    while {[dict size $active] > 0} {
        set trial [dict create]
        dict for {port entry} $active {
            lassign $entry inst master level hold
            if {$level + 1 >= [llength $names]} {
                dict set kept $port $master
                continue
            }
            replace_cell [sta::find_instance $inst] [lindex [get_lib_cells */[lindex $names [expr {$level + 1}]]] 0]
            dict set trial $port $entry
        }
        set active [dict create]
        if {[dict size $trial] == 0} { break }
        estimate_parasitics -global_routing
        dict for {port entry} $trial {
            lassign $entry inst master level hold
            set next [lindex $names [expr {$level + 1}]]
            set cell_hold [get_property [get_ports $port] slack_min]
            if {[get_property [get_ports $port] slack_max] < $setup_floor || $cell_hold <= $hold} {
                replace_cell [sta::find_instance $inst] [lindex [get_lib_cells */$master] 0]
                dict set kept $port $master
            } elseif {$cell_hold >= $target} {
                dict set kept $port $next
            } else {
                dict set active $port [list $inst $next [expr {$level + 1}] $cell_hold]
            }
        }
    }
    estimate_parasitics -global_routing
    set changed 0
    set short 0
    dict for {port master} $kept {
        if {$master ne [dict get $original $port]} { incr changed }
        if {[get_property [get_ports $port] slack_min] < $target} { incr short }
    }
    puts "port hold cells: [dict size $original] ports under $target ps of hold, $changed port buffers changed, $short ports left under it"
}

set setup_repair [list -setup -repair_tns $::env(TNS_END_PERCENT) -skip_pin_swap -skip_gate_cloning]
set hold_margin 5
set wide_held [hold_wide_nets]
repair_electrical
repair_timing {*}$setup_repair
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25

# scan_en is timed in shift mode alone, where its scan and test enables
# hang on the same tree. Its case is lifted for one more hold repair, which
# finds only those paths and the scan inputs, since the functional ones are
# repaired above. Their setup at this period does not apply.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 25
set_case_analysis 0 [get_ports scan_en]
set_dont_use [get_lib_cells */HB*]
release_wide_nets $wide_held
delay_cells_out_of_bands
global_connect

# Slew repeaters on wires that cross a partition are placed over it, where
# there are no rows. With the default limit of 100 rows, 30 of them found
# no site (DPL-0036, run 019), so the legalizer may move a cell up to
# 120 um, more than a bank's height, to the nearest channel.
detailed_placement -max_displacement {240 120}
check_placement -verbose

global_route -congestion_iterations 30 -critical_nets_percentage $critical_percent \
    -congestion_report_file $::env(REPORTS_DIR)/5_4_congestion_repair.rpt -verbose
estimate_parasitics -global_routing

# The repair times the nets that it changes on the first route's
# parasitics, and the new route can differ: in a trial on views with wire
# delay the bank's replay acknowledge was not among the worst endpoints
# before the repair and missed by 177.0 ps after the new route, with its
# crossing unwidened (run 025). As in the partitions, setup is repaired
# again on each new route, with a margin for the drift to detailed route,
# and the crossings of paths that still fail are widened first. The top
# gets two more rounds at most, since each route takes about ten minutes.
# The electrical repair runs in each round too, because the new route's
# detours load drivers that met their limits on the last one: a
# parameter-list driver ended at 46.3 fF against 23.0 fF on a 108 um net
# routed over 250 um (run 026).
set setup_margin 20
foreach round {1 2} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "global route: setup %.1f ps (worst corner), %d slew and capacitance violations before repair round %d" \
        $worst $electrical $round]
    if {$worst >= $setup_margin && $electrical == 0} { break }
    widen_failing_crossings $setup_margin
    set wide_held [hold_wide_nets]
    repair_electrical
    repair_timing {*}$setup_repair -setup_margin $setup_margin
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
    set_dont_use [get_lib_cells */HB*]
    release_wide_nets $wide_held
    delay_cells_out_of_bands
    global_connect
    detailed_placement -max_displacement {240 120}
    check_placement -verbose
    global_route -congestion_iterations 30 -critical_nets_percentage $critical_percent \
        -congestion_report_file $::env(REPORTS_DIR)/5_4_congestion_repair_$round.rpt -verbose
    estimate_parasitics -global_routing
}

# The port buffers change after the last route and its repair, and the
# changed cells are legalized. No repair of the resizer follows them: one
# run after a change of master stopped on EST-0104 ("inconsistent
# parasitics state"), after the next route too (run 045's first trials).
port_hold_cells $port_hold_target $port_setup_floor
detailed_placement -max_displacement {240 120}
check_placement -verbose

# ---------------------------------------------------------------------------
# Trunk guides
# ---------------------------------------------------------------------------

# The global router joins the root to the two nodes along the straight
# line, which puts the west node some 190 um of trunk ahead of the east
# node. The trunk's M6 and M7 guides are therefore drawn again along the
# H-tree: from the root east to the die centre on M6, up to the nodes' line
# on M7, and out to both nodes on M6. The router's own guides stay on M1 to
# M5, where they lead down to the buffer pins. This stage's timing still
# counts the router's straight trunk, and the next stage extracts the routed
# one.
set trunk [$block findNet clk_trunk]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set tile 0
foreach guide [$trunk getGuides] {
    set box [$guide getBox]
    set size [expr {min([$box dx], [$box dy])}]
    if {$tile == 0 || $size < $tile} { set tile $size }
}
if {$tile <= 0} {
    error "clk_trunk has no global route guides"
}

set root_pin [[$block findInst clk_root] findITerm Y]
lassign [$root_pin getAvgXY] found root_x root_y
set node_xs {}
set node_ys {}
foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend node_xs $x
        lappend node_ys $y
    }
}
set centre_x [expr {[[$block getDieArea] xMax] / 2}]
set arm_bottom [expr {[tcl::mathfunc::min {*}$node_ys] - $tile}]
set arm_top    [expr {[tcl::mathfunc::max {*}$node_ys] + $tile}]

foreach guide [$trunk getGuides] {
    if {[$guide getLayer] in [list $m6 $m7]} {
        odb::dbGuide_destroy $guide
    }
}
set trunk_box [odb::Rect]
$trunk_box init [expr {$root_x - $tile}] [expr {$root_y - $tile}] \
    [expr {$centre_x + $tile}] [expr {$root_y + $tile}]
set riser_box [odb::Rect]
$riser_box init [expr {$centre_x - $tile}] [expr {min($root_y, $arm_bottom) - $tile}] \
    [expr {$centre_x + $tile}] [expr {max($root_y, $arm_top) + $tile}]
set arm_box [odb::Rect]
$arm_box init [expr {[tcl::mathfunc::min {*}$node_xs] - $tile}] $arm_bottom \
    [expr {[tcl::mathfunc::max {*}$node_xs] + $tile}] $arm_top
odb::dbGuide_create $trunk $m6 $m7 $trunk_box 0
odb::dbGuide_create $trunk $m7 $m6 $riser_box 0
odb::dbGuide_create $trunk $m6 $m7 $arm_box 0
puts [format "trunk guides: M6 %.2f um to the centre, M7 %.2f um up, M6 arms %.2f um, tile %.3f um" \
    [expr {($centre_x - $root_x) / double($dbu)}] [expr {abs($arm_bottom - $root_y) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$node_xs] - [tcl::mathfunc::min {*}$node_xs]) / double($dbu)}] \
    [expr {$tile / double($dbu)}]]

# ---------------------------------------------------------------------------
# Tap stub guides
# ---------------------------------------------------------------------------

# Each tap buffer reaches its partition's clock pin over some 75 um. The
# router took bank 0's stub on M2 to M4 and sent the prefetch partition's
# over bank 0, so the taps' arrivals spread over 24.3 ps where the tap
# buffers' outputs agreed within 6.3 ps (run 026). Each stub is therefore
# drawn again as one M6 run at the buffer's height and one M7 run along
# the pin's column, with a stack of every layer over each of its two pins.
proc tile_box {x y tile} {
    set box [odb::Rect]
    $box init [expr {$x - $tile}] [expr {$y - $tile}] [expr {$x + $tile}] [expr {$y + $tile}]
    return $box
}
set layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
}
foreach inst [$block getInsts] {
    if {![$inst isBlock] || [string match fakeram* [[$inst getMaster] getName]]} { continue }
    set stub [$block findNet clk_tap_[$inst getName]]
    if {$stub eq "NULL"} {
        error "[$inst getName] has no tap net clk_tap_[$inst getName]"
    }
    set driver ""
    set load ""
    foreach iterm [$stub getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "[$stub getName]: pin [[$iterm getInst] getName] has no position"
        }
        if {[$iterm isOutputSignal]} { set driver [list $x $y] } else { set load [list $x $y] }
    }
    if {$driver eq "" || $load eq "" || [llength [$stub getITerms]] != 2} {
        error "[$stub getName] is not one buffer driving one partition pin"
    }
    lassign $driver driver_x driver_y
    lassign $load pin_x pin_y
    set pin_tiles [list [tile_box $driver_x $driver_y $tile] [tile_box $pin_x $pin_y $tile]]

    foreach guide [$stub getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach pin_tile $pin_tiles {
        foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
            odb::dbGuide_create $stub $lower $upper $pin_tile 0
        }
    }
    set run_box [odb::Rect]
    $run_box init [expr {min($driver_x, $pin_x) - $tile}] [expr {$driver_y - $tile}] \
        [expr {max($driver_x, $pin_x) + $tile}] [expr {$driver_y + $tile}]
    odb::dbGuide_create $stub $m6 $m7 $run_box 0
    set column_box [odb::Rect]
    $column_box init [expr {$pin_x - $tile}] [expr {min($driver_y, $pin_y) - $tile}] \
        [expr {$pin_x + $tile}] [expr {max($driver_y, $pin_y) + $tile}]
    odb::dbGuide_create $stub $m7 $m6 $column_box 0
    puts [format "tap stub guides: %s, M6 %.2f um, M7 %.2f um" [$stub getName] \
        [expr {abs($pin_x - $driver_x) / double($dbu)}] [expr {abs($pin_y - $driver_y) / double($dbu)}]]
}

check_supplies legal
check_constraints
save_stage 5_4_grt.odb

set report_stage 5_4_grt
source $::env(TCU_FLOW_SCRIPTS)/timing_report.tcl
report_clock_top 5_4_grt
