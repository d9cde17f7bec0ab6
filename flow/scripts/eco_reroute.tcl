# ---------------------------------------------------------------------------
# eco_reroute.tcl : route every net of a partition's ECO in a new session
# ---------------------------------------------------------------------------

# eco_hold.tcl leaves the placed database here when its own route does not
# end clean. Every wire is removed and the block is routed as in the main
# route: a new global route, then the detailed route.
set flow_corners {slow fast}
set clock_tree_built 1
source $::env(TCU_FLOW_SCRIPTS)/open.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl
source $::env(TCU_FLOW_SCRIPTS)/eco_route.tcl
open_stage 6_eco_placed.odb
read_sdc $::env(TCU_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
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

destroy_wires [$block getNets]
pin_access
global_route -congestion_iterations 50 \
    -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion_all.rpt -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1

set violations [detailed_route_num_drvs]
if {$violations > 0} {
    error "$violations routing violations remain"
}
if {![design_is_routed]} {
    error "some nets are not routed"
}

source $::env(TCU_FLOW_SCRIPTS)/eco_finish.tcl
