foreach variable {SCAN_CHAINS_LEFS SCAN_CHAINS_NETLIST SCAN_CHAINS_REPORT} {
    if {![info exists ::env($variable)]} {
        puts "scan_chains: FAIL, $variable is not set"
        exit 1
    }
}
foreach lef $::env(SCAN_CHAINS_LEFS) {
    read_lef $lef
}
read_verilog $::env(SCAN_CHAINS_NETLIST)
set top dtu_enc
if {[info exists ::env(SCAN_CHAINS_TOP)]} {
    set top $::env(SCAN_CHAINS_TOP)
}
link_design $top

set block [ord::get_db_block]
set chain_count 9
set failures 0

proc fail {message} {
    incr ::failures
    puts "scan_chains: FAIL $message"
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
    set pin [$inst findITerm X]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm Y]
    }
    return $pin
}

# scan loads of a net behind buffers and inverters, each with its inversion
proc scan_loads {net} {
    set loads {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net parity]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend loads [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set output [repeater_output $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$parity ^ [regexp {^sg13g2_inv} [[$inst getMaster] getName]]}]
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads [list flop $inst $parity]
            }
        }
    }
    return $loads
}

# scan flops
set chain_of {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        dict set chain_of [$inst getName] ""
    }
}
puts "scan_chains: [dict size $chain_of] scan flops in $::env(SCAN_CHAINS_NETLIST)"

# walk each chain from its scan_in port
set report [open $::env(SCAN_CHAINS_REPORT) w]
for {set number 0} {$number < $chain_count} {incr number} {
    set port [$block findBTerm "scan_in\[$number\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$number\] is missing or open"
        continue
    }
    set net [$port getNet]
    set length 0
    set parity 0
    set ended ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $number has [llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind load inversion
        set parity [expr {$parity ^ $inversion}]
        if {$kind eq "port"} {
            set ended $load
            break
        }
        set name [$load getName]
        if {[dict get $chain_of $name] ne ""} {
            fail "chain $number meets $name again, first seen on chain [dict get $chain_of $name]"
            break
        }
        dict set chain_of $name $number
        incr length
        set net [[$load findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $number stops at $name, whose Q is open"
            break
        }
    }
    if {$ended ne "scan_out\[$number\]"} {
        fail "chain $number ends on '$ended', not on scan_out\[$number\]"
    }
    puts [format "scan_chains: chain %d %4d flops%s" $number $length [expr {$parity ? ", inverted" : ""}]]
    puts $report "chain $number $length $parity"
}
close $report

# every scan flop on a chain
set unchained [lsort [dict keys [dict filter $chain_of value ""]]]
foreach name [lrange $unchained 0 9] {
    fail "scan flop $name is on no chain"
}
if {[llength $unchained] > 10} {
    fail "[expr {[llength $unchained] - 10}] more scan flops are on no chain"
}

if {$failures > 0} {
    puts "scan_chains: FAIL, $failures findings"
    exit 1
}
puts "scan_chains: PASS"
exit 0
