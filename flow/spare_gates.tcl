# Sourced by spares.tcl once the clusters stand, where SPARE_CLOCK_GATES is 1.

set gate_master sg13g2_slgcp_1
set least_region_flops 8
# Placement still moves the registers after this step, so each AHB register gets an
# ahb_clk spare flop within half the 150 um that the final layout must keep.
set ahb_reach [expr {75 * $dbu}]
set ahb_patterns {u_ahb_slave.* u_bridge_ahb.*}

foreach name [list $gate_master $tie_master] {
    if {[$db findMaster $name] eq "NULL"} {
        error "spare gates: no cell $name"
    }
}
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    error "spare gates: no scan_en net"
}

proc spare_flops_on {block clock} {
    set points {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
            continue
        }
        if {[clock_root [$inst findITerm CLK]] eq $clock} {
            lappend points [list {*}[box_center [$inst getBBox]] $inst]
        }
    }
    return $points
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a spare flop with its own tie on D
proc build_flop {block db prefix clock_net reset_net kit} {
    set flop [odb::dbInst_create $block [$db findMaster [dict get $kit flop]] "${prefix}_flop"]
    set tie [odb::dbInst_create $block [$db findMaster [dict get $kit tie]] "${prefix}_tie_0"]
    set net [odb::dbNet_create $block "${prefix}_low_0"]
    [$tie findITerm [dict get $kit tie_pin]] connect $net
    [$flop findITerm D] connect $net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $reset_net
    $tie setDoNotTouch 1
    return [list $flop $tie]
}

# A fenced AHB half gets an ahb_clk spare flop in every cell of a 100 um grid over its
# fence, which leaves no point of the fence more than 100 um from one.
set ahb_net [[$block findBTerm ahb_hclk] getNet]
set added 0
set fence [$block findRegion ahb_half]
if {$fence ne "NULL"} {
    set group [$block findGroup ahb_half]
    foreach box [$fence getBoundaries] {
        set columns [expr {int(ceil(double([$box getDX]) / $square_size))}]
        set lines [expr {int(ceil(double([$box getDY]) / $square_size))}]
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $lines} {incr j} {
                set x [expr {[$box xMin] + round(($i + 0.5) * [$box getDX] / $columns)}]
                set y [expr {[$box yMin] + round(($j + 0.5) * [$box getDY] / $lines)}]
                set cells [build_flop $block $db "spare_ahb_$added" $ahb_net [dict get $domain_reset ahb_hclk] $kit]
                if {![place_cells free $rows [nearby_keys $x $y $core_x $core_y $square_size 1] $x $y $cells]} {
                    error "spare gates: no room for a spare flop at [expr {$x / $dbu}] [expr {$y / $dbu}] um in the AHB fence"
                }
                foreach cell $cells {
                    $group addInst $cell
                }
                incr added
            }
        }
    }
    puts "spare gates: $added spare flops on ahb_hclk across the AHB fence"
}

# AHB registers without an ahb_clk spare flop nearby
set ahb_registers {}
foreach flop $flops {
    lassign $flop x y root inst
    foreach pattern $ahb_patterns {
        if {$root eq "ahb_hclk" && [string match $pattern [$inst getName]]} {
            lappend ahb_registers [list {*}[box_center [$inst getBBox]] $inst]
            break
        }
    }
}
if {[llength $ahb_registers] == 0} {
    error "spare gates: no AHB register found on ahb_hclk"
}
set ahb_spares [spare_flops_on $block ahb_hclk]
foreach register $ahb_registers {
    lassign $register x y
    set near 0
    foreach spare $ahb_spares {
        if {abs([lindex $spare 0] - $x) + abs([lindex $spare 1] - $y) <= $ahb_reach} {
            set near 1
            break
        }
    }
    if {$near} {
        continue
    }
    set cells [build_flop $block $db "spare_ahb_$added" $ahb_net [dict get $domain_reset ahb_hclk] $kit]
    if {![place_cells free $rows [nearby_keys $x $y $core_x $core_y $square_size 2] $x $y $cells]} {
        error "spare gates: no room for a spare flop beside [[lindex $register 2] getName]"
    }
    lappend ahb_spares [list {*}[box_center [[lindex $cells 0] getBBox]] [lindex $cells 0]]
    incr added
}
puts "spare gates: [llength $ahb_registers] AHB registers, $added spare flops on ahb_hclk in all, each register within [expr {$ahb_reach / $dbu}] um of one"

# A region gate needs eight flops on its clock. The density rule's share of ahb_clk spares
# moves with the placement, so the fence takes more, spread across its width, where it falls short.
set short [expr {$least_region_flops - [llength [spare_flops_on $block ahb_hclk]]}]
if {$short > 0} {
    if {$fence eq "NULL"} {
        error "spare gates: $short spare flops on ahb_hclk short of a region and no AHB fence to add them in"
    }
    set box [lindex [$fence getBoundaries] 0]
    for {set i 0} {$i < $short} {incr i} {
        set x [expr {[$box xMin] + round(($i + 0.5) * [$box getDX] / $short)}]
        set y [expr {[$box yMin] + [$box getDY] / 4}]
        set cells [build_flop $block $db "spare_ahb_$added" $ahb_net [dict get $domain_reset ahb_hclk] $kit]
        if {![place_cells free $rows [nearby_keys $x $y $core_x $core_y $square_size 2] $x $y $cells]} {
            error "spare gates: no room for a spare flop at [expr {$x / $dbu}] [expr {$y / $dbu}] um in the AHB fence"
        }
        foreach cell $cells {
            $group addInst $cell
        }
        incr added
    }
    puts "spare gates: the fence takes $short more spare flops on ahb_hclk to fill a region"
}

# Regions of at least eight flops on one clock, by halving the longer side, so that
# every region's count stays between the least and twice that.
proc split_regions {points regions} {
    if {$regions <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set lower [expr {$regions / 2}]
    set first [expr {round(double([llength $points]) * $lower / $regions)}]
    return [concat [split_regions [lrange $sorted 0 [expr {$first - 1}]] $lower] \
        [split_regions [lrange $sorted $first end] [expr {$regions - $lower}]]]
}

# one gate a region: the enable on a kept tie-low net, the test enable on scan_en
set gate_count 0
foreach clock $clock_ports {
    set points [spare_flops_on $block $clock]
    set regions [expr {[llength $points] / $least_region_flops}]
    if {$regions == 0} {
        error "spare gates: [llength $points] spare flops on $clock, fewer than $least_region_flops"
    }
    set clock_net [[$block findBTerm $clock] getNet]
    set index 0
    foreach region [split_regions $points $regions] {
        set name "clock_gate_spare_${clock}_$index"
        set gate [odb::dbInst_create $block [$db findMaster $gate_master] $name]
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${name}_tie"]
        set enable [odb::dbNet_create $block "${name}_enable"]
        set gated [odb::dbNet_create $block "${name}_clock"]
        $gated setSigType CLOCK
        [$tie findITerm $tie_pin] connect $enable
        [$gate findITerm GATE] connect $enable
        [$gate findITerm SCE] connect [$scan_enable getNet]
        [$gate findITerm CLK] connect $clock_net
        [$gate findITerm GCLK] connect $gated
        foreach point $region {
            set pin [[lindex $point 2] findITerm CLK]
            $pin disconnect
            $pin connect $gated
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap point $region {lindex $point 0}]] / double([llength $region]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $region {lindex $point 1}]] / double([llength $region]))}]
        if {![place_cells free $rows [nearby_keys $x $y $core_x $core_y $square_size 2] $x $y [list $gate $tie]]} {
            error "spare gates: no room for $name"
        }
        $gate setPlacementStatus PLACED
        $tie setDoNotTouch 1
        $enable setDoNotTouch 1
        puts [format "spare gates: %s gates %d flops around %.0f %.0f um" $name [llength $region] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr index
        incr gate_count
    }
}
puts "spare gates: $gate_count region gates"
