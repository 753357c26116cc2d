# lane strips, shared by the outline, the floorplan and the pins

set ::dfb_master RM_IHPSG13_2P_512x32_c2_bm_bist
set ::table_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ::lane_tables 2

# a revision on single-port memories: one macro holds both tables of a lane
if { [info exists ::env(LANE_MEMORIES)] && $::env(LANE_MEMORIES) ne "" } {
  lassign $::env(LANE_MEMORIES) ::dfb_master ::table_master ::lane_tables
}

# margins around the macros, in microns
set ::macro_halo 10.0
set ::pin_channel 60.0
set ::shared_channel 120.0
set ::logic_band 172.0
set ::east_channel 40.0
set ::bus_channel 45.0
set ::north_strip 120.0

proc microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDefUnits] }]
}

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDefUnits]) }]
}

# each lane's DFB and tables, found by master, with lane and table from the name
proc lane_macros { } {
  set lanes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if { ![regexp {lane\D*(\d+)} $name -> lane] } {
      continue
    }
    if { $master == $::dfb_master } {
      dict set lanes $lane dfb $inst
    } elseif { $master == $::table_master && $::lane_tables == 1 } {
      dict set lanes $lane table $inst
    } elseif { $master == $::table_master } {
      if { ![regexp {.*table\D*(\d+)} $name -> table] } {
        utl::error FLW 901 "table macro $name carries no table index"
      }
      dict set lanes $lane table_$table $inst
    }
  }
  if { [dict size $lanes] == 0 } {
    utl::error FLW 902 "no lane macros of $::dfb_master or $::table_master found"
  }
  set roles [expr { $::lane_tables == 1 ? {dfb table} : {dfb table_0 table_1} }]
  foreach lane [dict keys $lanes] {
    foreach role $roles {
      if { ![dict exists $lanes $lane $role] } {
        utl::error FLW 903 "lane $lane has no $role macro"
      }
    }
  }
  return [lsort -integer -stride 2 -index 0 $lanes]
}

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc core_site { } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      return $site
    }
  }
  utl::error FLW 904 "no site $::env(PLACE_SITE)"
}

# Heights are taken in whole rows, so that every macro starts on a row boundary and
# every halo and channel keeps at least its size.
proc rows_of { height } {
  set row_height [microns [[core_site] getHeight]]
  return [expr { ceil($height / $row_height - 1e-6) * $row_height }]
}

# Two tables side by side need a channel of two halos between them and the east channel.
proc side_by_side_fits { core_width } {
  lassign [master_size $::table_master] table_width
  return [expr { $core_width >= 2 * $table_width + 2 * $::macro_halo + $::east_channel }]
}

# A lane with one table macro has its macros in a row at the bottom of its strip, the DFB
# west of the table, each with its pin channel above. Wires between the lanes cross a row only
# beside its macros, so the row keeps a gap from the core's west edge and a wider one between the
# macros: with no gap to the west and two halos between, the first global routes of one row
# overflowed by a track on 27 gcell edges there.
set ::row_west_gap 20.0
set ::row_middle_gap 40.0

proc row_width { } {
  lassign [master_size $::dfb_master] dfb_width
  lassign [master_size $::table_master] table_width
  return [expr { $::row_west_gap + $dfb_width + $::row_middle_gap + $table_width + $::macro_halo }]
}

# Lane 0 lies beside the keep-out and is always stacked. The others are stacked only
# where the core is too narrow for the tables side by side.
proc strip_kinds { lane_count core_width } {
  if { $::lane_tables == 1 } {
    return [lrepeat $lane_count row]
  }
  set kinds {stacked}
  for { set lane 1 } { $lane < $lane_count } { incr lane } {
    lappend kinds [expr { [side_by_side_fits $core_width] ? "side_by_side" : "stacked" }]
  }
  return $kinds
}

# Offsets of each macro from the bottom of its strip, and the strip's height. Lane 0
# sits flush with the core's south edge, and the others keep a halo below.
proc strip_plan { kind lane { extra 0.0 } } {
  set dfb_height [rows_of [lindex [master_size $::dfb_master] 1]]
  set table_height [rows_of [lindex [master_size $::table_master] 1]]
  set halo [rows_of $::macro_halo]
  set lead [expr { $lane == 0 ? 0.0 : $halo }]
  if { $kind == "row" } {
    set height [expr { $lead + $table_height + [rows_of $::pin_channel] + [rows_of $::logic_band] + $extra }]
    return [dict create dfb $lead table $lead height $height]
  }
  if { $kind == "stacked" } {
    set table_1 [expr { $lead + $table_height + [rows_of $::shared_channel] }]
    set dfb [expr { $table_1 + $table_height + $halo }]
    set height [expr { $dfb + $dfb_height + [rows_of $::pin_channel] + $extra }]
    return [dict create table_0 $lead table_1 $table_1 dfb $dfb height $height]
  }
  set tables [expr { $lead + $dfb_height + [rows_of $::logic_band] + $extra }]
  set height [expr { $tables + $table_height }]
  return [dict create dfb $lead table_0 $tables table_1 $tables height $height]
}

# The AHB slave, the bridge and the strobe registers need a strip of their own at the north
# edge only where the top lane's tables span the core. Beside a stack they take the top
# of the top lane's logic area.
proc north_strip_height { kinds } {
  return [expr { [lindex $kinds end] == "stacked" ? 0.0 : [rows_of $::north_strip] }]
}

proc least_core_height { kinds } {
  set height [north_strip_height $kinds]
  set lane 0
  foreach kind $kinds {
    set height [expr { $height + [dict get [strip_plan $kind $lane] height] }]
    incr lane
  }
  return $height
}

# west edge of the logic beside a lane's stack, or nothing where its tables lie side by side
proc stack_east_edge { macros } {
  if { ![dict exists $macros table_1] } {
    return ""
  }
  set table_0 [[dict get $macros table_0] getBBox]
  set table_1 [[dict get $macros table_1] getBBox]
  if { [$table_1 yMin] < [$table_0 yMax] } {
    return ""
  }
  set edge 0.0
  dict for { role inst } $macros {
    set edge [expr { max($edge, [microns [[$inst getBBox] xMax]] + $::macro_halo) }]
  }
  return $edge
}

# registers loaded straight from a macro's outputs, each with the x of its pin
proc dout_registers { macro } {
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { [$iterm getIoType] != "OUTPUT" || $net == "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { [[$load getMTerm] getName] == "D" && [[$inst getMaster] findMTerm CLK] != "NULL" } {
        set pin [$iterm getBBox]
        lappend registers [list [expr { ([$pin xMin] + [$pin xMax]) / 2 }] $inst]
      }
    }
  }
  return [lsort -integer -index 0 $registers]
}

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# nearest point on a placement row, so that no buffer is put on a macro, a halo or the keep-out
proc row_point { x y } {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr { min(max($x, [$box xMin]), [$box xMax] - 1) }]
    set py [expr { min(max($y, [$box yMin]), [$box yMax] - 1) }]
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

# the register on each lane link's port, through at most one buffer, with its port
proc port_registers { } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![regexp {^(dtu|tone)_} [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    for { set hop 0 } { $hop < 2 && $net != "NULL" } { incr hop } {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master findMTerm CLK] != "NULL" && [[$iterm getMTerm] getName] in {D Q} } {
          lappend found [list $inst $bterm]
          set next "NULL"
          break
        }
        if { [string match sg13g2_buf_* [$master getName]] } {
          set other [expr { [[$iterm getMTerm] getName] == "A" ? "X" : "A" }]
          set next [[$inst findITerm $other] getNet]
        }
      }
      set net $next
    }
  }
  return $found
}
