# ---------------------------------------------------------------------------
# clock_report_top.tcl : tap arrivals, insertion delay and skew
# ---------------------------------------------------------------------------

source $::env(TCU_FLOW_SCRIPTS)/clock_arrival.tcl

# Clock latency inside a partition, from the min and max clock tree paths of
# its view at one corner, in ps. A view written before the partition's tree
# was built has a min of zero and gives no latency.
proc partition_latency {master corner} {
    set variable [expr {$corner eq "slow" ? "TOP_BLOCK_SLOW_LIBS" : "TOP_BLOCK_FAST_LIBS"}]
    foreach file $::env($variable) {
        if {![string match ${master}_* [file tail $file]]} { continue }
        set stream [open $file]
        set text [read $stream]
        close $stream
        set start [string first {pin("clk")} $text]
        if {$start < 0} {
            error "$file has no clk pin"
        }
        set text [string range $text $start end]
        set latency {}
        foreach type {min_clock_tree_path max_clock_tree_path} {
            if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
                    $text -> value]} {
                error "$file gives no $type for clk"
            }
            lappend latency $value
        }
        return $latency
    }
    error "no $corner view of $master among $::env($variable)"
}

# Registers' mean, least and greatest clock arrival inside a partition,
# from its clock pin at one corner, in ps, as the partition's abstract
# wrote them beside its view. The view's clock-tree paths run about 80 ps
# under the registers' mean (prefetch partition, SS).
proc partition_registers {master corner} {
    set variable [expr {$corner eq "slow" ? "TOP_BLOCK_SLOW_LIBS" : "TOP_BLOCK_FAST_LIBS"}]
    foreach file $::env($variable) {
        if {![string match ${master}_* [file tail $file]]} { continue }
        set clock_file [file rootname $file]_clock.txt
        if {![file exists $clock_file]} {
            error "no register arrivals of $master at $corner ($clock_file)"
        }
        set stream [open $clock_file]
        set text [read $stream]
        close $stream
        if {![regexp {registers \d+ mean ([-0-9.]+) min ([-0-9.]+) max ([-0-9.]+)} $text -> mean least greatest]} {
            error "cannot read $clock_file"
        }
        return [list $mean $least $greatest]
    }
    error "no $corner view of $master among $::env($variable)"
}

proc partition_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock]} {
            lappend pins [list [$inst getName] [[$inst getMaster] getName]]
        }
    }
    return [lsort -index 0 $pins]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrival of the top's registers at one end of the strip. The partitions'
# clock pins count as registers to the timer and are left out here.
proc end_arrivals {side corner} {
    set middle [expr {[[[ord::get_db_block] getDieArea] xMax] / 2}]
    set times {}
    foreach pin [clock_sinks registers] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[$inst isBlock]} { continue }
        set x [lindex [$inst getLocation] 0]
        if {($x < $middle) == ($side eq "west")} {
            lappend times [clock_arrival $pin $corner]
        }
    }
    return $times
}

# Target arrival of one end's registers at one corner. Every partition's
# path from its node to its flops (tap buffers, stubs and its registers'
# mean arrival from its clock pin) is averaged and added to the
# arrival at that end's node. The trunk itself then drops out, whose
# placement estimate runs straight along the strip and not through the die
# centre as it is routed. A view without a tree is left out, because its
# clock pin load and latency are those of an unbuffered clock net.
proc register_target {side corner} {
    set paths {}
    foreach entry [partition_pins] {
        lassign $entry name master
        lassign [partition_latency $master $corner] early late
        if {$early > 0} {
            set tap [clock_arrival [get_pins $name/clk] $corner]
            set node [clock_arrival [get_pins clk_node_$name/A] $corner]
            set registers [lindex [partition_registers $master $corner] 0]
            lappend paths [expr {$tap - $node + $registers}]
        }
    }
    if {$paths eq ""} {
        error "no partition view carries a clock tree"
    }
    return [expr {[clock_arrival [get_pins clk_node_top_$side/A] $corner] + [mean $paths]}]
}

proc report_clock_top {stage} {
    set report $::env(REPORTS_DIR)/${stage}_clock.rpt
    utl::redirectFileBegin $report
    puts "level      $::env(DESIGN_NAME)"
    puts "stage      $stage"
    puts "views      [join [concat $::env(TOP_BLOCK_SLOW_LIBS) $::env(TOP_BLOCK_FAST_LIBS)] "\n           "]"

    # Partition taps
    puts ""
    puts "Late arrival of the rising edge at the partitions' clock pins, the clock"
    puts "latency inside each partition from its view, and its flops' least and"
    puts "greatest arrival from the partition's own clock file (ps)"
    puts ""
    puts [format "%-8s %-12s %10s %10s %10s %10s %10s" corner partition tap "view min" "view max" "flop min" "flop max"]
    foreach corner $::flow_corners {
        set taps {}
        set reached($corner) {}
        foreach entry [partition_pins] {
            lassign $entry name master
            set arrival [clock_arrival [get_pins $name/clk] $corner]
            lassign [partition_latency $master $corner] early late
            lappend taps $arrival
            if {$early > 0} {
                lassign [partition_registers $master $corner] - least greatest
            } else {
                lassign {0 0} least greatest
            }
            puts [format "%-8s %-12s %10.1f %10.1f %10.1f %10.1f %10.1f" $corner $name $arrival \
                $early $late [expr {$arrival + $least}] [expr {$arrival + $greatest}]]
            if {$early > 0} {
                lappend reached($corner) [expr {$arrival + $least}] [expr {$arrival + $greatest}]
            }
        }
        set spread($corner) [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
        puts [format "%-8s %-12s %10.1f" $corner "tap spread" $spread($corner)]
    }

    # Top registers by end
    puts ""
    puts "Late arrival of the rising edge at the top's registers (ps)"
    puts ""
    puts [format "%-8s %-6s %8s %10s %10s %10s %10s" corner end count min mean max target]
    foreach corner $::flow_corners {
        set all($corner) {}
        foreach side {west east} {
            set target [register_target $side $corner]
            set times [end_arrivals $side $corner]
            lappend all($corner) {*}$times
            puts [format "%-8s %-6s %8d %10.1f %10.1f %10.1f %10.1f" $corner $side [llength $times] \
                [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] $target]
        }
    }

    # Insertion and skew over every flop. A partition whose view carries no
    # tree is left out, and the line says so.
    puts ""
    puts "Insertion delay and skew over the top's registers and the partitions' flops"
    puts "as their clock files give them (ps)"
    puts ""
    puts [format "%-8s %12s %12s %12s %12s" corner insertion "top skew" "all skew" "tap spread"]
    foreach corner $::flow_corners {
        set top $all($corner)
        set every [concat $top $reached($corner)]
        puts [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner [tcl::mathfunc::max {*}$every] \
            [expr {[tcl::mathfunc::max {*}$top] - [tcl::mathfunc::min {*}$top]}] \
            [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}] $spread($corner)]
    }
    foreach entry [partition_pins] {
        lassign $entry name master
        lassign [partition_latency $master slow] early late
        if {$early == 0} {
            puts "note: the view of $master carries no clock tree (min path 0, max $late ps), so $name is left out of insertion and skew"
        }
    }
    utl::redirectFileEnd
}
