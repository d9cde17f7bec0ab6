# ---------------------------------------------------------------------------
# floorplan.tcl : partition outline, macros and pins
# ---------------------------------------------------------------------------

source $::env(TCU_FLOW_SCRIPTS)/open.tcl
source $::env(TCU_FLOW_SCRIPTS)/sizes.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl
source $::env(TCU_FLOW_SCRIPTS)/floorplan_helpers.tcl
open_stage 1_synth.odb

# ---------------------------------------------------------------------------
# Outline and rows
# ---------------------------------------------------------------------------

set level  [string map {tcu_ ""} $::env(DESIGN_NAME)]
set width  $size(${level}_width)
set height $size(${level}_height)
set margin $size(core_margin)

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(MAKE_TRACKS)

# ---------------------------------------------------------------------------
# Macros, keep-outs and pins of the level
# ---------------------------------------------------------------------------

source $::env(TCU_LEVEL_DIR)/floorplan.tcl

check_macros
save_stage 2_floorplan.odb
