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

# Input slew. The view gives each input a scalar setup and hold time,
# taken at the slew that the session sets at the input. Taken at a sharp
# slew, the bank's replay acknowledge read 166.5 ps of setup; the top drove
# it at 270 ps, where the bank's input hold cell took 172.9 ps instead of
# 103.6 ps, and flat timing missed by 184.2 ps where the top's own timing
# met (run 044). The slow and typical views are therefore written at the
# input slew limit, and every view holds its inputs to that limit, so that
# the top's repair buffers any input that it would drive slower. The fast
# view keeps the sharp slew, at which an input's path is fastest, for hold.
# With views at 100 ps, the top's global route put 1,448 more cells in,
# mostly input buffers, and ended at -43.7 ps of setup at SS against
# -102.1 ps, with no overflow (run 046, at 6 threads); the replay acknowledge's setup
# time read 166.5 ps at a sharp slew and 222.2 ps at 150 ps.
set input_slew_limit 100
if {$corner ne "fast"} {
    set_input_transition $input_slew_limit [all_inputs -no_clocks]
}

set name $::env(DESIGN_NAME)
set lib_path $::env(RESULTS_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $lib_path.model

# Each input pin of the view, the clock aside, gets the limit as its
# max_transition, after its direction.
set clock_names {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_names [get_full_name $source] }
}
set in  [open $lib_path.model r]
set out [open $lib_path w]
set pin_name ""
set limited 0
while {[gets $in line] >= 0} {
    puts $out $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> found]} {
        set pin_name $found
    } elseif {$pin_name ne "" && [regexp {^\s*direction\s*:\s*input\s*;} $line]} {
        if {$pin_name ni $clock_names} {
            puts $out "      max_transition : $input_slew_limit;"
            incr limited
        }
        set pin_name ""
    } elseif {[regexp {^\s*direction\s*:} $line]} {
        set pin_name ""
    }
}
close $in
close $out
file delete $lib_path.model
if {$limited == 0} {
    error "abstract: no input pin of $name got a slew limit"
}
puts "abstract: $limited input pins of $name held to $input_slew_limit ps"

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
