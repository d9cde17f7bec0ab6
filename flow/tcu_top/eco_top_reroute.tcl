# ---------------------------------------------------------------------------
# eco_top_reroute.tcl : the top's routed ECO, route in a new session
# ---------------------------------------------------------------------------

# eco_top.tcl leaves its placed database here, with the wires of every
# net that it touched removed. The nets without wires are routed in this
# new session, and the ECO ends with eco_top_finish.tcl.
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
open_stage 6_eco_placed.odb
source $::env(TCU_LEVEL_DIR)/clock_report_top.tcl
read_sdc $::env(TCU_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M6-$::env(MAX_ROUTING_LAYER)

source $::env(TCU_LEVEL_DIR)/eco_top_route.tcl
if {[catch route_eco message]} {
    error "eco: detailed route in a new session stopped: $message"
}

source $::env(TCU_LEVEL_DIR)/eco_top_finish.tcl
