# ---------------------------------------------------------------------------
# pdn.tcl : taps and partition power grid on M1 to M5
# ---------------------------------------------------------------------------

source $::env(TCU_FLOW_SCRIPTS)/open.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl
source $::env(TCU_FLOW_SCRIPTS)/floorplan_helpers.tcl
open_stage 2_floorplan.odb

source $::env(TCU_FLOW_SCRIPTS)/tapcell.tcl

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------

# Rails on M1 and M2 under every row, straps on M5. The straps are the
# partition's supply pins, joined from M6 by the top.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# The SRAM supply pins run across each macro on M4. The core straps on M5
# pass over the macros and are dropped onto those pins. The macro grid has
# no halo, so that its straps continue the core straps at the macro edge.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [lsort -unique $macro_masters] -orient {R0 MX MY R180} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies
save_stage 3_pdn.odb
