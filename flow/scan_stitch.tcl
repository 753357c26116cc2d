set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# chains by clock port
set chains_of_clock {core_clk {0 1 2 3 4 5 6 7} ahb_hclk {8}}
set band_height [expr {20 * $dbu}]
set buffer_master [$db findMaster sg13g2_buf_2]
set enable_fanout 8

source [file join [file dirname [info script]] clock_root.tcl]

# serpentine over bands across the long side
# Points are {x y item}. The first half of the narrow side is walked away from
# the start edge and the second half back, so a chain starts and ends at the
# same edge (north for tall groups, west for wide ones).
proc fold_order {points band} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set tall [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) >= \
                    ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set across [expr {$tall ? 0 : 1}]
    set along [expr {$tall ? 1 : 0}]
    set sorted [lsort -integer -index $across $points]
    set half [expr {[llength $sorted] / 2}]
    set order {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] \
            direction [list [expr {$tall ? -1 : 1}] [expr {$tall ? 1 : -1}]] {
        set bands {}
        foreach point $part {
            dict lappend bands [expr {[lindex $point $along] / $band}] $point
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction < 0} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index $across [dict get $bands $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            lappend order {*}[lmap point $row {lindex $point 2}]
            set flip [expr {!$flip}]
        }
    }
    return $order
}

proc net_of {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
        regsub -all {[\\\[\]]} $name {_} name
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains_of_clock $root]} {
        error "scan stitch: [$inst getName] is clocked from '$root', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $x $y $inst]
}

# chain order
set chains {}
foreach {root numbers} $chains_of_clock {
    if {![dict exists $domains $root]} {
        error "scan stitch: no scan flop on $root"
    }
    set points [lsort -integer -index 0 [dict get $domains $root]]
    set count [llength $points]
    set groups [llength $numbers]
    for {set k 0} {$k < $groups} {incr k} {
        set first [expr {$k * $count / $groups}]
        set last [expr {($k + 1) * $count / $groups - 1}]
        dict set chains [lindex $numbers $k] [list $root [fold_order [lrange $points $first $last] $band_height]]
    }
}

# scan_out without its tie
# The outputs are tied low until stitching, through a tie cell and maybe a
# buffer after it. The driver cone is removed as far as nothing else reads it.
proc release_output {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
        return $net
    }
    set cone {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend cone [$iterm getInst]
        }
    }
    foreach inst $cone {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(tielo|tiehi|buf_|inv_)} $master_name]} {
            error "scan stitch: [$bterm getName] is driven by $master_name [$inst getName], not by a tie"
        }
    }
    if {[llength [$net getBTerms]] > 1 || [llength [$net getITerms]] > [llength $cone]} {
        $bterm disconnect
        set old_name [$net getName]
        if {$old_name eq [$bterm getName]} {
            $net rename "${old_name}_tie"
        }
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
        return $net
    }
    while {[llength $cone] > 0} {
        set inst [lindex $cone 0]
        set cone [lrange $cone 1 end]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(tielo|tiehi|buf_|inv_)} $master_name]} {
            error "scan stitch: [$bterm getName] is driven by $master_name [$inst getName], not by a tie"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach other $nets {
            if {$other eq $net} {
                continue
            }
            set iterms [$other getITerms]
            if {[llength $iterms] == 0 && [llength [$other getBTerms]] == 0} {
                odb::dbNet_destroy $other
            } elseif {[llength $iterms] == 1 && [llength [$other getBTerms]] == 0 && [[lindex $iterms 0] isOutputSignal]} {
                lappend cone [[lindex $iterms 0] getInst]
            }
        }
    }
    return $net
}

# stitch
set enable_loads {}
foreach number [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $number] root order
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no port scan_in\[$number\] or scan_out\[$number\]"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }
    foreach inst $order {
        set shift_pin [$inst findITerm SCD]
        if {[$shift_pin getNet] ne "NULL"} {
            $shift_pin disconnect
        }
        $shift_pin connect $previous
        set enable_pin [$inst findITerm SCE]
        if {[$enable_pin getNet] ne "NULL"} {
            $enable_pin disconnect
        }
        lappend enable_loads $enable_pin
        set previous [net_of $block [$inst findITerm Q]]
    }
    set out_net [release_output $block $scan_out]
    set last [lindex $order end]
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net
    $out_buffer setLocation {*}[$last getLocation]
    $out_buffer setPlacementStatus PLACED
    puts "scan stitch: chain $number on $root, [llength $order] flops, [[lindex $order 0] getName] to [$last getName]"
}

# scan_en tree
# Every load of scan_en, the clock gates' test enables among them, goes into
# groups of eight by place, each behind a buffer at its centre, level by level
# until the port drives eight or fewer.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
foreach iterm [$enable_net getITerms] {
    $iterm disconnect
    lappend enable_loads $iterm
}
set level 0
set buffer_count 0
while {[llength $enable_loads] > $enable_fanout} {
    set points {}
    foreach iterm $enable_loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    set order [fold_order $points [expr {5 * $band_height}]]
    set next_loads {}
    for {set first 0} {$first < [llength $order]} {incr first $enable_fanout} {
        set group [lrange $order $first [expr {$first + $enable_fanout - 1}]]
        set name "scan_en_buffer_${level}_[llength $next_loads]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "scan_en_${level}_[llength $next_loads]"]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next_loads [$buffer findITerm A]
        incr buffer_count
    }
    puts "scan stitch: scan_en level $level, [llength $enable_loads] loads behind [llength $next_loads] buffers"
    set enable_loads $next_loads
    incr level
}
foreach iterm $enable_loads {
    $iterm connect $enable_net
}
puts "scan stitch: scan_en drives [llength $enable_loads] loads through $buffer_count buffers"
