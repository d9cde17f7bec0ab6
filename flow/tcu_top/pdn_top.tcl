# ---------------------------------------------------------------------------
# pdn_top.tcl : top power grid on M6 to M9
# ---------------------------------------------------------------------------

source $::env(TCU_FLOW_SCRIPTS)/open.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl
open_stage 2_floorplan.odb

# The rows already stop at the channels, so no row is cut here
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------------

# Rails and M5 straps serve the strip's own cells. M6 and M7 are shared
# with the strip crossings and the H-tree, so their straps are sparse, and
# M8 and M9 carry the current. The M9 straps are the supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 0.4   -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 0.4   -pitch 10.8 -offset 2.7

# The default via arrays break the cut spacing above M6, so the M6-M7 and
# M8-M9 arrays get their own pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

# Each partition brings its grid up to M5 straps, which the top's M6
# straps cross and join. The halo keeps the top's M5 straps 1.08 um clear
# of the partition pins on the edges. A halo as wide as the channel leaves
# pdngen unable to repair the channels (PDN-0179).
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} { lappend partition_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells [lsort -unique $partition_masters] -orient {R0 MX MY R180} \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

check_supplies
save_stage 3_pdn.odb
