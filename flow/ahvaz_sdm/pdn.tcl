# ahvaz_sdm power grid: rails and M5 straps under the top's own cells, an M8
# and M9 mesh over the whole die, and via stacks from the mesh down to the
# tiles' M5 straps and the SRAMs

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and mesh
# The mesh's M9 straps are the block's supply pins. The M8 straps of each
# net repeat every 5.4 um, so that every band of rows, down to the 8 um left
# in the spine and the strips after the halo, lies under a whole VDD and a
# whole VSS strap, which its M5 straps reach.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The kit's default via arrays above M6 break the cut spacing rules, so the
# stacks from M5 and the M8 to M9 vias get explicit cut pitches. Stacks from
# M5 to M8 are held to four rows of cuts, because their M6 pads under a full
# M8 strap are 1.15 um tall and the deck allows 0.64 um (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# The tiles' supply pins are their M5 straps, which the M8 straps cross.
define_pdn_grid -name tiles -macro -cells corr_tile -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# SRAMs
# Their supply pins are M4 bars across the macro. M5 straps of their own
# cross them, clear of the pin column at the west edge, and rise to M8.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen
