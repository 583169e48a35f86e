Alcor-SUF integration
=====================

Alcor-SUF is delivered as one hard macro, ``alcor_suf``, in IHP SG13G2. It holds four ``alcor_tile`` instances along its north edge and the kernel and result SRAMs along its south edge, runs on a 7.5 ns compute clock and a 14.99 ns fabric clock, and takes one 1.2 V supply. These notes give what the chip needs to place, power, clock, constrain and test it. What the ports do is in the interface note (Alcor-SUF interface), and the design itself in the specification (Alcor-SUF specification).

Unless a table names another source, every figure comes from the release run of commit 8001a51 (release 1.4.1): a clean checkout built with ``make signoff``, which makes the hand-off views and runs the project's own checks, and ``signoff run --release`` at both levels (run record Release 1.4.1). Both levels give SIGNOFF PASS in both runs (tile 29 items, top 31, ``record`` included), and every step of ``make signoff`` passes, the project's own checks included. Positions come from the delivered abstract and the routed top's database. Figures marked as estimates rest on a tile abstract.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 2,858.88 x 1,304.10 um (3.73 mm2), origin at the lower left corner
   * - Core inside the outline
     - 10.56 um from the west and east edges, 7.56 um from the south and north edges
   * - Orientation
     - R0 as drawn: tower stream west, result stream east, everything else south
   * - Tiles
     - four, 690.72 x 963.90 um each, abutted to the north edge of the core with 24.96 um channels
   * - SRAMs at this level
     - kernel table under tile 1, result stores 0 and 1 at the east end, all on the south edge of the core

The macro is meant to stand R0. A flip keeps its TopMetal1 straps vertical, but moves the pins of the flipped edges to the opposite ones. A rotation by 90 degrees would turn the straps against TopMetal1's vertical direction and is not supported. A placement halo of 12.48 um on the west and east edges and 7.56 um on the south and north edges, the halo that the top keeps around its own tiles and SRAMs, leaves the chip's router room to reach the edge pins.

Signal pins are 0.2 x 1.0 um rectangles on the block's edge, at a pitch of three routing tracks:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pin centres (um)
   * - west
     - ``s_tower_*``
     - 67
     - Metal3
     - y = 128.52 to 211.68, pitch 1.26
   * - east
     - ``m_result_*``
     - 35
     - Metal3
     - y = 148.68 to 191.52, pitch 1.26
   * - south
     - ``s_axil_*``, ``axil_clk``, ``axil_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - 130
     - Metal2
     - x = 20.64 to 206.40, pitch 1.44
   * - south
     - ``clk``, ``rst_n``
     - 2
     - Metal2
     - x = 1,351.20 and 1,352.64
   * - north
     - none
     -
     -
     -

The top routes signals on Metal2 to Metal5 and a little on TopMetal1 (501 um of wire), and its grid uses Metal1, Metal5 and TopMetal1. The tiles route signals on Metal2 to Metal4 and carry their grid on Metal1, Metal4 and Metal5. The abstract blocks Metal1 to TopMetal1 over the whole outline. Nothing is drawn on TopMetal2 (sign-off's wire length on it is 0), so TopMetal2 over the whole block is left to the chip for its power straps and for signals.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``VDDARRAY!`` joins ``VDD`` inside, so the chip brings no separate array supply.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shapes
     - Left edges (um)
     - Extent (um)
   * - ``VSS``
     - 38 vertical TopMetal1 straps, 4.0 um wide
     - x = 17.44 + 76k, k = 0 to 37, full height, and two short pieces at x = 1,356.06 and 2,117.58 in the band beside the SRAMs
     - y = 6.93 to 1,296.76
   * - ``VDD``
     - 38 vertical TopMetal1 straps, 4.0 um wide
     - x = 25.44 + 76k, k = 0 to 37, full height, and two short pieces at x = 1,346.94 and 2,108.46 in the band beside the SRAMs
     - y = 7.34 to 1,296.76

The strap pairs are centred on the core, so that every row's Metal1 rail ends within 17 um of a strap of each net at both the west and the east edge. The chip joins the straps with its own horizontal TopMetal2 straps across the block, with TopVia2 on every TopMetal1 strap of the same net that they cross. Sign-off's IR analysis held every TopMetal1 strap at the ideal supply over its whole length, so the drop along a strap between the chip's TopMetal2 straps is part of the chip's share, and the chip's strap pitch over the block must keep it there.

The specification's static IR-drop limit is 3% per rail. The specification shares it between the tile and the top. At the chip, the chip's grid adds to both, so we give the chip 1.5% (18 mV of 1.2 V) up to the block's TopMetal1 pins and hold the block as a whole to the other 1.5%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - static IR drop of the top, from its pins
     - 0.089% on VDD (1.070 mV), 0.042% on VSS (0.508 mV), estimate
     - sign-off ir of ``alcor_suf``
   * - static IR drop inside a tile, from its pins
     - 0.035% on VDD (0.424 mV), 0.022% on VSS (0.261 mV)
     - sign-off ir of ``alcor_tile``
   * - drop of the hierarchy at the worst tile
     - 0.043% (tile 3, VDD: 0.086 mV at the tile's pins plus 0.424 mV inside), estimate
     - own IR script
   * - current density, worst segment
     - 19.27% of the technology LEF's average limit, on a Metal1 pin of the top's VDD rail
     - own IR script
   * - average power, sustained workload, typical corner (1.2 V, 25 C)
     - 34.00 mW for the whole block, 4.33 mW per tile
     - sign-off power, test=workload, mode ``func``
   * - the same, flat, typical corner
     - 33.91 mW: top logic 16.32 mW, each tile 4.29 mW without its SRAM, the seven SRAMs 0.45 mW
     - own power script (``make power_corners``)
   * - average power, sustained workload, slow corner (1.08 V, 125 C)
     - 28.03 mW: top logic 13.32 mW, each tile 3.58 mW without its SRAM, the seven SRAMs 0.38 mW
     - own power script (``make power_corners``)
   * - average current per rail
     - about 28 mA at typical (34.00 mW / 1.2 V), about 26 mA at slow (28.03 mW / 1.08 V)
     - derived from the power figures
   * - peak current, sustained workload, typical
     - 106.9 mA over the highest event interval of 64 cycles (128.3 mW), 120.0 mA over the highest cycle (144.0 mW); average power over 1.2 V, no transient analysis
     - own power script (``make power_points``)

The top's IR figures are estimates, because the top's analysis draws each tile's current through the tile's supply pins as a whole. The top's worst point on ``VDD`` lies at (821.0, 261.1) um, at the hold buffer ``u_sequencer/hold6997`` in the rows about 135 um north of the kernel SRAM, and on ``VSS`` at (1,733.5, 158.5) um, at the clock buffer ``clock_delay_6182`` just north of result store 0. In release 1.1 the top dropped 0.168%, worst in the strip east of its last strap, where each row's rail was fed from one side; the straps are now centred on the core.

Sign-off measures power at the typical corner, and the top's run counts each of the four tiles at the 4.33 mW of the tile's own run. ``make power_corners`` measures it at typical and at slow on both levels' final netlists timed flat, with the flow's SPEF of each level joined at the tile pins, the kit's cell and SRAM views of the corner, and the activity of sign-off's workload runs on every pin, the clock trees' pins at their clock's rate. The tile's run samples tile 0, and the other three tiles take its activity inside. Both measurements take the activity of the sustained workload (one event per 64 cycles) from a run without cell delays, so glitch power is left out. The flat figure at typical lies 0.27% under sign-off's. Power at slow is lower than at typical because switching and internal power fall with the lower supply, while leakage rises only from 0.02 to 0.09 mW. No peak current or dynamic IR drop was analysed.

Sign-off's workload run loads the kernel table for most of its 146 us, so its average lies far under the block's steady work. ``make power_points`` runs the final netlists at three operating points and checks every result against the model. At typical, the sustained workload draws 114.95 mW, events at the detector's accept rate (1 us apart on average) 67.50 mW, and the idle block with both clocks running 13.96 mW, since the top stops the tiles' clock while the tile bus is idle (release 1.1: 114.32, 68.70 and 29.35 mW; run records Power by unit and Release 1.3). The block's supply current then steps within a cycle when the first beat of an event arrives after an idle time, by up to about 84 mA (11.6 mA idle against 95.8 mA in the sustained workload), which the chip's grid and decoupling must carry.

Every gap of four sites or more in the rows holds one of the kit's decap cells, and the narrower gaps hold plain filler cells. The decap cells go in before detailed routing, which keeps the router's Metal1 clear of their plates. An AC simulation of the kit's netlists at typical gives 35.5 fF between ``VDD`` and ``VSS`` for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4`` (``make decap_capacitance``). That simulation was run before release 1.1 (run record Decap cells and fill) and not repeated in the release run, since it depends on the kit alone. The charge that a level draws in one 7.5 ns cycle of the sustained workload is its sign-off power over 1.2 V times the period:

.. list-table::
   :header-rows: 1

   * - Level
     - Decap cells
     - Decap capacitance
     - Power at typical
     - Charge per cycle
     - Droop if the decap alone gave it
   * - ``alcor_tile``
     - 19,875 ``decap_8``, 3,527 ``decap_4``
     - 769 pF
     - 4.33 mW
     - 27.1 pC
     - 35 mV (2.9%)
   * - ``alcor_suf``, own cells
     - 23,935 ``decap_8``, 3,171 ``decap_4``
     - 906 pF
     - 16.68 mW
     - 104.3 pC
     - 115 mV (9.6%)
   * - ``alcor_suf`` with its four tiles
     - 
     - 3,981 pF
     - 34.00 mW
     - 212.5 pC
     - 53 mV (4.4%)

The droop is an estimate and a bound from above: the grid replenishes the charge within the cycle, and the logic's own capacitance between the rails adds to the decap cells'. Power and the static IR drop above were measured with the decap cells in.

Fill and density
----------------

The delivered GDS carries the kit's fill (datatype 22 of each layer) in both levels' own cells. Each tile fills its outline on Activ, GatPoly and Metal1 to Metal5, and the top fills the die outside the tiles on the same layers and the whole die on TopMetal1. Nothing is drawn on TopMetal2, so its fill is the chip's. The abstract still blocks Metal1 to TopMetal1 over the whole outline, so the chip's fill stays out of the block on those layers. Sign-off's DRC and LVS passed on the filled GDS at both levels.

``flow/fill.py`` makes the fill from each level's GDS in the flow (``make gds``). It uses the kit's shapes: Activ 3.4 x 3.4 um at 1.6 um, GatPoly 5 x 1.4 um at 3.6 um, Metal1 to Metal5 5 x 2 um at 1.2 um and TopMetal1 5 x 10 um at 3 um. Where a metal layer stays under 38% with those, slotted fill (5 um squares cut by 0.42 um slots, every part at least 1 um wide) takes the room beside the wires, and the fill keeps the widest of 1.2, 0.8 and 0.42 um from the wires that reaches 38%. It keeps 2 um from clock wires on their own layer and 0.5 um beyond their edges on the layers below and above, which leaves a tile's clock 0.009 ns later at slow with the fill tied to VSS (run record Decap cells and fill). Every level keeps a strip of 2 um clear inside its outline and around each tile, where the wires that meet the pins lie.

The kit's density deck on each level's filled GDS (``make density``) breaks no rule on the layers that the level owns. The tile leaves TopMetal1 and TopMetal2 to the top and the chip, and the top leaves TopMetal2 to the chip. The lowest window is the lowest density of any 800 um window of the deck's grid, measured by the same check, against the kit's 25% on Activ and Metal1 to Metal5 and 75% on the metals:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's range, global
     - ``alcor_tile``, global / lowest window
     - ``alcor_suf``, global / lowest window
   * - Activ
     - 35 to 55%
     - 40.62% / 40.63%
     - 39.54% / 38.85%
   * - GatPoly
     - at least 15%
     - 25.85% / 25.27%
     - 24.64% / 23.12%
   * - Metal1
     - 35 to 60%
     - 40.81% / 40.68%
     - 39.97% / 39.15%
   * - Metal2
     - 35 to 60%
     - 36.90% / 35.25%
     - 39.35% / 35.47%
   * - Metal3
     - 35 to 60%
     - 39.45% / 37.51%
     - 38.79% / 34.71%
   * - Metal4
     - 35 to 60%
     - 40.65% / 37.57%
     - 42.56% / 36.11%
   * - Metal5
     - 35 to 60%
     - 48.67% / 48.51%
     - 43.30% / 36.85%
   * - TopMetal1
     - 25 to 70%
     - 0%, the top's
     - 42.57% / 42.14%
   * - TopMetal2
     - 25 to 70%
     - 0%, the chip's
     - 0%, the chip's

Sign-off's extraction leaves fill out, and no extractor here takes floating fill, so timing is bracketed. Sign-off times the routed wires alone. ``make fill_timing`` times both levels and both levels flat with the delivered fill tied to VSS, an upper bound, and both ends must pass. In release 1.4.1 setup and hold pass at both ends, and every clock sink lies at least the specification's 0.03 ns inside its window at both (section Clocking):

.. list-table::
   :header-rows: 1

   * - Figure
     - Without fill (sign-off, flat timing)
     - Fill tied to VSS
   * - Setup at slow, tile / top / flat (ns)
     - +0.473 / +0.295 / +0.295
     - +0.216 / +0.110 / +0.110
   * - Hold at fast, tile / top / flat (ns)
     - +0.024 / +0.054 / +0.054
     - +0.044 / +0.068 / +0.068
   * - ``clk`` insertion at slow, flat, every sink (ns)
     - 4.151 to 4.534
     - 4.169 to 4.565
   * - The top's own registers and the SRAMs (ns)
     - 4.151 to 4.485
     - 4.169 to 4.518
   * - Port registers (ns)
     - 4.376 to 4.534
     - 4.404 to 4.565
   * - The tiles' means (ns)
     - 4.381 to 4.403
     - 4.398 to 4.422
   * - Margin above the port registers' floor / above the other sinks' floor / under the ceiling (ns)
     - +0.076 / +0.051 / +0.066
     - +0.104 / +0.069 / +0.035
   * - ``clk`` skew at slow, flat (ns)
     - 0.383
     - 0.396

The delivered SPEF and timing views take the end that is pessimistic for each corner: slow and typical the fill tied to VSS, fast the routed wires alone. The tile's views, on which the top was built and signed off, are written the same way. The top's ECO repaired setup on its routed database's own fill tied to VSS and hold without fill.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Sinks
     - Insertion at slow, min / mean / max (ns)
     - Insertion at fast, min / mean / max (ns)
   * - ``clk``
     - south, x = 1,351.20
     - 7.5 ns
     - 10,682 clock pins of flops and SRAMs (13 SRAM pins), tiles included
     - 4.151 / 4.374 / 4.534 (port registers 4.376 / 4.451 / 4.534)
     - 1.751 / 1.837 / 1.906 (port registers 1.850 / 1.873 / 1.906)
   * - ``axil_clk``
     - south, x = 173.28
     - 14.99 ns
     - 98 flops
     - 4.448 / 4.457 / 4.468
     - 1.867 / 1.870 / 1.875

Insertion is the arrival at each clock pin from the block's clock port, midway between its early and late arrival, in the flat timing of both levels' final netlists with their extracted parasitics (own flat timing script). The skew over all ``clk`` sinks is 0.383 ns at slow, under the specification's 0.7 ns and its planned 0.5 ns, and 0.156 ns at fast. Every sink lies inside the window of 4.1 to 4.6 ns at slow, and every port register above its floor of 4.3 ns, at both ends of the fill bracket. The tile's final stage holds every clock sink within -0.16 to +0.14 ns of the sinks' mean at slow (specification, section Spare cells), and in release 1.4.1 its sinks lie within -0.068 to +0.121 ns. Setup and hold pass flat with these arrivals, and the delivered views carry them. Sign-off's worst clock slew at typical is 109.3 ps in the top and 94.5 ps in a tile, against 150 ps. Each clock enters at its own root buffer beside its pin. The block has no clock mux, divider or PLL, and both clocks are driven from the chip's tree, in test as in function.

The specification keeps every sink at least 0.03 ns inside its window at both ends of the fill bracket (specification, section Clock insertion and skew), and the flat timing check holds that margin. The smallest margin is 0.051 ns without fill, above the floor of the sinks outside the port registers. With the fill tied to VSS it is 0.035 ns, under the ceiling at the port registers, and the other sinks keep 0.060 ns there. The top's ECO trims each tile's own clock branch on the routed database to bring the four tiles' means together. Without fill they lie 4.381 to 4.403 ns, where the specification plans about 4.37 ns within about 0.04 ns.

The registers on the other side of the ports hang on the chip's roots as well. The specification plans the link and readout blocks on the ``clk`` root and the register bus master on the fabric's root at 4.6 ns at slow, and the budgets of the tower stream, the result stream and AXI4-Lite count from those registers. At fast such a register takes the clock at 1.91 ns. We derive that figure from this block's own tree in release 1.2.2, whose registers' mean arrival was 1.780 ns at fast against 4.276 ns at slow, and take a tree balanced to 4.6 ns at slow to keep the same ratio (4.6 x 1.780 / 4.276 = 1.91 ns). The chip balances the neighbours to these figures and not to the block. A tester, not a neighbour, drives the scan ports and the resets, so they count from the mean arrival at the block's own registers, as in sign-off:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budgets count from
     - Arrival at slow
     - Arrival at fast
   * - tower stream (link deserializer), result stream (readout)
     - the neighbours' registers on the ``clk`` root
     - 4.6 ns
     - 1.91 ns
   * - AXI4-Lite
     - the register bus master's registers on the ``axil_clk`` root
     - 4.6 ns
     - 1.91 ns
   * - scan chains 0 to 8, ``rst_n``
     - the block's own ``clk`` registers, mean
     - 4.293 ns
     - 1.801 ns
   * - scan chain 9, ``axil_rst_n``
     - the block's own ``axil_clk`` registers, mean
     - 4.422 ns
     - 1.858 ns

The means are those of the top's own registers (2,037 on ``clk`` with the spare flops, 98 on ``axil_clk``) as the hand-off measures them in flat timing of release 1.4.1's final netlists with their extracted parasitics, and as the delivered constraints write them.

The neighbours' figures lie midway between the early and late arrival, as the block's own insertion is measured, so the 5% on-chip variation applies to them. A neighbour launches late and captures early for setup, and the other way round for hold: it launches at 4.83 ns and captures at 4.37 ns at slow, and launches at 1.814 ns and captures at 2.006 ns at fast. The delivered constraints and the own port timing check read the figures the same way. Note that sign-off's own port items take the reference register's arrival on the data path's side, late for setup and early for hold. At an input that is the same reading, but at an output sign-off captures 10% of the arrival later for setup and earlier for hold than the reading above (about 0.19 ns at fast).

The own port timing check (``make port_timing``) times every port flat on both levels' final netlists with the flow's SPEF, at both ends of the fill bracket, setup at slow and hold at fast, with the budgets, derates and uncertainty of the functional constraints, the streams and AXI4-Lite against the neighbours above. Each release's run of the check gives its figures. In release 1.4.1 every port meets its budget at both ends (PORT TIMING PASS, no failing endpoint). The worst path of each interface:

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - Without fill (ns)
     - Fill tied to VSS (ns)
     - Worst path
   * - tower stream
     - setup
     - +0.275
     - +0.224
     - ``s_tower_tvalid`` to ``u_tower_in.row[2]_reg``
   * - tower stream
     - hold
     - +0.058
     - +0.078
     - ``u_tower_in.ready_reg`` to ``s_tower_tready``
   * - result stream
     - setup
     - +0.342
     - +0.228
     - ``m_result_tready`` to ``u_result_out/skid_data[26]_reg``
   * - result stream
     - hold
     - +0.052
     - +0.067
     - ``u_result_out/m_result_tdata[11]_reg`` to ``m_result_tdata[11]``
   * - AXI4-Lite
     - setup
     - +5.724
     - +5.714
     - ``s_axil_wvalid`` to ``u_regs.u_fabric.access_write_reg``
   * - AXI4-Lite
     - hold
     - +0.055
     - +0.059
     - ``u_regs.u_fabric.s_axil_rdata[4]_reg`` to ``s_axil_rdata[4]`` (with fill ``u_regs.u_fabric.s_axil_rdata[7]_reg`` to ``s_axil_rdata[7]``)
   * - scan chains 0 to 8
     - setup
     - +1.237
     - +1.087
     - ``u_tile2/control.f_valid_reg`` to ``scan_out[5]`` (with fill ``u_tile3/exchange.west_received_reg`` to ``scan_out[6]``)
   * - scan chains 0 to 8
     - hold
     - +0.136
     - +0.155
     - ``scan_in[2]`` to ``u_window/u_vertical.group[3].stored[24]_reg`` (with fill ``scan_in[8]`` to ``u_regs.u_compute.events[21]_reg``)
   * - scan chain 9
     - setup
     - +5.613
     - +5.599
     - ``scan_in[9]`` to ``u_regs.u_fabric.request_address[10]_reg``
   * - scan chain 9
     - hold
     - +0.143
     - +0.144
     - ``u_fabric_reset.second_stage_reg`` to ``scan_out[9]``
   * - resets
     - setup
     - +2.063
     - +2.004
     - ``rst_n`` to ``u_compute_reset_fabric.first_stage_reg``

Two AXI4-Lite outputs, ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, are driven by tie cells and have no path. The outputs' hold is tight because a neighbour captures at 2.006 ns at fast, later than the block's own registers, and the block's ECO repairs every functional output's hold against that edge. The ECO also repairs every functional input's setup against the neighbours' late arrival at slow. Release 1.2.2's build fails the same check (tower stream setup -0.088 ns, result stream and AXI4-Lite hold down to -0.085 and -0.082 ns), since it was closed with its budgets counted from the block's own mean.

The delivered constraints count from the clock pin itself, without the ``sg13g2_buf_4`` that drove it in sign-off. The means in the table above are the hand-off's own measurement, which the delivered constraints write ahead of the budgets.

``axil_clk`` is asynchronous to ``clk``. Inside the block every path between them goes through the register crossing and is bounded by ``set_max_delay 7.5`` in the delivered constraints. A chip that times the block flat must keep those bounds, because declaring the clocks asynchronous with a clock-group exception would cut them.

Interfaces
----------

Each budget is the share of the period that the chip takes outside the block, counted from the clock arrival above: the neighbours' registers for the two streams and AXI4-Lite, the block's own mean for the scan ports and resets. An input may arrive that long after the clock, and an output must be captured that long before the next one. The minimum is 0 for every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Mode ``func``
     - Mode ``shift``
     - Driver and load
   * - tower stream
     - ``s_tower_tdata[63:0]``, ``s_tower_tvalid``, ``s_tower_tlast`` in, ``s_tower_tready`` out
     - ``clk``
     - 3.75 ns in and out, of 7.5 ns
     - 3.75 ns in and out, of 40 ns
     - ``sg13g2_buf_4`` on inputs, 20 fF on ``s_tower_tready``
   * - result stream
     - ``m_result_tdata[31:0]``, ``m_result_tvalid``, ``m_result_tlast`` out, ``m_result_tready`` in
     - ``clk``
     - 3.4 ns in and out, of 7.5 ns
     - 3.4 ns in and out, of 40 ns
     - ``sg13g2_buf_4`` on the input, 20 fF on outputs
   * - AXI4-Lite
     - ``s_axil_*``
     - ``axil_clk``
     - 6.0 ns in and out, of 14.99 ns
     - 6.0 ns in and out, of 40 ns
     - ``sg13g2_buf_4`` on inputs, 10 fF on outputs
   * - scan chains 0 to 8
     - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``clk``
     - 3.75 ns in and out
     - 3.75 ns in and out, of 40 ns
     - ``sg13g2_buf_4`` on inputs, 10 fF on outputs
   * - scan chain 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``axil_clk``
     - 7.5 ns in and out
     - 7.5 ns in and out, of 40 ns
     - ``sg13g2_buf_4`` on the input, 10 fF on the output
   * - resets
     - ``rst_n``, ``axil_rst_n``
     - none
     - asserted asynchronously, paths from the pin bounded at 7.5 ns
     - paths from the pin bounded at 40 ns
     - ``sg13g2_buf_4``
   * - test controls
     - ``test_mode``, ``scan_en``
     - static
     - both 0
     - both 1
     - ``sg13g2_buf_4``

The clock ports were signed off with the same ``sg13g2_buf_4`` driving them, and the delivered constraints leave their driver to the chip's tree.

Both resets are active low, asserted asynchronously and released through a synchronizer in their own domain, so the chip may release them at any time. The interface note (Alcor-SUF interface, section Resets) gives their minimum low time and what each does. For the chip:

- Either reset must stay low for 40 ``clk`` cycles and 20 ``axil_clk`` cycles (300 ns at the nominal periods), and both clocks must run during it. The note sets no order between the two resets.
- ``rst_n`` alone drops every event, holds ``s_tower_tready`` and ``m_result_tvalid`` low until two ``clk`` cycles after the release, and ends an open result frame without its ``tlast``. The readout must therefore be reset with ``rst_n``. AXI4-Lite accesses taken from the fall up to the second ``axil_clk`` edge after the release are answered SLVERR, and a kernel write that the fall meets may have been written although it is answered SLVERR, so software reads the word back (the interface note, section Resets, gives the accesses that the fall meets). The kernel table keeps its contents.
- ``axil_rst_n`` alone clears the fabric side of the register crossing and holds the AXI4-Lite outputs low until two ``axil_clk`` cycles after the release, while the compute side and both streams run on. An access in flight gets no response, so the fabric's manager should be reset with it.

Test
----

The block is full scan with 10 chains. Every flop is on a chain, the spare flops included, no chain mixes clocks, and each chain ends on a flop with a working reset whose inputs stay known, so ``scan_out`` is known after reset. The top's ``clk`` flops are shared out over the nine compute chains: each of chains 0 to 7 runs through a piece of top flops near its tile and then through half of the tile.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Holds
   * - 0, 2, 4, 6
     - ``clk``
     - 1,190 each (106 + 1,084)
     - top flops near tile 0, 1, 2, 3, then the western half of that tile
   * - 1, 3, 5, 7
     - ``clk``
     - 1,190 each (106 + 1,084)
     - top flops near tile 0, 1, 2, 3, then the eastern half of that tile
   * - 8
     - ``clk``
     - 1,189
     - the rest of the top's compute flops
   * - 9
     - ``axil_clk``
     - 98
     - the top's fabric flops

Lengths are those of the own scan shift script, which shifted a random sequence through all 10 chains at once on the final netlists and found each ``scan_out`` equal to its ``scan_in`` delayed by exactly the chain's length. Shift runs at 25 MHz (40 ns) on both clocks, so a load of the longest chain takes 1,190 cycles (47.6 us).

- ``test_mode`` = 1 for the whole of scan test. It bypasses both reset synchronizers, so ``rst_n`` and ``axil_rst_n`` reach the registers straight from the pins and must be held inactive for a shift cycle on either side of a shift. The two plain synchronizers that give the synchronized copies of ``rst_n`` have no bypass and stay on the chains (specification, section Scan).
- ``scan_en`` = 1 shifts every chain and opens every clock gate. Capture is done with ``scan_en`` = 0.
- Both are constants in each timed mode, so no path from them is timed. The tester should change ``scan_en`` at least one shift period ahead of the next clock edge.

Every SRAM stands behind a wrapper that ties its test and delay pins, so none of them reaches a port:

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
     - Reason
   * - ``A_DLY``, ``B_DLY``
     - 1
     - the kit's data sheet requires it
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0
     - the functional ports are selected, and the block holds no BIST controller
   * - ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - 0
     - unused while ``*_BIST_EN`` is 0, and tied so that they never float
   * - ``A_BM``, ``B_BM``
     - all 1
     - every write writes the whole word

The block does not provide:

- memory BIST, or any access to the SRAMs' BIST ports. The kernel table can be written and read back over AXI4-Lite (KACCESS), the seed and result stores only through the streams. Scan reaches the registers at every SRAM's pins, not the arrays.
- ATPG patterns or a fault coverage figure. No ATPG was run.
- scan compression, boundary scan or an IDDQ mode.
- an at-speed capture mode. Mode ``func`` times the data paths at 7.5 ns with ``test_mode`` = 0, and mode ``shift`` times the shift at 40 ns. A capture with ``test_mode`` = 1 has no mode of its own.
- lockup latches, since no chain crosses clocks.

Views
-----

``make handoff`` writes the views of the signed-off top into ``build/handoff/`` with a manifest of their checksums and of the databases they were made from.

.. list-table::
   :header-rows: 1

   * - View
     - Made from
     - Leaves out
   * - ``gds/alcor_suf.gds``
     - the top's GDS after its ECO, the one that sign-off's DRC and LVS passed. KLayout merged the top's layout with the four tiles' GDS and the kit's SRAM and standard-cell GDS, and every row holds filler cells.
     - metal, Activ and GatPoly fill (section Fill and density), a seal ring, anything on TopMetal2
   * - ``lef/alcor_suf.lef``
     - the abstract of the top's final database, with obstructions over the whole outline on Metal1 to TopMetal1, the supply straps as pins, and on each signal pin the gate and diffusion areas of the cells on its net
     - the block's inner shapes, and the metal area of the wire inside the block behind each pin
   * - ``lib/alcor_suf_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - a timing model per corner, one corner a session, of both levels' final netlists timed flat with their SPEF joined at the tile pins, the kit's cell and SRAM views and the integration constraints of mode ``func`` without drivers or loads. Each data input takes the slew that the constraints' driving cell gives it.
     - on-chip variation (the views are nominal at their corner), power and leakage, limits on output load and input slew, arcs of ``scan_en`` and ``test_mode``. The fast view uses the SRAMs' -55 C data against the cells' -40 C. ``make handoff_check`` holds the views to flat timing.
   * - ``verilog/alcor_suf.v``, ``verilog/alcor_tile.v``
     - both levels' final netlists, the tile as its own module
     - filler cells (antenna diodes stay, since the SPEF names them)
   * - ``verilog/alcor_suf.pg.v``, ``verilog/alcor_tile.pg.v``
     - the same, for the chip's LVS
     - nothing, since it keeps every cell and the supply connections
   * - ``spef/alcor_suf_slow.spef`` and the other five
     - the flow's extraction of each level, per corner, with capacitance scaled by 1.12 at slow and 0.88 at fast as sign-off scales it
     - the join at the tile pins (each level stops at them), resistance scaling, crosstalk
   * - ``sdc/alcor_suf.func.sdc``, ``sdc/alcor_suf.shift.sdc``
     - the integration constraints of each mode, with the clock arrival that the budgets count from written ahead of them, so that they count from the clock ports: the neighbours' 4.6 and 1.91 ns, derated as in section Clocking, for the streams and AXI4-Lite, and the block's own mean at slow and fast for the scan ports and resets (``clk`` 4.293 and 1.801 ns, ``axil_clk`` 4.422 and 1.858 ns). Release 1.2.2's hand-off was written before the streams and AXI4-Lite counted from the neighbours and gives them the block's mean.
     - the chip's own clocks, and a capture mode

The block was signed off with 5% on-chip variation. A chip that times the block on its Liberty views should derate the views' arcs as it derates its own cells.

The tile's own views, on which the top's sign-off times the tiles, are written the same way as the block's: without the tile's port drivers and loads, with each data input at its driver's slew. The tile's clock pin takes the slew that the top's last branch buffer gives it (0.108 ns at slow, 0.067 ns at typical and 0.042 ns at fast on release 1.0's routed top), since a view holds one clock tree latency whatever the slew. The view's clock tree path arcs give the latency of the tile's earliest and latest register (1.381 and 1.563 ns in the slow view, on the fill tied to VSS), not their mean, so the tile's views are written with a file of their own that holds the mean latency of the tile's registers behind its clock pin, at slow on the routed wires without fill: 1.441 ns. The top's tree balances each tile on that mean, since the top balances its own registers on wires without fill too. The tile's abstract gives every signal pin the gate and diffusion area on its net, so sign-off's antenna check at the top judges the wire that the top brings to a tile pin.

``make handoff_check`` checks the views against each other and against the design: every view present, the LEF's pins against the netlist's ports and against the port table of the interface note (direction, width, edge, layer), supply pins on TopMetal1 only, obstructions over the whole outline and nothing above TopMetal1, antenna figures on every pin, the GDS as the one that sign-off read, with the four tiles merged equal to the tile's own GDS and nothing on TopMetal2, the SPEF at slow at 1.12 of the typical capacitance and at fast under 0.88 of it, since the fast SPEF leaves the fill out, the physical netlists linked with every supply pin connected, and at each corner the setup and hold slack from and to every port and the clock insertion of each view within 0.025 ns of flat timing of the netlists with the SPEF, both without on-chip variation. In release 1.4.1's ``make signoff`` it passes every item (HANDOFF CHECK PASS). The largest difference in port slack is 0.024 ns, in setup at slow on ``rst_n``, against the 0.025 ns allowed, and in hold 0.015 ns at slow on ``s_tower_tlast``. The views' clock insertion equals flat timing's to within the 0.0001 ns that the check prints. The check notes that 128 labels inside the tile's SRAM differ from the tile's GDS, because the merge takes the kit's SRAM cell of the same name.

Open at release
---------------

- Power at the detector's accept rate, 67.50 mW at typical, is 1.7% under release 1.1's 68.70 mW, against the 20% asked (section Power).
- Sign-off's antenna check reads each tile as its abstract. It judges the top's wire against the gate and diffusion area that the abstract gives every pin, but it can't count the tile's own wire behind a pin or see where in the tile a diode is joined. The kit's antenna deck with diodes credited only where joined (``make strict_antenna``) runs on the top's merged GDS and stands in for it. The tile's views list the pins whose diode the tile joins above a gate, and the top puts a diode of its own beside each of them. The router's own check can read a net just under the rule that the deck reads just over it, so every routed net within 10% of the rule gets a diode beside every gate that it drives, after routing at both levels and after the top's ECO. In release 1.4.1 that took 2 nets in the tile, 2 at the top's routing and 1 in its ECO, and the deck finds no shape above its rule on the merged GDS.
- The cases that the verification note lists as reached only at unit level or not at all (Alcor-SUF verification, section Gaps), and the mutant survivors argued equivalent in the run record Mutants on the first passing bench.
- The fill's effect on timing is bracketed, with the fill tied to VSS as the upper end, since no extractor here takes floating fill. The decap droop figure is an estimate from above.
- Not measured: dynamic IR drop. Peak current is the windowed average power over 1.2 V.
