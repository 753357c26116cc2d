if {![info exists ::env(SPARE_REACH_DEF)] || ![info exists ::env(SPARE_REACH_LEFS)]} {
    puts "spare reach: FAIL, give SPARE_REACH_DEF and SPARE_REACH_LEFS"
    exit 1
}
foreach lef $::env(SPARE_REACH_LEFS) {
    read_lef $lef
}
read_def $::env(SPARE_REACH_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 150.0
set clock_port ahb_hclk
set ahb_patterns {u_ahb_slave.* u_bridge_ahb.*}

# clock port behind buffers, inverters and clock gates
proc clock_port_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set registers {}
set spares {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm D] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    set name [$inst getName]
    set spare [string match spare_* $name]
    set ahb 0
    foreach pattern $ahb_patterns {
        if {[string match $pattern $name]} {
            set ahb 1
        }
    }
    if {!$spare && !$ahb} {
        continue
    }
    set port [clock_port_of $clock]
    if {$spare && $port eq $clock_port} {
        lappend spares [list {*}[center $inst] $name]
    } elseif {$ahb && $port eq $clock_port} {
        lappend registers [list {*}[center $inst] $name]
    } elseif {$ahb} {
        puts "spare reach: FAIL, AHB register $name is clocked from '$port', not $clock_port"
        exit 1
    }
}
if {[llength $registers] == 0 || [llength $spares] == 0} {
    puts "spare reach: FAIL, [llength $registers] AHB registers and [llength $spares] spare flops on $clock_port"
    exit 1
}

# Manhattan distance between cell centres
set worst 0.0
set misses 0
foreach register $registers {
    lassign $register x y name
    set nearest ""
    set nearest_name ""
    foreach spare $spares {
        set distance [expr {(abs([lindex $spare 0] - $x) + abs([lindex $spare 1] - $y)) / $dbu}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set nearest_name [lindex $spare 2]
        }
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $reach} {
        puts [format "spare reach: %s is %.1f um from the nearest spare flop on %s (%s)" $name $nearest $clock_port $nearest_name]
        incr misses
    }
}
puts [format "spare reach: %d AHB registers, %d spare flops on %s, farthest nearest spare %.1f um, limit %.0f um" \
    [llength $registers] [llength $spares] $clock_port $worst $reach]
if {$misses > 0} {
    puts "spare reach: FAIL, $misses registers out of reach"
    exit 1
}
puts "spare reach: PASS"
