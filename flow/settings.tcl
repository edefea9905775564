# Settings of fbs by stage of the flow

# Floorplan
# The die is the bounding box of the L. The notch takes 0.4 of its width and 0.45 of its height, and the
# core of the L must hold cells, taps and macros at 52%, which make die-size works out from the netlist.
set die_width 179.28
set die_height 149.04
set margin 1.35

# Supply bumps
# Each rail's bumps stand on a square lattice, the VSS lattice half a pitch off the VDD one in both
# directions. A bump feeds the block through the M9 strap of its net under its pad. The pitch is four times
# that of the M9 straps of a rail (10.8 um in the grid), so that every bump falls on a strap alike.
set bump_pitch 43.2
set bump_pad 16.0

# Clock tree
# Skew bound of the tree builder, in ps, and the registers that a leaf drives at most
set tree_max_skew 50
set tree_leaf_size 20

# Spare cells
# Clusters stand on a staggered grid, 28 um along its lines and 22 um between them, which leaves no place in
# the L more than 15.5 um from a point. A cluster's rows are at most 4.32 um long, and none starts within
# 8 um of a macro's pin edge.
set spare_pitch_x 28.0
set spare_pitch_y 22.0
set spare_row_width 4.32
set spare_channel 8.0
