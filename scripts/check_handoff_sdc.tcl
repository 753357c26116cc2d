# run by openroad with CHECK_DESIGN, CHECK_NETLIST (the hand-off netlist) and CHECK_SDC_FILE (one mode's hand-off constraints) set
set failures 0

proc verdict { name ok detail } {
  puts [format "%s %s: %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    incr ::failures
  }
}

foreach name {CHECK_DESIGN CHECK_NETLIST CHECK_SDC_FILE} {
  if { ![info exists ::env($name)] || ![llength $::env($name)] } {
    puts "FAIL check: $name is not set"
    exit 1
  }
}
set sdc $::env(CHECK_SDC_FILE)
set label "sdc [file tail $sdc]"
foreach path [list $::env(CHECK_NETLIST) $sdc] {
  if { ![file readable $path] } {
    puts "FAIL $label: no file $path"
    exit 1
  }
}

# The fast corner's Liberty alone, so that constraints that name another corner's library fail here.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty $memories/lib/${macro}_fast_1p32V_m55C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $memories/lef/$macro.lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# text: SDC commands on named objects, with no variable, procedure, loop or sourced file
set handle [open $sdc]
set text [read $handle]
close $handle
set commands 0
set foreign {}
foreach line [split [string map [list "\\\n" " "] $text] \n] {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  incr commands
  set bare [regsub -all {\{[^{}]*\}} $line {}]
  set words [concat [lindex [split $line] 0] [lmap {- word} [regexp -all -inline {\[([^\s\]]+)} $bare] { set word }]]
  set wrong [expr { [string first {$} $bare] >= 0 || [string first {;} $bare] >= 0 }]
  foreach word $words {
    if { ![regexp {^(current_design|create_clock|create_generated_clock|group_path|set_[a-z_]+|get_(ports|pins|cells|nets|clocks|lib_cells|lib_pins)|list)$} $word] } {
      set wrong 1
    }
  }
  if { $wrong } {
    lappend foreign [string range $line 0 79]
  }
}
verdict "$label text" [expr { $commands > 0 && ![llength $foreign] }] \
  "$commands commands, [llength $foreign] with another command or a variable: [join [lrange $foreign 0 2] { | }]"

# read where no file can be sourced, so that the helper of the sign-off constraints is out of reach
rename source checked_source
proc source { args } {
  error "source $args: hand-off constraints must stand alone"
}
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set messages [sta::redirect_string_end]
set complaints [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [^\n]*$} $messages]
if { $failed } {
  lappend complaints $message
}
verdict "$label read" [expr { !$failed && ![llength $complaints] }] \
  "[llength $complaints] errors and warnings {[lrange $complaints 0 2]}"
rename source {}
rename checked_source source
if { $failed } {
  exit 1
}

# both clocks on their ports
foreach {clock port} {core_clk core_clk ahb_clk ahb_hclk} {
  set found [get_clocks -quiet $clock]
  set sources [expr { [llength $found] ? [lmap pin [[lindex $found 0] sources] { get_full_name $pin }] : {} }]
  verdict "$label clock $clock" [expr { $sources eq $port }] \
    "[expr { [llength $found] ? "period [get_property [lindex $found 0] period] ns on {$sources}" : "missing" }]"
}

# port budgets as the timer holds them: a maximum and a minimum delay, against a reference register, on every port but the clocks
set clock_ports [lmap clock [all_clocks] { lmap pin [$clock sources] { get_full_name $pin } }]
set written [file tempfile held .sdc]
close $written
write_sdc -no_timestamp $held
set handle [open $held]
set held_text [read $handle]
close $handle
file delete $held
set budgets [dict create]
foreach line [split $held_text \n] {
  if { ![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{([^\}]*)\}\]$} $line \
    -> direction delay clock options ports] } {
    continue
  }
  set sides [lmap side {min max} { if { [string first -$side $options] < 0 } continue; set side }]
  if { ![llength $sides] } {
    set sides {min max}
  }
  set referenced [expr { [string first -reference_pin $options] >= 0 }]
  foreach port $ports {
    foreach side $sides {
      dict set budgets $direction $port $side [list $delay $clock $referenced]
    }
  }
}
set groups [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $direction ni {input output} || $name in [join $clock_ports] } {
    continue
  }
  set group "$direction [regsub {\[\d+\]$} $name {}]"
  dict incr groups "$group ports"
  foreach side {max min} {
    if { ![dict exists $budgets $direction $name $side] } {
      dict lappend groups "$group missing" "$name -$side"
      continue
    }
    lassign [dict get $budgets $direction $name $side] delay clock referenced
    dict set groups "$group $side" "$delay on $clock" 1
    if { !$referenced } {
      dict lappend groups "$group missing" "$name -$side reference"
    }
  }
}
set checked [lsort -unique [lmap key [dict keys $groups] { lrange $key 0 1 }]]
foreach group $checked {
  set missing [expr { [dict exists $groups "$group missing"] ? [dict get $groups "$group missing"] : {} }]
  set values [lmap side {max min} {
    expr { [dict exists $groups "$group $side"] ? "-$side [join [dict keys [dict get $groups "$group $side"]] { or }]" : "-$side none" }
  }]
  verdict "$label $group" [expr { ![llength $missing] }] \
    "[dict get $groups "$group ports"] ports, [join $values {, }], [llength $missing] missing {[lrange $missing 0 3]}"
}
verdict "$label port groups" [expr { [llength $checked] > 0 }] "[llength $checked] groups of ports with delays"

# the bridge's crossings: every path between the two clocks ends on a maximum delay bound
foreach {launch capture} {ahb_clk core_clk core_clk ahb_clk} {
  if { [llength [get_clocks -quiet [list $launch $capture]]] != 2 } {
    verdict "$label crossings $launch to $capture" 0 "a clock is missing"
    continue
  }
  set ends [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set unbounded [lmap end $ends { if { [$end is_path_delay] } continue; get_full_name [get_property $end endpoint] }]
  verdict "$label crossings $launch to $capture" [expr { [llength $ends] > 0 && ![llength $unbounded] }] \
    "[llength $ends] endpoints, [llength $unbounded] without a maximum delay bound {[lrange $unbounded 0 3]}"
}

if { $failures } {
  puts "$label: $failures failed"
  exit 1
}
puts "$label: all passed"
