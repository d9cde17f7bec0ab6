# ---------------------------------------------------------------------------
# pins.tcl : prefetch pins toward the strip's logic ends
# ---------------------------------------------------------------------------

lassign [macro_span fakeram7_64x256] staging_left staging_right
lassign [macro_span fakeram7_256x34] queue_left queue_right
set die_right  [microns [[[ord::get_db_block] getDieArea] xMax]]
set west_span  [format "%.3f-%.3f" [expr {$staging_right + 2.0}] [expr {$queue_left - 1.0}]]
set east_span  [format "%.3f-%.3f" [expr {$queue_right + 1.0}] [expr {$die_right - 2.0}]]

# Banks 0 and 2 are served at the west end and banks 1 and 3 at the east
# end. Banks 2 and 3 lie north of the strip and banks 0 and 1 south.
proc issue_ports {bank} {
    return [concat "pf_issue\[$bank\]" "pf_done\[$bank\]" "pf_retry\[$bank\]" \
        [bus_bits pf_line_addr 30 $bank] [bus_bits pf_tile 3 $bank]]
}


# Parameter-list words come from the decoder at the west end
set_io_pin_constraint -pin_names [bus_bits pl_data 256 0] -region top:$west_span -group -order
set_io_pin_constraint -pin_names {pl_valid pl_ready} -region top:$west_span
set_io_pin_constraint -pin_names [issue_ports 2] -region top:$west_span
set_io_pin_constraint -pin_names [issue_ports 0] -region bottom:$west_span
set_io_pin_constraint -pin_names [issue_ports 3] -region top:$east_span
set_io_pin_constraint -pin_names [issue_ports 1] -region bottom:$east_span
foreach bank {0 1 2 3} {
    set_io_pin_constraint -pin_names [bus_bits pf_line_addr 30 $bank] -group -order
}
set_io_pin_constraint -region bottom:$west_span -pin_names \
    [ports_matching "rst_n|scan_en|scan_in|scan_out|tiles_ahead|oldest_tile|hold"]
place_clock_pin bottom
