Release 1.2.1
=============

Release 1.2.1 is commit 659d8e2. It is release 1.2 (commit f7ed80d) with two flow changes, both at the top, made for the two own checks that release 1.2 failed (run record Clock ceiling and tile pin diodes):

- The top's clock tree balances the top's clk registers to a mean of 4.33 ns (the tiles and SRAMs stay at 4.42 ns), ends their branch in a trim stage, pads the other leaves to within 0.27 ns of the latest register, and once the chains stand, pads every clk port register's leaf to at least 4.44 ns.
- The tile's views step lists the input pins whose gate the tile joins to the pin below the layer that joins its diode, and the top puts a diode beside each listed pin of each tile (16).

The RTL, the bench and the constraints are those of release 1.2, and the tile's netlist, filled GDS and abstract, and the top's scan database, on which the trials of the run record Clock ceiling and tile pin diodes ran, are byte for byte release 1.2's. The commit was cloned into an empty folder, and the following ran at the Makefile's 8 threads, the tile's release and record runs beside the top's flow and the top's record and release runs beside the own checks::

   make signoff
   signoff run signoff/alcor_tile.toml --release -j 4 --out build/signoff-release/alcor_tile
   signoff run signoff/alcor_tile.toml --record -j 4 --out build/signoff-record/alcor_tile
   signoff run signoff/alcor_suf.toml --record -j 6 --out build/signoff-record/alcor_suf
   signoff run signoff/alcor_suf.toml --release -j 6 --out build/signoff-release/alcor_suf

.. code-block:: text

   SIGNOFF PASS alcor_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (make signoff)
   SIGNOFF PASS alcor_suf: 31 passed; not applicable: frozen, rebuilt, faults   (make signoff)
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
   strict_antenna: passed
   power_points: passed
   HANDOFF CHECK PASS
   selftest: 0 checks gave the wrong verdict
   make signoff: failed: fill_timing

Both levels are signed off, the top this time in ``make signoff`` itself, whose record item passed (setup +0.241 ns against the +0.330 ns recorded for release 1.2). The strict antenna deck passed on the top's filled GDS (``STRICT ANTENNA PASS alcor_suf: 31 rules, no shape above its rule``). The top's mutant runs left survivors 0, 13, 25, 98, 101 and 112 in ``make signoff`` and 106 as well in the record and release runs, whose own proof of 106 can run out of time (run record Mutants); the tile's left 26 and 96, as before. One own check failed, and it stays listed in ``signoff/pending`` and the README:

- Timing with the fill tied to VSS finds 26 of the top's registers above the 4.6 ns ceiling, the latest at 4.613 ns (margin -0.013 ns). Without fill the latest is at 4.582 ns (+0.018 ns). At the tree stage the latest register stood at 4.577 ns; routing moved the latest leaves 0.034 to 0.074 ns later, where on a trial of this work (attempt C) the same leaves had come earlier. The fix tried since on this release's routed database, the register branch trim in the ECO, is in the run record Clock ceiling and tile pin diodes (attempt G).

Figures
-------

The figures without fill are sign-off's and the own flat timing on sign-off's outputs; those with the fill tied to VSS come from ``make fill_timing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, without fill / fill tied to VSS
     - Release 1.2, without fill / fill tied to VSS
     - Release 1.2.1, without fill / fill tied to VSS
   * - Throughput, latency
     - 64 cycles per event, 217 cycles
     - 64 cycles per event, 217 cycles
     - 64 cycles per event, 217 cycles
   * - Setup at slow, tile / top / flat (ns)
     - +0.556 / +0.308 / +0.280; +0.266 / +0.249 / +0.230
     - +0.556 / +0.330 / +0.340; +0.266 / +0.218 / +0.235
     - +0.556 / +0.241 / +0.259; +0.266 / +0.138 / +0.167
   * - Hold at fast, tile / top / flat (ns)
     - +0.044 / +0.050 / +0.050; +0.046 / +0.062 / +0.062
     - +0.044 / +0.042 / +0.042; +0.046 / +0.060 / +0.060
     - +0.044 / +0.051 / +0.051; +0.046 / +0.064 / +0.065
   * - ``clk`` insertion at slow, flat, every sink (ns)
     - 4.249 to 4.536; 4.283 to 4.548
     - 4.246 to 4.581; 4.282 to 4.611
     - 4.239 to 4.582; 4.272 to 4.613
   * - Port registers (ns)
     - 4.336 to 4.504; 4.359 to 4.532
     - 4.344 to 4.581; 4.359 to 4.611
     - 4.321 to 4.582; 4.338 to 4.613
   * - Margin above the port registers' floor of 4.3 ns (ns)
     - +0.036; +0.059
     - +0.044; +0.059
     - +0.021; +0.038
   * - Margin above the other sinks' floor of 4.1 ns (ns)
     - +0.149; +0.183
     - +0.146; +0.182
     - +0.139; +0.172
   * - Margin under the ceiling of 4.6 ns (ns)
     - +0.064; +0.052
     - +0.019; -0.011 (missed)
     - +0.018; -0.013 (missed)
   * - ``clk`` skew at slow, flat (ns)
     - 0.287; 0.265
     - 0.336; 0.329
     - 0.344; 0.341
   * - Top clock delay stages in the routed database
     - 345
     - 460
     - 427
   * - Routed utilization, tile / top
     - 51.97% / 51.7%
     - 51.97% / 51.90%
     - 51.97% / 51.89%
   * - Die area (um2)
     - 3,728,265
     - 3,728,265
     - 3,728,265
   * - Static IR drop, tile / top / worst tile through the top
     - 0.090% / 0.168% / 0.102%
     - 0.032% / 0.085% / 0.039%
     - 0.032% / 0.089% / 0.039%
   * - Worst IR point of the top
     - VDD 2.019 mV at (2,829.8, 177.1) um, in the strip east of the last strap
     - VDD 1.015 mV at (1,452.9, 169.6) um; VSS 0.583 mV at (1,446.7, 257.3) um
     - VDD 1.065 mV at (1,451.8, 172.0) um, a decap cell in the band between the kernel SRAM and the result SRAMs; VSS 0.585 mV at (1,446.5, 258.9) um, the clock buffer ``clkbuf_3_6_0_clk``
   * - DRC, LVS, antennas (sign-off)
     - clean
     - clean
     - clean
   * - Strict antenna deck
     - no shape above its rule
     - 2 gate shapes at 211.8 against 200 (missed)
     - no shape above its rule
   * - Density
     - no rule broken on either level's own layers
     - no rule broken on either level's own layers
     - no rule broken on either level's own layers
   * - Sign-off power in the workload at typical, tile / block (mW)
     - 7.29 / 45.99
     - 4.30 / 33.68
     - 4.30 / 33.66
   * - Top cell area, routed (um2)
     - 251,064
     - 252,886
     - 252,753
   * - Antenna diodes in the top
     - 
     - 224
     - 242, 16 of them beside the listed tile pins

The lowest port registers are inside tile 2, on the scan paths from the top's ports (``pins.i_seed_data[0]_reg``). Tile 2's registers came at a mean of 4.349 ns without fill against 4.372 ns in release 1.2, while the tree stage gave its branch the same estimate (4.387 and 4.388 ns): its branch now takes two stages after the common chain instead of one. The top's own clk port registers lie at 4.467 ns and above with the fill tied to VSS.

Power
-----

``make power_points`` ran in ``make signoff`` on the final netlists of this release with the flow's SPEF, and every result frame of its three points matched the model (``POWER POINTS PASS final``). The tiles are those of release 1.2 and drew the same to 0.01 mW; only the top's clock tree changed.

.. list-table:: Total power (mW)
   :header-rows: 1

   * - Point
     - Release 1.1, typical / slow
     - Release 1.2, typical / slow
     - Release 1.2.1, typical / slow
     - Change against release 1.1 at typical
   * - sustained workload, steady part
     - 114.32 / 94.99
     - 114.41 / 95.07
     - 114.36 / 95.02
     - +0.0%
   * - accept rate (200 events, mean spacing 1 us)
     - 68.70 / 56.71
     - 66.96 / 55.32
     - 66.93 / 55.29
     - -2.6%
   * - idle
     - 29.35 / 23.54
     - 13.74 / 11.10
     - 13.72 / 11.08
     - -53.3%
   * - idle against sustained
     - 25.7%
     - 12.0%
     - 12.0%
     -
   * - the testbench's workload run (sign-off's ``power_mw``)
     - 46.03 (45.99)
     - 33.72 (33.68)
     - 33.69 (33.66)
     - -26.8%

.. list-table:: By group at typical (mW), sustained / accept / idle; leakage, 0.11 mW at each point, apart
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
     - Release 1.2.1
   * - clock network, with the clock gates
     - 33.67 / 27.66 / 20.99
     - 33.78 / 26.31 / 7.71
     - 33.73 / 26.28 / 7.69
   * - registers
     - 33.85 / 21.20 / 8.11
     - 33.87 / 21.03 / 5.80
     - 33.87 / 21.03 / 5.80
   * - combinational logic
     - 32.24 / 16.09 / 0.16
     - 32.21 / 16.09 / 0.14
     - 32.20 / 16.08 / 0.14
   * - SRAM macros
     - 14.47 / 3.66 / 0.00
     - 14.47 / 3.44 / 0.00
     - 14.47 / 3.44 / 0.00

.. list-table:: The top's units whose figures moved, at typical (mW), sustained / accept / idle; every other unit of release 1.2's table in the run record Release 1.2 is unchanged to 0.01 mW
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
     - Release 1.2.1
   * - top: clock tree buffers
     - 7.40 / 6.59 / 5.81
     - 7.46 / 6.68 / 5.93
     - 7.46 / 6.68 / 5.91
   * - top: clock delay stages, branch buffers, delay buffers
     - 2.20 / 2.16 / 2.13
     - 2.24 / 2.06 / 1.51
     - 2.19 / 2.04 / 1.51
   * - top: repair, hold and port buffers
     - 1.48 / 0.93 / 0.09
     - 1.43 / 0.92 / 0.09
     - 1.42 / 0.91 / 0.09

.. list-table:: Peak in the sustained workload at typical; current is the power over 1.2 V
   :header-rows: 1

   * - Window
     - Release 1.1
     - Release 1.2
     - Release 1.2.1
   * - highest of 40 event intervals of 64 cycles
     - 127.7 mW, 106.4 mA
     - 128.0 mW, 106.7 mA
     - 127.9 mW, 106.6 mA
   * - highest cycle of that interval
     - 143.4 mW, 119.5 mA
     - 143.7 mW, 119.8 mA
     - 143.6 mW, 119.7 mA

Against the targets at typical:

- Idle power is 12.0% of the sustained workload's (at most 20%): met.
- Sign-off's ``power_mw`` is 4.30 mW for the tile and 33.66 mW for the block, against 7.29 and 45.99 mW in release 1.1 (no higher): met.
- Power at the accept rate is 66.93 mW, 2.6% under release 1.1's 68.70 mW, against at least 20% under (54.96 mW): missed, with the cause and the attempts of the run records Release 1.2 and Power by unit. This release changed nothing there.

Run time
--------

``make signoff`` took 137 minutes at the Makefile's 8 threads on a machine of 15 cores and 48 GB, with the tile's release and record runs (4 threads each) beside the top's flow and the top's record and release runs (6 threads each) beside the own checks. From its 11th to its 35th minute the test command ran beside it in another clean checkout of the same commit, and from its 57th to its 128th minute attempt G of the run record Clock ceiling and tile pin diodes, both at a lower priority (``nice``). The steps, from the files' times:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - ``alcor_tile`` from RTL to filled GDS and views
     - 15
   * - sign-off of ``alcor_tile``, beside the top's flow
     - 15
   * - ``alcor_suf`` from RTL through the ECO to filled GDS and the fill's parasitics
     - 36
   * - sign-off of ``alcor_suf``
     - 24
   * - the own checks, four at a time, ``make handoff`` included
     - 48
   * - the hand-off check and ``make selftest``
     - 15

``make power_points`` was the longest own check (47 minutes). The tile's release and record runs took 17 and 21 minutes, the top's record and release runs 26 and 19 minutes.

Open
----

- The clock ceiling with the fill tied to VSS, above.
- Power at the accept rate stays above the target (section Power).
- Sign-off's antenna check still reads each tile as its abstract; it passed again, and ``make strict_antenna`` stands in on the tiles' nets (the 'tool:' row in ``signoff/pending``).
- The fill's effect on timing is a bracket, since no extractor here takes floating fill. Peak power is the average over a cycle or an event interval at typical; no transient or dynamic IR analysis was run.
