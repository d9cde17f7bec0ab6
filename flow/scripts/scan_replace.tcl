# ---------------------------------------------------------------------------
# scan_replace.tcl : swap every flop for its scan twin
# ---------------------------------------------------------------------------

source $::env(TCU_FLOW_SCRIPTS)/open.tcl
open_stage 3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

# DFFHQNxN becomes SDFHxN of the same threshold voltage. The scan flop has
# QN only, like the flop it replaces, so the chains invert on every stage,
# which the shift test allows for. The instance keeps its name, D, CLK and
# QN; SI is connected when the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} { continue }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master"
    }

    set name   [$inst getName]
    set group  [$inst getGroup]
    set region [$inst getRegion]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    # A new instance belongs to no group or region, so a flop inside a
    # fence is put back into it, or placement would move it out.
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} { $group addInst $scan_inst }
    if {$region ne "NULL"} { $region addInst $scan_inst }
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Any flop left without a scan twin would break a chain
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(SDFH|ICG)} $master]} { continue }
    if {[[$inst getMaster] isSequential]} {
        error "flop [$inst getName] ($master) has no scan twin"
    }
}

global_connect
puts "scan_replace: $swapped flops swapped"
save_stage 4_scan.odb
