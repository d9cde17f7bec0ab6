# ---------------------------------------------------------------------------
# eco_slew.tcl : slew on the routed wires of a partition's ECO
# ---------------------------------------------------------------------------

# Runs in a new session on the ECO's final database and its extracted
# parasitics. The ECO's repair_design reads the routed nets' parasitics
# from the SPEF, but a net that it makes itself has no wire at all in its
# view, and it buffers a net along an estimated Steiner tree that a routed
# database does not have. In run 031 a BUFx4f that it added to the bank
# drove nine loads, which the route then took to 323.4 ps against the
# 320 ps limit at SS in sign-off; repair_design, run again on the extracted
# wires, found the violation and changed nothing. Load pins over the slew
# limit therefore get a buffer of their own among them, so that the long
# wire ends on one pin, and only the touched nets are routed again.
#
# Extraction drops the router's patches from the wires in memory, so the
# database is written only by eco_finish.tcl, before its own extraction.
# A database without violations is left as it is.
set flow_corners {slow fast}
set clock_tree_built 1
source $::env(TCU_FLOW_SCRIPTS)/open.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl
source $::env(TCU_FLOW_SCRIPTS)/eco_route.tcl
open_stage 6_final.odb
foreach corner $flow_corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
read_sdc $::env(TCU_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set layer_reserve(M2-M3) 0.25
set layer_reserve(M4-M5) 0.10
foreach layers {M2-M3 M4-M5} {
    set property [odb::dbDoubleProperty_find $block "grt_reserve_$layers"]
    if {$property ne "NULL"} {
        set layer_reserve($layers) [$property getValue]
    }
    set_global_routing_layer_adjustment $layers $layer_reserve($layers)
}

# Load pins over the slew limit, by net: a dictionary of net name to pins,
# read from the timer's own violator report. A violation at a driver's
# output is printed and stops the stage, since a buffer among the loads
# does not mend it.
proc slew_violating_loads {} {
    set text ""
    tee -variable text -quiet {report_check_types -max_slew -violators}
    set loads [dict create]
    set outputs 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "slew violator $name is not one pin"
        }
        if {[get_property $pin direction] ne "input"} {
            puts "eco: slew violation at the output $name"
            incr outputs
            continue
        }
        dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
    if {$outputs > 0} {
        error "$outputs slew violations at outputs"
    }
    return $loads
}

set violating [slew_violating_loads]
set pin_count [llength [concat {*}[dict values $violating]]]
puts "eco: $pin_count load pins over the slew limit on [dict size $violating] routed nets"
if {$pin_count == 0} {
    puts "eco: the final database is left as it is"
    exit 0
}

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

set buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set buffers 0
dict for {net_name pins} $violating {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    incr buffers
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
        -buffer_name eco_slew_$buffers -net_name eco_slew_net_$buffers
    puts "eco: slew buffer eco_slew_$buffers on $net_name for [llength $pins] load pins at $location"
}
global_connect

# Only the new buffers move, with a free site on either side
set kept {}
set new_insts {}
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        lappend new_insts $inst
        lappend new_cells [get_cells $name]
        continue
    }
    lappend kept $inst [lindex [dict get $placed $name] 1]
    $inst setPlacementStatus LOCKED
}
set_placement_padding -left 1 -right 1 -instances $new_cells
detailed_placement
foreach {inst status} $kept {
    $inst setPlacementStatus $status
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_slew_congestion.rpt
check_placement -verbose

set touched [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
    }
}
puts "eco: wires of [dict size $touched] nets removed for the slew buffers"
destroy_wires [dict keys $touched]
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_slew_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 16 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    error "$violations routing violations remain after the slew buffers"
}
if {![design_is_routed]} {
    error "some nets are not routed after the slew buffers"
}

source $::env(TCU_FLOW_SCRIPTS)/eco_finish.tcl
puts "eco: after the slew buffers, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations on the extracted wires"
