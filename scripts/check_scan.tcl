if {[info exists ::env(SCAN_CHECK_ODB)]} {
    read_db $::env(SCAN_CHECK_ODB)
} elseif {[info exists ::env(SCAN_CHECK_DEF)] && [info exists ::env(SCAN_CHECK_LEFS)]} {
    foreach lef $::env(SCAN_CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(SCAN_CHECK_DEF)
} else {
    puts "check_scan: FAIL, give SCAN_CHECK_ODB, or SCAN_CHECK_DEF and SCAN_CHECK_LEFS"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    upvar #0 failures failures
    lappend failures $message
    puts "check_scan: FAIL $message"
}

# targets
set core_chains {0 1 2 3 4 5 6 7}
set core_clock core_clk
set ahb_chain 8
set ahb_clock ahb_hclk
set balance 0.10
set synchronizer_first_stage {(^|[./])meta($|[$\[\\])}
set square_size [expr {100 * $dbu}]
set least_placeable_share 0.1
set macro_halo [expr {10 * $dbu}]
set enable_fanout 8

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    return ""
}

# ends of a net behind buffers and inverters, each with its inversion
proc sinks_of {net} {
    set sinks {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net parity]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [list bterm $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    set inverts [regexp {^sg13g2_inv} [[$inst getMaster] getName]]
                    lappend queue [$output getNet] [expr {$parity ^ $inverts}]
                }
            } else {
                lappend sinks [list iterm $iterm $parity]
            }
        }
    }
    return $sinks
}

# source port of a pin behind repeaters and clock gates
proc root_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        lassign $driver kind driver
        if {$kind eq "bterm"} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master_name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[is_repeater $inst]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# a net tied low by a spare cluster's tie cell
proc spare_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    if {$driver eq "" || [lindex $driver 0] ne "iterm"} {
        return 0
    }
    set inst [[lindex $driver 1] getInst]
    expr {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_tielo"}
}

# A spare is unused while every data input sits on a spare tie net and a gate's output drives
# nothing. A flop keeps its clock, reset and scan pins, and its output feeds the chain alone
# (antenna diodes aside).
proc unused_spare {inst} {
    set flop [expr {[$inst findITerm SCD] ne "NULL"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} {
                continue
            }
            if {!$flop} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    return 0
                }
                continue
            }
            foreach sink [sinks_of $net] {
                lassign $sink kind term
                if {$kind eq "bterm"} {
                    if {![string match scan_out* [$term getName]]} {
                        return 0
                    }
                } elseif {[[$term getMTerm] getName] ne "SCD" && ![regexp {^sg13g2_antenna} [[[$term getInst] getMaster] getName]]} {
                    return 0
                }
            }
        } elseif {[$iterm isInputSignal]} {
            if {[lsearch -exact {CLK RESET_B SCD SCE} [[$iterm getMTerm] getName]] < 0 && ![spare_tie_net $net]} {
                return 0
            }
        }
    }
    return 1
}

# flops
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set name [$inst getName]
    set clock [root_of [$inst findITerm CLK]]
    dict set flops $name [dict create inst $inst clock $clock chain ""]
    if {[regexp $synchronizer_first_stage $name]} {
        lappend first_stages $name
    }
}
puts "check_scan: [dict size $flops] flops, [llength $first_stages] synchronizer first stages"
if {[llength $first_stages] == 0} {
    fail "no synchronizer first stage matches $synchronizer_first_stage"
}
foreach name $first_stages {
    set inst [dict get $flops $name inst]
    if {[$inst findITerm SCD] ne "NULL"} {
        fail "synchronizer first stage $name is a scan flop"
    }
    set net [[$inst findITerm Q] getNet]
    set loads [expr {$net eq "NULL" ? {} : [sinks_of $net]}]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "iterm" || [[[lindex $loads 0 1] getMTerm] getName] ne "D"} {
        fail "synchronizer first stage $name feeds [llength $loads] pins, not one D pin"
    }
}

# chains
set lengths {}
foreach number [concat $core_chains $ahb_chain] {
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "chain $number has no connected scan_in or scan_out port"
        continue
    }
    set net [$scan_in getNet]
    set order {}
    set parity 0
    set ended 0
    while {1} {
        set next {}
        foreach sink [sinks_of $net] {
            lassign $sink kind term inversion
            if {$kind eq "bterm" && [string match scan_out* [$term getName]]} {
                lappend next [list $kind $term $inversion]
            } elseif {$kind eq "iterm" && [[$term getMTerm] getName] eq "SCD"} {
                lappend next [list $kind $term $inversion]
            }
        }
        if {[llength $next] != 1} {
            fail "chain $number forks or stops after [llength $order] flops ([llength $next] scan loads)"
            break
        }
        lassign [lindex $next 0] kind term inversion
        set parity [expr {$parity ^ $inversion}]
        if {$kind eq "bterm"} {
            if {[$term getName] ne [$scan_out getName]} {
                fail "chain $number ends on [$term getName]"
            }
            set ended 1
            break
        }
        set name [[$term getInst] getName]
        if {[dict get $flops $name chain] ne ""} {
            fail "chain $number meets $name a second time (first on chain [dict get $flops $name chain])"
            break
        }
        dict set flops $name chain $number
        lappend order $name
        set net [[[$term getInst] findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $number stops at $name, whose Q is open"
            break
        }
    }
    dict set lengths $number [llength $order]
    set clocks [lsort -unique [lmap name $order {dict get $flops $name clock}]]
    set wanted [expr {$number == $ahb_chain ? $ahb_clock : $core_clock}]
    if {$clocks ne [list $wanted]} {
        fail "chain $number is clocked by {$clocks}, not by $wanted alone"
    }
    if {[llength $order] > 0 && [lsearch -exact $first_stages [lindex $order end]] >= 0} {
        fail "chain $number ends on synchronizer first stage [lindex $order end]"
    }
    puts [format "check_scan: chain %d %s %4d flops%s%s" $number $clocks [llength $order] \
        [expr {$ended ? "" : ", open"}] [expr {$parity ? ", inverted" : ""}]]
}

# balance
set core_lengths [lmap number $core_chains {expr {[dict exists $lengths $number] ? [dict get $lengths $number] : 0}}]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$shortest == 0 || $longest > (1 + $balance) * $shortest} {
    fail "core chains from $shortest to $longest flops, beyond [expr {round(100 * $balance)}]%"
}
set mean [expr {double([::tcl::mathop::+ {*}$core_lengths]) / [llength $core_lengths]}]
if {[dict exists $lengths $ahb_chain]} {
    puts [format "check_scan: core chains %d to %d flops, chain %d is %.2f of their mean" \
        $shortest $longest $ahb_chain [expr {[dict get $lengths $ahb_chain] / $mean}]]
}

# every flop but the first stages on a chain
set unchained 0
dict for {name flop} $flops {
    if {[dict get $flop chain] eq "" && [lsearch -exact $first_stages $name] < 0} {
        incr unchained
        if {$unchained <= 10} {
            fail "flop $name ([dict get $flop clock]) is on no chain"
        }
    }
}
if {$unchained > 10} {
    fail "[expr {$unchained - 10}] more flops are on no chain"
}

# scan enable and its tree
set enable_nets {}
set scan_flop_count 0
dict for {name flop} $flops {
    set pin [[dict get $flop inst] findITerm SCE]
    if {$pin eq "NULL"} {
        continue
    }
    incr scan_flop_count
    if {[root_of $pin] ne "scan_en"} {
        fail "SCE of $name comes from '[root_of $pin]', not from scan_en"
    }
}
set enable_port [$block findBTerm scan_en]
set queue [list [$enable_port getNet]]
set tree_buffers 0
set widest 0
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            incr tree_buffers
            lappend queue [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "check_scan: scan_en reaches $scan_flop_count scan flops through $tree_buffers buffers, widest fanout $widest"
if {$widest > $enable_fanout} {
    fail "a scan_en net drives $widest pins, over $enable_fanout"
}

# placeable squares
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
                              [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
    }
}
set core [$block getCoreArea]
set placeable {}
set widest {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set pieces [list [$box xMin] [$box xMax]]
    foreach cut $blocked {
        lassign $cut bx0 by0 bx1 by1
        if {$by0 >= $y1 || $by1 <= $y0} {
            continue
        }
        set kept {}
        foreach {a b} $pieces {
            if {$bx1 <= $a || $bx0 >= $b} {
                lappend kept $a $b
                continue
            }
            if {$bx0 > $a} {
                lappend kept $a $bx0
            }
            if {$bx1 < $b} {
                lappend kept $bx1 $b
            }
        }
        set pieces $kept
    }
    set square_row [expr {(($y0 + $y1) / 2 - [$core yMin]) / $square_size}]
    foreach {a b} $pieces {
        for {set column [expr {($a - [$core xMin]) / $square_size}]} \
            {$column <= ($b - 1 - [$core xMin]) / $square_size} {incr column} {
            set left [expr {max($a, [$core xMin] + $column * $square_size)}]
            set right [expr {min($b, [$core xMin] + ($column + 1) * $square_size)}]
            dict incr placeable "$column,$square_row" [expr {($right - $left) * ($y1 - $y0)}]
            if {![dict exists $widest "$column,$square_row"] || [dict get $widest "$column,$square_row"] < $right - $left} {
                dict set widest "$column,$square_row" [expr {$right - $left}]
            }
        }
    }
}

# spares per square, and those still unused
set spares {}
set unused {}
set unused_total {flops 0 gates 0}
set used_total {flops 0 gates 0}
set spare_area 0.0
set cell_area 0.0
set spare_flops_by_clock {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # fill cells of a finished layout are no standard-cell area
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set spare_area [expr {$spare_area + $area}]
    set box [$inst getBBox]
    set key "[expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $square_size}],[expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $square_size}]"
    if {[is_flop $inst]} {
        set kind flops
        dict incr spare_flops_by_clock [dict get $flops $name clock]
    } elseif {[$inst getITerms] ne "" && ![regexp {^sg13g2_tie} [$master getName]]} {
        set kind gates
    } else {
        continue
    }
    dict incr spares "$key $kind"
    if {[unused_spare $inst]} {
        dict incr unused "$key $kind"
        dict incr unused_total $kind
    } else {
        dict incr used_total $kind
    }
}
set spare_flop_width [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth]
set counted 0
set counted_keys {}
set narrow 0
set short 0
set histogram {}
foreach key [lsort -dictionary [dict keys $placeable]] {
    if {[dict get $placeable $key] < $least_placeable_share * $square_size * $square_size} {
        continue
    }
    # a square whose row pieces are all narrower than a spare flop holds no cluster
    if {[dict get $widest $key] < $spare_flop_width} {
        incr narrow
        puts [format "check_scan: square %s left out, its widest row piece is %.2f um" $key \
            [expr {double([dict get $widest $key]) / $dbu}]]
        continue
    }
    incr counted
    lappend counted_keys $key
    set flop_count [expr {[dict exists $spares "$key flops"] ? [dict get $spares "$key flops"] : 0}]
    set gate_count [expr {[dict exists $spares "$key gates"] ? [dict get $spares "$key gates"] : 0}]
    dict incr histogram "$flop_count flops $gate_count gates"
    if {$flop_count < 1 || $gate_count < 5} {
        incr short
        if {$short <= 10} {
            fail "square $key holds $flop_count spare flops and $gate_count spare gates"
        }
    }
}
if {$short > 10} {
    fail "[expr {$short - 10}] more squares lack spares"
}
if {$counted == 0} {
    fail "no placeable square"
}
puts "check_scan: $counted squares with at least [expr {round(100 * $least_placeable_share)}]% placeable area, $narrow too narrow for a spare flop"
foreach {bucket squares} [lsort -stride 2 -dictionary $histogram] {
    puts "check_scan:   $squares squares hold $bucket"
}
puts [format "check_scan: spares %.0f um2, %.2f%% of %.0f um2 of standard cells; spare flops by clock: %s" \
    $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area $spare_flops_by_clock]

# unused spares by square as a map, north row first (flops/gates, - where not counted)
proc spare_count {counts key} {
    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}
set columns {}
set rows {}
foreach key $counted_keys {
    lassign [split $key ,] column row
    lappend columns $column
    lappend rows $row
}
if {[llength $counted_keys] > 0} {
    set last_column [tcl::mathfunc::max {*}$columns]
    foreach row [lsort -integer -decreasing -unique $rows] {
        set cells {}
        for {set column 0} {$column <= $last_column} {incr column} {
            if {[lsearch -exact $counted_keys "$column,$row"] < 0} {
                lappend cells -
            } else {
                lappend cells "[spare_count $unused "$column,$row flops"]/[spare_count $unused "$column,$row gates"]"
            }
        }
        puts [format "check_scan: unused row %2d: %s" $row [join $cells " "]]
    }
}
foreach key [lsort -dictionary -unique [lmap entry [dict keys $spares] {lindex $entry 0}]] {
    set square_flops [expr {[spare_count $spares "$key flops"] - [spare_count $unused "$key flops"]}]
    set square_gates [expr {[spare_count $spares "$key gates"] - [spare_count $unused "$key gates"]}]
    if {$square_flops > 0 || $square_gates > 0} {
        puts "check_scan: square $key: $square_gates gates and $square_flops flops used,\
            [spare_count $unused "$key gates"] gates and [spare_count $unused "$key flops"] flops left"
    }
}
set used_gates [dict get $used_total gates]
set used_flops [dict get $used_total flops]
puts "check_scan: spares used: $used_gates gates and $used_flops flops;\
    unused: [dict get $unused_total gates] gates and [dict get $unused_total flops] flops"

# used spares against the stage reports, summed over every stage that the layout went through
# Without a report the layout is the base's, on which every spare is unused, so a used spare fails:
# it was wired outside a counted stage, or a stage's layout was checked without its report, and
# neither may pass with no comparison.
set reports [expr {[info exists ::env(SCAN_CHECK_STAGE_REPORT)] ? $::env(SCAN_CHECK_STAGE_REPORT) : ""}]
set reported_gates 0
set reported_flops 0
set reports_read 1
foreach report $reports {
    if {![file isfile $report]} {
        fail "no stage report $report"
        set reports_read 0
        continue
    }
    set handle [open $report]
    set lines [lsearch -all -inline -regexp [split [read $handle] \n] {^spares used:}]
    close $handle
    if {[llength $lines] != 1} {
        fail "$report holds [llength $lines] lines 'spares used:', not one"
        set reports_read 0
        continue
    }
    if {![regexp {^spares used: (\d+) gates and (\d+) flops over } [lindex $lines 0] -> gates flops]} {
        fail "unread line in $report: [lindex $lines 0]"
        set reports_read 0
        continue
    }
    puts "check_scan: stage report $report: $gates gates and $flops flops used"
    incr reported_gates $gates
    incr reported_flops $flops
}
if {[llength $reports] == 0} {
    puts "check_scan: no stage report, so no spare may be used"
    if {$used_gates > 0 || $used_flops > 0} {
        fail "$used_gates gates and $used_flops flops used on a layout with no stage report"
    }
} elseif {$reports_read && ($used_gates != $reported_gates || $used_flops != $reported_flops)} {
    fail "$used_gates gates and $used_flops flops used, where the stage reports give\
        $reported_gates gates and $reported_flops flops"
}

if {[llength $failures] > 0} {
    puts "check_scan: FAIL, [llength $failures] findings"
    exit 1
}
puts "check_scan: PASS"
exit 0
