# ---------------------------------------------------------------------------
# clock_tree.tcl : register tree, SRAM branch and repair
# ---------------------------------------------------------------------------

set flow_corners {slow fast}
source $::env(TCU_FLOW_SCRIPTS)/open.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl
open_stage 5_2_detail.odb

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire figure (51 ohm/um) is far above M5's 19, and the
# tree is routed on M4 and M5, so clock nets are estimated as M5.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own with
# poor balance against the registers. Their clock pins are taken off the
# clock net here and hung on a branch of the finished tree below.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} { continue }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] ne $clock_net} {
        error "SRAM [$inst getName] is not clocked by clk"
    }
    $iterm disconnect
    lappend sram_pins $iterm
}

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------

set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM branch
# ---------------------------------------------------------------------------

# Each SRAM gets a buffer of its own, driven from the tree net that brings
# its clock pin closest to 40 ps before the registers' mean arrival at SS.
# The SRAMs' inputs then gain 40 ps of hold margin, which their 50 ps hold
# requirement needs, and their outputs launch 40 ps early. The delay from
# tap to pin is first guessed, then measured, and the tap chosen again.
source $::env(TCU_FLOW_SCRIPTS)/clock_arrival.tcl
set ::clock_tree_built 1

set sram_lead 40.0
set arrivals [lmap pin [clock_sinks registers] {clock_arrival $pin slow}]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_target [expr {$register_mean - $sram_lead}]
set sram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} { continue }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    lappend taps [list [$output getNet] [clock_arrival $pin slow]]
}

proc best_tap {taps offset target} {
    set best ""
    foreach tap $taps {
        lassign $tap net arrival
        set miss [expr {abs($arrival + $offset - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $net $arrival]
        }
    }
    return [lrange $best 1 2]
}

set branches {}
set index 0
foreach iterm $sram_pins {
    lassign [best_tap $taps 40.0 $sram_target] tap_net tap_arrival
    set branch_net [odb::dbNet_create $block "clk_sram_$index"]
    $branch_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $sram_buffer_master "clk_sram_buffer_$index"]
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $branch_net
    $iterm connect $branch_net
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend branches [list $iterm $buffer $tap_arrival]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# The delay from tap to pin depends on the tap's distance, so the choice
# is measured and made again twice.
foreach pass {1 2} {
    set chosen {}
    foreach branch $branches {
        lassign $branch iterm buffer tap_arrival
        set pin [get_pins [[$iterm getInst] getName]/clk]
        set arrival [clock_arrival $pin slow]
        set offset [expr {$arrival - $tap_arrival}]
        lassign [best_tap $taps $offset $sram_target] tap_net tap_arrival
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $tap_net
        lappend chosen [list $iterm $buffer $tap_arrival]
        puts [format "sram branch %d: %-20s at %6.1f ps, target %6.1f ps, next tap %6.1f ps" \
            $pass [[$iterm getInst] getName] $arrival $sram_target $tap_arrival]
    }
    set branches $chosen
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

# The SDC is read again so that the port delays count from the registers'
# mean clock arrival, now that the SRAM branch is in place.
read_sdc $::env(TCU_SDC)
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair at SS and FF
# ---------------------------------------------------------------------------

# The hold margin covers the difference between these estimates and
# extracted parasitics, and the few picoseconds that flat timing loses.
set report_stage 5_3_cts_before_repair
source $::env(TCU_FLOW_SCRIPTS)/timing_report.tcl

# The platform bars the HB delay cells with the other xp cells. They are
# freed for hold repair alone, where one replaces two or three buffers on
# the SRAM inputs.
set hold_margin 5
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
set_dont_use [get_lib_cells */HB*]
global_connect
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
global_connect
detailed_placement
check_placement -verbose

check_macros
check_supplies legal
check_constraints
save_stage 5_3_cts.odb

set report_stage 5_3_cts
source $::env(TCU_FLOW_SCRIPTS)/timing_report.tcl
