First placement of both levels
==============================

The first full-size synthesis of each level sized the outline, and both levels were then floorplanned, powered and placed at 7.5 ns. The top was placed on the tile's abstract LEF and timing views written from the placed tile, one corner a session, so its figures are estimates until the tile is routed.

Synthesis gave 13,266 cells in the tile (12,403 without buffers, ties and the SRAM) and 9,918 in the top (9,301), against the plan's estimates of 17,000 and 11,000. Nothing was added to reach a size, and ETA_ROWS stays at 4, the nearest setting to the estimate. The smaller tile gave a 684 x 960 um tile and a 2,830 x 1,289 um die (2.20:1), where the plan had about 720 x 1,100 um and 3,000 x 1,370 um.

From ``build/alcor_tile/reports/4_place.txt`` (commit e5b325a)::

   setup at slow: worst slack -0.031 ns, total negative slack -0.416 ns, 18 failing endpoints
   loop stage L1: 138 register bits, worst setup slack 1.297 ns at slow
   loop stage L2: 60 register bits, worst setup slack 0.799 ns at slow
   loop stage L3: 67 register bits, worst setup slack 0.629 ns at slow
   loop stage L4: 1085 register bits, worst setup slack -0.031 ns at slow
   utilization 50.1% (cells 263044 um2, SRAMs 57521 um2, core less tiles 639857 um2)

From ``build/alcor_suf/reports/4_place.txt`` (commit e5b325a)::

   setup at slow: worst slack 0.370 ns, total negative slack 0.000 ns, 0 failing endpoints
   utilization 50.8% (cells 226067 um2, SRAMs 263383 um2, core less tiles 964121 um2)

The tile's worst path ran from the L4 register through the final adder and clamp to a register-file entry, whose data fans out to the 1,085 register-file, exchange and result bits. Commit c02678d then removed two unread tile inputs (``slot_first`` and ``test_mode``), and the same flow on that netlist placed the tile at +0.298 ns with every loop stage positive. The flow was not changed between the two runs, so the 0.33 ns between them is the spread of placement on this path, not a fix, and the L4 fan-out stays the path to watch::

   setup at slow: worst slack 0.298 ns, total negative slack 0.000 ns, 0 failing endpoints
   loop stage L1: 138 register bits, worst setup slack 1.027 ns at slow
   loop stage L2: 60 register bits, worst setup slack 0.618 ns at slow
   loop stage L3: 67 register bits, worst setup slack 0.938 ns at slow
   loop stage L4: 1085 register bits, worst setup slack 0.298 ns at slow
   utilization 50.0% (cells 263494 um2, SRAMs 57521 um2, core less tiles 642406 um2)

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - WNS at slow
     - TNS
     - Utilization
   * - alcor_tile
     - e5b325a
     - -0.031 ns
     - -0.416 ns
     - 50.1%
   * - alcor_tile
     - c02678d
     - +0.298 ns
     - 0
     - 50.0%
   * - alcor_suf
     - e5b325a
     - +0.370 ns
     - 0
     - 50.8%
   * - alcor_suf
     - 30394a8
     - +0.390 ns
     - 0
     - 50.7%
   * - alcor_suf, on the routed tile's views
     - bfd7fdf
     - +0.450 ns
     - 0
     - 50.8%

The top was placed again at commit 30394a8 on the views of that placed tile, from a clean checkout, with a die of 2,830 x 1,293 um (2.19:1)::

   setup at slow: worst slack 0.390 ns, total negative slack 0.000 ns, 0 failing endpoints
   utilization 50.7% (cells 225927 um2, SRAMs 263383 um2, core less tiles 964404 um2)

Once the tile was routed, the top was placed once more at commit bfd7fdf on the routed tile's LEF and Liberty, with the same die::

   setup at slow: worst slack 0.450 ns, total negative slack 0.000 ns, 0 failing endpoints
   utilization 50.8% (cells 226375 um2, SRAMs 263383 um2, core less tiles 964404 um2)

The floorplan check passed on both placed levels (``0 failed``). Not checked here: hold, since there is no clock tree yet, and routing.
