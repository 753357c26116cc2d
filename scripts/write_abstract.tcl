# run by the router with VIEWS_ODB and VIEWS_LEF set
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
if { [$die xMin] != 0 || [$die yMin] != 0 } {
  error "abstract: the die starts at [$die xMin] [$die yMin], not at the origin"
}

# keep-out: the routing obstruction at the die's south-east corner
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"
    && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] } {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { $keepout eq "" } {
  error "abstract: no routing obstruction at the die's south-east corner"
}

source [file join [file dirname [info script]] rectangles.tcl]

# pins and the tool's own obstructions, from the abstract as written by shape
set shapes_lef [file rootname $::env(VIEWS_LEF)]_shapes.lef
write_abstract_lef $shapes_lef
set handle [open $shapes_lef]
set text [read $handle]
close $handle
file delete $shapes_lef

set obs_start [string first "\n  OBS\n" $text]
set macro_end [string first "\nEND [$block getName]\n" $text]
if { $obs_start < 0 || $macro_end < 0 } {
  error "abstract: no OBS section or macro end in the written abstract"
}
set pins [dict create]
set section ""
set layer ""
foreach line [split [string range $text 0 $obs_start] "\n"] {
  if { [regexp {^  PIN (\S+)} $line -> name] } {
    set section $name
  } elseif { [regexp {^  END } $line] } {
    set section ""
  } elseif { $section ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer] } {
  } elseif { $section ne "" && [regexp {^\s+POLYGON} $line] } {
    error "abstract: pin $section has a polygon"
  } elseif { $section ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] } {
    dict lappend pins $layer [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }]
  }
}
set written [dict create]
foreach line [split [string range $text $obs_start $macro_end] "\n"] {
  if { [regexp {^\s+LAYER (\S+) ;} $line -> layer] } {
    dict set written $layer {}
  } elseif { [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] } {
    dict lappend written $layer [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }]
  } elseif { [regexp {^\s+POLYGON} $line] } {
    error "abstract: obstruction polygon on $layer"
  }
}

# The signal layers are blocked over the whole outline, so the chip routes over the block
# on TopMetal1 and TopMetal2 only. The keep-out is left open on every layer: the block draws
# nothing there, and the chip places the fuse bank in it. Each pin keeps a clearance of its
# layer's spacing, enough for a wire on the pin and too narrow for any other.
set outline [subtract [list [list 0 0 [$die xMax] [$die yMax]]] $keepout]
set obstructions [dict create OVERLAP $outline]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if { $name in {Metal1 Metal2 Metal3 Metal4 Metal5} } {
    set rects $outline
  } elseif { [dict exists $written $name] } {
    set rects [subtract [dict get $written $name] $keepout]
  } else {
    continue
  }
  if { [dict exists $pins $name] } {
    set clearance [$layer getSpacing]
    foreach pin [lsort -integer -index 1 [lsort -integer -index 0 [dict get $pins $name]]] {
      set rects [subtract $rects [grown $pin $clearance]]
    }
  }
  if { [llength $rects] } {
    dict set obstructions $name $rects
  }
}

set handle [open $::env(VIEWS_LEF) w]
puts -nonewline $handle [string range $text 0 $obs_start]
puts $handle "  OBS"
dict for { name rects } $obstructions {
  puts $handle "    LAYER $name ;"
  foreach rect $rects {
    puts $handle [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect { expr { double($value) / $dbu } }]]
  }
}
puts $handle "  END"
puts -nonewline $handle [string range $text [expr { $macro_end + 1 }] end]
close $handle
puts "abstract: [dict size $pins] pin layers, obstructions on [dict keys $obstructions]"
