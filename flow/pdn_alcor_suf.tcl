# CORE GRID
# The TopMetal1 straps are the block's supply pins. Nothing is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 76.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# TILES
# The TopMetal1 straps land on each tile's Metal5 supply pins.
define_pdn_grid -macro -name tiles -cells alcor_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# SRAMS
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and meet the TopMetal1 straps.
define_pdn_grid -macro -name srams -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 4.0 -spacing 2.0 -pitch 37.8 -offset 10.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
