# ---------------------------------------------------------------------------
# open.tcl : stage database, libraries and constraints
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

proc open_stage {database} {
    read_db $::env(RESULTS_DIR)/$database

    # Any warning while reading the constraints means a name that matches
    # nothing, which must stop the flow.
    utl::teeStringBegin
    read_sdc $::env(TCU_SDC)
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*(Warning|WARNING).*$} $messages line]} {
        error "constraints do not apply cleanly: $line"
    }

    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {database} {
    write_db $::env(RESULTS_DIR)/$database
}
