# The trunk ECO on the routed layout of signoff/rfpm.toml, signed off with
# the same limits and settings. make signoff runs it with -D layout=eco1.
include = "signoff/rfpm.toml"

# A metal-only change: the netlist, the cells and fill in their places, the
# clock tree, the pins and the outline stay as the flow left them.
[frozen]
start = "build/flow/results/sky130hd/rfpm/final/final.def"
keep = ["netlist", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
