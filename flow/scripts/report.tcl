# ---------------------------------------------------------------------------
# report.tcl : placed timing, size and picture
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/5_place.rpt

# ---------------------------------------------------------------------------
# Timing at SS
# ---------------------------------------------------------------------------

utl::redirectFileBegin $report
puts "level      $::env(DESIGN_NAME)"
puts "sdc        $::env(TCU_SDC)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts ""
puts "Ten worst setup endpoints"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1
puts ""
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set flops 0
set by_vt(L) 0
set by_vt(R) 0
set by_vt(SL) 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} { continue }
    if {[string match TAPCELL* [$master getName]]} { continue }
    incr cells
    if {[regexp {^SDFH} [$master getName]]} { incr flops }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} { incr by_vt($vt) }
}
puts ""
puts "cells      $cells (without taps)"
puts "scan flops $flops"
puts [format "SLVT       %.1f%%" [expr {100.0 * $by_vt(SL) / $cells}]]
report_design_area
utl::redirectFileEnd

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

write_def $::env(RESULTS_DIR)/5_2_detail.def
