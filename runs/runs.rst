Runs
====

Each row is one flow run that decided something. Slack is at the slow corner for setup and at the fast corner for hold. Area is the placed standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - alcor_tile
     - e5b325a
     - placement
     - -0.031
     - -0.416
     - not timed
     - not routed
     - not run
     - 263,044
     - First placement of both levels
   * - alcor_suf
     - e5b325a
     - placement
     - +0.370
     - 0
     - not timed
     - not routed
     - not run
     - 226,067
     - First placement of both levels
   * - alcor_tile
     - c02678d
     - placement
     - +0.298
     - 0
     - not timed
     - not routed
     - not run
     - 263,494
     - First placement of both levels
   * - alcor_suf
     - 30394a8
     - placement
     - +0.390
     - 0
     - not timed
     - not routed
     - not run
     - 225,927
     - First placement of both levels
   * - alcor_tile
     - c737eb5
     - GDS, whole sign-off (SIGNOFF PASS)
     - +0.255
     - 0
     - +0.013
     - 0
     - 0
     - 290,999
     - First sign-off of the routed tile
   * - alcor_suf
     - bfd7fdf
     - placement on the routed tile's views
     - +0.450
     - 0
     - not timed
     - not routed
     - not run
     - 226,375
     - First placement of both levels
   * - alcor_tile
     - 98b52a5
     - GDS on the 26% outline, whole sign-off (SIGNOFF PASS)
     - +0.091
     - 0
     - +0.025
     - 0
     - 0
     - 290,732
     - First route of the top
   * - alcor_suf
     - 98b52a5
     - GDS after the ECO, whole sign-off (FAIL on clocks and electrical)
     - +0.029
     - 0
     - +0.054
     - 0
     - 0
     - 268,810
     - First route of the top
   * - alcor_tile
     - 7b6dc7b
     - GDS from a clean checkout, whole sign-off (FAIL on setup)
     - -0.005
     - -0.005
     - +0.017
     - 0
     - 0
     - 277,788
     - Second route of the top
   * - alcor_tile
     - 9e88e06
     - GDS from a clean checkout, whole sign-off (SIGNOFF PASS, recorded)
     - +0.282
     - 0
     - +0.014
     - 0
     - 0
     - 277,790
     - Second route of the top
   * - alcor_suf
     - 9e88e06
     - GDS from a clean checkout, whole sign-off (FAIL on setup at four tower inputs)
     - -0.234
     - -0.430
     - +0.057
     - 0
     - 0
     - 257,142
     - Second route of the top
   * - alcor_suf
     - 29d1fcf
     - GDS rebuilt from the scan stage, whole sign-off (SIGNOFF PASS)
     - +0.113
     - 0
     - +0.024
     - 0
     - 0
     - 254,702
     - Second route of the top
   * - alcor_tile
     - 2833232
     - route, sign-off PASS
     - +0.461
     - 0
     - +0.043
     - 0
     - 0
     - 281,040
     - Outline at the specification's utilization (diodes at global routing)
   * - alcor_suf
     - 2833232
     - global route, stopped
     - not timed
     - not timed
     - not timed
     - 386 (Metal3)
     - not routed
     - 250,295
     - Outline at the specification's utilization (margin 9.6 um)
   * - alcor_suf
     - 2833232
     - ECO, sign-off FAIL (clock slew)
     - +0.269
     - 0
     - +0.031
     - 0
     - 0
     - 252,149
     - Clock insertion at every sink (attempt 2)
   * - alcor_tile
     - 2833232
     - route, sign-off PASS
     - +0.555
     - 0
     - +0.044
     - 0
     - 0
     - 281,023
     - Antennas across the tile edge
   * - alcor_suf
     - 2833232
     - ECO, sign-off PASS
     - +0.227
     - 0
     - +0.052
     - 0
     - 0
     - 252,704
     - Clock insertion at every sink (attempt 3)
   * - alcor_suf
     - 2605017
     - ECO, sign-off FAIL (record only)
     - +0.187
     - 0
     - +0.052
     - 0
     - 0
     - 252,392
     - Clock insertion at every sink (tile views without drivers; 21 sinks outside)
   * - alcor_suf
     - trial on 2833232, 4 threads
     - ECO, flat timing PASS
     - +0.234
     - 0
     - +0.057
     - 0
     - not checked
     - 255,194
     - Clock insertion at every sink (attempt 4, first form: 52.1% utilization)
   * - alcor_suf
     - trial on 2605017, 4 threads
     - ECO, flat timing FAIL
     - +0.233
     - 0
     - +0.053
     - 0
     - not checked
     - 252,880
     - Clock insertion at every sink (attempt 4, leaves at 0.18 ns: 45 sinks outside)
   * - alcor_suf
     - c16b650
     - ECO, sign-off PASS
     - +0.202
     - 0
     - +0.055
     - 0
     - 0
     - 253,793
     - Clock insertion at every sink (attempt 4)
   * - alcor_tile
     - b877af8
     - route, sign-off PASS, release PASS
     - +0.555
     - 0
     - +0.044
     - 0
     - 0
     - 281,023
     - Release 1.0
   * - alcor_suf
     - b877af8
     - ECO, sign-off PASS, release PASS
     - +0.202
     - 0
     - +0.055
     - 0
     - 0
     - 253,793
     - Release 1.0
   * - alcor_tile
     - 003ef31
     - route, sign-off PASS
     - +0.555
     - 0
     - +0.044
     - 0
     - 0
     - 281,023
     - Metal density and fill
   * - alcor_suf
     - 003ef31
     - ECO, sign-off PASS
     - +0.202
     - 0
     - +0.055
     - 0
     - 0
     - 253,793
     - Metal density and fill
   * - alcor_tile
     - d747f94
     - route, sign-off PASS, clean checkout
     - +0.555
     - 0
     - +0.044
     - 0
     - 0
     - 281,023
     - Metal density and fill
   * - alcor_suf
     - d747f94
     - ECO, sign-off PASS, clean checkout
     - +0.202
     - 0
     - +0.055
     - 0
     - 0
     - 253,793
     - Metal density and fill
   * - alcor_tile
     - a2a535b
     - decap and fill, sign-off PASS
     - +0.556
     - 0
     - +0.044
     - 0
     - 0
     - 281,023
     - Decap cells and fill
   * - alcor_suf
     - a2a535b
     - decap and fill, ECO on the fill bound, sign-off PASS; flat insertion 0.001 ns under at one port register
     - +0.183
     - 0
     - +0.041
     - 0
     - 0
     - 251,002
     - Decap cells and fill
   * - alcor_tile
     - 77eec95
     - release 1.1, clean checkout, sign-off PASS with and without the release bars
     - +0.556
     - 0
     - +0.044
     - 0
     - 0
     - 281,023
     - Release 1.1
   * - alcor_suf
     - 77eec95
     - release 1.1, clean checkout, tree balanced on the tiles' mean latency, sign-off PASS with and without the release bars
     - +0.308
     - 0
     - +0.050
     - 0
     - 0
     - 251,064
     - Release 1.1

   * - alcor_suf
     - 7578824
     - tile clock gate, tree of sg13g2_buf_2 and sg13g2_buf_4, stopped in detailed routing: 782 delay stages, registers' mean arrival 4.62 ns
     - -0.114 (global route)
     - -0.659
     - -0.033
     - not read
     - not routed
     - not read
     - Power by unit
   * - alcor_suf
     - cf3ffe0
     - tile clock gate, first ECO: sign-off setup -0.039 ns on s_tower_tlast after a long hold cell; gate-level runs failed at seeds 2 and 3
     - -0.039
     - not read
     - not read
     - 0
     - 0
     - not read
     - Tile clock gate and centred straps
   * - alcor_suf
     - cf3ffe0
     - tile clock gate open in reset, ECO hold repair without the long delay cells, centred straps; sign-off failed only levels and record
     - +0.177
     - 0
     - +0.044
     - 0
     - 0
     - 254,896
     - Tile clock gate and centred straps
   * - alcor_suf
     - 0a49a75
     - signed off after its record run; leaf buffers sg13g2_buf_4, 90 early-leaf delay stages, 316 diodes beside tile inputs; flat timing found one register at the 4.6 ns ceiling and 41 above it with the fill tied to VSS; stopped during the own checks
     - +0.297
     - 0
     - +0.048
     - 0
     - 0
     - 251,429
     - Release 1.2
   * - alcor_tile
     - f7ed80d
     - release 1.2, signed off; netlist and layout as in release 1.1
     - +0.556
     - 0
     - +0.044
     - 0
     - 0
     - 281,023
     - Release 1.2
   * - alcor_suf
     - f7ed80d
     - release 1.2, signed off after its record run; 44 registers above the 4.6 ns ceiling with the fill tied to VSS, 2 shapes above the strict antenna deck's rule
     - +0.330
     - 0
     - +0.042
     - 0
     - 0
     - 252,886
     - Release 1.2
   * - alcor_suf
     - f7ed80d's placement, attempt B
     - routed and filled, signed off; 30 port registers up to 0.019 ns under their floor without fill
     - +0.265
     - 0
     - +0.051
     - 0
     - 0
     - 252,760
     - Clock ceiling and tile pin diodes
   * - alcor_suf
     - f7ed80d's placement, attempt C
     - routed and filled (flow figures, no sign-off run); 5 port registers 0.015 ns under their floor with the fill tied to VSS
     - +0.270
     - 0
     - +0.047
     - 0
     - 0
     - 253,083
     - Clock ceiling and tile pin diodes
   * - alcor_tile
     - 659d8e2
     - release 1.2.1, signed off; netlist and layout as in release 1.1
     - +0.556
     - 0
     - +0.044
     - 0
     - 0
     - 281,023
     - Release 1.2.1
   * - alcor_suf
     - 659d8e2
     - release 1.2.1, signed off; 26 registers above the 4.6 ns ceiling with the fill tied to VSS
     - +0.241
     - 0
     - +0.051
     - 0
     - 0
     - 252,753
     - Release 1.2.1
   * - alcor_suf
     - release 1.2.1's routed database, attempt G
     - ECO with the register branch trim, routed and filled, signed off
     - +0.252
     - 0
     - +0.028
     - 0
     - 0
     - 253,092
     - Clock ceiling and tile pin diodes
   * - alcor_tile
     - 0133e5c
     - release 1.2.2, signed off; netlist and layout as in release 1.1
     - +0.556
     - 0
     - +0.044
     - 0
     - 0
     - 281,023
     - Release 1.2.2
   * - alcor_suf
     - 0133e5c
     - release 1.2.2, signed off; every own check passes, the clock ceiling with the fill tied to VSS at +0.102 ns
     - +0.252
     - 0
     - +0.028
     - 0
     - 0
     - 253,092
     - Release 1.2.2
   * - alcor_tile
     - cd0fb05
     - release 1.3 candidate, signed off in the record run; power 3.0% over release 1.2.2's
     - +0.469
     - 0
     - +0.056
     - 0
     - 0
     - 287,360
     - Release 1.3 candidates
   * - alcor_suf
     - 94cd298
     - release 1.3 candidate, through ``8_final``; the ECO stopped (``FLW-0068``), window registers at 3.95 ns
     - +0.356
     - 0
     - -0.049
     - 0
     - 0
     - not read
     - Release 1.3 candidates
   * - alcor_suf
     - cd0fb05
     - release 1.3 candidate, routed (slack of ``8_final``); the ECO's trim left the registers 0.033 ns outside the clock window
     - +0.040
     - 0
     - -0.057
     - 0
     - 0
     - not read
     - Release 1.3 candidates
   * - alcor_tile
     - deb638a
     - release 1.3, signed off; hold repaired on global-route parasitics, spare gates off the tree
     - +0.521
     - 0
     - +0.034
     - 0
     - 0
     - 286,993
     - Release 1.3
   * - alcor_suf
     - deb638a
     - release 1.3, signed off; every port met against the neighbours; the tiles' sinks up to 0.179 ns over the clock window's ceiling (flat)
     - +0.201
     - 0
     - +0.048
     - 0
     - 0
     - 260,013
     - Release 1.3
   * - alcor_tile
     - d7f5ef5
     - release 1.3.1, signed off; spare gates on nearby ungated nets with buffers behind them, every sink within -0.068/+0.122 ns of the mean
     - +0.473
     - 0
     - +0.024
     - 0
     - 0
     - 286,762
     - Release 1.3.1
   * - alcor_suf
     - d7f5ef5
     - release 1.3.1, signed off in the release and record runs (record item failed in ``make signoff`` on a better setup slack); every sink at least 0.044 ns inside the clock window (flat)
     - +0.359
     - 0
     - +0.042
     - 0
     - 0
     - 260,492
     - Release 1.3.1
   * - alcor_tile
     - 8b84e98
     - release 1.4, signed off; a diode beside every gate of the 2 nets within 10% of the antenna rule
     - +0.473
     - 0
     - +0.024
     - 0
     - 0
     - 286,811
     - Release 1.4
   * - alcor_suf
     - 8b84e98
     - release 1.4, signed off; compute reset crossing repaired, laid out anew; tile 0's latest sinks 0.018 ns under the ceiling with the fill tied to VSS (specification's margin 0.03 ns missed)
     - +0.295
     - 0
     - +0.054
     - 0
     - 0
     - 260,555
     - Release 1.4
   * - alcor_suf
     - dd4d7b2
     - trial: the ECO's tile branch trim on the routed top of commit 8b84e98; tiles' means 4.381 to 4.403 ns without fill, every sink at least 0.051 ns (0.035 ns with the fill tied to VSS) inside its window
     - +0.295
     - 0
     - +0.054
     - 0
     - 0
     - 260,597
     - Tile clock balance
   * - alcor_tile
     - 8001a51
     - release 1.4.1, signed off; layout as in release 1.4
     - +0.473
     - 0
     - +0.024
     - 0
     - 0
     - 286,811
     - Release 1.4.1
   * - alcor_suf
     - 8001a51
     - release 1.4.1, signed off; tiles' clock branches trimmed in the ECO, the specification's clock margin met at both ends of the fill bracket
     - +0.295
     - 0
     - +0.054
     - 0
     - 0
     - 260,597
     - Release 1.4.1

Bench runs that decided something are in Kernel write cut by a compute reset and Mutants on the first passing bench.
