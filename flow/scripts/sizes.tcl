# ---------------------------------------------------------------------------
# sizes.tcl : partition outlines and die outline
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

global size

set size(utilization)  0.56
# Cell area from synthesis to routing: the routed cells of run 018 came to
# 1.335 times the synthesized area in the bank and 1.343 times in the
# prefetch partition. This growth fixes the outline at RTL freeze.
set size(growth)       1.335
set size(aspect)       1.5
set size(core_margin)  1.08

# The 4 um channels are rounded up to 4.32 um, the common grid of sites,
# rows and M4/M5 tracks, so that every partition lands on the top's grid.
set size(grid_x)       0.432
set size(grid_y)       2.16
set size(channel)      4.32

# ---------------------------------------------------------------------------
# Areas (um2)
# ---------------------------------------------------------------------------

# Standard-cell area of each level's synthesis (bank: the RTL with the
# texel candidates registered in each data channel, run 018; prefetch: its
# first synthesis)
set size(bank_cells)       2640.0
set size(prefetch_cells)   934.3

set size(bank_macros)      [expr {4 * 16.72 * 84.00 + 4 * 14.63 * 6.00}]
set size(prefetch_macros)  [expr {33.25 * 46.80 + 2 * 8.93 * 42.00}]

foreach level {bank prefetch} {
    set size(${level}_core_area) [expr {($size(${level}_cells) * $size(growth) \
        + $size(${level}_macros)) / $size(utilization)}]
}

# ---------------------------------------------------------------------------
# Outlines
# ---------------------------------------------------------------------------

proc size_snap {value step} {
    return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
}

proc size_width {core_area height} {
    global size
    set margin [expr {2 * $size(core_margin)}]
    set core_width [expr {$size(${core_area}) / ($height - $margin)}]
    return [size_snap [expr {$core_width + $margin}] $size(grid_x)]
}

# Prefetch partition: the staging macro stands upright and sets the height
set size(prefetch_height) [size_snap [expr {46.80 + 2 * $size(core_margin)}] $size(grid_y)]
set size(prefetch_width)  [size_width prefetch_core_area $size(prefetch_height)]
set size(strip_height)    $size(prefetch_height)

# Bank: the 84 um data macros set the least height, with a band of at least
# 10 um under them for the texel merge. The 256 texel wires that cross it
# under the macros overflowed a band of 6.7 um at global route (run 018).
# Above that the height is the one that brings the die closest to the
# aspect target.
set size(bank_min_height) [size_snap [expr {84.0 + 10.0 + 2 * $size(core_margin)}] $size(grid_y)]
set best ""
for {set height $size(bank_min_height)} {$height < 160.0} {set height [format %.3f [expr {$height + $size(grid_y)}]]} {
    set width [size_width bank_core_area $height]
    set die_width  [expr {2 * $width + 3 * $size(channel)}]
    set die_height [expr {2 * $height + $size(strip_height) + 4 * $size(channel)}]
    set error [expr {abs($die_width / $die_height - $size(aspect))}]
    if {$best eq "" || $error < $best} {
        set best $error
        set size(bank_height) $height
        set size(bank_width)  $width
        set size(die_width)   [format %.3f $die_width]
        set size(die_height)  [format %.3f $die_height]
    }
}
unset best height width die_width die_height error

# ---------------------------------------------------------------------------
# Die plan
# ---------------------------------------------------------------------------

# Banks in the quadrants, drawn as bank 2 (north-west, R0) with the logic end
# to the west and the pins to the south
set channel $size(channel)
set upper_y [format %.3f [expr {3 * $channel + $size(bank_height) + $size(strip_height)}]]
set right_x [format %.3f [expr {2 * $channel + $size(bank_width)}]]

set size(bank0_origin) [list $channel $channel]
set size(bank0_orient) MX
set size(bank1_origin) [list $right_x $channel]
set size(bank1_orient) R180
set size(bank2_origin) [list $channel $upper_y]
set size(bank2_orient) R0
set size(bank3_origin) [list $right_x $upper_y]
set size(bank3_orient) MY

# Strip between the bank rows, prefetch partition in its middle
set size(strip_y)  [format %.3f [expr {2 * $channel + $size(bank_height)}]]
set size(prefetch_origin) [list \
    [size_snap [expr {($size(die_width) - $size(prefetch_width)) / 2}] $size(grid_x)] \
    $size(strip_y)]
set size(prefetch_orient) R0
unset channel upper_y right_x
