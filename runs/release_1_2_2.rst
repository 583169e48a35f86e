Release 1.2.2
=============

Release 1.2.2 is commit 0133e5c. It is release 1.2.1 (commit 659d8e2) with one flow change at the top, made for the one own check that release 1.2.1 failed, the clock ceiling with the fill tied to VSS: the ECO stage's register branch trim (``FLW-0069``, run record Clock ceiling and tile pin diodes, section Register branch trim in the ECO). Where, with the routed database's own fill tied to VSS, the top's latest clk register lies above 4.57 ns and the earliest port register and the earliest other register stay at or above 4.35 and 4.15 ns with one stage less, the first delay stage below the top registers' branch buffer goes. The tiles and SRAMs keep their branches. The commit after the trim changes only a run record.

The RTL, the bench and the constraints are those of release 1.2.1. The tile's netlist, filled GDS and abstract, and the top's scan database and routed database (``8_final.odb``), are byte for byte release 1.2.1's, and the top's ECO database (``9_eco.odb``) and netlist are byte for byte those of attempt G in the run record Clock ceiling and tile pin diodes, which ran the same ECO on release 1.2.1's routed database. The commit was cloned into an empty folder, and the following ran at the Makefile's 8 threads, the tile's release and record runs beside the top's flow and the top's record and release runs beside the own checks::

   make signoff
   signoff run signoff/alcor_tile.toml --release -j 4 --out build/signoff-release/alcor_tile
   signoff run signoff/alcor_tile.toml --record -j 4 --out build/signoff-record/alcor_tile
   signoff run signoff/alcor_suf.toml --record -j 6 --out build/signoff-record/alcor_suf
   signoff run signoff/alcor_suf.toml --release -j 6 --out build/signoff-release/alcor_suf

.. code-block:: text

   [INFO FLW-0064] axil_clk: registers at 4.499 ns, one common stage of 0.108 ns taken out
   [INFO FLW-0069] clk: top registers at 4.272 to 4.613 ns, port registers from 4.467 ns with the fill tied to VSS; the branch's first stage (0.115 ns) taken out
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
   fill_timing: passed (FILL TIMING PASS)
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
   make signoff: every step passed

Both levels are signed off in ``make signoff`` and in the release and record runs, and every own check passed, the clock ceiling with the fill tied to VSS among them. The top's ``make signoff`` run compared its figures with ``runs/signoff.csv`` of release 1.2.1 and passed its record item (setup +0.252 ns against +0.241 ns, hold +0.028 ns against +0.051 ns); the record runs then wrote this release's figures into ``runs/signoff.csv``. The top's mutant runs left survivors 0, 13, 25, 98, 101 and 112 in ``make signoff`` and 106 as well in the record and release runs, whose own proof of 106 can run out of time (run record Mutants on the first passing bench); the tile's left 26 and 96, as before.

What the trim moved
-------------------

Taking out the stage moved every one of the top's own 1,990 ``clk`` registers 0.115 to 0.116 ns earlier in flat timing, port registers among them; the tiles' registers, the SRAMs and ``axil_clk`` stayed within 0.0001 ns of where they were. The top's ``clk`` registers now span 4.123 to 4.467 ns without fill (release 1.2.1: 4.239 to 4.582 ns), and their mean, from which the port budgets count, fell from 4.392 to 4.276 ns in sign-off. The ceiling's margin with the fill tied to VSS rose from -0.013 to +0.102 ns. The floors' margins fell: the earliest port registers are now the top's own ``u_tower_in.row[0]_reg`` and ``row[1]_reg``, at 4.316 ns without fill (+0.016 ns), and the earliest other register, in ``u_window/u_history``, at 4.123 ns (+0.023 ns). The stage was 0.115 ns where the ceiling asked for about 0.03 ns; a finer trim, not written, would leave more margin at both floors (section Open).

The ECO's hold repair on the earlier registers took the top's cells from 252,753 to 253,092 um2, and its flow hold slack at fast ended at +0.028 ns against the ECO's 0.05 ns margin. The top's worst setup path from a port, ``s_tower_tvalid`` to ``u_tower_in.ready_reg``, lost 0.087 ns (flat, without fill, +0.259 to +0.172 ns; with the fill tied to VSS +0.167 to +0.080 ns): its capture register came 0.110 ns earlier at the early derate, and the register that flat timing takes as the input delay's reference 0.023 ns earlier.

Figures
-------

The figures without fill are sign-off's and the own flat timing on sign-off's outputs; those with the fill tied to VSS come from ``make fill_timing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, without fill / fill tied to VSS
     - Release 1.2.1, without fill / fill tied to VSS
     - Release 1.2.2, without fill / fill tied to VSS
   * - Throughput, latency
     - 64 cycles per event, 217 cycles
     - 64 cycles per event, 217 cycles
     - 64 cycles per event, 217 cycles
   * - Setup at slow, tile / top / flat (ns)
     - +0.556 / +0.308 / +0.280; +0.266 / +0.249 / +0.230
     - +0.556 / +0.241 / +0.259; +0.266 / +0.138 / +0.167
     - +0.556 / +0.252 / +0.172; +0.266 / +0.150 / +0.080
   * - Hold at fast, tile / top / flat (ns)
     - +0.044 / +0.050 / +0.050; +0.046 / +0.062 / +0.062
     - +0.044 / +0.051 / +0.051; +0.046 / +0.064 / +0.065
     - +0.044 / +0.028 / +0.028; +0.046 / +0.052 / +0.052
   * - ``clk`` insertion at slow, flat, every sink (ns)
     - 4.249 to 4.536; 4.283 to 4.548
     - 4.239 to 4.582; 4.272 to 4.613
     - 4.123 to 4.482; 4.156 to 4.498
   * - Port registers (ns)
     - 4.336 to 4.504; 4.359 to 4.532
     - 4.321 to 4.582; 4.338 to 4.613
     - 4.316 to 4.467; 4.338 to 4.498
   * - Margin above the port registers' floor of 4.3 ns (ns)
     - +0.036; +0.059
     - +0.021; +0.038
     - +0.016; +0.038
   * - Margin above the other sinks' floor of 4.1 ns (ns)
     - +0.149; +0.183
     - +0.139; +0.172
     - +0.023; +0.056
   * - Margin under the ceiling of 4.6 ns (ns)
     - +0.064; +0.052
     - +0.018; -0.013 (missed)
     - +0.118; +0.102
   * - ``clk`` skew at slow, flat (ns)
     - 0.287; 0.265
     - 0.344; 0.341
     - 0.359; 0.341
   * - Mean clock arrival at the top's own registers at slow, sign-off, ``clk`` / ``axil_clk`` (ns)
     -
     - 4.392 / 4.406
     - 4.276 / 4.406
   * - Top clock delay stages in the final netlist
     - 345
     - 427
     - 426
   * - Routed utilization, tile / top
     - 51.97% / 51.7%
     - 51.97% / 51.89%
     - 51.97% / 51.92%
   * - Die area (um2)
     - 3,728,265
     - 3,728,265
     - 3,728,265
   * - Static IR drop, tile / top / worst tile through the top
     - 0.090% / 0.168% / 0.102%
     - 0.032% / 0.089% / 0.039%
     - 0.032% / 0.089% / 0.039%
   * - Worst IR point of the top
     - VDD 2.019 mV at (2,829.8, 177.1) um, in the strip east of the last strap
     - VDD 1.065 mV at (1,451.8, 172.0) um; VSS 0.585 mV at (1,446.5, 258.9) um
     - VDD 1.065 mV at (1,451.8, 170.7) um, ``FILLER_43_2999`` in the band between the kernel SRAM and the result SRAMs; VSS 0.585 mV at (1,446.7, 257.3) um, the clock buffer ``clkbuf_3_6_0_clk``
   * - DRC, LVS, antennas (sign-off)
     - clean
     - clean
     - clean
   * - Strict antenna deck
     - no shape above its rule
     - no shape above its rule
     - no shape above its rule
   * - Density
     - no rule broken on either level's own layers
     - no rule broken on either level's own layers
     - no rule broken on either level's own layers
   * - Sign-off power in the workload at typical, tile / block (mW)
     - 7.29 / 45.99
     - 4.30 / 33.66
     - 4.30 / 33.65
   * - Top cell area, routed (um2)
     - 251,064
     - 252,753
     - 253,092
   * - Antenna diodes in the top
     -
     - 242, 16 of them beside the listed tile pins
     - 242, 16 of them beside the listed tile pins
   * - Hand-off check, largest difference in port slack between the views and flat timing (ns)
     -
     - 0.012
     - 0.020, hold at slow on ``scan_in[1]``, against at most 0.025

The IR figures are the sign-off run's own (``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``) and ``make ir_total``; the worst VDD point of release 1.2.1 lay in the same band, and several nodes there share the figure to the printed digit.

Power
-----

``make power_points`` ran in ``make signoff`` on the final netlists of this release with the flow's SPEF, and every result frame of its three points matched the model (``POWER POINTS PASS final``). The tiles are those of release 1.2.1; only the top's clock tree lost one stage and the top gained 24 hold buffers (513 against 489), and no point, group or unit moved by more than 0.004 mW.

.. list-table:: Total power (mW)
   :header-rows: 1

   * - Point
     - Release 1.1, typical / slow
     - Release 1.2.1, typical / slow
     - Release 1.2.2, typical / slow
     - Change against release 1.1 at typical
   * - sustained workload, steady part
     - 114.32 / 94.99
     - 114.36 / 95.02
     - 114.36 / 95.02
     - +0.0%
   * - accept rate (200 events, mean spacing 1 us)
     - 68.70 / 56.71
     - 66.93 / 55.29
     - 66.93 / 55.29
     - -2.6%
   * - idle
     - 29.35 / 23.54
     - 13.72 / 11.08
     - 13.72 / 11.07
     - -53.3%
   * - idle against sustained
     - 25.7%
     - 12.0%
     - 12.0%
     -
   * - the testbench's workload run (sign-off's ``power_mw``)
     - 46.03 (45.99)
     - 33.69 (33.66)
     - 33.69 (33.65)
     - -26.8%

.. list-table:: By group at typical (mW), sustained / accept / idle; leakage, 0.11 mW at each point, apart
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2.1
     - Release 1.2.2
   * - clock network, with the clock gates
     - 33.67 / 27.66 / 20.99
     - 33.73 / 26.28 / 7.69
     - 33.72 / 26.28 / 7.69
   * - registers
     - 33.85 / 21.20 / 8.11
     - 33.87 / 21.03 / 5.80
     - 33.87 / 21.03 / 5.80
   * - combinational logic
     - 32.24 / 16.09 / 0.16
     - 32.20 / 16.08 / 0.14
     - 32.21 / 16.08 / 0.14
   * - SRAM macros
     - 14.47 / 3.66 / 0.00
     - 14.47 / 3.44 / 0.00
     - 14.47 / 3.44 / 0.00

.. list-table:: The top's clock and buffer units at typical (mW), sustained / accept / idle; every other unit is as in release 1.2.1 to 0.01 mW
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2.1
     - Release 1.2.2
   * - top: clock tree buffers
     - 7.40 / 6.59 / 5.81
     - 7.46 / 6.68 / 5.91
     - 7.46 / 6.68 / 5.91
   * - top: clock delay stages, branch buffers, delay buffers
     - 2.20 / 2.16 / 2.13
     - 2.19 / 2.04 / 1.51
     - 2.19 / 2.04 / 1.50
   * - top: repair, hold and port buffers
     - 1.48 / 0.93 / 0.09
     - 1.42 / 0.91 / 0.09
     - 1.42 / 0.91 / 0.09

.. list-table:: Peak in the sustained workload at typical; current is the power over 1.2 V
   :header-rows: 1

   * - Window
     - Release 1.1
     - Release 1.2.1
     - Release 1.2.2
   * - highest of 40 event intervals of 64 cycles
     - 127.7 mW, 106.4 mA
     - 127.9 mW, 106.6 mA
     - 127.9 mW, 106.6 mA
   * - highest cycle of that interval
     - 143.4 mW, 119.5 mA
     - 143.6 mW, 119.7 mA
     - 143.6 mW, 119.7 mA

Against the targets at typical:

- Idle power is 12.0% of the sustained workload's (at most 20%): met.
- Sign-off's ``power_mw`` is 4.30 mW for the tile and 33.65 mW for the block, against 7.29 and 45.99 mW in release 1.1 (no higher): met.
- Power at the accept rate is 66.93 mW, 2.6% under release 1.1's 68.70 mW, against at least 20% under (54.96 mW): missed, with the cause and the five attempts of the run records Release 1.2 and Power by unit. This release changed nothing there.

Run time
--------

``make signoff`` took 141 minutes at the Makefile's 8 threads on a machine of 15 cores and 48 GB, with the tile's release and record runs (4 threads each) beside the top's flow and the top's record and release runs (6 threads each) beside the own checks. Nothing else ran on the machine. The steps, from the files' times:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - ``alcor_tile`` from RTL to filled GDS and views
     - 17
   * - sign-off of ``alcor_tile``, beside the top's flow
     - 16
   * - ``alcor_suf`` from RTL through the ECO to filled GDS and the fill's parasitics
     - 40
   * - sign-off of ``alcor_suf``
     - 26
   * - the own checks, four at a time, ``make handoff`` included
     - 46
   * - the hand-off check and ``make selftest``
     - 12

``make power_points`` was the longest own check (45 minutes). The tile's release and record runs took 16 and 24 minutes, the top's record and release runs 26 and 18 minutes. Sign-off timed the bench's twelve runs at 29.3 s (tile) and 38.4 s (top) in ``make signoff``, 41.6 s and 30.7 s in the release runs and 33.9 s and 29.1 s in the record runs. The tile's release run, beside the top's flow, printed sign-off's note that runs over 40 s make gatesim and mutants slow; it is a note, not a failed item.

Open
----

- The floors' margins without fill, +0.016 ns for the port registers and +0.023 ns for the others, are the thinnest of the clock windows. The trim takes out a whole stage of 0.115 ns where the ceiling asked for about 0.03 ns. Between the ceiling with the fill tied to VSS (+0.102 ns) and the port floor without fill (+0.016 ns) lie 0.118 ns in all. A trim that also swaps stages in steps of about 0.016 ns (run record Clock ceiling and tile pin diodes) could share them at about 0.06 ns each; it has not been written.
- The top's registers now take the clock 0.116 ns earlier on average, and the port budgets count from that mean. A chip that balances the link and readout blocks to 4.6 ns, as the specification plans, launches 0.324 ns after the mean. Sign-off's input budgets count from a register at the mean, and the top's worst setup path there, from ``s_tower_tvalid`` to ``u_tower_in.ready_reg``, has +0.252 ns, so against such a neighbour it would miss by about 0.07 ns. In release 1.2.1 the mean lay at 4.392 ns and the same path had +0.241 ns, which left +0.033 ns. The integration notes ask the chip to balance its neighbours to the mean or to time the ports on the delivered views. No chip-level timing with neighbours at 4.6 ns has been run.
- Power at the accept rate stays above the target (section Power).
- Sign-off's antenna check still reads each tile as its abstract; ``make strict_antenna`` stands in on the tiles' nets (the 'tool:' row in ``signoff/pending``).
- The fill's effect on timing is a bracket, since no extractor here takes floating fill. Peak power is the average over a cycle or an event interval at typical; no transient or dynamic IR analysis was run.
