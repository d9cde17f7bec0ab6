# ---------------------------------------------------------------------------
# floorplan.tcl : prefetch macros along the strip
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# ---------------------------------------------------------------------------
# Staging macro
# ---------------------------------------------------------------------------

# The staging macro fills the partition's height, so it stands at the west
# end, mirrored so that its pins face the parser.
set staging [macros_of fakeram7_64x256]
set staging_y [on_grid [expr {$core_bottom + 0.047}] 0.048]
place_macro -macro_name $staging -location [list $core_left $staging_y] -orientation MY

# ---------------------------------------------------------------------------
# Queue macros
# ---------------------------------------------------------------------------

# Queue 0 serves banks 0 and 1, queue 1 banks 2 and 3, so both feed both
# ends of the strip. They stand back to back near the east end: queue 0
# faces the expander and filter to the west, queue 1 faces an east region
# holding its read side. Centring them leaves a wiring band above and below
# for the writes to queue 1 and the issue outputs that cross. With a 20 um
# east region, global routing overflowed in the band under the west corner
# of queue 0, so the region is 30 um wide.
set queue_width  8.93
set queue_height 42.00
set east_region  30.0
set back_gap     2.16
set queues  [macros_of fakeram7_256x34]
set queue_y [on_grid [expr {($core_bottom + $core_top - $queue_height) / 2.0}] 0.048]
set queue1_x [on_grid [expr {$core_right - $east_region - $queue_width}] 0.054]
set queue0_x [on_grid [expr {$queue1_x - $back_gap - $queue_width}] 0.054]
place_macro -macro_name [lindex $queues 0] -location [list $queue0_x $queue_y] -orientation R0
place_macro -macro_name [lindex $queues 1] -location [list $queue1_x $queue_y] -orientation MY

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Halos keep cells off the macro edges, which leaves room for the hold
# buffers on the macro inputs. The staging macro gets none above or below:
# the two rows above it are the only place where its M5 straps meet the
# rest of the grid inside the partition, and below it lies the core edge.
set halo_x [expr {round(2.16 * $dbu)}]
set halo_y [expr {round(1.08 * $dbu)}]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} { continue }
    set y [expr {[$inst getName] eq $staging ? 0 : $halo_y}]
    odb::dbBox_create $inst $halo_x $y $halo_x $y
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

source $::env(TCU_LEVEL_DIR)/pins.tcl
place_level_pins
