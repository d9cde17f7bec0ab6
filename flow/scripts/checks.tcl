# ---------------------------------------------------------------------------
# checks.tcl : stage checks that stop the flow
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Every macro is placed and fixed, upright, inside the core and clear of
# every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set macros {}
    set errors 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "Error: macro $name is not fixed ([$inst getPlacementStatus])"
            incr errors
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            puts "Error: macro $name is turned ([$inst getOrient])"
            incr errors
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "Error: macro $name lies outside the core"
            incr errors
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} { continue }
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "Error: macros [$first getName] and [$second getName] overlap"
                incr errors
            }
        }
    }
    if {$errors > 0} {
        error "$errors macro placement errors"
    }
    puts "check_macros: [llength $macros] macros upright, inside the core, no overlap"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

# Every supply pin belongs to VDD or VSS, and the grid reaches every macro
# and tap. Standard cells are checked on the rails only once they are legal.
proc check_supplies {{cells unplaced}} {
    set block [ord::get_db_block]
    set errors 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "Error: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                incr errors
            }
        }
    }
    if {$errors > 0} {
        error "$errors supply pins without a net"
    }
    set mode [expr {$cells eq "legal" ? "" : "-floorplanning"}]
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$mode -error_file $::env(REPORTS_DIR)/grid_$net.rpt
    }
    puts "check_supplies: every supply pin is connected"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# No endpoint may be left without a constraint.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        error "check_setup reports problems"
    }
    puts "check_constraints: no unconstrained endpoint"
}
