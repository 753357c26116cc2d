foreach variable {CLOCK_REPORT_LEFS CLOCK_REPORT_DEF CLOCK_REPORT_LIBS CLOCK_REPORT_CORNER CLOCK_REPORT_SDC} {
    if {![info exists ::env($variable)]} {
        puts "clock_report: FAIL, $variable is not set"
        exit 1
    }
}
set corner $::env(CLOCK_REPORT_CORNER)
set failures 0

proc fail {message} {
    incr ::failures
    puts "clock_report: $::corner FAIL $message"
}

foreach lef $::env(CLOCK_REPORT_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_REPORT_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_REPORT_DEF)

# registers below a clock pin, through the tree's buffers and inverters
proc clock_sinks {driver} {
    set sinks {}
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend sinks {*}[clock_sinks $output]
            }
        } else {
            lappend sinks $pin
        }
    }
    return $sinks
}

proc netlist_value {pin} {
    if {[catch {sta::pin_sim_logic_value $pin} value]} {
        return X
    }
    return $value
}

# gates held off in the netlist
# A clock gate whose enable is tied low gives its registers no functional clock until a metal
# change ties it high, and the timer ignores the test enable, so scan_en never opens it either.
# Such a gate is opened by case analysis once the constraints are read, so that its registers
# are judged on the clock that they get in shift and after that change. Only spare flops may sit
# behind it: a register whose D is not a constant of the netlist fails here. The values are read
# before the constraints, so that a case analysis never passes for a tie.
set held_gates {}
set held_registers {}
foreach gate_clock [get_pins -quiet */GCLK] {
    set gate [get_full_name [get_cells -of_objects $gate_clock]]
    set enable [get_pins -quiet $gate/GATE]
    if {[llength $enable] != 1 || [netlist_value $enable] ne "0"} {
        continue
    }
    lappend held_gates $gate
    foreach sink [clock_sinks $gate_clock] {
        set register [get_full_name [get_cells -of_objects $sink]]
        set data [get_pins -quiet $register/D]
        if {[llength $data] != 1 || [netlist_value $data] ni {0 1}} {
            fail "$register is clocked through $gate, whose enable is tied low, and is not a spare flop"
            continue
        }
        dict set held_registers $register $gate
    }
}

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
suppress_message STA 1521
foreach gate $held_gates {
    set_case_analysis 1 [get_pins $gate/GATE]
}

# parasitics
# Without extracted parasitics the wires are estimated from placement, with the
# layer values that the flow itself uses.
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    read_spef $::env(CLOCK_REPORT_SPEF)
    set parasitics "extracted from [file tail $::env(CLOCK_REPORT_SPEF)]"
} else {
    source $::env(CLOCK_REPORT_RC)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock_report: $corner corner, [file tail $::env(CLOCK_REPORT_DEF)], parasitics $parasitics"

# limits
# A group passes when every arrival lies within the fraction of the period or within
# the fixed bound of the group's mean, whichever is larger. Port registers alone get
# the tighter pair, and with the memories and their output registers the wider one.
set port_limit {0.02 0.300}
set macro_limit {0.03 0.500}

# register of each clock pin, by clock
set register_clock {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
        dict set register_clock [get_full_name [get_cells -of_objects $pin]] [get_name $clock]
    }
}

proc clock_pin {instance} {
    foreach name {CLK CLK_N GATE_N} {
        set pins [get_pins -quiet "[get_full_name $instance]/$name"]
        if {[llength $pins] == 1} {
            return $pins
        }
    }
    return ""
}

# registers on port paths
# Inputs that case analysis holds and the clock ports start no port path. A register
# counts when a data pin (D or SCD) is reached from an input, or its Q reaches an output.
set constant_ports {scan_en test_mode}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_registers {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[lsearch -exact $clock_ports $name] >= 0 || [lsearch -exact $constant_ports $name] >= 0} {
        continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[get_property $pin is_port] || [lsearch -exact {D SCD} [get_property $pin lib_pin_name]] < 0} {
            continue
        }
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# memories and the registers behind their outputs
set macro_pins {}
set macro_registers {}
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macros [get_cells [$instance getName]]
    }
}
set read_ports {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            lappend macro_pins [get_full_name $pin]
        }
    }
    foreach output [get_pins -of_objects $macro -filter "direction == output"] {
        # a memory port's outputs and clock share its letter (A_DOUT, A_CLK)
        set read_clock [get_full_name $macro]/[string index [get_property $output lib_pin_name] 0]_CLK
        foreach pin [get_fanout -from $output -endpoints_only -flat] {
            if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "D"} {
                set register [get_full_name [get_cells -of_objects $pin]]
                dict set macro_registers $register 1
                dict set read_ports $read_clock $register 1
            }
        }
    }
}

# A layout that clocks its memories early on purpose holds each memory's read clock no later than
# the registers behind its outputs, both at their late arrival, in place of a bound on the memories'
# spread. The early arrival at the registers is printed beside it, without pessimism removal.
set early_memories [expr {[info exists ::env(CLOCK_REPORT_EARLY_MEMORIES)] && $::env(CLOCK_REPORT_EARLY_MEMORIES) eq "1"}]

# A speed grade gives each memory master a least offset at the slow corner: the memory's read clock, at its
# late arrival, must stand that far before the earliest register behind its outputs, at that register's early
# arrival, so that the derate on both branches counts. The offset is printed at every corner and judged at
# the slow one.
set memory_offsets [dict create]
if {[info exists ::env(CLOCK_REPORT_MEMORY_OFFSETS)]} {
    if {[llength $::env(CLOCK_REPORT_MEMORY_OFFSETS)] % 2 != 0 || [llength $::env(CLOCK_REPORT_MEMORY_OFFSETS)] == 0} {
        puts "clock_report: FAIL, CLOCK_REPORT_MEMORY_OFFSETS is not pairs of a master and an offset"
        exit 1
    }
    foreach {master offset} $::env(CLOCK_REPORT_MEMORY_OFFSETS) {
        if {![string is double -strict $offset]} {
            puts "clock_report: FAIL, offset '$offset' of $master is not a number"
            exit 1
        }
        dict set memory_offsets $master $offset
    }
    if {!$early_memories} {
        puts "clock_report: FAIL, memory offsets are given for a layout that does not clock its memories early"
        exit 1
    }
}
set judged_offsets 0

proc early_arrival {pin} {
    set arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

# arrivals of a group of pins, against the group's limit
proc judge {label period limit pins} {
    if {[llength $pins] == 0} {
        fail "$label has no pin"
        return
    }
    set arrivals {}
    foreach pin $pins {
        set arrival [late_arrival [get_pins $pin]]
        if {$arrival eq ""} {
            fail "$label: $pin has no clock arrival"
            continue
        }
        lappend arrivals [list $arrival $pin]
    }
    if {[llength $arrivals] == 0} {
        return
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set values [lmap item $arrivals {lindex $item 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set spread [expr {max($latest - $mean, $mean - $earliest)}]
    lassign $limit fraction bound
    set allowed [expr {max($fraction * $period, $bound)}]
    puts [format "clock_report: %s %-34s %5d pins  insertion %.3f to %.3f mean %.3f ns  skew %.3f  from mean %.3f  limit %.3f ns" \
        $::corner $label [llength $values] $earliest $latest $mean [expr {$latest - $earliest}] $spread $allowed]
    puts "clock_report: $::corner   earliest $earliest_pin"
    puts "clock_report: $::corner   latest   $latest_pin"
    if {$spread > $allowed} {
        fail [format "%s arrivals stand %.3f ns from their mean, over %.3f ns" $label $spread $allowed]
    }
}

# a register that no clock reaches would otherwise drop out of its group
foreach name [lsort -unique [concat [dict keys $port_registers] [dict keys $macro_registers]]] {
    if {![dict exists $register_clock $name]} {
        fail "$name has no clock"
    }
}
if {[dict size $held_registers] > 0} {
    puts "clock_report: $corner [dict size $held_registers] spare flops behind [llength $held_gates] gates whose enable is tied low, judged with the gates open"
}
dict for {name gate} $held_registers {
    if {![dict exists $register_clock $name]} {
        fail "$name has no clock with $gate open"
    }
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set ports {}
    dict for {name unused} $port_registers {
        if {[dict exists $register_clock $name] && [dict get $register_clock $name] eq $clock_name} {
            lappend ports [get_full_name [clock_pin [get_cells $name]]]
        }
    }
    judge "$clock_name port registers" $period $port_limit $ports

    set held {}
    dict for {name gate} $held_registers {
        if {[dict exists $register_clock $name] && [dict get $register_clock $name] eq $clock_name} {
            lappend held [get_full_name [clock_pin [get_cells $name]]]
        }
    }
    if {[llength $held] > 0} {
        judge "$clock_name spare flops, gates open" $period $port_limit $held
    }

    # memories are judged on the clock that reaches them
    set memory {}
    foreach pin $macro_pins {
        if {[late_arrival [get_pins $pin]] ne "" && [lsearch -exact [get_name [get_property [get_pins $pin] clocks]] $clock_name] >= 0} {
            lappend memory $pin
        }
    }
    if {[llength $memory] == 0} {
        continue
    }
    set outputs {}
    dict for {name unused} $macro_registers {
        if {[dict exists $register_clock $name] && [dict get $register_clock $name] eq $clock_name} {
            lappend outputs [get_full_name [clock_pin [get_cells $name]]]
        }
    }
    judge "$clock_name memory output registers" $period $macro_limit $outputs
    if {!$early_memories} {
        judge "$clock_name memory clock pins" $period $macro_limit $memory
        judge "$clock_name ports, memories, outputs" $period $macro_limit [concat $ports $memory $outputs]
        continue
    }
    judge "$clock_name ports and memory outputs" $period $macro_limit [concat $ports $outputs]
    foreach read_clock [lsort [dict keys $read_ports]] {
        if {[lsearch -exact $memory $read_clock] < 0} {
            continue
        }
        set arrival [late_arrival [get_pins $read_clock]]
        set earliest ""
        unset -nocomplain earliest_early
        foreach register [dict keys [dict get $read_ports $read_clock]] {
            set register_arrival [late_arrival [clock_pin [get_cells $register]]]
            set register_early [early_arrival [clock_pin [get_cells $register]]]
            if {$register_arrival eq "" || $register_early eq ""} {
                fail "$register has no clock arrival"
                continue
            }
            if {$earliest eq "" || $register_arrival < $earliest} {
                set earliest $register_arrival
            }
            if {![info exists earliest_early] || $register_early < $earliest_early} {
                set earliest_early $register_early
            }
        }
        if {$earliest eq ""} {
            continue
        }
        set verdict [expr {$arrival <= $earliest ? "no later" : "LATER"}]
        puts [format "clock_report: %s %-50s %.3f ns, %s than its %d output registers from %.3f ns (early %.3f ns)" $::corner \
            $read_clock $arrival $verdict [dict size [dict get $read_ports $read_clock]] $earliest $earliest_early]
        if {$arrival > $earliest} {
            fail [format "%s arrives %.3f ns after the earliest register behind its outputs" $read_clock [expr {$arrival - $earliest}]]
        }
        if {[dict size $memory_offsets] > 0} {
            set master [get_property [get_cells -of_objects [get_pins $read_clock]] ref_name]
            if {![dict exists $memory_offsets $master]} {
                fail "$read_clock: no least offset is given for $master"
                continue
            }
            set least [dict get $memory_offsets $master]
            set offset [expr {$earliest_early - $arrival}]
            set judged [expr {$::corner eq "slow"}]
            puts [format "clock_report: %s %-50s offset %.3f ns before its registers, least %.3f ns at slow%s" $::corner \
                $read_clock $offset $least [expr {$judged ? "" : " (not judged at this corner)"}]]
            incr ::judged_offsets
            if {$judged && $offset < $least} {
                fail [format "%s stands only %.3f ns before its registers, under its least offset of %.3f ns" $read_clock $offset $least]
            }
        }
    }
}

if {[dict size $memory_offsets] > 0 && $judged_offsets == 0} {
    fail "memory offsets were given, but no memory read clock was found to judge"
}

if {$failures > 0} {
    puts "clock_report: $corner FAIL, $failures findings"
    exit 1
}
puts "clock_report: $corner PASS"
exit 0
