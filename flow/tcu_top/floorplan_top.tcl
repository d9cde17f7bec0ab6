# ---------------------------------------------------------------------------
# floorplan_top.tcl : top assembly of the banks and the strip
# ---------------------------------------------------------------------------

source $::env(TCU_FLOW_SCRIPTS)/sizes.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl

# ---------------------------------------------------------------------------
# Netlist and partition views
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(TOP_BLOCK_LEFS)] {
    read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------

set die_width  $size(die_width)
set die_height $size(die_height)
set channel    $size(channel)

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(MAKE_TRACKS)

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

# Origins and orientations come from the die plan. place_macro moves a
# mirrored copy by less than a track pitch so that its pins land on the
# top's tracks.
set partitions {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} { continue }
    set name [$inst getName]
    if {[regexp {^u_bank([0-3])$} $name -> bank]} {
        set key bank$bank
    } elseif {$name eq "u_prefetch"} {
        set key prefetch
    } else {
        error "block $name has no place in the die plan"
    }
    place_macro -macro_name $name -location $size(${key}_origin) -orientation $size(${key}_orient)
    $inst setPlacementStatus FIRM
    lappend partitions $name
}
if {[llength $partitions] != 5} {
    error "expected five partitions, found [llength $partitions]"
}

foreach name [lsort $partitions] {
    set box [[$block findInst $name] getBBox]
    puts [format "partition %-10s %-4s at %8.3f %8.3f  size %8.3f x %7.3f" $name \
        [[$block findInst $name] getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Logic ends of the strip
# ---------------------------------------------------------------------------

# The top's own cells sit only at the two ends of the strip, clear of the
# channels around the partitions.
set prefetch_box [[$block findInst u_prefetch] getBBox]
set strip_bottom $size(strip_y)
set strip_top    [expr {$size(strip_y) + $size(strip_height)}]
set west_left    $channel
set west_right   [expr {[$prefetch_box xMin] / double($dbu) - $channel}]
set east_left    [expr {[$prefetch_box xMax] / double($dbu) + $channel}]
set east_right   [expr {$die_width - $channel}]

set logic_end(west) [list $west_left $strip_bottom $west_right $strip_top]
set logic_end(east) [list $east_left $strip_bottom $east_right $strip_top]
foreach side {west east} {
    puts [format "logic end %-4s %8.3f %8.3f %8.3f %8.3f" $side {*}$logic_end($side)]
}

# Repeater bands: the channels north and south of the prefetch partition,
# along its width, less the 1.08 um halo in which the grid stage lays no
# rails beside a partition. A strip crossing runs some 300 um of M6 and
# 90 um of M7 between the ends, and with no repeater on the way 1,004 far
# ends were over the slew limit at SS (run 030). Larger launch buffers,
# wide wires and buffers at the ends' facing edges each missed it (runs 028
# and 029). In these bands a crossing takes one repeater half way. On both
# sides the band stays one row further off than the halo: a rail on the
# halo's edge finds no M5 strap to join. On the prefetch partition's side
# the grid stage said so (PDN-0178); on the banks' side it said nothing,
# and sign-off read 8.30% of VSS drop at a repeater in that row (run 033).
set halo 1.08
set halo_band [expr {$halo + 0.27}]
set band(south) [list [expr {[$prefetch_box xMin] / double($dbu)}] \
    [expr {$strip_bottom - $channel + $halo_band}] \
    [expr {[$prefetch_box xMax] / double($dbu)}] [expr {$strip_bottom - $halo_band}]]
set band(north) [list [expr {[$prefetch_box xMin] / double($dbu)}] \
    [expr {$strip_top + $halo_band}] \
    [expr {[$prefetch_box xMax] / double($dbu)}] [expr {$strip_top + $channel - $halo_band}]]
foreach side {south north} {
    puts [format "repeater band %-5s %8.3f %8.3f %8.3f %8.3f" $side {*}$band($side)]
}

# Rows are kept only inside the two ends and the repeater bands
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
proc keep_row {block name site x_left x_right y orient} {
    global dbu site_width
    set x0 [expr {int(ceil($x_left * $dbu / $site_width)) * $site_width}]
    set sites [expr {int(floor(($x_right * $dbu - $x0) / $site_width))}]
    odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $site_width
}
set band_rows 0
foreach row [$block getRows] {
    set box  [$row getBBox]
    set y    [$box yMin]
    set site [$row getSite]
    set orient [$row getOrient]
    set name [$row getName]
    odb::dbRow_destroy $row
    foreach side {south north} {
        lassign $band($side) left bottom right top
        if {$y >= round($bottom * $dbu) && [$box yMax] <= round($top * $dbu)} {
            keep_row $block ${name}_$side $site $left $right $y $orient
            incr band_rows
        }
    }
    if {$y < round($strip_bottom * $dbu) || [$box yMax] > round($strip_top * $dbu)} { continue }
    foreach side {west east} {
        lassign $logic_end($side) left - right -
        keep_row $block ${name}_$side $site $left $right $y $orient
    }
}
if {$band_rows == 0} {
    error "the repeater bands hold no row"
}
puts "rows: [expr {[llength [$block getRows]] - $band_rows}] in the two logic ends, $band_rows in the repeater bands"

# ---------------------------------------------------------------------------
# Top-level pins
# ---------------------------------------------------------------------------

# Pin centres sit on the layer's own tracks: M4 y 0.012 + 0.048k, M5 x
# 0.012 + 0.048k, M6 y 0.016 + 0.064k, M7 x 0.016 + 0.064k.
set track(M4) {0.012 0.048}
set track(M5) {0.012 0.048}
set track(M6) {0.016 0.064}
set track(M7) {0.016 0.064}
set pin_size(M4) {0.192 0.024}
set pin_size(M5) {0.024 0.192}
set pin_size(M6) {0.256 0.032}
set pin_size(M7) {0.032 0.256}

proc snap_track {value layer} {
    global track
    lassign $track($layer) offset pitch
    return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

# Spread pins evenly over a span of one edge, alternating between two layers
proc place_edge_pins {pins edge from to layers} {
    global pin_size die_width die_height
    set count [llength $pins]
    set step  [expr {($to - $from) / double($count)}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [snap_track [expr {$from + ($index + 0.5) * $step}] $layer]
        switch $edge {
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
            west  { set location [list 0 $along] }
        }
        place_pin -pin_name $pin -layer $layer -location $location \
            -pin_size $pin_size($layer) -force_to_die_boundary -placed_status
        incr index
    }
}

proc port_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] {
            lappend pins [get_full_name $port]
        }
    }
    return $pins
}

# South edge: shader ports under the logic end that serves them
set shader_west {}
set shader_east {}
foreach port {0 1} {
    lappend shader_west {*}[port_pins [list tex${port}_req_valid tex${port}_req_ready \
        tex${port}_req_data* tex${port}_rsp_valid tex${port}_rsp_data*]]
}
foreach port {2 3} {
    lappend shader_east {*}[port_pins [list tex${port}_req_valid tex${port}_req_ready \
        tex${port}_req_data* tex${port}_rsp_valid tex${port}_rsp_data*]]
}
place_edge_pins $shader_west south $west_left $west_right {M5 M7}
place_edge_pins $shader_east south $east_left $east_right {M5 M7}

# North edge: parameter list over the west end, L2 over the east end
place_edge_pins [port_pins {plist_valid plist_ready plist_data*}] north $west_left $west_right {M5 M7}
place_edge_pins [port_pins {l2_req_valid l2_req_ready l2_req_addr* l2_req_tag* \
    l2_fill_valid l2_fill_tag* l2_fill_beat l2_fill_data* l2_idle}] north $east_left $east_right {M5 M7}

# West edge: the clock pin alone on the strip's centre line, on M6 under
# the H-tree, and the slow pins on either side of it within the strip. The
# slow pins stay on M4, because two of them on M6 landed on VSS straps
# (run 019) and the straps reach the die edge.
set centre [expr {($strip_bottom + $strip_top) / 2.0}]
place_pin -pin_name gpu_clk -layer M6 -location [list 0 [snap_track $centre M6]] \
    -pin_size $pin_size(M6) -force_to_die_boundary -placed_status

set west_pins [port_pins {gpu_rst_n tile_done scan_en scan_in* scan_out*}]
set half [expr {[llength $west_pins] / 2}]
place_edge_pins [lrange $west_pins 0 [expr {$half - 1}]] west \
    [expr {$strip_bottom + 1.0}] [expr {$centre - 2.0}] {M4}
place_edge_pins [lrange $west_pins $half end] west \
    [expr {$centre + 2.0}] [expr {$strip_top - 1.0}] {M4}

# Every port must have been placed by the rules above
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "Error: pin [$bterm getName] has no place"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "$unplaced pins without a place"
}

# ---------------------------------------------------------------------------
# Logic-end regions
# ---------------------------------------------------------------------------

# Members are assigned just before placement, once scan replacement has
# made the final flops.
foreach side {west east} {
    set region [odb::dbRegion_create $block ${side}_logic]
    $region setRegionType INCLUSIVE
    lassign $logic_end($side) left bottom right top
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    odb::dbGroup_create $region ${side}_logic
}

check_macros
write_db $::env(RESULTS_DIR)/2_floorplan.odb
