Tile clock balance
==================

Release 1.4's top brought tile 0's clock pin about 0.065 ns later than tile 3's at slow. The tree stage balances each tile's branch on placement estimates, and its delay stages (about 0.1 ns each) leave a group within half a stage of the target. Routing then moved the four tiles by different amounts, and no later stage touched their branches: the ECO's clock trims worked only on the top registers' own branch. With the fill tied to VSS, tile 0's latest sinks (``u_tile0/exchange.west_received_reg`` and ``west_out_valid_reg``) came to 4.582 ns, 0.018 ns under the 4.6 ns ceiling, where the specification keeps 0.03 ns at both ends of the fill bracket.

Fix (commit dd4d7b2)
--------------------

The ECO now trims each tile's own branch on the routed database, ahead of the top registers' trims. A tile's own stages are the delay stages between the last buffer that the tiles share and the pin. Each can go, counted as its own delay, or take another size among ``sg13g2_buf_1`` to ``sg13g2_buf_16``, timed at the tile's clock pin on the routed wires and undone. The set of edits whose summed shift brings the tile's mean nearest ``ECO_TILE_TARGET`` (4.40 ns, the pin's arrival plus the 1.441 ns that the tile's slow view gives) is taken, with the fewest edits among sets within a picosecond. A set whose swaps add a slew or load miss falls back to removals alone. The flat timing reads each tile's mean 0.019 ns under this measure, so the target stands for about 4.38 ns there.

The trial ran the new ECO on the routed top of commit 8b84e98, since the stages up to ``8_final`` are unchanged by the fix::

   [INFO FLW-0084] u_tile0/clk: tile mean 4.464 ns, 2 edits of its 5 own stages for -0.065 ns (goal -0.064 ns), 4.399 ns expected
   [INFO FLW-0084] u_tile1/clk: tile mean 4.429 ns, 3 edits of its 9 own stages for -0.028 ns (goal -0.029 ns), 4.401 ns expected
   [INFO FLW-0084] u_tile2/clk: tile mean 4.412 ns, 3 edits of its 6 own stages for -0.013 ns (goal -0.012 ns), 4.399 ns expected
   [INFO FLW-0084] u_tile3/clk: tile mean 4.400 ns, 0 edits of its 2 own stages for 0.000 ns (goal 0.000 ns), 4.400 ns expected

Tile 0 lost one stage and took a larger buffer on another, tile 1 lost one and resized two, and tile 2 took three ``sg13g2_buf_1``. Rerouted, the pins came to 4.422, 4.405, 4.412 and 4.399 ns in the same measure. The estimate held within 0.004 ns for tiles 1 and 3 but missed by 0.023 ns on tile 0 and 0.013 ns on tile 2, whose three small swaps moved its pin by nothing once routed. The spread of the pins fell from 0.065 to 0.023 ns, which is inside the specification's band, so no second round was run.

Results
-------

Flat timing at slow, on the trial top and the tile of commit 8b84e98 (``make flat_timing`` and ``make fill_timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 8b84e98
     - Trial of commit dd4d7b2
   * - tiles' means without fill
     - 4.381 to 4.445 ns
     - 4.381 to 4.403 ns
   * - tiles' means with the fill tied to VSS
     - 4.407 to 4.465 ns
     - 4.398 to 4.422 ns
   * - latest tile sink without fill, with the fill tied to VSS
     - 4.564, 4.582 ns
     - 4.521, 4.540 ns
   * - smallest margin of a sink to its window, without fill
     - 0.036 ns
     - 0.051 ns (other sinks, floor), 0.066 ns (port registers, ceiling)
   * - smallest margin with the fill tied to VSS
     - 0.018 ns (FAIL)
     - 0.035 ns (port registers, ceiling), 0.060 ns (other sinks, ceiling)
   * - flat skew on ``clk`` without fill
     - 0.413 ns
     - 0.383 ns
   * - flat setup, hold without fill
     - +0.295, +0.054 ns
     - +0.295, +0.054 ns
   * - flat setup, hold with the fill tied to VSS
     - +0.110, +0.068 ns
     - +0.110, +0.068 ns
   * - top sign-off setup, hold, power
     - +0.295, +0.054 ns, 33.99 mW
     - +0.295, +0.054 ns, 34.00 mW

The check that fails on commit 8b84e98 is the present flat timing check with its 0.03 ns margin, run on that release's build::

   margin of the other sinks: +0.069 ns above the floor, +0.018 ns under the ceiling, at least 0.030 ns  FAIL
   FILL TIMING FAIL

and on the trial::

   margin of the other sinks: +0.069 ns above the floor, +0.060 ns under the ceiling, at least 0.030 ns  pass
   margin of the port registers: +0.104 ns above the floor, +0.035 ns under the ceiling, at least 0.030 ns  pass
   FILL TIMING PASS

Top sign-off on the trial, with ``--record``, gave SIGNOFF PASS (30 items, record written). ``make port_timing`` passed at both ends of the fill bracket (tower stream setup +0.224 ns with the fill tied to VSS, AXI4-Lite hold +0.055 ns), and the routed floorplan check of the top passed. The tile is untouched. The release run of the fix is in the run record Release 1.4.1.

Not done: the trim's estimate of a removal or a small swap misses by up to 0.023 ns once the nets are routed again, and the ECO does not measure the tiles again after routing. The port registers' ceiling margin with the fill tied to VSS stays at 0.035 ns, as in release 1.4, since the port registers' branch was not changed.
