proc fail { text } {
  puts "crosstalk: FAIL, $text"
  exit 1
}

foreach name {CROSSTALK_ODB CROSSTALK_SPEF CROSSTALK_SDC CROSSTALK_OUT CROSSTALK_SLOW_LIBS CROSSTALK_FAST_LIBS CROSSTALK_RC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set coupling [expr { [info exists ::env(CROSSTALK_COUPLING)] ? $::env(CROSSTALK_COUPLING) : 1 }]
set control_coupling 10
foreach path [list $::env(CROSSTALK_ODB) $::env(CROSSTALK_SPEF) $::env(CROSSTALK_SDC) $::env(CROSSTALK_RC) \
  {*}$::env(CROSSTALK_SLOW_LIBS) {*}$::env(CROSSTALK_FAST_LIBS)] {
  if { ![file exists $path] } {
    fail "no file $path"
  }
}

# layout at both corners
define_corners slow fast
foreach library $::env(CROSSTALK_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(CROSSTALK_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(CROSSTALK_ODB)
read_sdc $::env(CROSSTALK_SDC)
source $::env(CROSSTALK_RC)
if { [info exists ::env(CROSSTALK_THREADS)] } {
  set_thread_count $::env(CROSSTALK_THREADS)
}
set block [ord::get_db_block]

# The check runs again only once a SPEF file is read, and a warning equal to the last one is
# not printed again, so the file is read anew before every check. Estimated parasitics are
# not checked here, because estimating again does not run the check again.
proc load_parasitics { factor } {
  foreach corner {slow fast} {
    read_spef -corner $corner -coupling_reduction_factor $factor $::env(CROSSTALK_SPEF)
  }
}

# Every net and cell is held, so that the repair cures nothing and the check lists every net
# over its bar. The session never writes the layout.
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}

# one check: {} when no net is flagged, else {count net figure}
proc check { } {
  tee -variable text -quiet { repair_design }
  if { ![regexp {LPN-0001\] repair_design:} $text] } {
    fail "repair_design printed no run line:\n$text"
  }
  if { [regexp {RSZ-003[89]\]|RSZ-0132\]} $text] } {
    fail "the repair changed the layout:\n$text"
  }
  set pattern {\[WARNING RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply\.}
  if { [regexp $pattern $text -> count name figure] } {
    return [list $count $name $figure]
  }
  if { [regexp {RSZ-9971|could flip} $text] } {
    fail "unparsed crosstalk line:\n$text"
  }
  return {}
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [get_cells [[$iterm getInst] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [get_ports [$bterm getName]]
    }
  }
  return {}
}

# sinks through buffers and inverters
proc sink_pins { net } {
  set sinks {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] } {
    set nets [lassign $nets current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set async_pins {}
foreach pin [get_pins -quiet [all_registers -async_pins]] {
  dict set async_pins [get_full_name $pin] 1
}
if { [dict size $async_pins] == 0 } {
  fail "no asynchronous set or reset pin in the design"
}

proc net_kind { net } {
  set kinds {}
  foreach iterm [sink_pins $net] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [dict exists $::async_pins [string map {\\ ""} $pin]] || [dict exists $::async_pins $pin] } {
      lappend kinds reset
    } elseif { [[$iterm getMTerm] getName] eq "SCE" } {
      lappend kinds scan_en
    } else {
      lappend kinds other
    }
  }
  set kinds [lsort -unique $kinds]
  if { [llength $kinds] > 1 } {
    set kinds [lsearch -all -inline -not $kinds other]
  }
  return [expr { [llength $kinds] ? [join $kinds +] : "none" }]
}

# With the couplings taken ten times the check must flag some net, or it did not run. Without
# couplings it must flag none, which also clears the last warning.
load_parasitics $control_coupling
set control [check]
if { ![llength $control] } {
  fail "no net flagged with the couplings taken $control_coupling times, so the check did not run"
}
load_parasitics 0
if { [llength [check]] } {
  fail "a net is flagged without couplings"
}

# RSZ-9971 names only the worst net, so each named net's driver is taken out of timing and
# the check run again, until no net is left. A net behind a named one then sees its driver's
# input slew at the timer's default, which can read its figure a little low.
set start [clock milliseconds]
set flagged {}
load_parasitics $coupling
set result [check]
set expected [expr { [llength $result] ? [lindex $result 0] : 0 }]
while { [llength $result] } {
  lassign $result count name figure
  if { $count != $expected - [llength $flagged] } {
    fail "after [llength $flagged] nets the router counts $count, not [expr { $expected - [llength $flagged] }]"
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    fail "the router names $name, which is no net of the layout"
  }
  if { [lsearch -exact -index 0 $flagged $name] >= 0 } {
    fail "$name stays over the bar with its driver out of timing, so the nets after it can't be listed"
  }
  set driver [driver_of $net]
  if { $driver eq "" } {
    fail "$name has no driver"
  }
  lappend flagged [list $name $figure [net_kind $net]]
  set_disable_timing $driver
  load_parasitics $coupling
  set result [check]
}
if { [llength $flagged] != $expected } {
  fail "the router counted $expected nets, [llength $flagged] were named"
}
set seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]

set handle [open $::env(CROSSTALK_OUT) w]
foreach entry $flagged {
  puts $handle [join $entry " "]
}
close $handle

set counts {}
foreach entry $flagged {
  dict incr counts [lindex $entry 2]
}
puts [format "crosstalk: %d nets flagged with the extracted couplings x%s: %s, worst %s, in %.1f s" \
  [llength $flagged] $coupling \
  [expr { [dict size $counts] ? [join [lmap {kind n} $counts { format "%d %s" $n $kind }] ", "] : "none" }] \
  [expr { [llength $flagged] ? "[lindex $flagged 0 0] at [lindex $flagged 0 1]" : "none" }] $seconds]
puts [format "crosstalk: control with the couplings x%d: %d nets, worst %s at %s" $control_coupling {*}$control]
puts "crosstalk: list in $::env(CROSSTALK_OUT)"
