Release 1.3 candidates
======================

Release 1.3 adds spare cells at both levels, times the ports against neighbours at 4.6 ns, trims the top registers' clock branch in fine steps and shares the top's ``clk`` flops out over the nine compute chains (specification, sections Scan, Spare cells, Metal-only fixes, Clock insertion and skew, and Ports against neighbours). Four candidates were built from clean checkouts at the Makefile's 8 threads with the driver that runs ``make signoff`` and the record and release runs beside it. None of them became the release. This record gives what each one showed, and what stands open for the release.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Reached
     - Stopped by
   * - 94cd298
     - tile through sign-off, top through ``8_final``
     - tile sign-off failed gatesim, equiv, rtl, structure, crossings, power, ir and parasitics, since a net and an instance were both named ``spare_clock_enable``; the top's ECO stopped with ``FLW-0068``
   * - 1539af3
     - tile sign-off (28 items passed, only ``record`` failed)
     - stopped by hand once 94cd298's top showed the ECO and tree faults below
   * - 07ae9bb
     - tile flow
     - stopped by hand when the clock stage's experiment put the spare flops up to 4.73 ns
   * - cd0fb05
     - tile sign-off passed in the record run; top through the ECO and fill
     - the ECO trim left the top's registers 0.033 ns outside the window, and the fill of that commit shorts wires (below)

Tile
----

The tile of cd0fb05 is the one that the release will have unless the flow changes again. Sign-off passed it in the record run, which wrote its figures to the candidate's ``runs/signoff.csv``::

   SIGNOFF PASS alcor_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record   (--record)
   figures: ... cell_area_um2=2.8736e+05 ... power_mw=4.4341 period_ns=7.5 setup_slack_ns=0.46934 hold_slack_ns=0.056315

The run in ``make signoff`` failed only its record item, on the cell area (287,360 against 281,020 um2, 2% allowed) and on power (4.434 against 4.304 mW). The power item itself passes the specification's limit, but release 1.3 asks for at most 2% over release 1.2.2, and the tile is 3.0% over.

.. list-table::
   :header-rows: 1

   * - Group at typical (sign-off's own instance table)
     - Release 1.2.2 (mW)
     - cd0fb05 (mW)
     - Change (mW)
   * - clock tree cells and clock gates
     - 1.271
     - 1.386
     - +0.115
   * - combinational
     - 1.598
     - 1.604
     - +0.006
   * - registers
     - 1.408
     - 1.407
     - -0.002
   * - spare cells
     -
     - 0.011
     - +0.011
   * - SRAM
     - 0.027
     - 0.027
     - 0
   * - total
     - 4.304
     - 4.434
     - +0.130

The spare cells spend 0.011 mW, behind their clusters' gates. The tree spends 0.115 mW more, because the tile's 19 spare clock gates are sinks of its tree across the whole tile. An earlier build with the spare flops on ``clk`` itself gave 4.477 mW (+4.1%). At the top the gates leave the clock net while the tree is built and join the nearest tree net afterwards (below). The same in the tile was tried on cd0fb05's placed tile with main's clock stage (the gates joined the ungated nets that arrive 0.2 ns before the registers' mean of 1.64 ns behind the tile's clock pin), routed through ``8_final`` at 6 threads outside a clean checkout::

   [INFO FLW-0085] 19 spare clock gates on the tree nets nearest to them that arrive 1.44 ns within 0.1 ns
   PASS  power        3 of 3 items passed, 168 s
   figures: power_mw=4.3562

That is 1.2% over release 1.2.2's 4.304 mW, inside the 2% allowed, and utilization 52.9%. The tile's own final report of that build gives hold at fast -0.013 ns on one endpoint, which the tile's flow, without an ECO stage, leaves; sign-off's slack item would fail it. It was not run further.

The tile's routed utilization is 52.95% with the spares and 52.15% without them, 0.05 points inside the one point allowed. Of the 0.18 points that the function's own cells gained against release 1.2.2, the spares' gated clocks and the repair around them are most. The farthest row site lies 148.6 um from a cluster.

Top
---

Spare clock gates on the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 94cd298 the top's 23 spare clock gates were sinks of the tree. The tree builder put in 261 early-leaf stages (release 1.2.2: 154) and drew a branch from a trunk buffer at x = 1,864 um to leaves at x = 672 um through a ``sg13g2_buf_16`` that its long-wire repair added (``RSZ-0047``). Once routed, that branch came 0.24 ns under its estimate, and the window's vertical group 8 came to 3.95 ns, with the latest register at 4.61 ns::

   [INFO FLW-0049] clk: 261 stages ahead of early registers, latest register at 2.577 ns   (94cd298)
   [INFO FLW-0049] clk: 69 stages ahead of early registers, latest register at 2.313 ns    (gates off the tree)

With the gates off the net while the tree is built (07ae9bb), no long wire came in. Joined to the nearest leaf afterwards, the spare flops came up to 4.73 ns on placement estimates, since a leaf arrives late and the gate adds about 0.2 ns. Joined to the nearest tree net that arrives 0.2 ns before the registers' target of 4.33 ns (cd0fb05), the spare flops came to 4.23 to 4.49 ns and every register to 4.17 to 4.57 ns on placement estimates::

   [INFO FLW-0085] 23 spare clock gates on the tree nets nearest to them that arrive 4.13 ns within 0.1 ns
   [INFO FLW-0089] 47 spare flops on the registers' branch below clock_branch_0, with 1990 registers

Branch trim
~~~~~~~~~~~

The ECO's trim times each delay stage of the top registers' branch taken out or swapped for another buffer, and takes the set of edits that leaves the largest smallest margin to the window. On release 1.2.2's routed database it took out one stage and swapped one to ``sg13g2_buf_16``, for -0.080 ns against -0.072 ns expected. Flat timing of that ECO put the top's registers at 4.179 to 4.521 ns without fill, and the latest at 4.553 ns with the fill tied to VSS (+0.047 ns under the ceiling).

In 94cd298 the trim stopped with ``FLW-0068``: its walk up from a register followed buffer inputs only, and the register was a spare flop behind its cluster's gate. The walk now passes clock gates and keeps only the run of delay stages right below the branch buffer. In cd0fb05 the trim swapped two stages::

   [INFO FLW-0069] clk: top registers 4.066 to 4.526 ns without fill, latest 4.561 ns with the fill tied to VSS; 2 edits of the branch's 8 stages for 0.036 ns (0.036 ns expected), smallest margin to the window -0.033 ns

Once routed, the top's registers spread over 0.46 ns without fill and 0.50 ns to the latest with the fill tied to VSS, against 0.34 ns in release 1.2.2. The window of 4.1 to 4.6 ns then has no room for a shift that keeps 0.03 ns at every edge, and the trim's best by its own estimate leaves -0.033 ns. Flat timing of cd0fb05's ECO database (own flat script on the flow's parasitics, outside ``make signoff``) gives:

.. list-table::
   :header-rows: 1

   * - ``clk`` sinks at slow, flat
     - Without fill
     - Fill tied to VSS
   * - top registers
     - 4.115 to 4.575 ns
     - 4.145 to 4.609 ns
   * - port registers
     - 4.397 to 4.575 ns
     - 4.425 to 4.609 ns
   * - margin above the floors, other sinks and port registers
     - +0.015, +0.097 ns
     - +0.045, +0.125 ns
   * - margin under the ceiling
     - +0.025 ns
     - -0.009 ns, 8 sinks over (``u_result_out/skid_valid_reg`` and ``skid_data[*]_reg`` at 4.608 ns)
   * - skew
     - 0.460 ns
     - 0.464 ns

The window is kept without fill but not with the fill tied to VSS, and neither end keeps the 0.03 ns that release 1.3 asks. The earliest registers are the window's vertical groups 8 and 9, behind their clock gates, at 4.066 to 4.14 ns once routed against 4.17 ns on the tree stage's estimate, and a pair of spare flops at 4.118 ns. Why routing moved those gated groups earlier was not found in this session. Raising the floor of the tree stage's early-leaf padding (``CLOCK_REGISTER_SPREAD``, 0.27 ns) is the next attempt.

Of cd0fb05's 23 spare clock gates, 14 joined a net behind one of the window's clock gates, since the nearest tree net of the right arrival was a gated one. The spares still shift and still sit still in functional mode, but a fix that took such a flop would find its clock stopped by an unrelated enable. The clock stage now takes only nets that no other clock gate drives.

Fill
~~~~

A sign-off run of LVS on the filled GDS of 94cd298's routed top found two shorts, and the same GDS before fill none. Fourteen Metal2 fill shapes of the top's own cell lay on wires. The fill script builds slotted fill in worker processes and sent each polygon back as its hull, so a hole that the fill left around a wire crossing a slot's square was filled in. Commit 6350deb sends the holes as well; on the same GDS no fill shape then touches a wire of Metal1 to Metal5. The fill of earlier releases went through the same code, and their LVS runs passed.

Scan chains
~~~~~~~~~~~

The top's scan stage shared the ``clk`` flops out ahead of the tiles (94cd298, the same in cd0fb05)::

   scan chain 0: 1190 flops (106 in alcor_suf, 1084 in u_tile0)
   ...
   scan chain 7: 1190 flops (106 in alcor_suf, 1084 in u_tile3)
   scan chain 8: 1189 flops (1189 in alcor_suf)
   scan chain 9: 98 flops (98 in alcor_suf)

The longest compute chain is 1.0001 times the mean of 1,189.9, against 1.705 in release 1.2.2. A trial of the spare cells' metal-only fix on 94cd298's top (run record Spare cells) ran sign-off's equiv, which then found the tiles' 8 scan inputs different from the synthesized netlist, where they come straight from the ports. The sign-off configuration named only ``scan_in*`` and ``scan_out*`` as rewired. A tile's scan inputs feed only the scan data of its chains' first flops, which ``scan_en`` = 0 deselects, so the configuration now holds them in the functional comparison as well. On cd0fb05's top, ``signoff run --only equiv`` failed before the change and passed after it::

   FAIL  equiv        5 of 6 items passed, 12 s
         fail macros: 8 of 1390 macro inputs differ from the synthesised netlist: u_tile3/scan_in[0], u_tile3/scan_in[1], ...
   PASS  equiv        6 of 6 items passed, 8 s
         note: compared only with scan_en = 0, u_tile*/scan_in* = 0

Ports
~~~~~

The port check (``make port_timing``) on release 1.2.2's build, before the tower input's change, found the tower stream's setup at -0.088 ns (-0.157 ns with the fill tied to VSS), and hold at the result stream's and the AXI4-Lite outputs up to -0.095 ns, against neighbours at 4.6 ns (1.91 ns at fast). The ECO now repairs hold at every functional output against the neighbours' late edge at fast. On release 1.2.2's routed database with the new ECO, the check found every output's hold met (+0.056 ns result stream, +0.028 ns AXI4-Lite with the fill tied to VSS), and the tower setup still at -0.035 ns (-0.103 ns with fill), since that database keeps the old tower input. The tower input's change takes ``s_tower_tvalid`` to ``ready_reg`` from 13 cells to 6 in the synthesized top (1.30 to 0.67 ns unloaded at slow), and its release proof holds every register equal to release 1.2.2's. On cd0fb05's build, which has both, the port check failed at first on its own script: a spare cell's open output has no net, which the timer names NULL, and the check stops on every warning that it does not know (7,883 of them). With the script taking such an output as a driver without loads (commit on main), every port passes against the neighbours::

   Worst path of each interface, without fill / fill tied to VSS
     tower stream   setup +0.292 / +0.208 ns  s_tower_tvalid -> u_regs.u_compute.response_data[31]_reg/D
     tower stream   hold  +0.077 / +0.097 ns  u_tower_in.ready_reg/Q -> s_tower_tready
     result stream  setup +0.137 / +0.033 ns  m_result_tready -> u_result_out/skid_data[29]_reg/D
     result stream  hold  +0.051 / +0.064 ns  u_result_out/m_result_tdata[29]_reg/Q -> m_result_tdata[29]
     AXI4-Lite      setup +5.273 / +5.263 ns  s_axil_wvalid -> u_regs.u_fabric.state[0]_reg/D
     AXI4-Lite      hold  +0.039 / +0.044 ns  u_regs.u_fabric.s_axil_rdata[14]_reg/Q -> s_axil_rdata[14]
   PORT TIMING PASS

``s_tower_tvalid`` to ``u_tower_in.ready_reg`` is no longer the tower stream's worst path. The flat, power and hand-off checks have the same code and the same fix.

Top sign-off
~~~~~~~~~~~~

The top's sign-off run in cd0fb05's ``make signoff`` failed three items, each on a cause above:

- ``equiv`` and ``rtl``: the tiles' 8 scan inputs (and, in ``rtl``, ``s_axil_bresp[1]`` and 81 window registers left undecided). With the tiles' scan inputs held, ``--only equiv`` passes 6 of 6 and ``--only rtl`` 6 of 6 on the same database.
- ``lvs``: the two fill shorts (``access_pending`` with ``net5424``, and the scan enable ``net5904`` with ``net6227``).

It also failed ``levels``, since the tile's own run in ``make signoff`` had failed its record item, and ``record``, on the cell area (258,490 against 253,090 um2) and on power (34.453 against 33.652 mW, 2.4% over release 1.2.2 against the 2% allowed, most of it the four tiles' trees). Every other item passed: lock, design, size, bench, coverage, mutants, gatesim, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, corners, parasitics, slack (setup +0.401 ns, hold +0.052 ns), clocks, electrical, sdc, constrained, exceptions and goals::

   SIGNOFF FAIL alcor_suf (not signed off): 26 passed; failed: equiv, rtl, lvs, levels, record; not applicable: frozen, rebuilt, faults

The fill fix was tried on the same ECO database: ``flow/fill.py`` of commit 6350deb on cd0fb05's ``9_eco.gds``, and sign-off's LVS on that GDS::

   PASS  lvs          12 of 12 items passed, 510 s

Tile hold and the top's window
------------------------------

Two flow changes followed cd0fb05, each tried on stage restarts outside a clean checkout.

The tile with its spare gates off the tree kept one hold miss at fast, ``scan_in[0]`` through ``scan_in_buffer_0`` to ``pins.i_seed_data[0]_reg``: +0.101 ns after the clock stage's repair, +0.028 ns on global-route parasitics and -0.013 ns routed. The tile has no ECO stage, so commit 747a70a repairs hold once more on global-route parasitics with a margin of 0.07 ns (``GRT_HOLD_MARGIN``). From the same clock-stage database, routed at 8 threads and again at 4, it put in 11 hold buffers, and the final report gave::

   setup at slow: worst slack 0.521 ns, total negative slack 0.000 ns, 0 failing endpoints
   hold at slow: worst slack 0.190 ns, total negative slack 0.000 ns, 0 failing endpoints
   hold at fast: worst slack 0.032 ns, total negative slack 0.000 ns, 0 failing endpoints
   utilization 52.9% (cells 286993 um2, SRAMs 57521 um2, core less tiles 651382 um2)

Sign-off on that tile (``signoff run signoff/alcor_tile.toml``, 4 threads) passed every item but ``record``, on the cell area (286,990 against the recorded 281,020 um2, 2% allowed)::

   figures: ... cell_area_um2=2.8699e+05 ... power_mw=4.3561 period_ns=7.5 setup_slack_ns=0.52115 hold_slack_ns=0.034119 ...
   SIGNOFF FAIL alcor_tile (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults

Its power, 4.356 mW, is 1.2% over release 1.2.2's 4.304 mW.

At the top, main's clock stage (the spare gates on ungated nets) was run on cd0fb05's scanned top with cd0fb05's tile views, and routed at 8 threads. The registers still spread as before: on the ECO's estimate, the latest (``u_sequencer/stored_set[25]_reg``, behind three padding stages ``clock_delay_5986``, ``clock_delay_5985`` and ``clock_delay_6217`` and the leaf ``clkbuf_leaf_56_clk_regs``) lay 0.043 ns over the ceiling with the fill tied to VSS, and the earliest (``u_window/u_vertical.group[9]``, two buffers below its clock gate) 0.009 ns above the floor without fill. The branch trim moves every register alike and can't narrow that, so commit f5f2a0b adds a leaf trim ahead of it (specification, section Clock insertion and skew). In 13 edits it took out three padding stages and changed the size of ten buffers::

   clk: before, ceiling margin -0.043 ns at u_sequencer/stored_set[25]_reg/CLK with the fill tied to VSS, floor margin 0.009 ns at u_window/u_vertical.group[9].stored[76]_reg/CLK without fill
   clk edit clkbuf_leaf_7_clk sg13g2_buf_8 -> sg13g2_buf_4: ceiling margin -0.043 ns, floor margin 0.079 ns, room 0.036 ns
   clk edit clock_delay_5985 sg13g2_buf_2 -> remove: ceiling margin 0.004 ns, floor margin 0.079 ns, room 0.084 ns
   ...
   clk: after, ceiling margin 0.017 ns at u_kernel_table.seed_free_reg/CLK, floor margin 0.105 ns at u_window/g_tile[0].g_column[0].u_entry.group[2].stored[20]_reg/CLK, room 0.123 ns
   clk: top registers 4.205 to 4.622 ns without fill, latest 4.583 ns with the fill tied to VSS; 3 edits of the branch's 8 stages for -0.074 ns (-0.044 ns expected), smallest margin to the window 0.031 ns

The branch trim's figures after its edits are the timer's on wires that the ECO has not yet routed again. On the ECO's routed database, with the fill of the same commit, the flat checks gave (clk; ``make fill_timing`` for the fill tied to VSS, and the flat check on the ECO's own parasitics without fill)::

                          without fill           with the fill tied to VSS
   top registers          4.158 to 4.517 ns      4.174 to 4.535 ns
   port registers         4.352 to 4.517 ns      4.384 to 4.535 ns
   skew                   0.361 ns               0.361 ns
   other sinks' margins   +0.058 floor, +0.082 ceiling    +0.074 floor, +0.065 ceiling
   port registers'        +0.052 floor, +0.083 ceiling    +0.084 floor, +0.065 ceiling
   FLAT TIMING PASS, FILL TIMING PASS

Every sink then lies at least 0.052 ns inside its window at both ends of the fill bracket. That top used cd0fb05's tiles, so it is a trial of the flow and not a candidate.

The port check (``make port_timing``) on that ECO database failed the tower and result streams' setup against the neighbours at 4.6 ns: ``s_tower_tlast`` to ``u_tower_in.row[2]_reg`` at -0.024 ns without fill and -0.112 ns with the fill tied to VSS, and ``m_result_tready`` to ``u_result_out/skid_data[26]_reg`` at -0.025 ns with fill. The branch trim had moved the port registers 0.074 ns earlier with the rest, and the ``s_tower_tlast`` path holds a hold delay cell from the clock stage (``sg13g2_dlygate4sd3_1``, 0.67 ns) ahead of a ``sg13g2_nor2_1`` that drives 54 fF at 0.70 ns slew. The ECO's setup repair counted the inputs from the registers' mean, as sign-off's constraints do, and saw +0.3 ns there. Commit 512aece gives the functional inputs a second setup bound in the ECO, the neighbour's late arrival at slow (1.05 x 4.6 ns) plus the port's budget, counted from the constraints' reference register so that each corner keeps its clock. A first version on a separate ideal clock at 4.83 ns put every input about 0.5 ns late at the fast corner too (WNS -0.638 ns, 200 endpoints), and the repair stopped in ``RSZ-0074`` while it rebuffered on global routes. With the reference register the repair saw -0.138 ns and ended at +0.114 ns with 3 resized cells and a pin swap, and the port check passed::

   Worst path of each interface       without fill / fill tied to VSS
     tower stream   setup +0.200 / +0.140 ns
     tower stream   hold  +0.142 / +0.165 ns
     result stream  setup +0.218 / +0.142 ns
     result stream  hold  +0.037 / +0.052 ns
     AXI4-Lite      setup +5.269 / +5.255 ns
     AXI4-Lite      hold  +0.043 / +0.047 ns
   PORT TIMING PASS

Release
-------

Release 1.3 was built from commit deb638a, which holds both flow changes above and the record runs' figures of those trial builds (run record Release 1.3). Its tile's final netlist is byte for byte that of the tile trial above.

Not run
-------

The own checks in ``make signoff`` and the hand-off on any candidate (cd0fb05's were still running when this record was written), the top's DRC and timing items of cd0fb05's sign-off run for the same reason, and any build with the fill fix, the ungated spare gate nets, the tile's spare gates off the tree or the new equiv configuration.
