# ---------------------------------------------------------------------------
# eco_hold.tcl : hold repair on the routed database
# ---------------------------------------------------------------------------

set flow_corners {slow fast}
set clock_tree_built 1
source $::env(TCU_FLOW_SCRIPTS)/open.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl

# The routed database and its parasitics come from the main variant, and
# this stage writes its own 6_final views into the ECO variant.
open_stage ../base/6_final.odb
foreach corner $flow_corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/../base/6_final.spef
}

# The port delays count from the register nearest the mean clock arrival,
# which the constraints choose when they are read. Read before the clocks
# were propagated, they took an arbitrary register, and a scan input that
# looked met here missed hold by 0.06 ps in sign-off (run 017). They are
# read again on the propagated, extracted clock.
read_sdc $::env(TCU_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# A level's floorplan may store its own reserves as block properties.
set layer_reserve(M2-M3) 0.25
set layer_reserve(M4-M5) 0.10
foreach layers {M2-M3 M4-M5} {
    set property [odb::dbDoubleProperty_find [ord::get_db_block] "grt_reserve_$layers"]
    if {$property ne "NULL"} {
        set layer_reserve($layers) [$property getValue]
    }
    set_global_routing_layer_adjustment $layers $layer_reserve($layers)
}

set report_stage 6_eco_before
source $::env(TCU_FLOW_SCRIPTS)/timing_report.tcl

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Flat timing of a block inside the top read hold 4 to 6 ps worse than the
# block alone, so the repair aims at 6 ps of slack.
set hold_margin 6

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# Slew and setup first. On the bank, 141 texel pre-select pins were over
# the slew limit at SS and 22 set-state and clock-gate endpoints missed
# setup by up to 10.8 ps in the routed database (run 018). Repaired with a
# setup margin of 5 ps and no slew margin, the rerouted bank still missed
# setup by 6.2 ps and the slew limit by 6 ps on 17 pins (run 021), so both
# margins are wider. With a slew margin of 10%, the route of every net in
# a new session that follows a held ECO route took 10 of the bank's pins
# back over the limit, up to 336.3 ps at a clock-gate enable (run 025), so
# the slew and capacitance margins are 20%.
set setup_margin 20

# Nets on paths within the setup margin are held from the electrical
# repair, which times its buffers with no wire and does not weigh setup.
# On the bank it put a BUFx2 on a texel-select path that met by 7.3 ps,
# and the path missed by 18.7 ps after the route (run 043). A slew miss
# left on such a net is repaired on the extracted wires (eco_slew.tcl).
set critical_nets [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        catch {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                set net [get_nets -of_objects $pin]
                dict set critical_nets [get_full_name $net] $net
            }
        }
    }
}
set critical_nets [dict values $critical_nets]
if {[llength $critical_nets] > 0} {
    set_dont_touch $critical_nets
}
puts "eco: [llength $critical_nets] nets within the setup margin held from the electrical repair"
repair_design -slew_margin 20 -cap_margin 20
if {[llength $critical_nets] > 0} {
    unset_dont_touch $critical_nets
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning

unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# scan_en is timed in shift mode alone, where its scan and test enables
# hang on the same tree. Its case is lifted for one more hold repair, which
# finds only those paths and the scan inputs, since the functional ones are
# repaired above. Their setup at this period does not apply.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

# The repair can leave endpoints short of the margin (RSZ-0064). On the
# prefetch partition it left a scan input 20.9 ps short at SS, whose first
# register sits late on the tree (run 018). Each endpoint left gets a hold
# buffer at its own pin, up to four rounds.
set delay_cell [lindex [get_lib_cells */HB2xp67_ASAP7_75t_R] 0]
set delay_buffers 0
foreach round {1 2 3 4} {
    set paths [find_timing_paths -path_delay min -slack_max $hold_margin \
        -group_path_count 100 -endpoint_path_count 1]
    if {[llength $paths] == 0} { break }
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        incr delay_buffers
        if {[catch {insert_buffer -buffer_cell $delay_cell -load_pins $endpoint \
                -buffer_name eco_delay_$delay_buffers -net_name eco_delay_net_$delay_buffers} message]} {
            puts "eco: no hold buffer at [get_full_name $endpoint]: $message"
        }
    }
}
puts "eco: $delay_buffers hold buffers at endpoint pins"
set_dont_use [get_lib_cells */HB*]
global_connect

# Only new and resized cells may move. Every other cell is locked for the
# legalisation and gets its own status back afterwards.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} { continue }
    lassign [dict get $placed $name] master status
    if {[[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst $status
    }
}
# New cells keep one site free on either side, so that the router reaches
# the pins of their neighbours. Placed against untouched cells, they left
# the bank's ECO route with a pin-access stop and then 2,000 violations
# after five rounds (run 025).
set new_cells [lmap inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} { continue }
    get_cells [$inst getName]
}]
if {[llength $new_cells] > 0} {
    set_placement_padding -left 1 -right 1 -instances $new_cells
}
detailed_placement
foreach {inst status} $kept {
    $inst setPlacementStatus $status
}

set added [llength [lmap inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} { continue }
    set inst
}]]
puts "eco: $added cells added"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
check_placement -verbose

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# Only the wires of nets on a new or resized cell are removed at first. On
# the bank, removing also the nets of every cell within 3 um of one took
# 7,285 nets and left 8,385 violations after the first round (run 018). A
# route that stops in pin access (DRT-1231, seen on the prefetch partition
# on an untouched register next to a new buffer, runs 017 and 021) or ends
# with violations is done again with every wire removed, along the kept
# global route. A database that needs no new cell keeps its wiring.
proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Signal nets of a cell and of every cell whose outline comes within
# $reach um of it.
proc access_neighbour_nets {block inst reach} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set r [expr {round($reach * $dbu)}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $r}]
    set y0 [expr {[$box yMin] - $r}]
    set x1 [expr {[$box xMax] + $r}]
    set y1 [expr {[$box yMax] + $r}]
    set nets [dict create]
    foreach other [$block getInsts] {
        set b [$other getBBox]
        if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} { continue }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
        }
    }
    return [dict keys $nets]
}

# The first route keeps every untouched wire and is given 16 rounds; the
# prefetch partition's ended in two.
proc route_eco {{rounds 16}} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log \
        -droute_end_iter $rounds -verbose 1
}

# When the route that keeps the untouched wires stops or ends with
# violations, the placed database is saved and the stage routes it again in
# a new session (eco_reroute.tcl), every wire removed, on a new global
# route. Routed so in the ECO's own session, the bank held at 689
# violations (run 025), as did its partial route; the same placed database
# routed in a new session went below 10 violations in six rounds.
proc reroute_in_new_session {} {
    write_db $::env(RESULTS_DIR)/6_eco_placed.odb
    puts "eco: placed database saved for the route of every net in a new session"
    exit 0
}

# The clock nets carry the tree builder's non-default rule. Routed again
# under it, the prefetch partition stopped in pin access (DRT-1231) and kept
# 101 M2 spacing violations between clock wires and the rails, and the bank
# kept 1,545 violations (run 023). With the rule taken off, the same route
# of the prefetch partition ended clean. Wires that stay keep their spacing.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "eco: non-default rule taken off $ndr_nets nets"

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}

if {[llength $changed] > 0} {
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [$iterm getNet] 1 }
        }
    }
    puts "eco: [llength $changed] new or resized cells, wires of [dict size $touched] nets removed"
    destroy_wires [dict keys $touched]

    # A pin-access stop names a pin on a net that was not touched. Its
    # cell's nets and those of the cells within 2 um lose their wires too,
    # and the route runs again, up to six times. The bank's ECO of run 023
    # stopped so on a fill-buffer register next to a new cell, and its
    # route of every net then ended with 1,468 violations.
    # The error carries only its code, so the route's messages are kept
    # (tee) to find the pin.
    set route_log ""
    set stopped [catch {tee -variable route_log route_eco} message]
    set access_round 0
    while {$stopped && [incr access_round] <= 6} {
        set pins [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $route_log]
        set nets {}
        foreach {- pin_inst} $pins {
            set inst [$block findInst $pin_inst]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $pin_inst]]
            }
            if {$inst eq "NULL"} {
                puts "eco: cell $pin_inst of the pin-access stop not found"
                continue
            }
            puts "eco: pin-access stop at [$inst getName], round $access_round"
            lappend nets {*}[access_neighbour_nets $block $inst 2.0]
        }
        if {[llength $nets] == 0} { break }
        set nets [lsort -unique $nets]
        puts "eco: wires of [llength $nets] nets around the stop removed"
        destroy_wires $nets
        set route_log ""
        set stopped [catch {tee -variable route_log route_eco} message]
    }
    if {$stopped} {
        puts "eco: detailed route stopped ($message), routing every net again"
        reroute_in_new_session
    } elseif {[detailed_route_num_drvs] > 0} {
        puts "eco: [detailed_route_num_drvs] violations left, routing every net again"
        reroute_in_new_session
    }

    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        error "$violations routing violations remain"
    }
    if {![design_is_routed]} {
        error "some nets are not routed"
    }
}

source $::env(TCU_FLOW_SCRIPTS)/eco_finish.tcl
