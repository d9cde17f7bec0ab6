# ---------------------------------------------------------------------------
# eco_top_route.tcl : detailed route of the top's routed ECO
# ---------------------------------------------------------------------------

proc route_eco {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log \
        -droute_end_iter 40 -verbose 1
}
