# ---------------------------------------------------------------------------
# pins.tcl : bank pins on the strip-facing edge
# ---------------------------------------------------------------------------

lassign [macro_span fakeram_256x128] data_left data_right
set logic_span [format "%.3f-%.3f" 2.0 [expr {$data_left - 1.0}]]
set data_span  [format "%.3f-%.3f" $data_left [expr {$data_right - 2.0}]]

# Fill data enters under the data channels and the texels leave from there,
# because the upright data macros leave only a thin band for horizontal
# wiring between the channels and the logic end. Every other pin, scan
# included, sits under the logic end.
set fill_data     [bus_bits fill_data 256 0]
set texels        [bus_bits rsp_texels 128 0]
set control_ports {}
foreach name [ports_matching {[a-z_]+}] {
    if {$name ne "clk" && $name ni [concat $fill_data $texels]} { lappend control_ports $name }
}

set_io_pin_constraint -pin_names $fill_data     -region bottom:$data_span -group -order
set_io_pin_constraint -pin_names $texels        -region bottom:$data_span -group -order
set_io_pin_constraint -pin_names $control_ports -region bottom:$logic_span
place_clock_pin bottom
