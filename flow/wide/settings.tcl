# Settings of the wide-memory derivative by stage of the flow
# The outline, bump lattice, clock tree and its balance are the compact derivative's. Only the spare plan
# differs.
source flow/compact/settings.tcl

# Floorplan
# The fault buffer's one macro takes 2,793 um2 against 2,809 for the four banks, so cells, taps and macros
# fill about 64% of the L.
set utilization 64.0

# Spare cells
# Clusters may stand in the pin channels, in the middle rows of the 16.2 um channels, so that the channel
# logic is within reach. They keep 3 um from a 256x64 or 128x64 macro's pins and 8 um from the wide macro's,
# whose channel carries the 512 line registers and all its pins' escapes. At most 10% of the logic cells may
# lie more than 15 um from a cluster.
set spare_channel 3.0
set spare_channel_of {fakeram7_256x256 8.0}
set spare_reach_limit 10.0
