# run by openroad with FILL_DEF, FILL_SDC and FILL_REPORT set
foreach name {FILL_DEF FILL_SDC FILL_REPORT} {
  if { ![info exists ::env($name)] } {
    puts "fill path: FAIL, $name is not set"
    exit 1
  }
}
foreach name {FILL_DEF FILL_SDC} {
  if { ![file readable $::env($name)] } {
    puts "fill path: FAIL, no file $::env($name)"
    exit 1
  }
}

# target
set least_slack 1.0
set fill_bits 12

# views at both corners
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $memories/lef/$macro.lef
}
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $memories/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $memories/lib/${macro}_fast_1p32V_m55C.lib
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(FILL_REPORT) w]
proc say { text } {
  global report
  puts $report $text
  puts "fill path: $text"
}

proc worst_slack_of { args } {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay max -corner slow] {
    set slack [get_property $end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# lanes: clock pins of the scrambler state flops, the tail-term muxes and the data pins
# of the tone output registers
set lanes {}
set outputs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_scrambler\.state\\?\[(\d+)\\?\]} $name -> lane bit] } {
    dict set lanes $lane state $bit [get_pins [$inst getName]/CLK]
    dict set lanes $lane state_inst $bit $inst
  } elseif { [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_tail\.u_fill_mux_(\d+)\.u_cell$} $name -> lane bit] } {
    dict set lanes $lane mux $bit $inst
  } elseif { [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_tone_out\.} $name -> lane]
    && [$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL" } {
    dict lappend outputs $lane [get_pins [$inst getName]/D]
  }
}
if { [dict size $lanes] == 0 } {
  say "FAIL, no lane found"
  exit 1
}
foreach lane [lsort -integer [dict keys $lanes]] {
  foreach part {state mux} {
    if { ![dict exists $lanes $lane $part] } {
      say "FAIL, lane $lane has no $part cells"
      exit 1
    }
  }
  if { ![dict exists $outputs $lane] } {
    say "FAIL, lane $lane has no tone output register"
    exit 1
  }
  if { [dict size [dict get $lanes $lane mux]] != $fill_bits
    || [dict size [dict get $lanes $lane state]] < $fill_bits } {
    say "FAIL, lane $lane has [dict size [dict get $lanes $lane mux]] fill muxes and\
      [dict size [dict get $lanes $lane state]] state flops"
    exit 1
  }
}

# The fill bit k is taken from state bit k. Each mux's fill input leaves its tie cell
# for that flop's output net before anything is timed, since the timer keeps the tie
# cell's constant on a pin that is moved later. The moved nets get buffers of the size
# of the spare buffers, and no other net or cell may change, as in a metal-only change.
set moved {}
foreach lane [lsort -integer [dict keys $lanes]] {
  dict for { bit mux } [dict get $lanes $lane mux] {
    set flop [dict get $lanes $lane state_inst $bit]
    set fill [$mux findITerm A0]
    set net [[$flop findITerm Q] getNet]
    lassign [pin_centre [$flop findITerm Q]] x0 y0
    lassign [pin_centre $fill] x1 y1
    dict set lanes $lane distance $bit [expr { double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu }]
    $fill disconnect
    $fill connect $net
    lappend moved [$net getName]
  }
}

set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
source $platform/setRC.tcl

# Every wire, moved or not, is estimated from the placement, since the extracted
# parasitics have no wires for the moved nets.
estimate_parasitics -placement

# The paths through the muxes' window inputs stay as they are, and show the margin of
# the logic behind the muxes.
say "setup slack at the slow corner, wires estimated from the placement of $::env(FILL_DEF)"
foreach lane [lsort -integer [dict keys $lanes]] {
  set data_pins [lmap { bit mux } [dict get $lanes $lane mux] { get_pins [$mux getName]/A1 }]
  say [format "lane %d: %.3f ns through the muxes' window inputs into u_tone_out" $lane \
    [worst_slack_of -through $data_pins -to [dict get $outputs $lane]]]
}

set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach name [lsort -unique $moved] {
  unset_dont_touch [get_nets $name]
}
foreach cell [get_lib_cells -quiet {*/sg13g2_buf_* */sg13g2_inv_*}] {
  if { [get_name $cell] ne "sg13g2_buf_2" } {
    set_dont_use $cell
  }
}
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design
estimate_parasitics -placement
set buffers [expr { [llength [$block getInsts]] - $before }]

# moved: slack from the state flops through each fill input into the tone output registers
set failures 0
set worst_paths {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set ends [dict get $outputs $lane]
  set worst ""
  set worst_bit ""
  dict for { bit mux } [dict get $lanes $lane mux] {
    set slack [worst_slack_of -from [dict get $lanes $lane state $bit] \
      -through [get_pins [$mux getName]/A0] -to $ends]
    if { $slack eq "" } {
      say "FAIL, lane $lane: no timed path from state bit $bit through fill mux $bit"
      incr failures
      continue
    }
    say [format "lane %d bit %2d: %7.1f um from state flop to fill mux, slack %.3f ns" $lane $bit \
      [dict get $lanes $lane distance $bit] $slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set worst_bit $bit
    }
  }
  if { $worst eq "" } {
    continue
  }
  set verdict [expr { $worst >= $least_slack ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    incr failures
  }
  say [format "lane %d: %s, worst %.3f ns at bit %d, at least %.1f ns wanted" $lane $verdict $worst \
    $worst_bit $least_slack]

  # The moved nets load the state flops, whose other paths slow down too.
  set flops [lmap { bit pin } [dict get $lanes $lane state] { set pin }]
  say [format "lane %d: %.3f ns from the state flops to every endpoint after the move" $lane \
    [worst_slack_of -from $flops]]
  dict set worst_paths $lane $worst_bit
}
say "$buffers buffers of sg13g2_buf_2 put on the moved nets"
close $report

# the worst path of each lane, in full
dict for { lane bit } $worst_paths {
  report_checks -path_delay max -corner slow -from [dict get $lanes $lane state $bit] \
    -through [get_pins [[dict get $lanes $lane mux $bit] getName]/A0] -to [dict get $outputs $lane] \
    -fields {slew cap fanout} >> $::env(FILL_REPORT)
}
exit [expr { $failures > 0 }]
