# PIN ACCESS ALLOWANCE
# The longest wire that a via stack from met4 into a clock cell's pin needs
# below the rule's width (derived in the plan, "Clock tree"). Where a grid
# strap covers the pin, the via3 must sit far enough off the strap's centre
# line for a double-width met4 wire beside it, and then on the next met4
# track. The piece that makes that step carries an end extension at each end.
set strap_half_width 0.8
set met4_spacing 0.3
set rule_half_width 0.3
set met4_pitch 0.92
set met3_end_extensions 0.3
set ::trunk_access_limit [expr {$strap_half_width + $met4_spacing + $rule_half_width + $met4_pitch + $met3_end_extensions}]
