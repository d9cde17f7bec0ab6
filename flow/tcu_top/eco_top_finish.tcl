# ---------------------------------------------------------------------------
# eco_top_finish.tcl : the top's routed ECO after its detailed route
# ---------------------------------------------------------------------------

# Sourced by eco_top.tcl, or by eco_top_reroute.tcl when the ECO's route
# went on in a new session.

# As in the main route, violations are left to sign-off's routing and DRC
# checks, and the count is reported here.
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    puts "warning: $violations routing violations remain, listed in 6_eco_route_drc.rpt"
}
if {![design_is_routed]} {
    error "some nets are not routed"
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# A net that has a port's name but is not the port's net is written to
# the netlist as that port, which then has two drivers. The partition
# chains' scan outputs kept such nets after their retiming flops took the
# ports (sign-off's structure check, 18 nets, run 026). They are renamed.
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        set new_name "[string map {[ _ ] {}} [$bterm getName]]_inner"
        if {[$block findNet $new_name] ne "NULL"} {
            error "eco: cannot rename [$net getName], $new_name exists"
        }
        $net rename $new_name
        incr renamed
    }
}
puts "eco: $renamed nets with a port's name renamed"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies legal
save_stage 6_final.odb

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Distinct names
set shared_names {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend shared_names [$net getName]
    }
}
if {[llength $shared_names] > 0} {
    error "[llength $shared_names] nets share their name with a cell: [lrange $shared_names 0 9]"
}

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
            || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $physical_only $::env(RESULTS_DIR)/6_final.v

# ---------------------------------------------------------------------------
# Routed timing
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $flow_corners {
    write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

set report_stage 6_eco
source $::env(TCU_FLOW_SCRIPTS)/timing_report.tcl
report_clock_top 6_eco
