# a rectangle list less one hole, as the pieces left around it
proc subtract { rects hole } {
  lassign $hole hx0 hy0 hx1 hy1
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if { $hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0 } {
      lappend pieces $rect
      continue
    }
    if { $hy0 > $y0 } {
      lappend pieces [list $x0 $y0 $x1 $hy0]
    }
    if { $hy1 < $y1 } {
      lappend pieces [list $x0 $hy1 $x1 $y1]
    }
    set low [expr { max($y0, $hy0) }]
    set high [expr { min($y1, $hy1) }]
    if { $hx0 > $x0 } {
      lappend pieces [list $x0 $low $hx0 $high]
    }
    if { $hx1 < $x1 } {
      lappend pieces [list $hx1 $low $x1 $high]
    }
  }
  return $pieces
}

proc grown { rect amount } {
  lassign $rect x0 y0 x1 y1
  return [list [expr { $x0 - $amount }] [expr { $y0 - $amount }] [expr { $x1 + $amount }] [expr { $y1 + $amount }]]
}
