# ---------------------------------------------------------------------------
# detail_place.tcl : electrical repair, legal placement and reports
# ---------------------------------------------------------------------------

source $::env(TCU_FLOW_SCRIPTS)/open.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl
open_stage 5_1_global.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

buffer_ports -inputs -outputs
repair_design

# repair_design leaves scan_en alone while the functional case analysis
# holds it at 0. Buffered only after global route, its 333 buffers moved
# the bank's cells enough that the incremental global route did not end in
# 35 minutes (run 015), so the case is lifted here for one more electrical
# repair, which buffers the net and times nothing.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring

# Legalization moves cells up to a few microns, which costs the worst paths
# some picoseconds, so they are repaired once more on legal positions.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
global_connect
check_placement -verbose

check_macros
check_supplies legal
check_constraints
save_stage 5_2_detail.odb

source $::env(TCU_FLOW_SCRIPTS)/report.tcl
