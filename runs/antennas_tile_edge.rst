Antennas across the tile edge
=============================

Sign-off's antenna check passes every net of the top, but it reads each tile as its abstract, which carries no antenna figures. The kit's antenna deck with diodes credited only on the layers that join them (``make strict_antenna``, the deck copied at run time with three edits and run on the top's GDS) found 18 gate shapes on the GDS of commit 29d1fcf, inside tile 0 at its west pins and tile 3 at its east pins::

   STRICT ANTENNA FAIL alcor_suf: 18 gate shapes above a rule in 80 report items
   alcor_suf (2885.005, 925.085)  Ant.b_TopMetal2 ratio 3152.5 against 200, first Ant.b_Metal3, 5 rules broken
   alcor_suf (19.405, 876.160)  Ant.b_TopMetal2 ratio 2660.1 against 200, first Ant.b_Metal4, 4 rules broken

Single layers reached ratios of 800 to 2,613 against 200. The check took 7 minutes at 3 threads.

Cause and fix
-------------

- The tree stage buffered every input of any block whose driver stood more than 60 um away, which was meant for the SRAMs. The tied exchange inputs of the outer tiles got buffers too. The strip between an outer tile and the die's edge holds no rows, so legalization took the buffers and the diodes placed beside those pins into the band under the tiles, 560 um from the pins. The buffering now takes only the level's own SRAMs (251 inputs at the top, 611 before).
- Each level now puts a diode beside each of its own input pins, inside the level, at the start of the tree stage, and fixes it there. The tile thus carries a diode at every input, wherever the top's wire comes from. A first version placed them at global routing, and the strict deck then found 22 gate shapes in tiles 2 and 3 at their kernel pins, at ratios up to 759.5: the rows at those pins were already full of hold buffers, and the diodes landed about 30 um away, joined only through Metal3 and Metal4. Placed ahead of the tree, every tile diode lies within 10 um of its pin.
- The top still puts a diode beside each gate that a tile output drives.

The outer tiles' unused exchange inputs are still tied by tie cells in the band under the tiles, not beside their pins. The strip beside those pins is 10.56 um wide and holds no rows, and a row there would cost die area against the specification's goal. Their nets run about 560 um up the strip, and the tile's own diode at each pin protects them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Gate shapes above a rule
     - Worst ratio (one layer)
   * - 29d1fcf
     - 18
     - 2,613
   * - SRAM buffering fixed, tile diodes at global routing
     - 22
     - 759.5
   * - tile diodes ahead of the tree
     - see the run table
     - see the run table

The check stands in for sign-off on these nets, with a row in ``signoff/pending`` whose reason starts with 'tool:'. It was seen to fail on the GDS of 29d1fcf, and ``make selftest`` runs it on three small generated layouts: a gate on 30 um2 of Metal1 and as much Metal2 without a diode, and the same with a diode joined only on Metal2, must fail, and one whose diode joins on Metal1 must pass.
