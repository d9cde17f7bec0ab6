# ---------------------------------------------------------------------------
# open.tcl : stage database, libraries and constraints
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Stages from the clock tree on set flow_corners to {slow fast}. The SRAMs
# have a typical view only, which is read into both corners.
if {[info exists ::flow_corners]} {
    array set corner_libs {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
    define_corners {*}$::flow_corners
    foreach corner $::flow_corners {
        foreach lib [concat $::env($corner_libs($corner)) $::env(ADDITIONAL_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

proc open_stage {database} {
    read_db $::env(RESULTS_DIR)/$database

    # Any warning while reading the constraints means a name that matches
    # nothing, which must stop the flow. Once the tree is built
    # (::clock_tree_built), the port delays count from the registers' mean
    # clock arrival.
    utl::teeStringBegin
    read_sdc $::env(TCU_SDC)
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*(Warning|WARNING).*$} $messages line]} {
        error "constraints do not apply cleanly: $line"
    }

    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {database} {
    write_db $::env(RESULTS_DIR)/$database
}
