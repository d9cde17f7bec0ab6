# ---------------------------------------------------------------------------
# final_top.tcl : detailed route, fill, views and routed timing
# ---------------------------------------------------------------------------

set flow_corners {slow fast}
set clock_tree_built 1
source $::env(TCU_FLOW_SCRIPTS)/open.tcl
source $::env(TCU_FLOW_SCRIPTS)/checks.tcl
foreach lib $::env(TOP_BLOCK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_BLOCK_FAST_LIBS) {
    read_liberty -corner fast $lib
}
open_stage 5_4_grt.odb
source $::env(TCU_LEVEL_DIR)/clock_report_top.tcl

if {![grt::have_routes]} {
    error "5_4_grt.odb holds no global route"
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M6-$::env(MAX_ROUTING_LAYER)

# M2 over the partitions
# A partition's abstract obstructs M2 only over its core, 1.08 um inside its
# outline, and no partition pin is on M2. A top wire in that ring ended
# within spacing of the prefetch partition's obstruction, and the router
# kept the violation through 40 passes (runs 036 to 042), so top M2 stays
# off every partition's whole outline.
set block [ord::get_db_block]
set m2 [[[ord::get_db] getTech] findLayer M2]
set m2_blockages 0
foreach inst [$block getInsts] {
    if {![$inst isBlock] || [string match fakeram* [[$inst getMaster] getName]]} { continue }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr m2_blockages
}
if {$m2_blockages == 0} {
    error "no M2 blockage laid over a partition"
}
puts "M2 blockages over the partitions: $m2_blockages"
# Run 028's route reached one violation at its 16th pass and kept it to
# the 53rd, where a stubborn-tile pass ran over half an hour (the passes
# before it took 46 minutes in all), and the route was stopped. The route
# ends after 24 passes.
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 24 -verbose 1

# The platform's technology LEF carries no antenna rules, so this finds
# nothing on ASAP7. It stays so that a rule set that has them is honoured.
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_5_antennas.rpt] > 0} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_route_drc.rpt \
        -droute_end_iter 64 -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/5_5_antennas.rpt
}

# Violations that the router leaves are reported here and kept in the
# database, so that the level still reaches its GDS and sign-off, whose
# routing and DRC checks judge them.
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    puts "warning: $violations routing violations remain, listed in 5_5_route_drc.rpt"
}
if {![design_is_routed]} {
    error "some nets are not routed"
}
save_stage 5_5_route.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies legal
save_stage 6_final.odb

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
            || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
# Distinct names
set block [ord::get_db_block]
set shared_names {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend shared_names [$net getName]
    }
}
if {[llength $shared_names] > 0} {
    error "[llength $shared_names] nets share their name with a cell: [lrange $shared_names 0 9]"
}

write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $physical_only $::env(RESULTS_DIR)/6_final.v

# ---------------------------------------------------------------------------
# Routed timing
# ---------------------------------------------------------------------------

# The platform has one set of extraction rules, so the SPEF of both corners
# holds the same parasitics. Each corner reads its own file, because a
# single read leaves the fast corner's hold a few picoseconds off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $flow_corners {
    write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

set report_stage 6_final
source $::env(TCU_FLOW_SCRIPTS)/timing_report.tcl
report_clock_top 6_final
