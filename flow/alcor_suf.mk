# SYNTHESIS
PLAN_CELLS := 11000
SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
BLOCKS := alcor_tile
BLOCK_SRAMS := RM_IHPSG13_2P_256x16_c2_bm_bist
SYNTH_BLACKBOXES := alcor_tile
SYNTH_ARGS := -booth -noabc
SYNTH_KEEP_COST := 1000
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script
ABC_PERIOD_PS := 7500
ABC_LOAD := 6.0

# FLOORPLAN
UTILIZATION := 0.52
# The routed top grew 27.5% from its synthesized cells with scan flops (199,831 to 254,702 um2),
# about 2 points of it in buffers and diodes at tied tile inputs that are no longer placed.
GROWTH := 0.26
CORE_MARGIN := $(TOP_MARGIN)
MACRO_HALO := 12.48 7.56
PIN_PITCH_TRACKS := 3

# PLACEMENT
PLACE_DENSITY := 0.60
GPL_TIMING_DRIVEN := 1
LOOP_STAGES :=
MAX_ROUTING_LAYER := TopMetal1

# SPARE CELLS
# Clusters for metal-only fixes on a square grid, which leaves no row site farther than
# SPARE_PITCH / sqrt(2) from a cluster where no macro is in the way; SPARE_REACH bounds that
# distance everywhere. Two tielo and one tiehi tie a cluster's inputs within the kit's fanout
# limit of 8: NOR inputs high, so that their series transistors are off, and the inverters
# with them.
SPARE_PITCH := 200
SPARE_REACH := 150
SPARE_CELLS := sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 \
               sg13g2_a21oi_1 1 sg13g2_xor2_1 1 sg13g2_buf_1 1
SPARE_TIE_HIGH := sg13g2_nor2_1 sg13g2_inv_1
SPARE_CLOCK := clk
# On clk itself the 46 spare flops and the 11 buffers that they added to the register tree took
# about 0.55 mW at the full clock rate, 1.6% of the block's power before the tiles' spares.
SPARE_CLOCK_GATE := sg13g2_slgcp_1
# The spare flops' clock arrives about this long after their gate's own pin at slow.
SPARE_GATE_DELAY := 0.2
SPARE_GATE_REACH :=
SPARE_GATE_PADS :=

# SCAN
# The top's own chains, one a clock. Chains 0 to 7 run through a share of the clk chain's flops
# and then through a tile, so that chains 0 to 8 come out at their mean length, 1,168 flops in
# release 1.2.2's placement. The clk chain alone held 1,990 flops against 1,065 in a tile chain.
SCAN_BAND_ROWS := 4
SCAN_CLOCKS := 8 clk 9 axil_clk
SCAN_BALANCE := 8
# Squares of 40 um left the top's 2,209 ties at 480 cells, most of them below 8 loads.
TIE_REACH := 80
TIE_LOADS := 8

# CLOCK TREE
# Leaf clusters of 8 for the kit's fanout limit, and a buffered root. With sg13g2_buf_4 leaves
# the leaves that drive clock gates came late, the routed registers spread 0.34 ns, and 41 of
# them ended up to 0.028 ns over the 4.6 ns ceiling with the fill tied to VSS. A tree of
# sg13g2_buf_2 and sg13g2_buf_4 in the trunk as well spread its leaves so far on one placement
# that 782 delay stages went in and the registers' mean arrival came out at 4.62 ns.
CTS_ROOT_BUFFER := sg13g2_buf_8
CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8
CTS_LEAF_BUFFER := sg13g2_buf_8
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 40
CTS_BUFFER_DISTANCE := 100
ELECTRICAL_MARGIN := 20
# The long nets from the kernel table to the tiles routed 15% above their estimate, and two
# came 3% over their load limit at slow with a margin of 20%.
CAP_MARGIN := 30
SETUP_MARGIN := 0.05
HOLD_MARGIN := 0.08
# The buffer drives a 10 um stub to the pin, and the SRAM inputs kept 0.37 ns of their slew
# limit at typical with sg13g2_buf_4.
SRAM_BUFFER := sg13g2_buf_2
SRAM_BUFFER_DISTANCE := 60
# Every register and SRAM of the top and of the tiles takes the clock at a mean of 4.42 ns at
# slow, except the top's clk registers, at 4.33 ns, with the top's leaves within 0.27 ns of the
# latest register and its port registers' leaves at or above 0.12 ns under it, and once the
# chains stand, the clk port registers' leaves at or above 4.44 ns. Their window is 4.1 to 4.6 ns,
# and 4.3 to 4.6 ns for port registers. The top's latest register comes about 0.21 ns after its
# registers' mean at the tree stage, and a delay stage moves that mean by about 0.09 ns, so the
# registers' branch ends in a trim stage of whichever buffer, or none, brings the mean nearest its
# target. Routing moved the port registers 0.004 to 0.099 ns earlier than the tree stage's
# estimate, and the fill bracket's lower end lies about 0.03 ns under its upper end: 4.44 ns
# leaves 0.01 ns over the floor for both. The latest leaves came 0.006 to 0.112 ns earlier once
# routed. At a mean of 4.42 ns and port leaves within 0.10 ns, the port leaves became the latest
# and 44 registers came up to 0.011 ns over the ceiling with the fill tied to VSS; at 4.31 ns and
# 0.15 ns, 30 port registers came up to 0.019 ns under their floor without fill. The floor of
# 4.44 ns at a mean of 4.31 ns took 31 to 34 more hold buffers than at 4.33 to 4.35 ns, and the
# leaf spread of 0.27 ns 86 fewer delay stages than 0.25 ns (run record Clock ceiling and tile
# pin diodes). The tiles' own port registers keep their 4.42 ns.
CLOCK_PORTS := clk clk axil_clk axil_clk
CLOCK_TARGET := 4.42
CLOCK_REGISTER_TARGETS := clk 4.33
CLOCK_TRIM_BUFFERS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CLOCK_DELAY_BUFFER := sg13g2_buf_2
CLOCK_BRANCH_BUFFER := sg13g2_buf_8
CLOCK_REGISTER_SPREAD := 0.27
CLOCK_PORT_REGISTER_SPREAD := 0.12
CLOCK_PORT_REGISTER_FLOOR := clk 4.44
CLOCK_BRANCH_SPACING := 200
# Legalizing the delay stages added about 0.1 ns on the first tree, so the chains are first
# built that much short and then brought up to the target.
CLOCK_SETTLE := 0.10

# ROUTING
# The tile's cuts on Metal2 to Metal4; Metal5 and TopMetal1 pass over the tiles.
GRT_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
ANTENNA_MARGIN := 10
# The top's window is timed flat, on the tiles' own sinks as well (make flat_timing).
CLOCK_SINK_WINDOW :=
# Free row space takes the kit's decap cells, and plain fill cells where a gap is under four
# sites. They go in before detailed routing, which then keeps Metal1 clear of their plates.
FILL_CELLS := sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
DRT_END_ITERATION := 64
# None on global-route parasitics: the ECO stage repairs hold on the routed database.
GRT_HOLD_MARGIN :=

# ECO
# Misses left after routing are repaired on the routed database with these margins.
# A setup margin of 0.05 ns left a tower input 0.03 ns short at sign-off.
ECO_HOLD_MARGIN := 0.05
ECO_SETUP_MARGIN := 0.10
# The tree stage's own target: a stage comes out only where routing left the mean later.
ECO_CLOCK_TARGET := 4.42
# Each tile's own branch is trimmed to bring the tile's mean to ECO_TILE_TARGET: its clock pin's
# arrival plus the mean latency that the tile's slow view gives. The specification plans the
# tiles' means at about 4.37 ns in the flat timing, which on the routed top of commit 8b84e98
# read each tile 0.019 ns under this measure, so 4.40 here stands for about 4.38 ns there.
ECO_TILE_TARGET := 4.40
# The top registers' window for the branch trim: floor, port registers' floor and ceiling, as
# the specification gives them. The trim centres the registers in it, floors without fill and
# the ceiling with the fill tied to VSS, with a stage's removal or a swap among these buffers.
ECO_REGISTER_WINDOW := clk 4.10 4.30 4.60
ECO_TRIM_BUFFERS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Ahead of it, the buffers nearest the registers that bind the window swap among the same
# buffers, up to ECO_LEAF_DEPTH above each such register and ECO_LEAF_ROUNDS swaps in all, to
# narrow the registers' spread.
ECO_LEAF_ROUNDS := 40
ECO_LEAF_DEPTH := 3
# Outputs whose hold is repaired against the neighbours' clock, by clock. The scan outputs face
# the tester and keep the constraints' own figures.
ECO_NEIGHBOUR_OUTPUTS := clk {s_tower_tready m_result_tdata* m_result_tvalid m_result_tlast} \
  axil_clk {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}
ECO_NEIGHBOUR_HOLD_UNCERTAINTY := 0.05
# Inputs whose setup is repaired against the neighbours' clock, by clock, with the budget that
# the constraints give them.
ECO_NEIGHBOUR_INPUTS := clk 3.75 {s_tower_tdata* s_tower_tvalid s_tower_tlast} clk 3.4 {m_result_tready} \
  axil_clk 6.0 {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}
ECO_LOAD_SHARE := 0.90
ECO_LOAD_BUFFER := sg13g2_buf_8

# FILL
# TopMetal1 is filled over the tiles too, which draw nothing on it.
FILL_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5
FILL_DIE_LAYERS := TopMetal1
FILL_EDGE := 2.0
FILL_METAL_SPACES := 1.2 0.8 0.42
# The tile's distances from the clock wires.
FILL_CLOCK_SPACE := 2.0
FILL_CLOCK_COVER := 0.5
FILL_TARGET := 38

# TIMING VIEWS
# The top's views are written by the hand-off.
VIEW_CLOCK_SLEW :=
