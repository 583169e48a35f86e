# OUTLINE
# Shared by both levels: the tile's width is chosen so that the top's die comes out at the
# planned ratio, from the tile's own need and the top's need outside the tiles. That need is
# the top's synthesized cells with scan flops (199,831 um2) at the top's growth of 26%, and its
# three SRAMs (263,383 um2), at 52% utilization.
ASPECT_RATIO := 2.2
TILES := 4
CHANNEL := 24.96
# The outer tiles' edge pins are reached through the strip between the tile and the die's edge.
# Global routing counts its 7.2 um columns from the die's corner and merges the last, partial
# one. At 9.6 um that column took 3.36 um of tile 3 as well, and the tied inputs there were
# routed across the tile. At 10.56 um the last column lies wholly in the strip on both sides.
TOP_MARGIN := 10.56 7.56
TOP_CORE_NEED := 990700
