# ---------------------------------------------------------------------------
# pdn_top.tcl : top power grid on M6 to M9
# ---------------------------------------------------------------------------

source $::env(TCU_FLOW_SCRIPTS)/open.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl
open_stage 2_floorplan.odb

# The rows already stop at the channels, so no row is cut here. The
# repeater bands' rows stand 1.08 um from the partitions, and the tool's
# own halo removed them all, so its halo is set under that distance.
tapcell -distance 25 -halo_width_x 1.0 -halo_width_y 1.0 \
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
# Partition M5 blockages
# ---------------------------------------------------------------------------

# pdngen keeps its M5 straps off a partition only where it sees an M5
# obstruction, and the abstracts no longer carry theirs. The lists are laid
# as routing blockages before the grid is built and stay in the database for
# the route stage. Laid only at the route stage, the straps crossed every
# partition over its own M5 wiring: 677 M5.AUX.3 bends and VDD shorted to
# VSS through the partitions' nets (run 026).
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set m5    [$tech findLayer M5]
set m5_blockages 0
foreach lef $::env(TOP_BLOCK_LEFS) {
    set master_name [file rootname [file tail $lef]]
    set list_path [file rootname $lef]_m5_obs.txt
    if {![file exists $list_path]} {
        error "no M5 obstruction list for $master_name: $list_path"
    }
    set rects {}
    set fh [open $list_path r]
    while {[gets $fh line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} {
            error "cannot read $list_path: $line"
        }
        lappend rects $line
    }
    close $fh
    if {[llength $rects] == 0} {
        error "$list_path lists no rectangle"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} { continue }
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            error "[$inst getName] stands in $orient; M5 blockages are laid for R0, MX, MY and R180 only"
        }
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set bbox   [$inst getBBox]
        foreach rect $rects {
            lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
            if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            odb::dbObstruction_create $block $m5 [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
                [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]
            incr m5_blockages
        }
    }
}
if {$m5_blockages == 0} {
    error "no M5 blockage laid over a partition"
}
puts "M5 blockages over the partitions: $m5_blockages"

# ---------------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------------

# Rails and M5 straps serve the strip's own cells. M6 and M7 are shared
# with the strip crossings and the H-tree, so their straps are sparse, and
# M8 and M9 carry the current. The M9 straps are the supply pins.
#
# The IR analysis puts each partition's power on the centre line of its
# M5 supply pins. With M6 straps 4.2 and 6.6 um off that line, a south
# bank's pins carried it alone and dropped 12.8 mV of the top's 23.3 mV
# (3.34%, run 026). So the M6 and M8 pitch is cut to a fifteenth of the
# distance between the bank rows' centres, one M6 pair straddles each
# row's centre line and two more pairs flank it. The M8 pairs move with
# the M6 pitch.
set bank_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcu_bank"} {
        set box [$inst getBBox]
        lappend bank_rows [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    }
}
set bank_rows [lsort -real -unique $bank_rows]
if {[llength $bank_rows] != 2} {
    error "expected two bank rows, found centres at $bank_rows um"
}
set strap_pitch 10.368
set row_pitches [expr {([lindex $bank_rows end] - [lindex $bank_rows 0]) / $strap_pitch}]
if {abs($row_pitches - round($row_pitches)) > 1e-6} {
    error "bank rows at $bank_rows um are not a whole number of M6 pitches apart"
}
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
set m6_offset [expr {fmod([lindex $bank_rows 0] - 0.192, $strap_pitch)}]
set m8_offset [expr {fmod([lindex $bank_rows 0] - 1.0, $strap_pitch)}]
if {$m8_offset < 1.0} { set m8_offset [expr {$m8_offset + $strap_pitch}] }

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
foreach row $bank_rows {
    foreach side {-2.592 2.592} {
        add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $core_height \
            -offset [expr {$row - 0.192 + $side}]
    }
}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 0.4   -pitch $strap_pitch -offset $m8_offset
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

# No top M5 strap may lie over a partition's own M5 wiring
set covered 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} { continue }
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[$box getTechLayer] eq $m5
                    && [$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax]
                    && [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
                    incr covered
                }
            }
        }
    }
}
if {$covered > 0} {
    error "$covered top M5 straps lie over a partition's M5 blockage"
}

check_supplies
save_stage 3_pdn.odb
