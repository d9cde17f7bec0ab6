# ---------------------------------------------------------------------------
# timing_report.tcl : slack, clock arrival and size at SS and FF
# ---------------------------------------------------------------------------

# Called with report_stage set to the stage name. Parasitics must already be
# estimated or read by the caller.
set report $::env(REPORTS_DIR)/${report_stage}.rpt
utl::redirectFileBegin $report
puts "level      $::env(DESIGN_NAME)"
puts "stage      $report_stage"
puts "sdc        $::env(TCU_SDC)"

# ---------------------------------------------------------------------------
# Slack by corner
# ---------------------------------------------------------------------------

puts ""
puts [format "%-8s %12s %14s %12s %14s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "%-8s %12.1f %14.1f %12.1f %14.1f" $corner {*}$figures]
}

# ---------------------------------------------------------------------------
# Clock arrival at the registers and SRAMs
# ---------------------------------------------------------------------------

# Late arrival of the rising edge
source $::env(TCU_FLOW_SCRIPTS)/clock_arrival.tcl
puts ""
puts [format "%-8s %-10s %8s %8s %8s %8s" corner sinks count min mean max]
foreach corner $::flow_corners {
    foreach group {registers srams} {
        set times {}
        foreach pin [clock_sinks $group] {
            lappend times [clock_arrival $pin $corner]
        }
        if {$times eq {}} { continue }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%-8s %-10s %8d %8.1f %8.1f %8.1f" $corner $group [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
}

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

foreach corner $::flow_corners {
    puts ""
    puts "Worst setup endpoints at $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
        -format end -digits 1
    puts ""
    puts "Worst hold endpoints at $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
        -format end -digits 1
}
puts ""
report_checks -path_delay max -scenes [lindex $::flow_corners 0] -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes [lindex $::flow_corners end] -fields {slew cap fanout} -digits 1

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} { continue }
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} { continue }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
puts ""
puts "cells      $cells (without taps and fill)"
puts [format "cell area  %.1f um2" $cell_area]
puts [format "hold area  %.1f um2 (%.1f%%)" $hold_area [expr {100.0 * $hold_area / $cell_area}]]
report_design_area
utl::redirectFileEnd
