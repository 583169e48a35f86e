Power by unit
=============

``make power_points`` measures the block's power at three operating points, flat on both levels' final netlists with the flow's SPEF joined at the tile pins, at typical and at slow. Each point is a gate-level Verilator run of the final netlists in which every result frame is checked against the reference model, and the run fails on a mismatch, a stray or missing frame or a time-out. Its activity goes to ``sta`` one SAIF window at a time:

- sustained: the bench's workload events back to back with the result stream always ready, measured over the steady 19.2 us (40 event intervals of 64 cycles);
- accept: 200 events at exponential intervals of mean 1 us from a fixed seed, result stream always ready, measured over 194.6 us;
- idle: both clocks running, resets released, the kernel table loaded, no tower beat, for 10.5 us.

The check also times a run of the testbench's full workload length, which is what sign-off's ``power_mw`` averages. On release 1.1 it gave 46.03 mW against sign-off's 45.98 mW (+0.10%). That run spends most of its 146 us loading the kernel table, so sign-off's figure sits far under the steady sustained workload. ``--corrupt result`` and ``--corrupt tower`` break one word of event 1, and the bench then failed on event 1 beat 5 and beat 0, as it must.

Two builds were measured: release 1.1 (commit 77eec95, its netlists and SPEF kept beside the build) and the build of commit cf3ffe0 (the top's RTL and flow are unchanged since), which adds the tile clock gate and the centred straps. The full tables are in ``build/checks/power_points/report.txt`` of each run.

Release 1.1
-----------

.. list-table:: Release 1.1, total power (mW)
   :header-rows: 1

   * - Point
     - Typical, internal / switching / leakage
     - Typical
     - Slow
   * - sustained
     - 76.86 / 37.35 / 0.11
     - 114.32
     - 94.99
   * - accept
     - 45.84 / 22.75 / 0.11
     - 68.70
     - 56.71
   * - idle
     - 20.87 / 8.37 / 0.11
     - 29.35
     - 23.54
   * - workload run at the testbench's length
     - 30.94 / 14.98 / 0.11
     - 46.03
     - 37.66

.. list-table:: Release 1.1 at typical, by group (mW; leakage in its own column above, 0.02 mW of cells and 0.09 mW of fill and decap cells)
   :header-rows: 1

   * - Group
     - Sustained
     - Accept
     - Idle
   * - clock network, with the clock gates
     - 33.67
     - 27.66
     - 20.99
   * - registers
     - 33.85
     - 21.20
     - 8.11
   * - combinational logic
     - 32.24
     - 16.09
     - 0.16
   * - SRAM macros
     - 14.47
     - 3.66
     - 0.00

.. list-table:: Release 1.1 at typical, by unit (mW; tiles are the four summed)
   :header-rows: 1

   * - Unit
     - Sustained
     - Accept
     - Idle
   * - tiles: update (product, scale and clamp folded in by synthesis)
     - 19.33
     - 10.75
     - 0.26
   * - tiles: regfile
     - 14.71
     - 7.85
     - 1.55
   * - tiles: seeds (SRAM 8.32 of it)
     - 8.88
     - 2.42
     - 0.02
   * - tiles: control
     - 5.57
     - 3.24
     - 0.30
   * - tiles: pins
     - 2.71
     - 2.37
     - 2.11
   * - tiles: exchange and result
     - 1.51
     - 0.86
     - 0.23
   * - tiles: clock tree buffers and delay buffers
     - 20.39
     - 15.48
     - 10.70
   * - tiles: repair and hold buffers
     - 13.39
     - 6.07
     - 0.03
   * - top: u_kernel_table (SRAM 5.06 of it)
     - 6.61
     - 2.58
     - 0.98
   * - top: u_window
     - 4.19
     - 2.53
     - 0.97
   * - top: u_result_out (SRAMs 1.10)
     - 2.81
     - 1.86
     - 1.58
   * - top: u_regs, u_sequencer, u_tower_in, synchronizers
     - 2.58
     - 2.49
     - 2.50
   * - top: clock tree buffers
     - 7.40
     - 6.59
     - 5.81
   * - top: clock delay stages, branch buffers, delay buffers
     - 2.20
     - 2.16
     - 2.13
   * - top: repair, hold and port buffers
     - 1.48
     - 0.93
     - 0.09

Each tile drew 21.3 to 22.0 mW sustained, 12.2 to 12.4 mW at the accept rate and 3.80 mW idle. Idle power was 25.7% of the sustained workload's, and 72% of it was the clock network and the clock pins of registers that take no data.

Peak, sustained workload, typical: the highest of the 40 event intervals drew 127.7 mW (106.4 mA at 1.2 V), against a mean of 115.7 mW, and the highest single cycle of that interval 143.4 mW (119.5 mA). The current is the window's average power over 1.2 V. No transient or dynamic IR analysis was run. OpenSTA's figures do not add exactly over windows, since it weighs state-dependent power by the pins' duty: the intervals average 1.3% above the sustained figure, and the cycles 2.6% above their interval.

Shares that do no work
----------------------

- The tiles' clock while they have nothing to do: 15.2 mW of the idle 29.4 mW (3.80 mW a tile), of which 10.7 mW is the tiles' clock tree and 2.1 mW the I registers, which take the idle bus word in every cycle.
- The top's clock to the tiles' branches while the tiles are idle: the branch buffers and delay stages ahead of the four tile pins, part of the top's 2.2 mW of delay stages and branch buffers.
- The top's tree of ``sg13g2_buf_8`` below its roots: 7.4 mW sustained for 734 buffers that drive clusters of 8 sinks.
- The tiles' three buffers behind each of their 260 group gates, all ``sg13g2_buf_8`` as the CTS root buffer of each gated net, and the top's 405 of the same kind.
- The delay stages ahead of early leaves, which the top's tree needs because its leaves end up to half a nanosecond apart.
- About 1,030 of the top's registers clocked in every cycle with nothing to take: 6 mW of registers at idle in u_result_out, u_kernel_table, u_regs, u_window, u_sequencer and u_tower_in.
- The seed SRAM is read once for each slot, four times an event for the same seed sum (8.3 mW sustained); the kernel SRAM is read every cycle (5.1 mW sustained).

Changes and measured savings
----------------------------

- Tile clock gate (commit 7578824, completed in cf3ffe0): one gate at the root of the tiles' clock branches, open in reset, in a cycle with a tile bus word and for eight advances after the last one (Alcor-SUF specification, section Clock gating). The report predicted up to 15.2 mW at idle and, from the tiles' idle share of the accept run, about 8 mW at the accept rate.
- Top clock tree on ``sg13g2_buf_2`` and ``sg13g2_buf_4`` below the roots. At the clock tree stage of one placement the clock network came out 1.1 mW lower (8.39 to 7.26 mW at slow on placement estimates, every clock net at the full rate), with 145 more delay stages. On the next placement its leaves spread so far that 782 delay stages went in and the registers' mean arrival came out at 4.62 ns, beyond the window. The change was taken back before routing.
- Top leaf buffers on ``sg13g2_buf_4``, the trunk kept on ``sg13g2_buf_8`` (commit 0a49a75). At the clock tree stage the top's early leaves took 90 delay stages instead of 513 and its utilization fell from 52.0% to 51.5%, and sign-off's ``power_mw`` for the block fell from 33.82 to 32.72 mW. The leaves that drive clock gates came late, though, and flat timing of the routed block found one register at the 4.6 ns ceiling without fill and 41 above it, by up to 0.028 ns, with the fill tied to VSS. The leaves went back to ``sg13g2_buf_8`` for release 1.2 (run record Release 1.2).
- Tile clock tree on ``sg13g2_buf_2`` and ``sg13g2_buf_4`` below its root, built to the views in a build of its own: the tile's clock network fell from 3.00 to 2.37 mW (slow, placement estimates), but its latency rose from 1.44 to 1.87 ns, its spread from 0.157 to 0.268 ns, and hold at fast came out at -0.001 ns after routing. It was not taken.

.. list-table:: Release 1.1 against the build of commit cf3ffe0, typical (mW)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - cf3ffe0
     - Change
   * - sustained
     - 114.32
     - 114.78
     - +0.4%
   * - accept
     - 68.70
     - 67.22
     - -2.2%
   * - idle
     - 29.35
     - 13.89
     - -52.7%
   * - idle against sustained
     - 25.7%
     - 12.1%
     -
   * - workload run at the testbench's length (sign-off's ``power_mw``)
     - 46.03 (45.99)
     - 33.90 (33.82)
     - -26.4%
   * - a tile, sustained / accept / idle
     - 21.97 / 12.32 / 3.80
     - 21.97 / 11.88 / 0.02
     -
   * - top's clock delay stages, sustained / accept / idle
     - 1.07 / 1.03 / 0.99 (345 cells)
     - 1.65 / 1.40 / 1.11 (738 cells)
     -
   * - top's branch buffers, idle
     - 0.84
     - 0.44
     -
   * - highest interval / highest cycle, sustained
     - 127.7 / 143.4
     - 128.7 / 144.4
     -
   * - slow: sustained / accept / idle
     - 94.99 / 56.71 / 23.54
     - 95.36 / 55.52 / 11.22
     -

The gate saved the predicted amount at idle: each tile fell from 3.80 to 0.02 mW, and the top's branch buffers ahead of the tiles from 0.84 to 0.44 mW. At the accept rate it saved only 0.44 mW a tile. An event keeps the tiles busy for about 250 cycles (its 64 slots are issued one position in four, and its latency is 217 cycles), so at a mean of one event per 133 cycles the tiles almost never go idle, and the prediction from the idle share was wrong. The accept rate's power is the tiles' power at a quarter of their slots, which a whole-tile gate can't reach. The sustained figure rose by 0.46 mW: the top's tree on this placement took 738 delay stages instead of 345, which drew 0.58 mW more.

Against the targets of this work at typical: idle is 12.1% of the sustained workload's (at most 20%, met); sign-off's ``power_mw`` fell from 45.99 to 33.82 mW for the block and from 7.29 to 4.30 mW for the tile (no higher, met); power at the accept rate is 2.2% under release 1.1's (at least 20%, missed). Three attempts had been made at the sustained and accept figures by then, the tile gate and the two smaller clock trees, and two more followed (section Clock tree behind the group gates, and the top's leaf buffers above). Release 1.2 (run record Release 1.2) draws 66.96 mW at the accept rate, the best figure so far, 2.5% under release 1.1's. What limits it is the tiles' power at a quarter of their slots: their clock tree (13.4 mW of the tiles' 47.6 mW at the accept rate), repair buffers (5.6 mW) and the register file's and update unit's data paths.

Clock tree behind the group gates
---------------------------------

The tile's 260 group gates each drive 8 registers at most, and the tree builder gives each gated net a root buffer and two leaf buffers, all ``sg13g2_buf_8``: 788 of the tile's 924 clock buffers and 18,587 um2 of their 21,795 um2. At the accept rate they drew 1.71 mW of tile 0's 11.88 mW (the root-side tree 1.79 mW). Two trees without them were built at the clock tree stage of the tile's placement of commit cf3ffe0, in builds of their own, and timed on placement estimates at slow:

.. list-table:: Tile clock tree stage, slow, placement estimates; power with every clock at the full rate and data at an activity of 0.1
   :header-rows: 1

   * - Tree
     - Clock buffers (um2)
     - Clock network power (mW)
     - Register arrivals (ns)
   * - the flow's tree
     - 924 (21,795)
     - 12.5
     - 1.620 to 1.808, spread 0.188
   * - no tree behind the gates (``-clk_nets clk``)
     - 136 (3,208)
     - 5.29
     - 1.260 to 1.877, spread 0.617
   * - one ``sg13g2_buf_4`` behind each gate, early leaves padded
     - not counted
     - not measured
     - 1.260 to 2.002 before padding, spread 0.743; padding took 470 delay stages

With the gates driving their registers directly, the tree balances the gates' clock pins against the ungated registers, and the gate's own delay into its registers comes on top, unbalanced: the latest register moved from 1.808 to 1.877 ns and the earliest sink from 1.620 to 1.260 ns (the seed SRAM's clock pin). A buffer behind each gate made the latest register later still (2.002 ns), and padding the early leaves to within 0.10 ns of it took 470 delay stages, more cells than it saved. Neither tree was taken. The script of each experiment was not committed; the flow's tree is unchanged. Taking the buffers out would also lower the tile's utilization by several points, and the outline would then have to follow by the floorplan's rule.

Not done
--------

- The tiles' buffers behind each group gate, the top's ungated registers, the delay stages ahead of early leaves and the repeated seed SRAM reads were not changed. Taking out the buffers behind the gates would lower each level's utilization by several points, and the outline would then have to follow by the floorplan's rule.
- Glitch power is left out, since the simulation is zero-delay. Peak power is measured at typical only, and cycle by cycle only in the highest interval.
- The clock-tree stage measurement (``make power_points_cts``) was run on release 1.1's databases (115.14 / 68.95 / 29.12 mW at typical) but not on cf3ffe0's. The changes above were judged at the clock tree stage by the tree's own power on placement estimates.
