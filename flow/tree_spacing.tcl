# Tree nets given here get a non-default rule of wider spacing and lose their wires, so that
# the reroute that ends the incremental global route lays them again under the rule. Call it
# after global_route -start_incremental.
#
# The neighbours of these nets mostly run two tracks away (0.84 um on Metal5, 0.96 um on
# Metal4), so twice or three times the spacing of 0.21 um leaves them where they are. Four
# times, 0.84 um, moves the nearest neighbour out to the third track.
proc space_tree_nets { names { spacing 4 } } {
  set block [ord::get_db_block]
  set rule tree_spacing_$spacing
  if { [llength $names] && [$block findNonDefaultRule $rule] eq "NULL" } {
    create_ndr -name $rule -spacing *$spacing
  }
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "tree spacing: no net $name"
    }
    assign_ndr -ndr $rule -net $name
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  return $names
}
