# OUTLINE
# Shared by both levels: the tile's width is chosen so that the top's die comes out at the
# planned ratio, from the tile's own need and the top's need outside the tiles (959,100 um2
# at the top's first synthesis with scan flops, 18% growth and 52% utilization).
ASPECT_RATIO := 2.2
TILES := 4
CHANNEL := 24.96
TOP_MARGIN := 9.6 7.56
TOP_CORE_NEED := 959100
