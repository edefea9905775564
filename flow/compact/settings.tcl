# Settings of the compact derivative by stage of the flow

# Floorplan
# The partition fixes the outline: an L in a box of at most 21,376 um2, here 2,963 sites by 493 rows
# (160.002 x 133.11 um), with the neighbour's corner of 0.4 W by 0.45 H. Cells, taps and macros then fill
# about 65% of the core L. The core keeps 1.35 um from the die and the notch, as in the base.
set die_width 160.002
set die_height 133.11
set margin 1.35
set utilization 65.0

# Supply bumps
# The base's lattice and pad, anchored for this die by flow/compact/sources.tcl.
set bump_pitch 43.2
set bump_pad 16.0

# Clock tree
# The tree builder keeps the base's bound, and the balance step then resizes leaf drivers until the core
# registers' arrivals at the slow corner, as the flow estimates them after the tree, spread by at most the
# target (ps), which the clocking document derives from the sign-off's 20 ps.
set tree_max_skew 50
set tree_leaf_size 20
set tree_balance_target 16.0
# The balance reads wires as the placement estimates them, which knows no non-default rule, so the tree's
# nets keep the default rule and the routed tree is timed as it was balanced.
set tree_ndr none

# Spare cells
set spare_pitch_x 28.0
set spare_pitch_y 22.0
set spare_row_width 4.32
set spare_channel 8.0
