# ---------------------------------------------------------------------------
# floorplan.tcl : bank macros in facing pairs, tags at the logic end
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# ---------------------------------------------------------------------------
# Data macros
# ---------------------------------------------------------------------------

# Macro q holds words 4q to 4q+3 of each line, so beat 0 of a fill goes to
# macros 0 and 1 and beat 1 to macros 2 and 3. Each pair faces its own
# vertical channel (left macro MY, right macro R0), which holds that half of
# the fill buffer and the word pre-select. The pairs stand back to back.
# Macro bottoms sit on the M4 track pitch so that the pins land on tracks.
set data_macros [macros_of fakeram_256x128]
set data_width  16.72
set data_height 84.00
set channel     12.96
set back_gap    2.16
set data_y      [on_grid [expr {$core_top - $data_height}] 0.048]

set x [on_grid [expr {$core_right - $data_width}] 0.054]
set data_x(3) $x
set data_x(2) [on_grid [expr {$x - $channel - $data_width}] 0.054]
set data_x(1) [on_grid [expr {$data_x(2) - $back_gap - $data_width}] 0.054]
set data_x(0) [on_grid [expr {$data_x(1) - $channel - $data_width}] 0.054]
set data_orient(0) MY
set data_orient(1) R0
set data_orient(2) MY
set data_orient(3) R0

foreach q {0 1 2 3} name $data_macros {
    place_macro -macro_name $name -location [list $data_x($q) $data_y] \
        -orientation $data_orient($q)
}
set logic_right $data_x(0)

# ---------------------------------------------------------------------------
# Tag macros
# ---------------------------------------------------------------------------

# One column against the west edge, mirrored so that the pins face the
# compare logic, low enough to sit next to the request pins
set tag_height 6.00
set tag_pitch  [expr {$tag_height + 3.84}]
set tag_y      [on_grid [expr {$core_bottom + 12.0}] 0.048]
foreach name [macros_of fakeram7_64x28] {
    place_macro -macro_name $name -location [list $core_left $tag_y] -orientation MY
    set tag_y [on_grid [expr {$tag_y + $tag_pitch}] 0.048]
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Halos keep cells off the macro edges, which leaves room for the hold
# buffers on the macro inputs.
set halo_x [expr {round(2.16 * $dbu)}]
set halo_y [expr {round(1.08 * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
    }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

source $::env(TCU_LEVEL_DIR)/pins.tcl
place_level_pins
