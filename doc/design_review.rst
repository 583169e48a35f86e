Alcor-SUF design review
=======================

The plan was reviewed against the requirements before design work, each finding worked through a concrete case, and the plan was fixed. R0 was found before the review. A second review of the fixed plan found S1 to S4, which the interface note now settles. Serious findings would have given wrong results, lost data or a missed target.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 33 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R0
     - Seven SRAMs in one row on the south edge need about 3.7 mm, while a 2.2:1 outline at 52% is about 3.0 mm wide.
     - serious
     - Each seed SRAM moves into its tile, on the tile's south edge with pins facing north. The kernel and result SRAMs form one row on the die's south edge, pins facing the tiles.
     - floorplan check script (macro orientation, pin sides, outline ratio)
   * - R1
     - Four sums of one tile complete in one beat (seeds eta 1, phi 0 to 3 in beat 14), but the seed SRAM takes one write per cycle, so three sums of every odd row were lost.
     - serious
     - A four-entry write queue in front of each seed SRAM, at 3 cycles of latency.
     - test=workload, test=burst
   * - R2
     - Reusing a position with no gap put the new event's valid-bit clear on the same edge as the old event's last register-file write. If the write won, sweep-1 updates read the old event's energy.
     - serious
     - No valid bits. The slot word tells whether a neighbour holds this event's value, and the last slot writes only the result path.
     - test=workload, random data at 64 cycles per event, bit-exact against the model
   * - R3
     - R is unsigned Q1.11, but the product was a signed 19x12 multiply, so R = 0x800 read as -1.0 and every seed with R of 1.0 or more gave 0.
     - serious
     - D times the zero-extended R, a signed 19x13 product.
     - model tests, test=corner (R = 0x800, 0xA00, 0xFFF against negative and positive D)
   * - R4
     - D = S - (P >> 9) floored the neighbour sum and raised E by up to 2 LSB (S = 10, K = 384, E = 1, R = 2048 gave 10 for an exact 9.25).
     - serious
     - D = S - ((P + 256) >> 9), which keeps the 19x12 reciprocal multiply. The specification states the 1 LSB bound against the real-valued formula.
     - model test of the bound on random inputs
   * - R5
     - The enable both stalled the pipeline and stopped idle tiles, so an isolated event froze with slot 63 in L1 to L4, and its last two beats and ``tlast`` waited for the next event.
     - serious
     - An empty slot is a bubble with valid 0. The enable falls only for a kernel access. A tile stops its clocks only when F to L4, exchange and result registers are empty.
     - test=latency, isolated events and an end with one event in flight
   * - R6
     - Events admitted less than 64 cycles apart are in sweep 4 together, so the second event's results become final while the first is still streaming.
     - serious
     - Each result SRAM takes a word in any cycle, with a write pointer per position. Events leave in admission order, one at a time, cut-through only for the one streaming.
     - test=burst, back-to-back events with random output back-pressure
   * - R7
     - Each side of the register crossing cleared its held address and data with its own reset. A fabric reset during a write could write 0 to offset 0, and a compute reset could answer OKAY with zero data.
     - serious
     - Resets clear only the request and acknowledge flags, never held address, data, strobes or read data.
     - test=reset_transfer
   * - R8
     - Kernel writes were taken only while idle and without the stall that reads get, and a 48-bit word written as two halves could be torn by an event starting between them.
     - serious
     - The word is staged in KWORD_LO and KWORD_HI and written whole in one SRAM cycle behind a one-cycle stall. Only a write to a set in use is refused with SLVERR.
     - test=ksets, writes to a free set and to a set in use while running
   * - R9
     - A compute reset during output left the result frame open, and the readout took the next event's beats as part of it.
     - minor
     - The interface note states that a compute reset cuts the open frame short, and that the readout is reset with the compute domain.
     - test=reset_compute
   * - R10
     - The SRAM access time at the slow corner was taken as 5.1 to 5.4 ns, and the kit gives 5.07 to 5.57 ns.
     - minor
     - Figure corrected. DOUT still goes straight into a register at the pins, which leaves about 1.1 ns for wire and skew.
     - sign-off setup at the slow corner, SRAM read paths
   * - R11
     - The 6.3 ns stage budget left out the scan flop's 0.46 ns clock-to-output and 0.35 ns setup and the 0.3 ns skew inside a tile. About 5.85 ns remains, and L2 with its final adder was estimated at 5.88 ns.
     - serious
     - Budget re-derived at 5.8 ns. L2 ends in carry-save form, L3 reduces D times R to two rows, and the final 31-bit add moves into L4 with the hybrid adder.
     - placed tile, slow corner per loop stage (run record First placement of both levels: L1 to L4 at +1.03, +0.62, +0.94 and +0.30 ns)
   * - R12
     - A 700 x 1,000 um tile at 52% left 2% for growth instead of the 18% that taps, tree and repair add, and a 790 um tile made the die 2.5:1.
     - serious
     - The outline follows the first synthesis with 18% growth, the die width is set for 2.2:1, and growth goes into tile height (about 720 x 1,100 um, die about 3,000 x 1,370 um).
     - floorplan check script on the routed databases (run records First route of the top, Second route of the top and Outline at the specification's utilization). The outline is now sized from the routed areas with 20% growth in the tile and 26% at the top. The die is 2,858.88 x 1,304.10 um (2.19:1, 3,728,265 um2 against the goal of 3,730,000), and in the release run of commit 77eec95 (release 1.1) the tile lands at 51.97% and the top at 51.7%, in that of commit f7ed80d (release 1.2) at 51.97% and 51.9%.
   * - R13
     - The 4.6 ns insertion was only a cap, but the link and readout blocks are balanced to 4.6 ns, so a port register clocked at 3.9 ns loses 0.7 ns of its port budget.
     - serious
     - Every flop and SRAM at 4.1 to 4.6 ns, port registers at 4.3 to 4.6 ns, skew within 0.5 ns.
     - flat timing script, insertion and skew per sink group with port registers apart (run records First route of the top, Second route of the top and Clock insertion at every sink). The tree is balanced on estimates with sign-off's capacitance factors, to 4.42 ns, with each tile at the mean latency of its registers behind its clock pin at slow, its delay stages beside the pins that they feed and each port register's leaf padded to its floor. In the release run of commit 77eec95 (release 1.1, run record Release 1.1) every sink lies in its window at slow at both ends of the fill bracket: without fill the port registers span 4.336 to 4.504 ns and the latest sink 4.536 ns, with the fill tied to VSS 4.359 to 4.532 ns and 4.548 ns. Skew is 0.287 ns. In release 1.2 (commit f7ed80d, run record Release 1.2) the early leaves are padded to within 0.25 ns of the latest register, and with the fill tied to VSS 44 registers lie up to 0.011 ns above the 4.6 ns ceiling, a listed miss; without fill every sink lies in its window, the latest at 4.581 ns. In release 1.2.2 (commit 0133e5c, run record Release 1.2.2) the ECO takes out the first delay stage of the top registers' branch where the latest lies above 4.57 ns with the fill tied to VSS, and every sink lies in its window at both ends of the fill bracket: without fill 4.123 to 4.482 ns, port registers from 4.316 ns, with the fill tied to VSS up to 4.498 ns.
   * - R14
     - One clock gate per register-file word drives 16 flops, against the kit's fanout limit of 8.
     - minor
     - A clock gate per half word, 192 per tile.
     - sign-off electrical check of ``alcor_tile`` (run record First sign-off of the routed tile: fanout at most 8, passed; again in the tile's runs of the run records First route of the top and Second route of the top)
   * - R15
     - One event per 64 cycles has no margin, and each kernel access costs a cycle.
     - minor
     - The throughput run makes no register access, and the specification states the cost.
     - test=workload, figure cycles_per_event
   * - S1
     - An asynchronous assertion of the compute reset could move the kernel SRAM's address or enables inside their setup and hold window and damage stored words, and the plan did not say whether the table survives.
     - serious
     - The kernel port logic takes the compute reset with synchronous assertion, and the SRAM pin registers have no asynchronous clear. The table survives a compute reset.
     - test=reset_compute (table read back after the reset), sign-off timing of the kernel pin registers
   * - S2
     - The kernel-set guard missed an event still being received. With the link paused after beat 10 and KSET changed, writes to the paused event's set were accepted.
     - serious
     - A set is in use from the acceptance of beat 0 until the last kernel read or the drop. A write decided in the cycle of a beat 0 with that set is refused.
     - test=registers
   * - S3
     - A kernel access during the last sweep could hold a tile's result valid for two cycles, and ``result_out`` would write the result twice.
     - serious
     - Each tile's result valid is high for exactly one cycle per result, and ``result_out`` runs through the stall.
     - test=registers
   * - S4
     - A missing ``tlast`` on beat 26 could be read two ways.
     - minor
     - Frames are delimited by ``tlast``. Beat 26 without ``tlast`` drops the frame and discards through the next ``tlast``, with one error counted.
     - test=frames

The first review recomputed and found sound the SRAM sizes, the pin counts and layers on every edge, the SRAM read paths, the three port budgets, the clock tree depth under the fanout limit, the distribution of the kernel word and enable, the 1.5% + 1.5% IR-drop split, the range of D, the store depths, the exchange distances (13 and 45 cycles against the 8 allowed), the equivalence of the update order with sequential Gauss-Seidel, and the latency of about 218 cycles against 280.

Tile clock gate
---------------

The gate that stops the tiles' clock while the tile bus is idle (Alcor-SUF specification, section Clock gating) was reviewed in the same way, by working bus sequences through the RTL edge by edge and by simulating the gated tiles against tiles on the free-running clock.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 33 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The count of ten advances was argued as six to the result and exchange registers and two more, which is eight. The neighbour's halo write waits for the eighth advance, and with a count of seven tile 1 missed a west halo entry in a random run of four tiles.
     - minor
     - The count is eight, derived edge by edge in the specification.
     - ``make tile_wake_test`` (fails with a count of seven)
   * - P2
     - The top bench can't see the gate. The last slot before an idle gap is slot 63, which sends no exchange, so a count of seven passes every bench run, and so does a gate held open.
     - minor
     - A unit test drives four gated tiles and four tiles on the free-running clock with the same random bus words, stalls and resets, and compares their outputs every cycle and their register files and seed stores while the gate is shut.
     - ``make tile_wake_test``

The review found sound the first seed write and the first slot after a long idle time, stalls at every point of an event's last slots and long runs of them, compute resets in mid-event and right after the gate shuts, the I register's word while the gate is shut, and scan shift. With the first count of ten, the gated design ran the bench's twelve runs and eight random seeds with every port and every tile output equal, cycle by cycle, to a copy with the gate held open, and the four-tile run held with a count of eight.

Spare cells, scan chains and port neighbours
--------------------------------------------

The changes of release 1.3 to the specification (spare cells and metal-only fixes, the shared-out scan chains, the clock window's margin and the ports against neighbours at 4.6 ns) were reviewed before they were built, by a reviewer who had only the requirements and the changed specification and worked concrete cases through it. The specification was fixed for each finding below, except where the fix column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 33 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The hold row for the ports gave the neighbour's clock but no minimum outside delay, so with the setup budget taken for hold too every port passed hold whatever its path.
     - serious
     - The constraints' minimum outside delays (0 ns) are named, and the check times hold on them. The neighbour's late edge at fast (1.05 x 1.91 ns) is also what the ECO repairs every functional output against.
     - ``make port_timing``
   * - Q2
     - 21 tied inputs of a cluster on two tie cells put at least 11 loads on one, against the kit's fanout limit of 8, and ``dont_touch`` keeps the flow from splitting them.
     - serious
     - Each tie cell of a cluster drives at most 8 loads, and a cluster holds as many tie cells as that needs.
     - sign-off electrical (fanout) on both levels
   * - Q3
     - A fix register at the kernel SRAM's pins, or a held value of the register crossing, must have no asynchronous clear, and a spare flop on the compute reset has one. No spare flop runs on ``axil_clk``.
     - serious
     - ``RESET_B`` of a spare flop sits on the cluster's high tie, like most registers of each level, and a fix that needs a reset moves it to the compute reset. A fabric-side fix moves a spare flop's clock pin to an ``axil_clk`` leaf. No spare cluster runs on ``axil_clk``.
     - specification, section Spare cells
   * - Q4
     - Grid points dropped on the top's SRAMs left rows about 190 um from a cluster.
     - minor
     - A point on a macro moves to the row space of its square that no cluster reaches, and is dropped only where none is left. The flow measures the farthest row site.
     - the placement stage's spare report and the routed floorplan check
   * - Q5
     - The spares take the tile from 52.0% to about 52.7%, and the statement of work gives 52%.
     - minor
     - The outline stays as it is, since the die-area goal leaves no room, and utilization is given with and without the spares. The one point of tolerance is the release's own target.
     - the routed floorplan check
   * - Q6
     - The spares go in after global placement, so the flow that CI runs never sees them.
     - minor
     - The spares go in inside the placement stage, which CI runs, and the top's scan stage runs after them, so the chains count them.
     - CI's flow through placement, ``make scan_shift`` on both levels
   * - Q7
     - A tile fix could have used Metal5 or TopMetal1, which carry the grids.
     - minor
     - A fix uses the level's own signal layers, Metal1 to Metal4 in a tile and Metal1 to TopMetal1 in the top.
     - specification, section Metal-only fixes
   * - Q8
     - A metal-only fix can't add the diodes by which the flow repairs antennas.
     - minor
     - A fix repairs an antenna by a jump to a higher layer near the gate.
     - run record Spare cells
   * - Q9
     - The branch trim moves only the top's registers, while the tiles' sinks and the SRAMs move with routing as well.
     - minor
     - The ECO also trims each tile's own branch to a common tile mean (specification, section Clock insertion and skew). The SRAMs keep their places from the tree stage, and flat timing holds every sink to the same margins.
     - ``make flat_timing``, ``make fill_timing``
   * - Q10
     - "Port register" was not defined, so the ``ready`` register's window was unclear.
     - minor
     - A port register has a functional port in its input cone or drives one. The scan ports are left out, since they face the tester at 40 ns.
     - ``make flat_timing``
   * - Q11
     - 4.6 x 0.416 is 1.915 ns, which rounds to 1.91 ns and not 1.92 ns. One figure serves both the input and the output side.
     - minor
     - 1.91 ns. An earlier neighbour at an input is covered by sign-off's own hold items, which count from the block's mean at fast (about 1.78 ns).
     - ``make port_timing``, sign-off timing
   * - Q12
     - Choosing the spare flops' reset by count picks the tie in a tile.
     - minor
     - The tie is taken on purpose (finding Q3), and the specification says so.
     - specification, section Spare cells
   * - Q13
     - Comparing only registers misses a clock-gate enable or an output port, and synthesized cones use cells that no cluster holds.
     - minor
     - Every endpoint is compared, the patch is resynthesized with the spares' cell types only, and the RTL change is kept as a patch.
     - run record Spare cells
   * - Q14
     - The chains' mean is about 1,180, not 1,170, and the longest chain, not the mean, sets shift time.
     - minor
     - Figures corrected. The chain-end rule is stated for both levels.
     - ``make scan_shift``
   * - Q15
     - 40 spare flops on the free-running clock add about 4% to a tile's clocked flops, against the 2% allowed.
     - minor
     - Each cluster's flops sit behind a clock gate of their own with a registered enable that is low in functional mode.
     - sign-off power on both levels
   * - Q16
     - The window did not say whether it holds the derated or the nominal arrival.
     - minor
     - The window holds the latency midway between early and late, as the port budgets count it.
     - ``make flat_timing``
   * - Q17
     - A table header named a share of the cell area where the figure was a utilization in points.
     - minor
     - Header corrected.
     - specification, section Spare cells

The review found sound the cluster area, the 141 um figure of a full grid, the tile's 20 clusters and their 0.7 points, the 10% bound of 1,060 to 1,296 flops, the ratio of 0.416, a port register's loss of 0.27 ns against a neighbour at 4.6 ns, the skew with its margins, a spare flop's behaviour in shift and in functional mode, and that the fix layers leave the base layers and their fill intact.

Spare clock gates in the tiles
------------------------------

After release 1.3, the tile's spare clock gates were given a new rule for joining the tree, with buffers behind each gate and a bound on the routed tile's clock sinks (specification, section Spare cells). That change was reviewed before release 1.3.1 was built, in the same way, by a reviewer who had only the requirements and the changed specification. The specification and the bound were fixed for each finding below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 33 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A bound of -0.25 to +0.15 ns around a tile mean of 4.39 ns puts the earliest sink at 4.14 ns, 0.01 ns inside the floor once the top's routing moves it 0.03 ns earlier, and the bound with both margins is wider than the window.
     - serious
     - Bound narrowed to -0.16 to +0.14 ns, which keeps a tile's sinks at least 0.05 ns inside each edge with the tiles' means at 4.37 ns, within 0.04 ns.
     - the tile's final stage, ``make flat_timing``, ``make fill_timing``
   * - T2
     - A bound 0.40 ns wide allows more skew inside a tile than the 0.3 ns that the setup budget takes.
     - minor
     - The bound is 0.30 ns wide.
     - the tile's final stage, sign-off's slack items
   * - T3
     - The metal-only procedure moved only a spare flop's ``D`` and kept ``RESET_B`` on a reset net, while the cluster ties ``RESET_B`` high and holds the gate enable low, so a fix written from it never clocks the flop.
     - serious
     - The procedure moves the cluster's gate enable to the high tie, and ``RESET_B`` to the compute reset only where the fix needs a reset.
     - not covered: the spare trial's fix takes no spare flop
   * - T4
     - The top's join rule named no load limit, so a gate could make a ninth load on a net that already drives 8.
     - serious
     - One rule for both levels: a gate joins only a net with fewer than 8 loads. The flow applied that limit at both levels already.
     - sign-off's electrical items
   * - T5
     - The bound named registers, while the conclusion was drawn for every sink; a seed SRAM clock at +0.20 ns would pass it and miss the margin.
     - minor
     - The bound covers every clock sink, the seed SRAM's clock pins among them, as the stage already counts them.
     - the tile's final stage
   * - T6
     - "A tied enable" makes the gated clock constant, yet a fix ties the enable high, and "they switch only in shift" stops holding once a fix enables the gate.
     - minor
     - Worded as an enable tied low, and as switching only in shift until a fix enables the gate.
     - specification, section Spare cells
   * - T7
     - The cluster table gave one tie of each kind, which with 17 low loads breaks the 8 loads a tie cell.
     - minor
     - Inverters are tied high as well, which leaves 15 low and 8 high loads. The table gives the two low ties and the one high tie that a cluster holds.
     - ``make place`` (cluster contents), the floorplan check

The review found sound that the buffers behind a held-off gate do not switch in functional mode and add little in shift, that enabling a gate for a fix leaves the spare flop's clock path, its hold in shift and its place in the window as signed off, that a fix leaves the high tie within the fanout limit, and that the scan sections agree that a spare flop never ends a chain.

