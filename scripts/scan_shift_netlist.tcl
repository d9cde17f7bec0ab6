# ---------------------------------------------------------------------------
# scan_shift_netlist.tcl : netlist and chain entries of one database
# ---------------------------------------------------------------------------

read_db $::env(SCAN_DB)

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Netlist without physical-only cells
# ---------------------------------------------------------------------------

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# ---------------------------------------------------------------------------
# Scan flops and partitions
# ---------------------------------------------------------------------------

set flops 0
set partitions {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} { incr flops }
    if {[$inst isBlock] && ![regexp {^fakeram} $master]} {
        lappend partitions "[$inst getName] $master"
    }
}

# ---------------------------------------------------------------------------
# Where each scan_in port enters
# ---------------------------------------------------------------------------

# A port is followed through buffers, inverters and delay cells to the
# first SI pin of a scan flop ("flop") or to the scan_in pin of a
# partition. A scan flop whose D and SI both come from the port, through
# buffers or not, is a retiming flop of the top, which lengthens the chain
# by one flop, and is followed through its QN.
proc buffered_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue] > 0 && [llength $found] < 64} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] in {D SI}
                    && [[$inst findITerm D] getNet] in $found
                    && [[$inst findITerm SI] getNet] in $found} {
                set out [[$inst findITerm QN] getNet]
                if {$out ne "NULL" && $out ni $found} {
                    lappend found $out
                    lappend queue $out
                }
                continue
            }
            if {![regexp {^(BUF|HB|INV)} $master]} { continue }
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && $out ni $found} {
                lappend found $out
                lappend queue $out
            }
        }
    }
    return $found
}

set entries {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set entry "none"
    if {$net ne "NULL"} {
        foreach candidate [buffered_nets $net] {
            foreach iterm [$candidate getITerms] {
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    set entry "flop"
                } elseif {[$inst isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
                    set entry "[$inst getName] $index"
                }
            }
        }
    }
    lappend entries "$chain $entry"
}

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

set file [open $::env(SCAN_INFO) w]
puts $file "design    [$block getName]"
puts $file "flops     $flops"
puts $file "chains    [llength $entries]"
foreach partition $partitions {
    puts $file "partition $partition"
}
foreach entry $entries {
    puts $file "enters    $entry"
}
close $file
