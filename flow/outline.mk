# OUTLINE
# Shared by both levels: the tile's width is chosen so that the top's die comes out at the
# planned ratio, from the tile's own need and the top's need outside the tiles. That need is
# the top's synthesized cells with scan flops (199,831 um2) at 26% growth, and its three SRAMs
# (263,383 um2), at 52% utilization: 990,700 um2, which the value below exceeds by 1.2%.
ASPECT_RATIO := 2.2
TILES := 4
CHANNEL := 24.96
TOP_MARGIN := 9.6 7.56
TOP_CORE_NEED := 1002300
