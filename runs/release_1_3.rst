Release 1.3
===========

Release 1.3 is commit deb638a. Against release 1.2.2 (commit 0133e5c) it adds spare cells at both levels for metal-only fixes, times every port against the neighbours that the chip will have, trims the top's clock in fine steps so that its registers keep at least 0.03 ns inside their window at both ends of the fill bracket (met at the top, missed inside the tiles: section Clock window), and shares the top's ``clk`` flops out over the nine compute chains (specification, sections Scan, Spare cells, Metal-only fixes, Clock insertion and skew, and Ports against neighbours). The function, the bench and the locked limits are those of release 1.2.2. The one RTL change is the tower input's ``ready`` path, whose registers are proved equal to release 1.2.2's (``make tower_in_release``). The run record Release 1.3 candidates gives the builds that led here.

The commit was cloned into an empty folder, and the following ran at the Makefile's 8 threads, the tile's record and release runs beside the top's flow and the top's record and release runs beside the own checks::

   make signoff
   signoff run signoff/alcor_tile.toml --record -j 4 --out build/signoff-record/alcor_tile
   signoff run signoff/alcor_tile.toml --release -j 4 --out build/signoff-release/alcor_tile
   signoff run signoff/alcor_suf.toml --record -j 4 --out build/signoff-record/alcor_suf
   signoff run signoff/alcor_suf.toml --release -j 4 --out build/signoff-release/alcor_suf

``runs/signoff.csv`` at the release commit holds the figures of sign-off's record runs on the tile of commit 747a70a and the top of commit 512aece, whose flows the release repeats; the release's record runs wrote its own figures over them.

.. code-block:: text

   [INFO FLW-0075] clk: leaf trim, 8 edits, ceiling margin 0.037 ns with the fill tied to VSS and floor margin 0.085 ns without fill
   [INFO FLW-0069] clk: top registers 4.185 to 4.563 ns without fill, latest 4.563 ns with the fill tied to VSS; 2 edits of the branch's 8 stages for -0.025 ns (-0.023 ns expected), smallest margin to the window 0.060 ns
   [INFO FLW-0077] clk: 66 inputs arrive from the neighbours' late edge at slow, 0.283 ns after u_window/g_tile[1].g_column[3].u_entry.group[1].stored[9]_reg/CLK, with 3.75 ns
   SIGNOFF PASS alcor_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (make signoff)
   SIGNOFF PASS alcor_suf: 31 passed; not applicable: frozen, rebuilt, faults   (make signoff)
   SIGNOFF PASS alcor_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record   (--record)
   SIGNOFF PASS alcor_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (--release)
   SIGNOFF PASS alcor_suf: 30 passed; not applicable: frozen, rebuilt, faults, record   (--record)
   SIGNOFF PASS alcor_suf: 31 passed; not applicable: frozen, rebuilt, faults   (--release)
   reset: passed
   tile_scan: passed
   top_scan: passed
   fill_timing: failed, see build/signoff_logs/fill_timing.log
   flat: failed, see build/signoff_logs/flat.log
   ir: passed
   tile_routed: passed
   top_routed: passed
   port_timing: passed
   power: passed
   handoff: passed
   density: passed
   strict_antenna: passed
   power_points: passed
   HANDOFF CHECK PASS
   selftest: 0 checks gave the wrong verdict
   make signoff: failed: fill_timing flat

Both levels are signed off in ``make signoff`` and in the release and record runs. ``make signoff`` took 151 minutes (17:33 to 20:04 on the machine's clock), with the four other sign-off runs beside it. Sign-off timed the bench's twelve runs at 27.4 to 32.7 s in the six runs, and none printed its note on runs over 40 s. The tile's and the top's figures in every sign-off run equal those of the runs recorded at the release commit, to the printed digit: the flows are the same, and the tile's final netlist is byte for byte that of commit 747a70a's trial. Two own checks fail, ``flat`` and ``fill_timing``, on the clock window inside the tiles (section Clock window); ``make signoff`` therefore ends with ``failed: fill_timing flat``. Every other own check passes.

Clock window
------------

Flat timing on sign-off's outputs (without fill) and ``make fill_timing`` (the fill tied to VSS), ``clk`` at slow, the insertion midway between early and late::

   group      sinks   without fill: min  mean   max     fill tied to VSS: min  mean   max
   top         1829             4.145  4.274  4.495                  4.177  4.306  4.528
   port         208             4.344  4.429  4.494                  4.387  4.469  4.528
   sram          13             4.318  4.395  4.540                  4.338  4.413  4.548
   u_tile0     2148             4.314  4.391  4.779                  4.335  4.412  4.805
   u_tile1     2168             4.305  4.382  4.770                  4.320  4.397  4.790
   u_tile2     2168             4.254  4.331  4.719                  4.272  4.350  4.743
   u_tile3     2148             4.312  4.388  4.776                  4.341  4.418  4.811
   skew                                      0.634                                0.634
   other sinks' margins   +0.045 floor, -0.179 ceiling        +0.077 floor, -0.211 ceiling
   port registers'        +0.044 floor, +0.106 ceiling        +0.087 floor, +0.072 ceiling
   264 sinks outside their range (without fill), 302 (fill tied to VSS)

The top's own registers and the SRAMs lie at least 0.044 ns inside their windows at both ends of the bracket, as release 1.3 asks: the leaf trim and the branch trim did what they were written for. The tiles do not. Without fill, 135 of the four tiles' 156 spare flops and spare clock enable registers and 129 of their other registers lie above 4.6 ns, the latest at 4.779 ns (``u_tile0/spare_0_4_sdfrbpq_1``). The other registers are the tile's ungated ones: ``pins`` (95), ``control`` (18) and ``exchange`` (16).

The cause is the tile's clock stage. It takes the 19 spare clock gates off the clock net while the tree is built, then joins each to the nearest ungated tree net that arrives ``SPARE_GATE_DELAY`` (0.2 ns) before the registers' mean latency behind the tile's clock pin (1.64 ns). The log shows the nets at 1.44 ns. But the spare flops came out at 1.806 to 2.186 ns on the clock stage's estimate, so a gate and its wire took 0.37 to 0.75 ns, not 0.2 ns. The tile's only ungated nets are those of its port and control registers, so the gates' wires and input loads also made those registers later. In the tile's own final report the spread is 1.580 to 2.070 ns against 1.663 to 2.186 ns at the clock stage, and sign-off's ``clock_skew_ns`` of the tile is 0.467 ns against 0.150 ns in release 1.2.2. The tile flow has no window check of its own, and no trial built the top on this tile before the release run: the trial of the leaf trim (run record Release 1.3 candidates) used cd0fb05's tiles, whose spare gates were sinks of the tree. Those tiles kept the window, at 3.0% more tile power than release 1.2.2.

Setup and hold pass flat at both ends of the bracket (above), so the miss is one of the clock insertion window, not of timing. It stays open (``signoff/pending``, row ``clock_window``). The fix belongs in the tile's clock stage: the gates joined where the arrival at the spare flops, and not at the gate's input, meets the mean, or given their own buffered branch, and the tile timed by its own window check before the top is built.

Ports against neighbours
------------------------

``make port_timing`` in ``make signoff``, neighbours at 4.6 ns at slow and 1.91 ns at fast, worst path of each interface, without fill / with the fill tied to VSS::

   tower stream        setup +0.209 / +0.184 ns  s_tower_tvalid -> u_regs.u_compute.response_data[12]_reg/D (u_tower_in.column[1]_reg/D with fill)
   tower stream        hold  +0.116 / +0.139 ns  u_tower_in.ready_reg/Q -> s_tower_tready
   result stream       setup +0.153 / +0.115 ns  m_result_tready -> u_sequencer/result_count[4]_reg/D
   result stream       hold  +0.034 / +0.064 ns  u_result_out/m_result_tdata[5]_reg/Q -> m_result_tdata[5]
   AXI4-Lite           setup +5.266 / +5.263 ns  s_axil_wvalid -> u_regs.u_fabric.state[0]_reg/D
   AXI4-Lite           hold  +0.029 / +0.037 ns  u_regs.u_fabric.s_axil_rdata[16]_reg/Q -> s_axil_rdata[16]
   scan chains 0 to 8  setup +0.855 / +0.739 ns  u_tile3/exchange.west_received_reg/Q -> scan_out[6]
   scan chains 0 to 8  hold  +0.112 / +0.116 ns  scan_in[1] -> u_sequencer/position_event[12]_reg/SCD
   scan chain 9        setup +5.688 / +5.680 ns  scan_in[9] -> u_regs.u_fabric.write_ready_reg/SCD
   scan chain 9        hold  +0.148 / +0.150 ns  scan_in[9] -> u_regs.u_fabric.write_ready_reg/SCD
   resets              setup +1.845 / +1.773 ns  rst_n -> u_kernel_reset.first_stage_reg/D
   PORT TIMING PASS

Release 1.2.2's build fails the same check (tower stream setup -0.088 ns, -0.157 ns with fill; result stream and AXI4-Lite hold down to -0.085 and -0.082 ns).

Scan chains and spare cells
---------------------------

``make scan_shift`` passes through every chain at both levels. Chains 0 to 7 hold 1,190 flops, chain 8 1,189 and chain 9 98: the longest compute chain is 1.0001 times the compute chains' mean of 1,189.9 (release 1.2.2: chain 8 held 1,990 against a mean of 1,167.3, 1.705 times). Each tile's two chains hold 1,084 flops each, its spare flops among them.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Area (um2)
     - Share of the standard cells
     - Farthest row site from a cluster
     - Utilization with / without the spares
   * - ``alcor_tile``
     - 19
     - 307
     - 5,180
     - 1.80%
     - 148.6 um
     - 52.89% / 52.09%
   * - ``alcor_suf``
     - 23
     - 371
     - 6,254
     - 2.41%
     - 143.8 um
     - 52.62% / 51.99%

Each cluster holds two ``sg13g2_sdfrbpq_1`` flops behind a ``sg13g2_slgcp_1`` gate, two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one each of ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_xor2_1`` and ``sg13g2_buf_1``, and its tie cells; each level has one spare clock enable register more. The routed floorplan check passed at both levels: every spare cell fixed, the gates and ties ``dont_touch``, every spare flop and gate clocked.

Figures
-------

The figures without fill are sign-off's and the own flat timing on sign-off's outputs; those with the fill tied to VSS come from ``make fill_timing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.2, without fill / fill tied to VSS
     - Release 1.3, without fill / fill tied to VSS
   * - Throughput, latency
     - 64 cycles per event, 217 cycles
     - 64 cycles per event, 217 cycles
   * - Setup at slow, tile / top / flat (ns)
     - +0.556 / +0.252 / +0.172; +0.266 / +0.150 / +0.080
     - +0.521 / +0.201 / +0.201; +0.261 / +0.153 / +0.163
   * - Hold at fast, tile / top / flat (ns)
     - +0.044 / +0.028 / +0.028; +0.046 / +0.052 / +0.052
     - +0.034 / +0.048 / +0.041; +0.044 / +0.056 / +0.056
   * - ``clk`` insertion at slow, flat, every sink (ns)
     - 4.123 to 4.482; 4.156 to 4.498
     - 4.145 to 4.779; 4.177 to 4.811 (264 and 302 tile sinks above 4.6 ns)
   * - The top's own registers and the SRAMs (ns)
     - inside the range above
     - 4.145 to 4.540; 4.177 to 4.548
   * - Port registers (ns)
     - 4.316 to 4.467; 4.338 to 4.498
     - 4.344 to 4.494; 4.387 to 4.528
   * - Margin above the port registers' floor of 4.3 ns (ns)
     - +0.016; +0.038
     - +0.044; +0.087
   * - Margin above the other sinks' floor of 4.1 ns (ns)
     - +0.023; +0.056
     - +0.045; +0.077
   * - Margin under the ceiling of 4.6 ns (ns)
     - +0.118; +0.102
     - -0.179; -0.211 (missed, the tiles' sinks); the top's own registers and the SRAMs +0.060; +0.052
   * - ``clk`` skew at slow, flat (ns)
     - 0.359; 0.341
     - 0.634; 0.634
   * - Clock skew inside a tile, sign-off (ns)
     - 0.150
     - 0.467
   * - Mean clock arrival at the top's own ``clk`` registers at slow, flat (ns)
     - 4.276 (sign-off)
     - 4.290
   * - Top clock delay stages in the final netlist
     - 426
     - 298
   * - Ports against neighbours at 4.6 / 1.91 ns, worst (ns)
     - tower setup -0.088; -0.157 (fails)
     - tower setup +0.209; +0.184, result setup +0.153; +0.115, result hold +0.034; +0.064, AXI4-Lite hold +0.029; +0.037
   * - Longest compute scan chain / mean of the compute chains (flops)
     - 1,990 / 1,167.3
     - 1,190 / 1,189.9
   * - Spare cells, tile / top
     - none
     - 307 in 19 clusters / 371 in 23 clusters
   * - Routed utilization, tile / top
     - 51.97% / 51.92%
     - 52.89% / 52.62% with the spare cells, 52.09% / 51.99% without
   * - Die area (um2)
     - 3,728,265
     - 3,728,265
   * - Static IR drop, tile / top / worst tile through the top
     - 0.032% / 0.089% / 0.039%
     - 0.036% / 0.085% / 0.043%
   * - Worst IR point of the top
     - VDD 1.065 mV at (1,451.8, 170.7) um; VSS 0.585 mV at (1,446.7, 257.3) um
     - VDD 1.015 mV at (1,434.3, 267.8) um, ``FILLER_68_2964`` in the band between the kernel SRAM and the result SRAMs; VSS 0.557 mV at (1,738.3, 158.5) um, ``u_result_out/sram_input_buffer_1406418``
   * - DRC, LVS, antennas (sign-off)
     - clean
     - clean
   * - Strict antenna deck
     - no shape above its rule
     - no shape above its rule
   * - Density
     - no rule broken on either level's own layers
     - no rule broken on either level's own layers
   * - Sign-off power in the workload at typical, tile / block (mW)
     - 4.30 / 33.65
     - 4.356 / 34.281 (+1.2% / +1.9%)
   * - Flat power in the workload, typical / slow (mW)
     - 33.56 / 27.76
     - 34.19 / 28.27
   * - Cell area, tile / top, routed (um2)
     - 281,023 / 253,092
     - 286,993 / 260,013
   * - Antenna diodes in the top
     - 242
     - 245
   * - Hand-off check, largest difference in port slack between the views and flat timing (ns)
     - 0.020
     - 0.015, hold at slow on ``scan_in[1]``, against at most 0.025

The IR figures are the sign-off run's own (``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``) and ``make ir_total``. The worst current density is 18.80% of the technology LEF's average limit, on a Metal1 pin of the top's ``VDD`` rail.

Power
-----

``make power_points`` ran in ``make signoff`` on the final netlists of this release with the flow's SPEF, and every result frame of its three points matched the model (``POWER POINTS PASS final``).

.. list-table:: Total power (mW)
   :header-rows: 1

   * - Point
     - Release 1.1, typical / slow
     - Release 1.2.2, typical / slow
     - Release 1.3, typical / slow
     - Change against release 1.2.2 at typical
   * - sustained workload, steady part
     - 114.32 / 94.99
     - 114.36 / 95.02
     - 115.57 / 96.04
     - +1.1%
   * - accept rate (200 events, mean spacing 1 us)
     - 68.70 / 56.71
     - 66.93 / 55.29
     - 68.03 / 56.21
     - +1.6%
   * - idle
     - 29.35 / 23.54
     - 13.72 / 11.07
     - 14.12 / 11.39
     - +2.9%
   * - idle against sustained
     - 25.7%
     - 12.0%
     - 12.2%
     -
   * - the testbench's workload run (sign-off's ``power_mw``)
     - 46.03 (45.99)
     - 33.69 (33.65)
     - 34.32 (34.28)
     - +1.9%

.. list-table:: By group at typical (mW), sustained / accept / idle; leakage of fill and decap cells, 0.09 mW at each point, apart
   :header-rows: 1

   * - Group
     - Release 1.2.2
     - Release 1.3
   * - clock network, with the clock gates
     - 33.72 / 26.28 / 7.69
     - 34.79 / 27.32 / 8.08
   * - registers
     - 33.87 / 21.03 / 5.80
     - 33.87 / 21.04 / 5.80
   * - combinational
     - 32.21 / 16.08 / 0.14
     - 32.34 / 16.14 / 0.15
   * - SRAM macros
     - 14.47 / 3.44 / 0.00
     - 14.47 / 3.45 / 0.00

Nearly all of the rise is in the clock network, about 1 mW at each point with the clocks running, which now also drives the spare clock gates of both levels. It was not broken down further. The accept-rate target of 54.96 mW (20% under release 1.1) stays missed (``signoff/pending``, row ``power_accept``).

Peak in the sustained run at typical: the highest event interval of 64 cycles draws 128.9 mW (107.4 mA at 1.2 V; release 1.2.2: 127.9 mW), and its highest cycle 144.6 mW (120.5 mA; release 1.2.2: 143.6 mW).

Open
----

- The clock window inside the tiles (section Clock window): ``make flat_timing`` and ``make fill_timing`` fail, and the flat skew of 0.634 ns is over the planned 0.5 ns.
- Power at the accept rate (above).
- The specification's metal-only procedure names a restricted resynthesis and a comparison of every endpoint; the trial found its gates by hand, and no script does either yet.
- Sign-off's antenna check still reads each tile as its abstract (the ``tool:`` row, tried again in this release's runs, where it passed); ``make strict_antenna`` stands in and passed.
- Weakness found by reasoning: ``make selftest``'s fill-timing case plants a setup miss in the tile's report and runs on the release build, whose flat clock window already fails, so on this build its FAIL does not show that the planted miss was caught. It gave the expected verdict, and the selftest reported 0 wrong verdicts.
