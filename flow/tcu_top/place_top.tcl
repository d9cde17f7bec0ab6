# ---------------------------------------------------------------------------
# place_top.tcl : global placement of the strip's cells
# ---------------------------------------------------------------------------

source $::env(TCU_FLOW_SCRIPTS)/open.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl
foreach lib $::env(TOP_BLOCK_LIBS) {
    read_liberty $lib
}
open_stage 4_scan.odb

# Wires between the ends can only run on M6 and M7 over the partitions,
# so the estimates take those layers instead of the platform's average.
set_wire_rc -signal -layers {M6 M7}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

source $::env(TCU_LEVEL_DIR)/regions_top.tcl

# The pins were placed with the floorplan and stay where they are. Rows
# exist only at the two ends of the strip, so no cell can land over a
# partition or in a channel. The placer's own buffering is not kept,
# because its buffers would join no logic end.
global_placement -timing_driven -keep_resize_below_overflow 0 \
    -density $::env(PLACE_DENSITY)

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

source $::env(TCU_LEVEL_DIR)/scan_top.tcl

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_constraints
check_macros
check_supplies
save_stage 5_1_global.odb
