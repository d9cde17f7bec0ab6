# ---------------------------------------------------------------------------
# eco_finish.tcl : fill, views and routed timing of a partition's ECO
# ---------------------------------------------------------------------------

# Sourced by eco_hold.tcl, or by eco_reroute.tcl when the ECO's own route
# did not end clean, with the routed block open.

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies legal
save_stage 6_final.odb

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
            || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $physical_only $::env(RESULTS_DIR)/6_final.v

# ---------------------------------------------------------------------------
# Routed timing
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $flow_corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report_stage 6_eco
source $::env(TCU_FLOW_SCRIPTS)/timing_report.tcl
