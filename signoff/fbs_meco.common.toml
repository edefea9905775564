# Sign-off settings of the metal-only revision fbs_meco that both grades share

# Every cell of the write-upgrade layout, fill included, keeps its master and place, and the tree, pins and
# outline stay. The change routes on M2 to M4 and leaves M7 to M9 and their vias alone.
[frozen]
start = "build/eco/flow/7_eco.def"
keep = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8", "V9"]

# A metal-only change adds, removes, moves and resizes no cell.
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
figure = "cells_resized"
max = 0

# The nets of the stage's list (8_meco_nets.txt, 53 nets on the write-upgrade layout of eco-06) and no other
# are routed again.
[[goal]]
figure = "nets_rerouted"
min = 53
max = 53

# The holding register of UPGRADE_CTRL stands on a spare flop, which the configuration crossing's names miss.
[[crossing]]
scheme = "qualified"
from = ["spare_27_18_SDFHx1"]
reason = "the holding flop of UPGRADE_CTRL is stable while the request is high, and the core loads its copy only from its synchronized request"

# Outline frozen at RTL freeze (commit 7ab78d6)
[[goal]]
figure = "die_width_um"
max = 179.28

[[goal]]
figure = "die_height_um"
max = 149.04

# Power at TT on the workload run, 20% below release 1.0.1
[[goal]]
figure = "power_mw"
max = 65.0
