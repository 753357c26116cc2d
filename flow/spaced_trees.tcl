source [file join [file dirname [info script]] fastroute.tcl]

# reset and scan_en trees above their leaves
# These nets run between tree buffers across the die, and on C0's first routed layouts the
# router's crosstalk check flagged the root and then a level-1 net of the reset tree. They
# are routed under a rule of wider spacing from the start. The leaf nets stay
# within their groups of eight sinks.
set block [ord::get_db_block]
set tree_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(ahb_)?(reset|scan_enable)_tree_[0-9]+_[0-9]+$} [[$iterm getInst] getName]] } {
      lappend tree_nets $net
      break
    }
  }
}
if { [llength $tree_nets] == 0 } {
  error "spaced trees: no net drives a reset or scan_en tree buffer"
}

set layers $::env(TREE_NET_LAYERS)
set spacing $::env(TREE_NET_SPACING)
set rule tree_nets_spacing_$spacing
create_ndr -name $rule -spacing [list $layers *$spacing]
foreach net $tree_nets {
  assign_ndr -ndr $rule -net [$net getName]
}
puts "spaced trees: [llength $tree_nets] nets that drive tree buffers under $rule on $layers"
