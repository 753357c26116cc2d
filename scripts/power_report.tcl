# run by the router with POWER_ODB (a layout database of any stage), POWER_VCD (the workload's dump with
# flat names), POWER_SDC, POWER_REPORT and POWER_INSTANCES set; POWER_SPEF names the layout's parasitics
# (without it they are extracted from routed wires, or estimated from the placement), POWER_SCOPE is the
# design's scope in the dump and POWER_MIN_REGISTERS the share of register outputs, in percent, that the
# dump must annotate
proc give_up { text } {
  puts "power: FAIL, $text"
  exit 1
}

foreach name {POWER_ODB POWER_VCD POWER_SDC POWER_REPORT POWER_INSTANCES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    give_up "$name is not set"
  }
}
set spef ""
if { [info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne "" } {
  set spef $::env(POWER_SPEF)
}
set scope dtu_enc_tb/dut
if { [info exists ::env(POWER_SCOPE)] && $::env(POWER_SCOPE) ne "" } {
  set scope $::env(POWER_SCOPE)
}
set least_registers 99.0
if { [info exists ::env(POWER_MIN_REGISTERS)] && $::env(POWER_MIN_REGISTERS) ne "" } {
  set least_registers $::env(POWER_MIN_REGISTERS)
}
if { ![string is double -strict $least_registers] } {
  give_up "POWER_MIN_REGISTERS is $least_registers, not a number"
}

# typical corner views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $macros {
  lappend libraries $memories/lib/${macro}_typ_1p20V_25C.lib
}
set inputs [concat $libraries [list $::env(POWER_ODB) $::env(POWER_VCD) $::env(POWER_SDC)]]
if { $spef ne "" } {
  lappend inputs $spef
}
foreach path $inputs {
  if { ![file readable $path] } {
    give_up "no file $path"
  }
}
foreach path $libraries {
  if { [catch { read_liberty $path } message] } {
    give_up "can't read $path: $message"
  }
}
if { [catch { read_db $::env(POWER_ODB) } message] } {
  give_up "can't read $::env(POWER_ODB): $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  give_up "$::env(POWER_ODB) holds no design"
}

# Every cell with signal pins must have a typical view, since one without it is reported at zero power.
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      set signals 1
      break
    }
  }
  if { $signals && [get_lib_cells -quiet */[$master getName]] eq "" } {
    lappend missing [$master getName]
  }
}
if { [llength $missing] } {
  give_up "no typical view of [lsort -unique $missing]"
}

# clock network: buffers, inverters and clock gates reached from the clock ports
proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}
proc spare { name } {
  return [expr { [string match spare_* $name] || [string match clock_gate_spare_* $name] }]
}
proc lib_cell { inst } {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}
set clock_cells [dict create]
set clock_gates [dict create]
set clock_nets {}
foreach port {core_clk ahb_hclk} {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    give_up "no clock port $port"
  }
  lappend clock_nets [$bterm getNet]
}
while { [llength $clock_nets] } {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [plain_name $inst]
    if { [dict exists $clock_cells $name] || [dict exists $clock_gates $name] } {
      continue
    }
    set cell [lib_cell $inst]
    if { [string match sg13g2_slgcp* [get_name $cell]] } {
      if { [[$iterm getMTerm] getName] ne "CLK" } {
        continue
      }
      dict set clock_gates $name 1
    } elseif { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      dict set clock_cells $name 1
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend clock_nets [$output getNet]
      }
    }
  }
}

# A database with clock buffers has its tree built, so the constraints propagate the clocks.
set ::clock_tree_built [expr { [dict size $clock_cells] > 0 }]
if { [catch { source $::env(POWER_SDC) } message] } {
  give_up "can't read $::env(POWER_SDC): $message"
}

# parasitics: the layout's own, else extracted from routed wires, else estimated from the placement
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $spef ne "" } {
  set parasitics "read from $spef"
  if { [catch { read_spef $spef } message] } {
    give_up "can't read $spef: $message"
  }
} elseif { $routed } {
  set parasitics "extracted from the routed wires"
  set extracted $::env(POWER_REPORT).spef
  define_process_corner -ext_model_index 0 X
  if { [catch {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $extracted
    read_spef $extracted
  } message] } {
    give_up "can't extract parasitics: $message"
  }
  file delete $extracted
} else {
  set parasitics "estimated from the placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

if { [catch { read_vcd -nets -scope $scope $::env(POWER_VCD) } message] } {
  give_up "can't read $::env(POWER_VCD): $message"
}

# The flow buffers each output port and leaves the register's name on the port's side, so the register
# behind the buffers takes the port's activity.
set core_period [get_property [get_clocks core_clk] period]
set from_ports [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set port [get_ports [$bterm getName]]
  lassign [get_property $port activity] density duty origin
  if { $origin ne "vcd" } {
    continue
  }
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set cell [lib_cell $inst]
    set pin [get_pins [plain_name $inst]/[[$driver getMTerm] getName]]
    if { [get_property $cell is_sequential] } {
      if { [lindex [get_property $pin activity] 2] ne "vcd" } {
        dict set from_ports [get_full_name $pin] [list $pin $density $duty [get_full_name $port]]
      }
      break
    }
    if { ![get_property $cell is_buffer] } {
      break
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
}
dict for {name copy} $from_ports {
  lassign $copy pin density duty
  set_power_activity -pins $pin -activity [expr { $density * $core_period * 1e-9 }] -duty $duty -clock core_clk
}
dict for {name copy} $from_ports {
  lassign $copy pin density duty port
  set copied [lindex [get_property $pin activity] 0]
  if { abs($copied - $density) > 0.01 * $density + 1.0 } {
    give_up "$name took $copied transitions a second from $port, not $density"
  }
}

# annotation: the dump must give every port and clock gate output and nearly every register output
# its own activity, while the rest is propagated from them; the clock ports follow their clocks, and a gate
# whose enable is tied needs no dump
# A gate output is never left to propagation, which takes the enable's duty alone: so estimated, A2's lane
# gates put its memories at 14.3 mW against 8.1 mW from the dump.
proc annotated { pin } {
  return [expr { [lindex [get_property $pin activity] 2] eq "vcd" }]
}
set counts [dict create]
foreach kind {ports registers gates pins} {
  dict set counts $kind [list 0 0]
}
proc count { kind hit } {
  global counts
  lassign [dict get $counts $kind] found all
  dict set counts $kind [list [expr { $found + $hit }] [expr { $all + 1 }]]
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set port [get_ports [$bterm getName]]
  set hit [expr { [lindex [get_property $port activity] 2] in {vcd clock} }]
  count ports $hit
  count pins $hit
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set sequential [get_property [get_property $cell liberty_cell] is_sequential]
  set spare [spare $name]
  foreach pin [get_pins -quiet -of_objects $cell] {
    set hit [expr { [annotated $pin] || [dict exists $from_ports [get_full_name $pin]] }]
    count pins $hit
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    if { [dict exists $clock_gates $name] } {
      set enable [lindex [get_property [get_pins $name/GATE] activity] 2]
      count gates [expr { $hit || $enable eq "constant" }]
    } elseif { $sequential && !$spare } {
      count registers $hit
    }
  }
}
proc share { kind } {
  global counts
  lassign [dict get $counts $kind] found all
  if { $all == 0 } {
    return [list $found $all 0.0]
  }
  return [list $found $all [expr { 100.0 * $found / $all }]]
}
set failures {}
lassign [share ports] found all percent
if { $all == 0 || $found < $all } {
  lappend failures "the dump annotates $found of $all ports"
}
lassign [share gates] found all percent
if { $found < $all } {
  lappend failures "the dump annotates $found of $all clock gate outputs"
}
lassign [share registers] found all percent
if { $all == 0 || $percent < $least_registers } {
  lappend failures [format "the dump annotates %.1f%% of register outputs, under %.1f%%" $percent $least_registers]
}

# power by instance
set listing $::env(POWER_INSTANCES).raw
report_power -instances [get_cells *] -digits 6 > $listing
set stream [open $listing]
set lines [split [read $stream] "\n"]
close $stream
file delete $listing
set groups {clock_network registers combinational macros spares hold_buffers physical}
foreach group $groups {
  foreach part {internal switching leakage} {
    dict set sums $group $part 0.0
  }
  dict set sums $group instances 0
}
set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set listed 0
foreach line $lines {
  if { [regexp {^\s*$|^\s*(Internal|Power)\s|^\s*-+\s*$} $line] } {
    continue
  }
  if { ![regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\S+)\\s*\$" $line -> internal switching leakage total name] } {
    give_up "unparsed line of the instance report: $line"
  }
  set name [string map {\\ {}} $name]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    give_up "instance $name of the report is not in the database"
  }
  set cell [[$inst getMaster] getName]
  if { [spare $name] } {
    set group spares
  } elseif { [string match hold* $name] } {
    set group hold_buffers
  } elseif { [[$inst getMaster] isBlock] } {
    set group macros
  } elseif { [dict exists $clock_cells $name] || [dict exists $clock_gates $name] } {
    set group clock_network
  } elseif { [get_property [lib_cell $inst] is_sequential] } {
    set group registers
  } elseif { ![llength [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]] } {
    set group physical
  } else {
    set group combinational
  }
  foreach part {internal switching leakage} {
    dict set sums $group $part [expr { [dict get $sums $group $part] + [set $part] }]
  }
  dict set sums $group instances [expr { [dict get $sums $group instances] + 1 }]
  puts $table "$name\t$cell\t$internal\t$switching\t$leakage\t$total"
  incr listed
}
close $table
if { $listed != [llength [$block getInsts]] } {
  give_up "the instance report lists $listed of [llength [$block getInsts]] instances"
}

# the router's own totals
set summary $::env(POWER_REPORT).groups
report_power -digits 6 > $summary
set stream [open $summary]
set totals [dict create]
foreach line [split [read $stream] "\n"] {
  if { [regexp "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $line -> group internal switching leakage total] } {
    dict set totals $group $total
  }
}
close $stream
file delete $summary
if { ![dict exists $totals Total] } {
  give_up "no total in the power report"
}
set total_w [dict get $totals Total]
if { ![string is double -strict $total_w] || $total_w <= 0.0 } {
  give_up "total power is $total_w"
}
set summed 0.0
foreach group $groups {
  foreach part {internal switching leakage} {
    set summed [expr { $summed + [dict get $sums $group $part] }]
  }
}
if { abs($summed - $total_w) > 0.001 * $total_w } {
  give_up [format "the instances add up to %.4f mW against a total of %.4f mW" [expr { $summed * 1e3 }] [expr { $total_w * 1e3 }]]
}

# gated banks: the clock that each gate passes, and its share of the free-running clock
proc rate { pin } {
  return [lindex [get_property $pin activity] 0]
}
set core_rate [rate [get_ports core_clk]]
set bank_lines {}
foreach name [lsort [dict keys $clock_gates]] {
  set inst [$block findInst $name]
  set gated [get_pins $name/GCLK]
  set enable [get_pins $name/GATE]
  set sinks 0
  set sink_rate 0.0
  set nets [list [[$inst findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set sink [$iterm getInst]
      if { [dict exists $clock_cells [plain_name $sink]] } {
        foreach output [$sink getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } elseif { [get_property [lib_cell $sink] is_sequential] } {
        incr sinks
        set sink_rate [expr { $sink_rate + [rate [get_pins [plain_name $sink]/[[$iterm getMTerm] getName]]] }]
      }
    }
  }
  set mean [expr { $sinks ? $sink_rate / $sinks : 0.0 }]
  lappend bank_lines [format "%-52s %9.3f %9.1f %9d %9.1f" $name \
    [lindex [get_property $enable activity] 1] [expr { 100.0 * [rate $gated] / $core_rate }] $sinks \
    [expr { 100.0 * $mean / $core_rate }]]
}

# report
set report [open $::env(POWER_REPORT) w]
proc say { text } {
  global report
  puts $report $text
  puts "power: $text"
}
say "database $::env(POWER_ODB), parasitics $parasitics"
say "activity $::env(POWER_VCD), scope $scope, typical corner 1.20 V 25 C"
if { $::clock_tree_built } {
  say "clock network: [dict size $clock_cells] buffers and inverters, [dict size $clock_gates] clock gates, clocks propagated"
} else {
  say "clock network: no tree built, so it holds the [dict size $clock_gates] clock gates alone and the clocks are ideal"
}
foreach kind {ports registers gates pins} label {ports {register outputs} {clock gate outputs} {all pins}} {
  lassign [share $kind] found all percent
  say [format "annotated from the dump: %-19s %7d of %7d (%5.1f%%)" $label $found $all $percent]
}
say "register outputs that took their output port's activity: [dict size $from_ports]"
say ""
say [format "%-16s %9s %12s %12s %12s %12s" group instances internal_mw switching_mw leakage_mw total_mw]
set column_sums [dict create internal 0.0 switching 0.0 leakage 0.0]
foreach group $groups {
  set row [dict get $sums $group]
  set group_total [expr { [dict get $row internal] + [dict get $row switching] + [dict get $row leakage] }]
  say [format "%-16s %9d %12.3f %12.3f %12.4f %12.3f" $group [dict get $row instances] \
    [expr { [dict get $row internal] * 1e3 }] [expr { [dict get $row switching] * 1e3 }] \
    [expr { [dict get $row leakage] * 1e3 }] [expr { $group_total * 1e3 }]]
  foreach part {internal switching leakage} {
    dict set column_sums $part [expr { [dict get $column_sums $part] + [dict get $row $part] }]
  }
}
say [format "%-16s %9d %12.3f %12.3f %12.4f %12.3f" total $listed \
  [expr { [dict get $column_sums internal] * 1e3 }] [expr { [dict get $column_sums switching] * 1e3 }] \
  [expr { [dict get $column_sums leakage] * 1e3 }] [expr { $total_w * 1e3 }]]
say ""
say "the router's own groups:"
foreach group {Sequential Combinational Clock Macro Pad} {
  if { [dict exists $totals $group] } {
    say [format "  %-14s %12.3f mW" $group [expr { [dict get $totals $group] * 1e3 }]]
  }
}
say ""
say [format "%-52s %9s %9s %9s %9s" {clock gate} enable clock_pct registers reg_clk_pct]
foreach line $bank_lines {
  say $line
}
close $report

if { [llength $failures] } {
  give_up [join $failures ", "]
}
puts [format "power: PASS, %.3f mW on the workload" [expr { $total_w * 1e3 }]]
