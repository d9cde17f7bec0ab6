# ---------------------------------------------------------------------------
# eco_top.tcl : timing repair on the routed top
# ---------------------------------------------------------------------------

set flow_corners {slow fast}
set clock_tree_built 1
source $::env(TCU_FLOW_SCRIPTS)/open.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl
source $::env(TCU_FLOW_SCRIPTS)/eco_route.tcl
foreach lib $::env(TOP_BLOCK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_BLOCK_FAST_LIBS) {
    read_liberty -corner fast $lib
}

# The routed database and its parasitics come from the main variant
open_stage ../base/6_final.odb
source $::env(TCU_LEVEL_DIR)/clock_report_top.tcl
foreach corner $flow_corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/../base/6_final_$corner.spef
}

# The port delays count from the register nearest the mean clock arrival.
# Read before the clocks were propagated, the constraints take another
# register, and the top's input ports missed hold by up to 36.5 ps in
# sign-off where the flow saw them met (run 019).
read_sdc $::env(TCU_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M6-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.0

set report_stage 6_eco_before
source $::env(TCU_FLOW_SCRIPTS)/timing_report.tcl

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Electrical repair first. The ECO of run 027 repaired setup only, and
# sign-off found 1,461 slew pins: scan enable and fill data nets that the
# last global route and the detailed route lengthened after the last
# electrical repair, besides the strip crossings' far ends. The crossings
# themselves keep their dont-touch, so a repeater goes only on a net
# within one end; the wire-length limit is above the die width, as in the
# earlier stages. The scan enable's case analysis is lifted for it, as in
# the global route stage.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 500
source $::env(TCU_LEVEL_DIR)/electrical_top.tcl
buffer_electrical_violations
set_case_analysis 0 [get_ports scan_en]

# Setup by sizing only. A repeater on a strip crossing would stand over a
# partition, where there are no rows. Buffers are not removed either: the
# joined net has no global route in the incremental router, and the
# repair stopped on it (RSZ-0074, "found route to 1 pins, expected 3",
# run 026).
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning

# Strip crossings on paths that sizing leaves under the margin get the
# global route's wide rule and are routed again. The last global route is
# not repaired, and it left bank 0's replay acknowledge at -56.6 ps on an
# unwidened crossing (run 027).
set wide_rule [$block findNonDefaultRule strip_crossing]
if {$wide_rule eq "NULL"} {
    error "eco: the database has no strip_crossing rule"
}
# A path point on a port has no pin object (STA-2204), so such points are
# counted and passed over.
set widened [dict create]
set unread 0
foreach path [find_timing_paths -path_delay max -slack_max 5 -group_path_count 200 \
        -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        if {[catch {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "input"} {
                set net [get_nets -of_objects $pin]
                if {[regexp {(^|/)crossing(_far|_mid)?[0-9]*$} [get_full_name $net]]} {
                    set db_net [sta::sta_to_db_net $net]
                    if {[$db_net getNonDefaultRule] ne $wide_rule} { dict set widened $db_net 1 }
                }
            }
        }]} {
            incr unread
        }
    }
}
foreach net [dict keys $widened] {
    $net setNonDefaultRule $wide_rule
}
puts "eco: [dict size $widened] strip crossings widened, $unread path points not read"

# Paths from the functional inputs are left to the delay cells below, which
# read each cell's setup cost after it goes in. The repair's setup guard
# reads the design's worst slack, which another endpoint held at -2.1 ps,
# and its estimate of the new wires is short. It put two HB4xp67 behind the
# gpu_rst_n port buffer for 3 ps of hold at FF, 297 ps at SS after the
# route, and u_reset/pin_q missed setup by 69.3 ps (run 040).
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} { lappend functional_inputs $port }
}
set_false_path -hold -from $functional_inputs

unset_dont_use [get_lib_cells */HB*]
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# scan_en is timed in shift mode alone, where its scan and test enables
# hang on the same tree. Its case is lifted for one more hold repair, which
# finds only those paths and the scan inputs, since the functional ones are
# repaired above. Their setup at this period does not apply.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -hold -from $functional_inputs

# The hold repairs with the case lifted put their cells on the scan_en port
# net itself, beside its launch buffer and bank 0's pin, and sign-off found
# the port meeting logic with no buffer between (run 040). One buffer goes
# back behind the port for every load.
set enable_net [get_nets scan_en]
if {[llength [get_pins -of_objects $enable_net]] > 1} {
    insert_buffer -net $enable_net -buffer_cell [lindex [get_lib_cells */BUFx10_ASAP7_75t_SL] 0] \
        -buffer_name scan_en_port_buffer -net_name scan_en_port_net
    puts "eco: scan_en port buffer inserted"
}

# Endpoints that the repair leaves (RSZ-0064) get delay cells at their pin,
# one per round. The repair left all 379 input-port endpoints of the routed
# top (run 026), and a delay cell put at every one without regard to setup
# took the parameter-list class registers from +30 ps to -62.7 ps of setup.
# On a parameter-list register at SS the smallest cell gave 8 ps of hold
# for 17.5 ps of setup, and the next one 21 ps for 46 ps. A cell goes in
# only where the endpoint's setup slack keeps the floor after its cost,
# the larger one where both hold and setup leave room. Taking a cell out
# again would leave the timer without parasitics on the joined net.
set small_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set large_cell [lindex [get_lib_cells */HB2xp67_ASAP7_75t_R] 0]
set port_hold_margin 10
set partition_hold_margin $port_hold_margin
set small_cost 25
set large_cost 55
set setup_floor 5
set delay_buffers 0
set given_up [dict create]
foreach round {1 2 3 4 5 6 7 8} {
    # Path objects do not outlive a timing update, which each insertion
    # brings, so the endpoint pins are taken first (a crash, run 026).
    #
    # Paths from an input port keep a larger margin: the ports into the
    # parameter-list registers met 5 ps before the ECO's route and missed
    # hold by 13.7 ps at FF in sign-off after it (run 027). At 20 ps the
    # ports took 657 delay cells, and the ECO's route stood at 536
    # violations after 10 passes (run 044). Paths launched in a partition
    # keep the same margin: bank 1's texel return met 5 ps here and read
    # +0.9 ps in sign-off and -1.1 ps in flat timing (run 042).
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $port_hold_margin \
            -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[$start is_top_level_port]} {
            set margin $port_hold_margin
        } elseif {[get_property [get_cells -of_objects $start] ref_name] in {tcu_bank tcu_prefetch}} {
            set margin $partition_hold_margin
        } else {
            set margin $hold_margin
        }
        if {[get_property $path slack] < $margin} {
            lappend endpoints [list [get_property $path endpoint] $margin]
        }
    }
    set tried 0
    foreach entry $endpoints {
        lassign $entry endpoint margin
        set endpoint_name [get_full_name $endpoint]
        if {[dict exists $given_up $endpoint_name]} { continue }
        # Both properties are in the constraints' unit, ps
        set hold_slack  [get_property $endpoint slack_min]
        set setup_slack [get_property $endpoint slack_max]
        if {$hold_slack >= $margin} { continue }
        if {$margin - $hold_slack > 15 && $setup_slack - $large_cost >= $setup_floor} {
            set cell $large_cell
        } elseif {$setup_slack - $small_cost >= $setup_floor} {
            set cell $small_cell
        } else {
            dict set given_up $endpoint_name 1
            continue
        }
        incr tried
        incr delay_buffers
        if {[catch {insert_buffer -buffer_cell $cell -load_pins $endpoint \
                -buffer_name eco_delay_$delay_buffers -net_name eco_delay_net_$delay_buffers} message]} {
            puts "eco: no hold buffer at $endpoint_name: $message"
            dict set given_up $endpoint_name 1
            continue
        }
        # The cell's real cost, read after the insertion. A cell is not
        # taken out again (see above), so a cost over the estimate is
        # reported, and the endpoint gets no second cell.
        set setup_after [get_property $endpoint slack_max]
        set hold_after  [get_property $endpoint slack_min]
        puts [format "eco: delay cell %s at %s: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" \
            [$cell name] $endpoint_name $hold_slack $hold_after $setup_slack $setup_after]
        if {$setup_after < $setup_floor} {
            puts "warning: delay cell at $endpoint_name leaves setup at [format %.1f $setup_after] ps"
            dict set given_up $endpoint_name 1
        }
    }
    puts "eco: round $round, [llength $endpoints] endpoints under the hold margin, $tried delay cells added"
    if {$tried == 0} { break }
}
puts "eco: $delay_buffers hold buffers at endpoint pins, [dict size $given_up] endpoints left without room for one"
set_dont_use [get_lib_cells */HB*]
source $::env(TCU_LEVEL_DIR)/bands_top.tcl
delay_cells_out_of_bands $placed
global_connect

# Only new and resized cells may move
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} {
        lappend kept $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {240 120}
foreach {inst status} $kept {
    $inst setPlacementStatus $status
}
# The incremental route of run 027 stopped on congestion (GRT-0116) that
# it did not report. The guides' overflow is left to the detailed router,
# which only routes the nets whose wires are removed below.
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
check_placement -verbose

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# Only the wires of nets on a new or resized cell are removed
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
    }
}
foreach net [dict keys $widened] {
    dict set touched $net 1
}

# The router put rerouted wires at the minimum spacing beside fixed wide
# wires, where the technology asks 0.072 um on M6 and M7: 58 spacing
# violations in sign-off after the ECO of run 027, none before it, 30 of
# them beside widened crossings. In the main route, where the wide nets are
# routed with the rest, their rule's spacing held. Every widened crossing
# was therefore routed again with the touched nets in run 028, whose
# sign-off then found 94 such violations beside the clock trunk and tap
# stubs, the other wide wires. So every net with a non-default rule is
# routed again with the touched nets; the trunk and the stubs keep their
# global-route guides on M6 and M7. A rule of the wide wires' spacing on
# every rerouted net instead left 14,663 violations after the first pass
# of the ECO's route (a scratch run on run 027's database), and was
# dropped.
set wide_nets 0
set clock_nets 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $touched $net]} {
        dict set touched $net 1
        if {$rule eq $wide_rule} { incr wide_nets } else { incr clock_nets }
    }
}
puts "eco: [llength $changed] new or resized cells, $wide_nets more widened crossings, $clock_nets clock nets with a wide rule, wires of [dict size $touched] nets removed"
destroy_wires [dict keys $touched]

# The touched nets are routed in a new session (eco_top_reroute.tcl, run
# by the make recipe when this stage leaves 6_eco_placed.odb). In this
# session the route held: run 033's stood at 348 violations after 10
# passes, 107 of them M2 shorts, and earlier runs stopped in pin access
# (DRT-1231), after which a retry here began from 6,633 violations and
# stayed there (run 028). The same database routed in a new session
# reached 0 violations in 22 passes (run 028).
if {[dict size $touched] == 0} {
    source $::env(TCU_LEVEL_DIR)/eco_top_finish.tcl
} else {
    save_stage 6_eco_placed.odb
    puts "eco: placed database saved with the wires of [dict size $touched] nets removed, for a route in a new session"
}
