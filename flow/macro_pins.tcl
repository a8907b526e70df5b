# PLACE BESIDE A MACRO PIN
# Returns {x y} in um just outside the macro's halo, across the edge nearest
# to the pin.
proc beside_macro_pin {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [list [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]]] x0 y0 x1 y1
  lassign [$iterm getAvgXY] found x y
  set x [plan_um $x]
  set y [plan_um $y]
  set gap [expr {$::plan(halo) + 2.0}]
  set edges [list [list [expr {$y - $y0}] $x [expr {$y0 - $gap - 3.0}]] \
                  [list [expr {$y1 - $y}] $x [expr {$y1 + $gap}]] \
                  [list [expr {$x - $x0}] [expr {$x0 - $gap - 5.0}] $y] \
                  [list [expr {$x1 - $x}] [expr {$x1 + $gap}] $y]]
  return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}
