set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# spare cluster
set square_size [expr {100 * $dbu}]
set least_placeable_share 0.1
set default_macro_halo [expr {10 * $dbu}]
set spare_flop_master sg13g2_sdfrbpq_1
set spare_gate_masters {sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1}
set tie_master sg13g2_tielo
set tie_pin L_LO
set tie_fanout 8
set clock_ports {core_clk ahb_hclk}
set tone_clusters_per_lane 3
set status_clusters_per_lane 2
set tone_register_pattern *.u_tone_out.tone_*
set status_register_patterns {*.u_regs.status*}

source [file join [file dirname [info script]] clock_root.tcl]

proc subtract_interval {intervals cut0 cut1} {
    set result {}
    foreach {a b} $intervals {
        if {$cut1 <= $a || $cut0 >= $b} {
            lappend result $a $b
            continue
        }
        if {$cut0 > $a} {
            lappend result $a $cut0
        }
        if {$cut1 < $b} {
            lappend result $cut1 $b
        }
    }
    return $result
}

# blocked boxes
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo $default_macro_halo
        set halo_box [$inst getHalo]
        if {$halo_box ne "NULL"} {
            set halo [expr {max([$halo_box xMin], [$halo_box yMin], [$halo_box xMax], [$halo_box yMax])}]
        }
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# free row pieces per square
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set free {}
set placeable {}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set intervals [list [$box xMin] [$box xMax]]
    foreach cut $blocked {
        lassign $cut bx0 by0 bx1 by1
        if {$by0 < $y1 && $by1 > $y0} {
            set intervals [subtract_interval $intervals $bx0 $bx1]
        }
    }
    set row_index [llength $rows]
    lappend rows [list $y0 [$row getOrient] $site_width $origin_x]
    set square_row [expr {(($y0 + $y1) / 2 - $core_y) / $square_size}]
    foreach {a b} $intervals {
        set column_start [expr {($a - $core_x) / $square_size}]
        set column_end [expr {($b - 1 - $core_x) / $square_size}]
        for {set column $column_start} {$column <= $column_end} {incr column} {
            set piece_start [expr {max($a, $core_x + $column * $square_size)}]
            set piece_end [expr {min($b, $core_x + ($column + 1) * $square_size)}]
            set piece_start [expr {$origin_x + (($piece_start - $origin_x + $site_width - 1) / $site_width) * $site_width}]
            set piece_end [expr {$origin_x + (($piece_end - $origin_x) / $site_width) * $site_width}]
            if {$piece_end <= $piece_start} {
                continue
            }
            set key "$column,$square_row"
            dict lappend free $key [list $row_index $piece_start $piece_end]
            dict incr placeable $key [expr {($piece_end - $piece_start) * ($y1 - $y0)}]
        }
    }
}

# flops and their clocks
set flops {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm D] eq "NULL" || [$inst findITerm RESET_B] eq "NULL"} {
        continue
    }
    set root [clock_root $clock_pin]
    if {[lsearch -exact $clock_ports $root] < 0} {
        error "spares: flop [$inst getName] is clocked from '$root', not from $clock_ports"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $root $inst]
}

# reset of each clock
set domain_reset {}
foreach port $clock_ports {
    set count {}
    foreach flop $flops {
        if {[lindex $flop 2] eq $port} {
            set net [[[lindex $flop 3] findITerm RESET_B] getNet]
            if {$net ne "NULL"} {
                dict incr count [$net getName]
            }
        }
    }
    if {[dict size $count] == 0} {
        error "spares: no flop on $port"
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    dict set domain_reset $port [$block findNet $best]
}

proc clock_near {flops x y radius} {
    set votes {}
    set nearest ""
    set nearest_distance -1
    foreach flop $flops {
        lassign $flop fx fy root
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance <= $radius} {
            dict incr votes $root
        }
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $root
        }
    }
    if {[dict size $votes] > 0} {
        return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    return $nearest
}

set kit [dict create flop $spare_flop_master tie $tie_master tie_pin $tie_pin tie_fanout $tie_fanout gates $spare_gate_masters]
foreach name [concat $spare_flop_master $tie_master $spare_gate_masters] {
    if {[$db findMaster $name] eq "NULL"} {
        error "spares: no cell $name"
    }
}

# nearest free piece to a point
proc take_piece {free_name rows keys x y width} {
    upvar 1 $free_name free
    set best ""
    set best_distance -1
    foreach key $keys {
        if {![dict exists $free $key]} {
            continue
        }
        set index 0
        foreach piece [dict get $free $key] {
            lassign $piece row_index start end
            if {$end - $start >= $width} {
                set row_y [lindex $rows $row_index 0]
                set start_x [expr {min(max($x - $width / 2, $start), $end - $width)}]
                set distance [expr {abs($start_x + $width / 2 - $x) + abs($row_y - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best_distance $distance
                    set best [list $key $index $row_index $start_x]
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best key index row_index start_x
    lassign [lindex $rows $row_index] row_y orient site_width origin_x
    set start_x [expr {$origin_x + (($start_x - $origin_x) / $site_width) * $site_width}]
    set pieces [dict get $free $key]
    lassign [lindex $pieces $index] row_index start end
    if {$start_x < $start} {
        set start_x $start
    }
    set replacement {}
    if {$start_x > $start} {
        lappend replacement [list $row_index $start $start_x]
    }
    if {$start_x + $width < $end} {
        lappend replacement [list $row_index [expr {$start_x + $width}] $end]
    }
    dict set free $key [lreplace $pieces $index $index {*}$replacement]
    return [list $start_x $row_y $orient]
}

proc build_cluster {block db prefix clock_net reset_net kit} {
    set cells {}
    set flop [odb::dbInst_create $block [$db findMaster [dict get $kit flop]] "${prefix}_flop"]
    lappend cells $flop
    set ties {}
    for {set k 0} {$k < 2} {incr k} {
        set tie [odb::dbInst_create $block [$db findMaster [dict get $kit tie]] "${prefix}_tie_$k"]
        set net [odb::dbNet_create $block "${prefix}_low_$k"]
        [$tie findITerm [dict get $kit tie_pin]] connect $net
        lappend cells $tie
        lappend ties $net
    }
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $reset_net
    set tied_pins [list [$flop findITerm D]]
    foreach name [dict get $kit gates] {
        regsub {^sg13g2_} $name {} kind
        set gate [odb::dbInst_create $block [$db findMaster $name] "${prefix}_$kind"]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                lappend tied_pins $iterm
            }
        }
        lappend cells $gate
    }
    set fanout [dict get $kit tie_fanout]
    if {[llength $tied_pins] > 2 * $fanout} {
        error "spares: $prefix ties [llength $tied_pins] pins on two tie cells"
    }
    set index 0
    foreach iterm $tied_pins {
        $iterm connect [lindex $ties [expr {$index / $fanout}]]
        incr index
    }

    # dont_touch only once wired, and never on the flop, which the tree builder must connect
    foreach cell [lrange $cells 1 end] {
        $cell setDoNotTouch 1
    }
    return $cells
}

proc place_cells {free_name rows keys x y cells} {
    upvar 1 $free_name free
    foreach cell $cells {
        set place [take_piece free $rows $keys $x $y [[$cell getMaster] getWidth]]
        if {$place eq ""} {
            return 0
        }
        lassign $place cell_x cell_y orient
        $cell setOrient $orient
        $cell setLocation $cell_x $cell_y
        $cell setPlacementStatus FIRM
    }
    return 1
}

proc lane_key {name} {
    if {[regexp {lane[a-z_]*\\?\[([0-9]+)\\?\]} $name -> lane]} {
        return $lane
    }
    if {[regexp {lane[a-z_]*_([0-9]+)} $name -> lane]} {
        return $lane
    }
    regsub {\\?\[[0-9]+\\?\][^\[]*$} $name {} name
    return $name
}

proc nearby_keys {x y core_x core_y size reach} {
    set column [expr {($x - $core_x) / $size}]
    set row [expr {($y - $core_y) / $size}]
    set keys {}
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
            lappend keys "$i,$j"
        }
    }
    return $keys
}

# dense clusters at the tone output and status registers
set groups {}
foreach flop $flops {
    set inst [lindex $flop 3]
    set name [$inst getName]
    set status 1
    foreach pattern $status_register_patterns {
        if {![string match $pattern $name]} {
            set status 0
        }
    }
    if {[string match $tone_register_pattern $name]} {
        dict lappend groups "tone [lane_key $name]" [lrange $flop 0 1]
    } elseif {$status} {
        dict lappend groups "status [lane_key $name]" [lrange $flop 0 1]
    }
}
foreach kind {tone status} {
    if {[llength [lsearch -all -index 0 [dict keys $groups] $kind]] == 0} {
        error "spares: no $kind register found"
    }
}
set dense_count 0
foreach group [lsort [dict keys $groups]] {
    lassign $group kind lane
    set sum_x 0
    set sum_y 0
    set points [dict get $groups $group]
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    set clock [clock_near $flops $x $y $square_size]
    set clusters [expr {$kind eq "tone" ? $tone_clusters_per_lane : $status_clusters_per_lane}]
    regsub -all {[^A-Za-z0-9]+} $lane {_} lane_name
    for {set k 0} {$k < $clusters} {incr k} {
        set cells [build_cluster $block $db "spare_${kind}_${lane_name}_$k" \
            [[$block findBTerm $clock] getNet] [dict get $domain_reset $clock] $kit]
        if {![place_cells free $rows [nearby_keys $x $y $core_x $core_y $square_size 2] $x $y $cells]} {
            error "spares: no room beside the $kind register of lane $lane"
        }
        incr dense_count
    }
    puts "spares: $clusters clusters beside the $kind register of lane $lane ([llength $points] bits) on $clock"
}

# Where fixed registers fill much of a square, as the DOUT registers of a row of macros do in
# their pin channels, the square is judged by its rows less the macros, their halos and the
# blockages, as the scan check judges it, and its cluster goes beside the fixed registers.
if {[info exists ::env(SPARE_SQUARES_BY_ROWS)] && $::env(SPARE_SQUARES_BY_ROWS) eq "1"} {
    set layout_blocked {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend layout_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend layout_blocked [list [expr {[$box xMin] - $default_macro_halo}] [expr {[$box yMin] - $default_macro_halo}] \
                                         [expr {[$box xMax] + $default_macro_halo}] [expr {[$box yMax] + $default_macro_halo}]]
        }
    }
    set placeable {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set intervals [list [$box xMin] [$box xMax]]
        foreach cut $layout_blocked {
            lassign $cut bx0 by0 bx1 by1
            if {$by0 < $y1 && $by1 > $y0} {
                set intervals [subtract_interval $intervals $bx0 $bx1]
            }
        }
        set square_row [expr {(($y0 + $y1) / 2 - $core_y) / $square_size}]
        foreach {a b} $intervals {
            for {set column [expr {($a - $core_x) / $square_size}]} {$column <= ($b - 1 - $core_x) / $square_size} {incr column} {
                set piece_start [expr {max($a, $core_x + $column * $square_size)}]
                set piece_end [expr {min($b, $core_x + ($column + 1) * $square_size)}]
                if {$piece_end > $piece_start} {
                    dict incr placeable "$column,$square_row" [expr {($piece_end - $piece_start) * ($y1 - $y0)}]
                }
            }
        }
    }
}

# one cluster in every placeable square
# A square whose row pieces are all narrower than the spare flop, such as the strip left
# between a square's edge and the keep-out's halo, can hold no cluster and counts as a sliver.
set flop_width [[$db findMaster $spare_flop_master] getWidth]
set square_count 0
set sliver_count 0
set narrow_count 0
foreach key [lsort -dictionary [dict keys $placeable]] {
    if {[dict get $placeable $key] < $least_placeable_share * $square_size * $square_size} {
        incr sliver_count
        continue
    }
    set widest 0
    foreach piece [expr {[dict exists $free $key] ? [dict get $free $key] : {}}] {
        set widest [expr {max($widest, [lindex $piece 2] - [lindex $piece 1])}]
    }
    if {$widest < $flop_width} {
        puts [format "spares: square %s left out, its widest row piece is %.2f um" $key [expr {double($widest) / $dbu}]]
        incr sliver_count
        incr narrow_count
        continue
    }
    lassign [split $key ,] column row
    set x [expr {$core_x + $column * $square_size + $square_size / 2}]
    set y [expr {$core_y + $row * $square_size + $square_size / 2}]
    set clock [clock_near $flops $x $y [expr {$square_size / 2}]]
    set cells [build_cluster $block $db "spare_${column}_$row" \
        [[$block findBTerm $clock] getNet] [dict get $domain_reset $clock] $kit]
    if {![place_cells free $rows [list $key] $x $y $cells]} {
        error "spares: no room for a cluster in square $key"
    }
    incr square_count
}

# shared clock gates of the spare flops
if {[info exists ::env(SPARE_CLOCK_GATES)] && $::env(SPARE_CLOCK_GATES) == 1} {
    source [file join [file dirname [info script]] spare_gates.tcl]
}

# spare area
set spare_area 0
set cell_area 0
set spare_flops 0
set spare_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        if {[$inst findITerm SCD] ne "NULL"} {
            incr spare_flops
        } elseif {[$master getName] ne $tie_master} {
            incr spare_gates
        }
    }
}
puts [format "spares: %d squares with a cluster, %d slivers under %.0f%% placeable left out, %d dense clusters" \
    $square_count $sliver_count [expr {100 * $least_placeable_share}] $dense_count]
puts [format "spares: %d flops, %d gates, %.0f um2, %.2f%% of standard-cell area" \
    $spare_flops $spare_gates $spare_area [expr {100 * $spare_area / $cell_area}]]
