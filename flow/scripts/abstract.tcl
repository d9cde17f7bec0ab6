# ---------------------------------------------------------------------------
# abstract.tcl : LEF and one corner's Liberty of a routed partition
# ---------------------------------------------------------------------------

# One corner per session. With several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
array set corner_libs {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env($corner_libs($corner)) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# The constraints leave out set_driving_cell when TCU_ABSTRACT is 1,
# because write_timing_model counts an input's driving cell into every arc.
# The clock is propagated, so every arc of the view carries the
# partition's own insertion delay.
set ::env(TCU_ABSTRACT) 1
set ::clock_tree_built 1
read_sdc $::env(TCU_SDC)
set_propagated_clock [all_clocks]

# extract_parasitics stores the parasitics in the database only; the timer
# reads them from a SPEF. Without it, every view written before run 025 had
# no wire delay: the prefetch partition's registers' mean clock arrival read
# 169.6 ps at SS without the SPEF and 200.1 ps with it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_path $::env(RESULTS_DIR)/abstract_$corner.spef
write_spef $spef_path
read_spef $spef_path
file delete $spef_path

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name \
    $::env(RESULTS_DIR)/${name}_$corner.lib

# The view's clock-tree paths (min and max over every sink) are scalars,
# and the top, balanced to their midpoint, clocked its registers about 90 ps
# ahead of the bank's in flat timing (run 020). The registers' mean, least
# and greatest arrival from the clock pin go to a file of their own for the
# top's balance. They are measured with the constraints' driving cell on the
# clock pin, whose slew adds 12 ps to the prefetch partition's mean at SS;
# that mean is the one that the port budgets count from.
set ::env(TCU_ABSTRACT) 0
read_sdc $::env(TCU_SDC)
set_propagated_clock [all_clocks]
set clock [lindex [all_clocks] 0]
lassign [::clock_arrival::measure $clock] clock_name clock_pins clock_means
set arrivals {}
dict for {pin corners} $clock_pins {
    dict for {- time} $corners { lappend arrivals [sta::time_sta_ui $time] }
}
if {[llength $arrivals] == 0} {
    error "abstract: no register arrival of $clock_name"
}
set stream [open $::env(RESULTS_DIR)/${name}_${corner}_clock.txt w]
puts $stream "# registers' clock arrival from the clock pin of $name at $corner, in ps, written by abstract.tcl"
puts $stream [format "registers %d mean %.2f min %.2f max %.2f" [llength $arrivals] \
    [mean_clock_arrival $clock] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $stream

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

# The LEF is written once, with the slow view.
if {$corner eq "slow"} {
    # The abstract obstructs every routing layer that the partition uses, M1
    # to M5. Over a block whose abstract obstructs M5, the top's global router
    # counted only 4 of the 9 M6 tracks, and the top's route did not converge;
    # with the M5 obstruction laid as a top routing blockage instead, it did
    # (run 016). The M5 rectangles are therefore taken out of the LEF and
    # written, in the partition's own coordinates, to a list of their own,
    # from which the top lays its blockages. Any other shape under M5 stops
    # the stage.
    set lef_path $::env(RESULTS_DIR)/$name.lef
    write_abstract_lef -bloat_occupied_layers $lef_path.full

    set in  [open $lef_path.full r]
    set out [open $lef_path w]
    set m5  [open $::env(RESULTS_DIR)/${name}_m5_obs.txt w]
    puts $m5 "# M5 obstruction of $name, taken from its abstract by abstract.tcl: x0 y0 x1 y1 in um"
    set in_obs 0
    set layer ""
    set moved 0
    while {[gets $in line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && [lindex $words 0] eq "END"} {
            set in_obs 0
            set layer ""
        } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
            if {$layer eq "M5"} { continue }
        } elseif {$in_obs && $layer eq "M5"} {
            if {[lindex $words 0] ne "RECT" || [llength $words] != 6 || [lindex $words end] ne ";"} {
                error "abstract: cannot read this M5 obstruction line: $line"
            }
            puts $m5 [join [lrange $words 1 4] " "]
            incr moved
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    close $m5
    file delete $lef_path.full
    if {$moved == 0} {
        error "abstract: the LEF of $name has no M5 obstruction to move"
    }
    puts "abstract: $moved M5 obstruction rectangles moved to ${name}_m5_obs.txt"
}
