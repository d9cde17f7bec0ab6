# ---------------------------------------------------------------------------
# tapcell.tcl : well taps, row cuts and macro keep-outs
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] && [$inst getHalo] ne "NULL"} { lappend macros $inst }
}

# Rows are cut to the widest side halo and to the narrowest top or bottom
# halo. The rest of each top and bottom halo becomes a placement blockage.
set halo_x 0
set halo_y 1e9
foreach inst $macros {
    set halo [$inst getHalo]
    set halo_x [expr {max($halo_x, [$halo xMin], [$halo xMax])}]
    set halo_y [expr {min($halo_y, [$halo yMin], [$halo yMax])}]
}

# Without halos no row is cut
if {$macros eq {}} {
    set halo_y 0
}

tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x [microns $halo_x] \
    -halo_width_y [microns $halo_y]

foreach inst $macros {
    set halo [$inst getHalo]
    set box  [$inst getBBox]
    set left  [expr {[$box xMin] - [$halo xMin]}]
    set right [expr {[$box xMax] + [$halo xMax]}]
    if {[$halo yMin] > $halo_y} {
        odb::dbBlockage_create $block $left [expr {[$box yMin] - [$halo yMin]}] $right [$box yMin]
    }
    if {[$halo yMax] > $halo_y} {
        odb::dbBlockage_create $block $left [$box yMax] $right [expr {[$box yMax] + [$halo yMax]}]
    }
}
