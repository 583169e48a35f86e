Clock ceiling and tile pin diodes
=================================

Release 1.2 (commit f7ed80d) left two own checks failing, both on the top:

- ``make fill_timing``: with the fill tied to VSS, 44 of the top's registers arrived above the 4.6 ns ceiling at slow, the latest at 4.611 ns. Without fill the latest was at 4.581 ns.
- ``make strict_antenna``: two gate shapes in tile 3 behind ``seed_data[11]``, at a cumulative ratio of 211.8 against 200.

Each experiment below started from the clock tree stage on release 1.2's own scan database (``5_scan.odb`` of its clean-checkout run), with release 1.2's tile and its views, at the Makefile's 8 threads, and ran the top's flow through the ECO and the fill.

Which registers were late
-------------------------

Release 1.2's insertion with the fill tied to VSS (``checks/fill_timing/flat/insertion.slow.tsv``) was split by the leaf that clocks each register and by the delay stages between that leaf and the register (read from ``9_eco.odb``). A leaf that holds a port register is a port leaf:

.. list-table::
   :header-rows: 1

   * - Registers
     - Delay stages on the leaf
     - Count
     - Arrival, min / mean / max (ns)
   * - port registers, port leaf
     - 0
     - 10
     - 4.515 / 4.527 / 4.568
   * - port registers, port leaf
     - 1
     - 78
     - 4.487 / 4.542 / 4.572
   * - port registers, port leaf
     - 2
     - 120
     - 4.549 / 4.590 / 4.611
   * - other registers, port leaf
     - 2
     - 106
     - 4.549 / 4.582 / 4.611
   * - other registers, other leaf
     - 0
     - 885
     - 4.282 / 4.408 / 4.573
   * - other registers, other leaf
     - 1
     - 760
     - 4.344 / 4.397 / 4.466

The latest registers were the port leaves' own. The tree stage pads a leaf that holds a port register up to 0.10 ns under the latest register, in whole delay stages of about 0.09 ns rounded up, so those leaves ended as late as the latest register and became the latest once routed. The lowest port registers of the whole clock (4.359 ns) are inside the tiles, on the scan paths from the top's ports (``pins.i_seed_data[0]_reg``, ``control.f_valid_reg``), and no padding of the top's leaves moves them.

At the clock tree stage of release 1.2, on placement estimates, the top's clk registers lay at 4.272 to 4.580 ns (mean 4.370) and its port registers at 4.471 to 4.570 ns. A delay stage moves the registers' mean by about 0.09 ns, and the tree stage stops within half a stage of its target, so the mean of 4.381 ns at 4.42 and at 4.40 ns was the same tree (run record Release 1.2).

Attempts at the ceiling
-----------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Clock tree stage, estimates: top clk registers, other / port (ns), the others' mean, delay stages
     - Routed, flat: margins without fill / with the fill tied to VSS
   * - Release 1.2
     - port leaves within 0.10 ns of the latest register, every group at a mean of 4.42 ns
     - 4.272 to 4.580 / 4.471 to 4.570, mean 4.370, 460 delay stages
     - ceiling +0.019 / -0.011; port floor +0.044 / +0.059
   * - A
     - port leaves within 0.15 ns; the top's clk registers at a mean of 4.34 ns, the tiles and SRAMs at 4.42 ns
     - 4.269 to 4.577 / 4.416 to 4.555, mean 4.362, 439 stages
     - not routed: the registers' branch landed in the same whole stage (mean 4.364 ns), and the latest register, now an other leaf, stayed at 4.577 ns
   * - B
     - as A at 4.31 ns, with a trim stage ahead of the registers' tree (below)
     - 4.188 to 4.500 / 4.340 to 4.479, mean 4.285, 436 stages
     - ceiling +0.105 / +0.094; port floor -0.019 (30 port registers of ``u_tower_in`` under 4.3 ns) / +0.013
   * - C
     - port leaves within 0.12 ns, the top's clk registers at 4.33 ns, trim stage
     - 4.205 to 4.518 / 4.384 to 4.498, mean 4.306, 456 stages
     - ceiling +0.092 with the fill tied to VSS; port floor -0.015 with it (5 port registers of ``u_tower_in`` at 4.285 ns, on a leaf at 4.384 ns on estimates)
   * - D
     - as C, and once the chains stand, every clk port register's leaf padded to at least 4.44 ns
     - 4.222 to 4.542 / 4.443 to 4.543, mean 4.312, 488 stages
     - not routed: 32 more delay stages and 31 more hold buffers (``sg13g2_dlygate4sd3_1``) than C, 797 um2, which put the routed utilization at about 51.99%
   * - E
     - as D with the other leaves within 0.27 ns
     - 4.256 to 4.577 / 4.463 to 4.560, mean 4.357, 427 stages
     - not routed: 154 stages ahead of early leaves before the chains instead of 240, but the trim stage was left out (mean 4.354 ns against 4.330 ns) and the latest register stood at 4.577 ns, as in release 1.2
   * - F
     - as E with the top's clk registers at 4.31 ns
     - 4.179 to 4.533 / 4.440 to 4.535, mean 4.278, 446 stages
     - not routed: 34 more hold buffers, 18 more repair delay cells and 18 more delay stages than E (1,027 um2)

The trim stage goes in after the registers' branch has its whole stages. One more stage is inserted ahead of the register tree's root, and each of ``sg13g2_buf_1``, ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8``, or no stage, is timed there; the one that brings the mean nearest the target stays (``FLW-0056``). On attempt C's placement the tree stage logged::

   [INFO FLW-0045] clk registers: 1 more stages, mean arrival 4.373 ns
   [INFO FLW-0056] trim stage sg13g2_buf_8: mean arrival 4.373 to 4.311 ns, goal 4.330 ns (tried: none 4.373 sg13g2_buf_1 4.654 sg13g2_buf_2 4.466 sg13g2_buf_4 4.390 sg13g2_buf_8 4.311)

A ``sg13g2_buf_8`` there made the mean earlier than no stage at all. The five choices spanned 0.34 ns, 0.017 to 0.188 ns apart.

Routing moved the top's clk port registers earlier than the tree stage's estimate. In attempt C the port registers moved by -0.004 to -0.099 ns with the fill tied to VSS, and the fill bracket's lower end lay about 0.03 ns under that (attempt B: ``u_tower_in.stored[0]_reg`` at 4.382 ns on estimates, 4.321 ns with the fill tied to VSS and 4.290 ns without). The 34 leaves of attempt C that stood above 4.45 ns on estimates all came earlier, by 0.006 to 0.112 ns. The port floor of 4.44 ns at the tree stage therefore leaves about 0.01 ns over 4.3 ns for the worst leaf seen, and the ceiling is set by the latest leaf's estimate. The hold buffers that the tree stage's repair added rose as the registers' mean fell below the port floor: 31 more at a mean of 4.312 ns (D against C, whose port leaves stood lower), and 34 more at 4.278 ns than at 4.357 ns (F against E).

Attempt B also gave SIGNOFF PASS at the top (31 items; setup +0.265 ns, hold +0.051 ns, power_mw 33.58), flat setup +0.176 ns without fill and +0.060 ns with the fill tied to VSS, on ``s_tower_tvalid -> u_tower_in.ready_reg/D``.

E is commit 659d8e2, whose clean-checkout run is release 1.2.1 (run record Release 1.2.1). Its tree stage repeated the figures above, and once routed:

.. list-table::
   :header-rows: 1

   * - Build
     - Top clk registers, other / port, without fill (ns)
     - With the fill tied to VSS (ns)
     - Margins without fill / with fill: port floor, other floor, ceiling (ns)
   * - Release 1.2.1 (E)
     - 4.239 to 4.582 / from 4.321 (a tile's scan-path register) to 4.582
     - 4.272 to 4.613 / 4.338 to 4.613
     - +0.021, +0.139, +0.018 / +0.038, +0.172, -0.013 (26 registers over the ceiling)
   * - G: E with the register branch trim in the ECO (below)
     - 4.123 to 4.466 / from 4.316 to 4.467
     - 4.156 to 4.497 / 4.338 to 4.498
     - +0.016, +0.023, +0.118 / +0.038, +0.056, +0.102

On E the latest leaves came 0.034 to 0.074 ns later once routed than on estimates (``clknet_leaf_55_clk_regs``: 4.539 ns on estimates, 4.613 ns with the fill tied to VSS), where on C the leaves above 4.45 ns had come 0.006 to 0.112 ns earlier. The trim stage was left out on E and was a ``sg13g2_buf_8`` beside the register tree's root on C. The tree stage's estimate thus does not place the latest register within the 0.02 to 0.05 ns that the ceiling leaves. Putting ``sg13g2_buf_16`` on the 24 late leaves of E, timed on its extracted parasitics with the fill tied to VSS, made each 0.014 to 0.029 ns later, since each loads its parent twice as much; that was not taken.

Register branch trim in the ECO
-------------------------------

The ECO stage (``flow/eco.tcl``) now judges the top's routed clk registers with the fill tied to VSS. Where the latest lies above 4.57 ns, and the earliest port register and the earliest other register stay at or above 4.35 and 4.15 ns with one stage less (``ECO_REGISTER_WINDOW``), the first delay stage below the registers' branch buffer goes, and the tiles and SRAMs keep their branches. Attempt G ran the ECO with it on release 1.2.1's own routed database, at 8 threads, then the fill and ``checks/fill_timing.py``::

   [INFO FLW-0069] clk: top registers at 4.272 to 4.613 ns, port registers from 4.467 ns with the fill tied to VSS; the branch's first stage (0.115 ns) taken out
   FILL TIMING PASS

Its hold repair took the top's cells from 252,753 to 253,092 um2 (routed utilization 51.92%), and the flow's own hold slack at fast ended at +0.028 ns against the ECO's 0.05 ns margin (release 1.2.1: +0.051 ns). The top's sign-off run on G (at 4 threads, beside the release's own checks) gave SIGNOFF PASS, 31 items, with setup +0.252 ns and hold +0.028 ns, and flat timing without fill passed (setup +0.172 ns, hold +0.028 ns). Every window holds on G at both ends of the fill bracket, but the stage taken out was 0.115 ns, more than the 0.03 ns that the ceiling asked, so the floors kept only +0.016 and +0.023 ns without fill, and hold at fast fell from +0.051 to +0.028 ns.

The registers' branch of release 1.2.1 holds nine ``sg13g2_buf_2`` stages below its branch buffer. Timed on its routed database with the fill tied to VSS, a ``sg13g2_buf_8`` in place of the first of them moved the top's registers 0.016 ns earlier (latest 4.597 ns), ``sg13g2_buf_16`` 0.011 ns, and ``sg13g2_buf_4`` and ``sg13g2_buf_1`` 0.016 and 0.019 ns later. A trim that swaps stages in steps of about 0.016 ns, alone or with the removal, would leave the floors more than G's +0.016 ns; it has not been written. Release 1.2.2 (commit 0133e5c) built the trim from a clean checkout; its ECO database is byte for byte G's, and every own check passed there (run record Release 1.2.2).

Tile pin diodes
---------------

The tile's diode at each input pin stands within 12 um of the pin (run record Antennas across the tile edge), but the tile's router decides on which metal it joins the pin's net. At ``seed_data[11]`` the pin on Metal2 reaches the hold buffer's gate on Metal2, and the diode 8 um away through Metal3. While Metal2 is etched, the top's Metal2 wire to the pin and the tile's own Metal2 reach the gate with no diode, which is what the strict deck found.

The views step (``flow/abstract_antennas.py``) now reads the routed tile's wire net by net and lists, in ``alcor_tile_antenna_pins.txt`` beside the views, each input pin that is joined to a gate and to no diffusion on some layer from the pin's own upwards, with the lowest such layer. For release 1.2's tile it lists::

   clk Metal4
   seed_address[6] Metal2
   seed_address[7] Metal2
   seed_data[11] Metal2
   seed_data[12] Metal2

``seed_data[11]`` is the net that the strict deck found; the other 131 inputs of the tile have their diode joined at or below their gates. The top's global-route stage (``flow/block_antennas.tcl``) puts a diode just outside each tile beside each listed pin, 16 in all; ``clk`` is left out, since its branch buffer stands 10 um from the pin and the tree's wire is not to be loaded. The earlier rule, a diode beside every tile input whose driver stands more than 100 um away, took 316 diodes and would have taken the top to about 52.1%; ``seed_data[11]``'s driver stands 112 um away, so a longer reach would have missed it.

Attempt B's filled GDS passed the deck, and so did release 1.2.1's (run record Release 1.2.1)::

   STRICT ANTENNA PASS alcor_suf: 31 rules, no shape above its rule

with a routed top utilization of 51.89% (release 1.2: 51.90%). Sign-off's antenna check passed as before; it still reads each tile as its abstract (``check_antennas`` on the top's database), so its 'tool:' row stays.
