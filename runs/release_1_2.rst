Release 1.2
===========

Release 1.2 is commit f7ed80d. Against release 1.1 it adds the tile clock gate in the top, the top's TopMetal1 straps placed from the outline, an ECO whose hold repair leaves out the long delay cells, scan chains that end on a flop whose value stays known after reset, and a top clock tree whose early leaves are padded to within 0.25 ns of the latest register instead of 0.15 ns. The commit was cloned into an empty folder, and the following ran at the Makefile's 8 threads::

   make signoff
   signoff run signoff/alcor_tile.toml --release -j 4 --out build/signoff-release/alcor_tile
   signoff run signoff/alcor_tile.toml --record -j 4 --out build/signoff-record/alcor_tile
   signoff run signoff/alcor_suf.toml --record -j 6 --out build/signoff-record/alcor_suf
   signoff run signoff/alcor_suf.toml --release -j 6 --out build/signoff-release/alcor_suf

``make signoff`` now runs the tile's sign-off beside the top's flow and the own checks four at a time, and ``make handoff`` is one of those checks. The tile's release and record runs ran beside the top's flow and sign-off run, and the top's record and release runs beside the own checks, in that order, because the top's run in ``make signoff`` failed ``record``: its setup slack, +0.330 ns, lay more than 0.15 ns from the +0.177 ns recorded for the build of commit cf3ffe0. The record run wrote the new figures, and the release run then passed ``record``.

.. code-block:: text

   SIGNOFF PASS alcor_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (make signoff)
   SIGNOFF FAIL alcor_suf (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults   (make signoff)
   SIGNOFF PASS alcor_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (--release)
   SIGNOFF PASS alcor_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record   (--record)
   SIGNOFF PASS alcor_suf: 30 passed; not applicable: frozen, rebuilt, faults, record   (--record)
   SIGNOFF PASS alcor_suf: 31 passed; not applicable: frozen, rebuilt, faults   (--release)
   reset: passed
   tile_scan: passed
   ir: passed
   top_scan: passed
   fill_timing: failed, see build/signoff_logs/fill_timing.log
   tile_routed: passed
   top_routed: passed
   flat: passed
   power: passed
   handoff: passed
   density: passed
   strict_antenna: failed, see build/signoff_logs/strict_antenna.log
   power_points: passed
   HANDOFF CHECK FAIL   (only on the sign-off verdict of the top's run in make signoff)
   selftest: 0 checks gave the wrong verdict
   make signoff: failed: top_signoff fill_timing strict_antenna handoff_check

The hand-off check failed only because it read the verdict of the top's run in ``make signoff``. Run again on the release runs' reports (``python3 checks/handoff_check.py --views build/handoff --signoff build/signoff-release``), it passed with ``HANDOFF CHECK PASS``.

Both levels are signed off. The top's mutant runs left survivors 0, 13, 25, 98, 101, 106 and 112, as on the build of commit cf3ffe0 (run record Mutants), and the bench's twelve runs took 27.2 to 31.5 s in the six sign-off runs. Two own checks failed, and both stay listed in ``signoff/pending`` and the README:

- Timing with the fill tied to VSS finds 44 of the top's registers above the 4.6 ns ceiling, the latest at 4.611 ns (margin -0.011 ns). Without fill the latest is at 4.581 ns (+0.019 ns). The tree brings the registers' mean to 4.42 ns. With the early leaves padded only to within 0.25 ns of the latest register, the registers' mean came out lower ahead of their branch, which then took 7 delay stages instead of the 6 of the build of commit cf3ffe0 and moved the latest leaves later with the rest. That build kept +0.023 ns under the ceiling with the fill tied to VSS.
- The strict antenna deck finds the same two gate shapes as on the build of commit cf3ffe0, at (2,623.4, 343.2) um in tile 3 with a cumulative ratio of 211.8 against 200. They lie behind ``seed_data[11]``, whose input pin drives a hold buffer on Metal2 while the tile's own diode is joined through Metal3. The clean-checkout run of commit 0a49a75, which put a diode beside every tile input whose driver stands more than 100 um away (316 diodes), passed the deck (``STRICT ANTENNA PASS alcor_suf: 31 rules, no shape above its rule``), but with the tree of this release those diodes would take the top's routed utilization to about 52.1%, so they were taken out again.

Commit 0a49a75
--------------

The first clean-checkout run of this work was commit 0a49a75, with the top's leaf buffers on ``sg13g2_buf_4`` and the diodes above. Both levels gave SIGNOFF PASS (the top after its record run), its four-state reset run passed, and its routed utilization was 51.8%, with 90 delay stages ahead of early leaves against 513. Its sign-off power fell from 33.82 to 32.72 mW. But the leaves that drive clock gates came late, and flat timing found one register at 4.600 ns without fill and 41 above 4.6 ns with it, by up to 0.028 ns. The run was stopped during its own checks, and the leaves went back to ``sg13g2_buf_8``.

Figures
-------

The figures of release 1.2 without fill are sign-off's and the own flat timing on sign-off's outputs; those with the fill tied to VSS come from ``make fill_timing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, without fill / fill tied to VSS
     - Release 1.2, without fill / fill tied to VSS
   * - Throughput, latency
     - 64 cycles per event, 217 cycles
     - 64 cycles per event, 217 cycles
   * - Setup at slow, tile / top / flat (ns)
     - +0.556 / +0.308 / +0.280; +0.266 / +0.249 / +0.230
     - +0.556 / +0.330 / +0.340; +0.266 / +0.218 / +0.235
   * - Hold at fast, tile / top / flat (ns)
     - +0.044 / +0.050 / +0.050; +0.046 / +0.062 / +0.062
     - +0.044 / +0.042 / +0.042; +0.046 / +0.060 / +0.060
   * - ``clk`` insertion at slow, flat, every sink (ns)
     - 4.249 to 4.536; 4.283 to 4.548
     - 4.246 to 4.581; 4.282 to 4.611
   * - Port registers (ns)
     - 4.336 to 4.504; 4.359 to 4.532
     - 4.344 to 4.581; 4.359 to 4.611
   * - Margin above the port registers' floor of 4.3 ns (ns)
     - +0.036; +0.059
     - +0.044; +0.059
   * - Margin above the other sinks' floor of 4.1 ns (ns)
     - +0.149; +0.183
     - +0.146; +0.182
   * - Margin under the ceiling of 4.6 ns (ns)
     - +0.064; +0.052
     - +0.019; -0.011 (missed)
   * - ``clk`` skew at slow, flat (ns)
     - 0.287; 0.265
     - 0.336; 0.329
   * - Top clock delay stages, in all
     - 345
     - 460
   * - Routed utilization, tile / top
     - 51.97% / 51.7%
     - 52.0% / 51.9%
   * - Die area (um2)
     - 3,728,265
     - 3,728,265
   * - Static IR drop, tile / top / worst tile through the top
     - 0.090% / 0.168% / 0.102%
     - 0.032% / 0.085% / 0.039%
   * - Worst IR point of the top
     - VDD 2.019 mV at (2,829.8, 177.1) um, in the strip east of the last strap
     - VDD 1.015 mV at (1,452.9, 169.6) um, beside a leaf clock buffer in the band between the kernel SRAM and the result SRAMs; VSS 0.583 mV at (1,446.7, 257.3) um
   * - DRC, LVS, antennas (sign-off)
     - clean
     - clean
   * - Strict antenna deck
     - no shape above its rule
     - 2 gate shapes at 211.8 against 200 (missed)
   * - Density
     - no rule broken on either level's own layers
     - no rule broken on either level's own layers
   * - Sign-off power in the workload at typical, tile / block (mW)
     - 7.29 / 45.99
     - 4.30 / 33.68
   * - Top cell area, routed (um2)
     - 251,064
     - 252,886

The tile's netlist and layout are those of release 1.1: its flow inputs changed only in the scan stage's choice of the last flop, which picked the same two flops, and every figure of its sign-off run equals release 1.1's. The IR drops fall because the straps are centred on the core and because sign-off's workload draws less power with the tiles' clock stopped between events.

Power
-----

``make power_points`` ran in ``make signoff`` on the final netlists of this release with the flow's SPEF, and every result frame of its three points matched the model (``POWER POINTS PASS final``). Release 1.1's figures are those of the run record Power by unit, measured the same way on release 1.1's netlists and SPEF.

.. list-table:: Total power (mW)
   :header-rows: 1

   * - Point
     - Release 1.1, typical / slow
     - Release 1.2, typical / slow
     - Change at typical
   * - sustained workload, steady part
     - 114.32 / 94.99
     - 114.41 / 95.07
     - +0.1%
   * - accept rate (200 events, mean spacing 1 us)
     - 68.70 / 56.71
     - 66.96 / 55.32
     - -2.5%
   * - idle
     - 29.35 / 23.54
     - 13.74 / 11.10
     - -53.2%
   * - idle against sustained
     - 25.7%
     - 12.0%
     -
   * - the testbench's workload run (sign-off's ``power_mw``)
     - 46.03 (45.99)
     - 33.72 (33.68)
     - -26.7%

.. list-table:: By group at typical (mW), sustained / accept / idle; leakage, 0.11 mW at each point, apart
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
   * - clock network, with the clock gates
     - 33.67 / 27.66 / 20.99
     - 33.78 / 26.31 / 7.71
   * - registers
     - 33.85 / 21.20 / 8.11
     - 33.87 / 21.03 / 5.80
   * - combinational logic
     - 32.24 / 16.09 / 0.16
     - 32.21 / 16.09 / 0.14
   * - SRAM macros
     - 14.47 / 3.66 / 0.00
     - 14.47 / 3.44 / 0.00

.. list-table:: By unit at typical (mW), sustained / accept / idle; tiles are the four summed
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
   * - tiles: update (product, scale and clamp folded in by synthesis)
     - 19.33 / 10.75 / 0.26
     - 19.33 / 10.73 / 0.00
   * - tiles: regfile
     - 14.71 / 7.85 / 1.55
     - 14.71 / 7.69 / 0.01
   * - tiles: seeds (SRAM included)
     - 8.88 / 2.42 / 0.02
     - 8.88 / 2.20 / 0.00
   * - tiles: control
     - 5.57 / 3.24 / 0.30
     - 5.57 / 3.21 / 0.00
   * - tiles: pins
     - 2.71 / 2.37 / 2.11
     - 2.71 / 2.19 / 0.03
   * - tiles: exchange and result
     - 1.51 / 0.86 / 0.23
     - 1.51 / 0.84 / 0.00
   * - tiles: clock tree buffers and delay buffers
     - 20.39 / 15.48 / 10.70
     - 20.39 / 14.34 / 0.00
   * - tiles: repair and hold buffers
     - 13.39 / 6.07 / 0.03
     - 13.39 / 6.06 / 0.01
   * - top: u_kernel_table (SRAM included)
     - 6.61 / 2.58 / 0.98
     - 6.61 / 2.58 / 0.98
   * - top: u_window
     - 4.19 / 2.53 / 0.97
     - 4.18 / 2.53 / 0.96
   * - top: u_result_out (SRAMs included)
     - 2.81 / 1.86 / 1.58
     - 2.80 / 1.86 / 1.58
   * - top: u_regs, u_sequencer, u_tower_in, synchronizers
     - 2.58 / 2.49 / 2.50
     - 2.58 / 2.49 / 2.50
   * - top: tile clock gate and u_tile_wake
     - not present
     - 0.04 / 0.04 / 0.03
   * - top: clock tree buffers
     - 7.40 / 6.59 / 5.81
     - 7.46 / 6.68 / 5.93
   * - top: clock delay stages, branch buffers, delay buffers
     - 2.20 / 2.16 / 2.13
     - 2.24 / 2.06 / 1.51
   * - top: repair, hold and port buffers
     - 1.48 / 0.93 / 0.09
     - 1.43 / 0.92 / 0.09

Each tile drew 21.3 to 22.0 mW in the sustained workload in both releases, 11.8 to 12.0 mW at the accept rate (12.2 to 12.4 in release 1.1) and 0.02 mW idle (3.80 mW).

.. list-table:: Peak in the sustained workload at typical; current is the power over 1.2 V
   :header-rows: 1

   * - Window
     - Release 1.1
     - Release 1.2
   * - highest of 40 event intervals of 64 cycles
     - 127.7 mW, 106.4 mA
     - 128.0 mW, 106.7 mA
   * - highest cycle of that interval
     - 143.4 mW, 119.5 mA
     - 143.7 mW, 119.8 mA

Against the targets at typical:

- Idle power is 12.0% of the sustained workload's (at most 20%): met.
- Sign-off's ``power_mw`` is 4.30 mW for the tile and 33.68 mW for the block, against 7.29 and 45.99 mW in release 1.1 (no higher): met.
- Power at the accept rate is 66.96 mW, 2.5% under release 1.1's 68.70 mW (at least 20%, so at most 54.96 mW): missed. It stays listed with this figure.

The tile clock gate took the tiles' idle power from 3.80 to 0.02 mW each. At the accept rate an event keeps the tiles busy for about 250 cycles, and the events come 133 cycles apart on average, so the tiles run nearly all the time at a quarter of their slots, and the gate closes rarely. What sets the accept figure is the tiles' clock tree (14.34 mW, of which the three ``sg13g2_buf_8`` behind each of the 260 group gates of a tile draw about half), their repair buffers (6.06 mW) and their data paths. The attempts at it so far, each in the run record Power by unit: the tile clock gate (taken), a smaller top tree (taken back), a smaller tile tree (not taken), the tile's gated nets without buffers or with one buffer each (not taken, measured at the clock tree stage), and the top's leaf buffers on ``sg13g2_buf_4`` (1.1 mW lower in sign-off's workload on commit 0a49a75, taken back for the ceiling). The top's delay stages fell from 738 to 460 against the build of commit cf3ffe0 (345 in release 1.1) and drew 0.49 mW less in the sustained workload, while the sustained total fell by 0.37 mW against that build.

Run time
--------

``make signoff`` took 131 minutes at the Makefile's 8 threads on a machine of 15 cores and 48 GB, against 216 in release 1.1. For 26 minutes during the tile's flow and sign-off a strict antenna run on the GDS of commit 0a49a75 ran beside it at 4 threads, the tile's release and record runs ran beside the top's flow and sign-off run, and the top's record and release runs beside the own checks. The steps took:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - ``alcor_tile`` from RTL to filled GDS and views
     - 17
   * - sign-off of ``alcor_tile``, beside the top's flow
     - 13
   * - ``alcor_suf`` from RTL through the ECO to filled GDS and the fill's parasitics
     - 34
   * - sign-off of ``alcor_suf``
     - 24
   * - the own checks, four at a time, ``make handoff`` included
     - 44
   * - the hand-off check and ``make selftest``
     - 13

``make power_points`` was the longest own check (44 minutes). The tile's release and record runs at 4 threads took 15 and 20 minutes, the top's record and release runs at 6 threads 23 and 18 minutes.

Open
----

- The two own checks above.
- Power at the accept rate stays above the target (section Power).
- Sign-off's antenna check still reads each tile as its abstract; it passed again, and ``make strict_antenna`` stands in on the tiles' nets (the 'tool:' row in ``signoff/pending``).
- The fill's effect on timing is a bracket, since no extractor here takes floating fill. Peak power is the average over a cycle or an event interval at typical; no transient or dynamic IR analysis was run.
