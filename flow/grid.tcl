# Power grid
# Rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 that carries only supply and gives the
# block's supply pins. Every layer stops at the notch, whose obstructions the grid generator respects.
# The eleven SRAMs draw nine tenths of the block's power in a few small areas, so each gets a grid of its
# own on M5 to M7 that brings its current straight down from the mesh.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.4 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The SRAMs bring their supply on M4 across their width. Straps on M5, M6 and M7 over each one, denser than
# the core's, reach the mesh on M8 within a few microns of every M4 pin.
define_pdn_grid -name sram -macro -cells $sram_masters -orient {R0 MY} -halo {0.54 0.1} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.144 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 0.8
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
