# The first stage of every synchronizer (the meta register of sync_cell and
# reset_sync) stays a plain flop, so that it feeds its second stage and
# nothing else.
set synchronizer_first_stage {(^|[./])meta($|[$\[\\])}

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_twin_of {db master_name} {
    if {![regsub {^sg13g2_dfrbp(q?)_([0-9]+)$} $master_name {sg13g2_sdfrbp\1_\2} twin_name]} {
        return ""
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin $twin_name for $master_name"
    }
    foreach pin {D SCD SCE CLK RESET_B Q} {
        if {[$twin findMTerm $pin] eq "NULL"} {
            error "scan swap: $twin_name has no pin $pin"
        }
    }
    return $twin
}

# swap by rebuilding the instance
# dbInst swapMaster refuses masters with a different pin count, so each flop
# is rebuilt on its twin with the same name, place and connections.
proc swap_to_scan {block inst twin} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
}

# collect plain flops
set plain_flops {}
set kept_flops {}
foreach inst [$block getInsts] {
    set twin [scan_twin_of $db [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    if {[regexp $synchronizer_first_stage [$inst getName]]} {
        lappend kept_flops [$inst getName]
    } else {
        lappend plain_flops $inst $twin
    }
}
if {[llength $kept_flops] == 0} {
    error "scan swap: no synchronizer first stage matches $synchronizer_first_stage"
}

foreach {inst twin} $plain_flops {
    swap_to_scan $block $inst $twin
}

puts "scan swap: [expr {[llength $plain_flops] / 2}] flops made scan flops, [llength $kept_flops] synchronizer first stages kept"
foreach name [lsort $kept_flops] {
    puts "scan swap: kept $name"
}
