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

# Macro q holds words 4q to 4q+3 of each line. Beat 0 of a fill carries
# quarters 0 and 1 and beat 1 quarters 2 and 3, so the low half of the fill
# data only ever reaches quarters 0 and 2, and the high half quarters 1 and 3.
# Each of those pairs faces its own vertical channel (left macro MY, right
# macro R0), which holds that half of the fill buffer and the pair's word
# pre-select, so no fill bit has to cross between the channels. The even
# pair stands nearer the logic end, and the pairs stand back to back.
# Macro bottoms sit on the M4 track pitch so that the pins land on tracks.
set data_macros [macros_of fakeram_256x128]
set data_width  16.72
set data_height 84.00
# The logic end needs less than half of its area, while a 12.96 um channel
# with its fill-buffer half, pre-select, clock and hold buffers overflowed
# vertically (run 015), so the channels take 19.44 um from it.
set channel     19.44
set back_gap    2.16
set data_y      [on_grid [expr {$core_top - $data_height}] 0.048]

set x [on_grid [expr {$core_right - $data_width}] 0.054]
set slot_x(3) $x
set slot_x(2) [on_grid [expr {$x - $channel - $data_width}] 0.054]
set slot_x(1) [on_grid [expr {$slot_x(2) - $back_gap - $data_width}] 0.054]
set slot_x(0) [on_grid [expr {$slot_x(1) - $channel - $data_width}] 0.054]

# quarter to slot: even pair in slots 0 and 1, odd pair in slots 2 and 3
set quarter_slot {0 0  2 1  1 2  3 3}
foreach {quarter slot} $quarter_slot {
    set data_x($quarter) $slot_x($slot)
    set data_orient($quarter) [expr {$slot % 2 == 0 ? "MY" : "R0"}]
}

foreach q {0 1 2 3} name $data_macros {
    place_macro -macro_name $name -location [list $data_x($q) $data_y] \
        -orientation $data_orient($q)
}
set logic_right $slot_x(0)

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
# Channel fences
# ---------------------------------------------------------------------------

# Global placement alone left half of the fill-buffer data in the logic
# end, and its write and serve paths then crossed the data macros through
# the band below them (run 015). Each channel's half of the fill-buffer data,
# and the logic that only that half and its pair's read data drive, is fenced
# into the channel for global placement, which removes the fences again.
proc fill_data_channel {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^u_fill_buffer\.(g_line\[[0-9]+\]\.(low|high)_q|beat_data_q)\[([0-9]+)\]} $name -> - - bit]} {
        return [expr {$bit < 128 ? "even" : "odd"}]
    }
    return ""
}

# The registers of each channel's pre-selected texels (end of B2) stay in
# their channel, next to the data macros that drive them.
proc texel_channel {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^u_texel_select\.(even|odd)_q\[} $name -> channel]} {
        return $channel
    }
    return ""
}

proc is_sequential {inst} {
    return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}]
}

set channel_box(even) [list [expr {$slot_x(0) + $data_width}] $data_y $slot_x(1) $core_top]
set channel_box(odd)  [list [expr {$slot_x(2) + $data_width}] $data_y $slot_x(3) $core_top]

set queue {}
foreach inst [$block getInsts] {
    set channel [fill_data_channel [$inst getName]]
    if {$channel ne ""} {
        lappend members($channel) $inst
        lappend queue [list $inst $channel]
    }
}
foreach q {0 1 2 3} name $data_macros {
    lappend queue [list [$block findInst $name] [expr {$q % 2 == 0 ? "even" : "odd"}]]
}

# Combinational fan-out of each (instance, channel) in a queue, up to the
# next register, as one dictionary of instances for each channel
proc fan_out_cones {queue} {
    set reached(even) [dict create]
    set reached(odd)  [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue end] inst channel
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
            foreach sink [[$iterm getNet] getITerms] {
                set sink_inst [$sink getInst]
                if {[is_sequential $sink_inst] || [dict exists $reached($channel) $sink_inst]} { continue }
                dict set reached($channel) $sink_inst 1
                lappend queue [list $sink_inst $channel]
            }
        }
    }
    return [list $reached(even) $reached(odd)]
}

# Each channel's sources: its fill-buffer half and its data macros; their
# cones end at the channel's texel registers.
lassign [fan_out_cones $queue] reached(even) reached(odd)
foreach channel {even odd} other {odd even} {
    foreach inst [dict keys $reached($channel)] {
        if {![dict exists $reached($other) $inst]} { lappend members($channel) $inst }
    }
}
set texel_queue {}
foreach inst [$block getInsts] {
    set channel [texel_channel [$inst getName]]
    if {$channel ne ""} {
        lappend members($channel) $inst
        lappend texel_queue [list $inst $channel]
    }
}

# ---------------------------------------------------------------------------
# Clock gates by channel
# ---------------------------------------------------------------------------

# Each fill-buffer clock gate drives flops in both channels, so its gated
# clock had to cross the macros through the band, which put up to 140 ps
# of extra latency on the odd channel's flops and 114 ps of hold misses
# (run 015). A gate whose flops lie in both channels is copied, and the copy
# takes the odd channel's flops, so that each gated tree stays in its own
# channel.
set in_channel [dict create]
foreach channel {even odd} {
    foreach inst $members($channel) {
        dict set in_channel [$inst getName] $channel
    }
}
set gate_copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} { continue }
    set odd_sinks {}
    set even_sinks 0
    foreach iterm [$gated getITerms] {
        set sink [[$iterm getInst] getName]
        if {![dict exists $in_channel $sink]} { continue }
        if {[dict get $in_channel $sink] eq "odd"} {
            lappend odd_sinks $iterm
        } else {
            incr even_sinks
        }
    }
    if {$even_sinks == 0 || [llength $odd_sinks] == 0} { continue }

    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_odd"]
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated getName]_odd"]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $odd_sinks {
        $iterm disconnect
        $iterm connect $copy_net
    }
    lappend members(even) $inst
    lappend members(odd) $copy
    incr gate_copies
}
puts "clock gates copied for the odd channel: $gate_copies"

# The band takes the final select (B3), which both channels' texel
# registers drive, its select bits and the texel output register.
lassign [fan_out_cones $texel_queue] band_even band_odd
set members(band) {}
foreach inst [dict keys $band_even] {
    if {[dict exists $band_odd $inst]} { lappend members(band) $inst }
}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match {rsp_texels*} $name] || [string match {u_texel_select.odd_select_q*} $name]} {
        lappend members(band) $inst
    }
}
if {[llength $members(band)] < 256} {
    error "the band holds [llength $members(band)] cells, fewer than the texel register and its select"
}
set channel_box(band) [list [expr {$slot_x(1) + [microns $halo_x]}] $core_bottom \
    [expr {$slot_x(2) + $data_width - [microns $halo_x]}] [expr {$data_y - [microns $halo_y]}]]

foreach channel {even odd band} {
    lassign $channel_box($channel) left bottom right top
    set free [expr {($right - $left - ($channel eq "band" ? 0 : 2 * [microns $halo_x])) * ($top - $bottom)}]
    set area 0.0
    foreach inst $members($channel) {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts [format "region %-4s %5d cells, %6.1f um2 in %6.1f um2 free (%.0f%%)" \
        $channel [llength $members($channel)] $area $free [expr {100.0 * $area / $free}]]
    if {$area > 0.7 * $free} {
        error "region $channel cannot take its cells at under 70%"
    }

    set region [odb::dbRegion_create $block channel_$channel]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region channel_$channel]
    foreach inst $members($channel) {
        $group addInst $inst
    }
}

# ---------------------------------------------------------------------------
# Routing reserves
# ---------------------------------------------------------------------------

# East-west wiring between the channels has only the band below the data
# macros, whose M4 and M5 carry no cell pins. With the flow's reserves the
# global route kept 138 of overflow there after 50 rounds (run 015), so the
# bank keeps 20% of M2 and M3 and none of M4 and M5 for the detailed router.
odb::dbDoubleProperty_create $block grt_reserve_M2-M3 0.20
odb::dbDoubleProperty_create $block grt_reserve_M4-M5 0.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

source $::env(TCU_LEVEL_DIR)/pins.tcl
place_level_pins
