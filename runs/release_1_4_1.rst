Release 1.4.1
=============

Release 1.4.1 is commit 8001a51. Against release 1.4 (commit 8b84e98) the top's ECO trims each tile's own clock branch so that the tiles' means come together (run record Tile clock balance). The RTL and the tile are unchanged, and the tile's database and GDS are byte for byte those of release 1.4. The top's layout differs by the trim's 8 edits in the tiles' branches and the nets that were routed again. Beside them, the ECO's antenna round found one net within 10% of the rule where release 1.4's found two (256 diodes at the top against 257), and the rows hold three ``sg13g2_decap_8`` and two ``sg13g2_decap_4`` fewer.

The commit was cloned into an empty folder, and the following ran at the Makefile's 8 threads, the tile's release run beside the top's flow and the top's release run beside the own checks::

   make signoff
   signoff run signoff/alcor_tile.toml --release -j 4 --out build/signoff-release/alcor_tile
   signoff run signoff/alcor_suf.toml --release -j 4 --out build/signoff-release/alcor_suf

The top's record figures in ``runs/signoff.csv`` came from a ``--record`` run on the trial build of commit dd4d7b2, whose flow inputs are the release's (commit 8001a51 adds only the pending list's change). The release's top database and filled GDS are byte for byte those of the trial.

.. code-block:: text

   [INFO FLW-0084] u_tile0/clk: tile mean 4.464 ns, 2 edits of its 5 own stages for -0.065 ns (goal -0.064 ns), 4.399 ns expected
   [INFO FLW-0084] u_tile1/clk: tile mean 4.429 ns, 3 edits of its 9 own stages for -0.028 ns (goal -0.029 ns), 4.401 ns expected
   [INFO FLW-0084] u_tile2/clk: tile mean 4.412 ns, 3 edits of its 6 own stages for -0.013 ns (goal -0.012 ns), 4.399 ns expected
   [INFO FLW-0084] u_tile3/clk: tile mean 4.400 ns, 0 edits of its 2 own stages for 0.000 ns (goal 0.000 ns), 4.400 ns expected
   [INFO FLW-0062] round 0: diodes beside the gates of 1 nets within 10% of the antenna rule: net5633      (top ECO)
   SIGNOFF PASS alcor_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (make signoff)
   SIGNOFF PASS alcor_suf: 31 passed; not applicable: frozen, rebuilt, faults   (make signoff)
   SIGNOFF PASS alcor_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (--release)
   SIGNOFF PASS alcor_suf: 31 passed; not applicable: frozen, rebuilt, faults   (--release)
   margin of the other sinks: +0.051 ns above the floor, +0.079 ns under the ceiling, at least 0.030 ns  pass   (flat, without fill)
   margin of the port registers: +0.076 ns above the floor, +0.066 ns under the ceiling, at least 0.030 ns  pass
   margin of the other sinks: +0.069 ns above the floor, +0.060 ns under the ceiling, at least 0.030 ns  pass   (flat, fill tied to VSS)
   margin of the port registers: +0.104 ns above the floor, +0.035 ns under the ceiling, at least 0.030 ns  pass
   HANDOFF CHECK PASS

``make signoff`` took 96 minutes and ended with "every step passed". Every own check in it passed: reset, both scan shifts, fill timing, flat timing, IR total, both routed floorplan checks, port timing, power corners, the hand-off views, density, the strict antenna deck and power points, then the hand-off check and the selftest, which gave 0 wrong verdicts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.4.1
   * - top setup, hold (sign-off)
     - +0.295, +0.054 ns
     - +0.295, +0.054 ns
   * - tile setup, hold (sign-off)
     - +0.473, +0.024 ns
     - +0.473, +0.024 ns
   * - tiles' means without fill, with the fill tied to VSS
     - 4.381 to 4.445 ns, 4.407 to 4.465 ns
     - 4.381 to 4.403 ns, 4.398 to 4.422 ns
   * - smallest margin of a sink to its window, without fill and with the fill tied to VSS
     - 0.036, 0.018 ns
     - 0.051, 0.035 ns
   * - flat skew on ``clk`` without fill, with the fill tied to VSS
     - 0.413, 0.413 ns
     - 0.383, 0.396 ns
   * - setup flat with the fill tied to VSS
     - +0.110 ns
     - +0.110 ns
   * - AXI4-Lite hold at the ports
     - +0.046 ns
     - +0.055 ns
   * - block power at typical (sign-off)
     - 33.99 mW
     - 34.00 mW
   * - accept-rate power at typical
     - 67.48 mW
     - 67.50 mW
   * - top utilization with the spare cells
     - 52.67%
     - 52.68%

Still missed: power at the accept rate, 67.50 mW against 54.96 mW (pending row ``power_accept``). Sign-off's antenna item passed on both levels again, so the tool row on its reading of the tiles as abstracts stays as it was, with this run added.
