# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 and M6 straps serve the top's own rows. M7 runs over the whole die, tiles included, and
# meets the tiles' M6 supply pins. M8 and M9 form the mesh under the bumps, and M9 carries the supply
# pins until the bumps replace them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.5

# BUMP MESH
# Bumps stand on a 50 um checkerboard, so every bump column and row carries one strap of each net, 6 um
# apart, both under the bump's pad. M8 and M9 carry most of the drop between bumps, so their straps take
# the layers' widest rule (2 um) and a second pair runs halfway between the bump rows and columns.
set pitch $::env(BUMP_PITCH)
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 4.0 -pitch [expr { $pitch / 2.0 }] -offset [expr { $pitch / 2.0 - 4.0 }]
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 4.0 -pitch [expr { $pitch / 2.0 }] -offset [expr { $pitch / 2.0 - 4.0 }]

# Cut pitches keep the V6 and V8 arrays to the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
define_pdn_grid -name tiles -macro -cells qam_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMS
# Their supply pins run on M4. The halo keeps the grid clear of the pin edge.
define_pdn_grid -name srams -macro -cells {fakeram7_64x256 fakeregfile_128x64} -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
