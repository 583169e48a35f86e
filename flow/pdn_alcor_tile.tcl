# CORE GRID
# The Metal5 straps are the tile's supply pins, where the top's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal4 is sparse to leave most of the tile's top signal layer free, and Metal5 is close
# enough to cross every SRAM supply pin.
add_pdn_stripe -grid core -layer Metal4 -width 2.0 -spacing 2.0 -pitch 76.8 -offset 19.2
add_pdn_stripe -grid core -layer Metal5 -width 4.0 -spacing 2.0 -pitch 37.8 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# SEED SRAM
# Its VDD!, VDDARRAY! and VSS! pins run upright on Metal4 under the Metal5 straps.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_2P_256x16_c2_bm_bist -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
