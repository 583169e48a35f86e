Alcor-SUF specification
=======================

Alcor-SUF unfolds calorimeter showers for one 4 (eta) x 16 (phi) trigger region of the trigger ASIC. Each event brings 108 tower energies on a 64-bit AXI4-Stream. A window unit in the top forms the 3x3 sum S of each of the 64 seeds, four identical tiles run four Gauss-Seidel sweeps over their 4x4 seeds with a cell-sharing kernel, and the 64 unfolded energies leave on a 32-bit AXI4-Stream. The block sustains one event per 64 cycles of the 7.5 ns compute clock, which is 2.08 M events/s against a trigger accept rate of 1 MHz.

We harden it in IHP SG13G2 as two levels, ``alcor_tile`` (four instances) and the top ``alcor_suf``, with seven SRAMs. What is seen at the ports and in the registers is given in the interface note (Alcor-SUF interface), and is not repeated here.

Data flow
---------

An event is a frame of 6 rows (eta -1 to 4) by 18 columns (phi -1 to 16), the region with a one-tower border. We number rows 0 to 5 and columns 0 to 17. Tower n = 18 x row + column travels in beat n / 4, lane n % 4, so an event takes 27 beats, and frames are delimited as the interface note describes (section Tower stream).

Seed (e, p), with e = 0 to 3 and p = 0 to 15, has S = the sum of the towers in rows e to e + 2 and columns p to p + 2, saturated at 65535. Tile t owns phi 4t to 4t + 3. Within it a seed has local column c = p - 4t and local row r = e, and its seed store address is {event[3:0], c[1:0], r[1:0]}, where event is the seed-store slot (0 to 15).

Eta-major order lets the window unit finish a row of 16 sums every 4.5 beats. Four sums of one tile can complete in the same beat (seeds eta 1, phi 0 to 3 all complete in beat 14), and a seed SRAM takes one write per cycle, so each tile has a four-entry write queue in front of its seed store. The queue drains in 4 cycles, before the tile's next group of sums.

The kernel set of an event is CTRL.KSET in the cycle in which its beat 0 is accepted. Each event gives one result frame of 32 beats, two energies a beat, in the order of the last sweep (interface note, section Result stream). Results leave as soon as they are final.

Arithmetic
----------

The kernel table holds one 48-bit word per kernel set k and eta ring q, at address {k[1:0], q[5:0]}. Local row r of every tile uses ring q = (RING_BASE + r) mod 64.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [8:0]
     - K of the phi-1 neighbour
     - Q0.9, unsigned
   * - [17:9]
     - K of the phi+1 neighbour
     - Q0.9, unsigned
   * - [26:18]
     - K of the eta-1 neighbour
     - Q0.9, unsigned
   * - [35:27]
     - K of the eta+1 neighbour
     - Q0.9, unsigned
   * - [47:36]
     - R, reciprocal of the diagonal
     - Q1.11, unsigned, 0 to 4095/2048

One update of a seed computes, in integers:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
     - Range
   * - P
     - sum of K x E over the four neighbours, exact (Q18.9)
     - 27 bits, unsigned
     - 0 to 133,953,540
   * - D
     - S - ((P + 256) >> 9)
     - 19 bits, signed
     - -261,628 to 65,535
   * - D x R
     - D times {1'b0, R}
     - 31 bits, signed
     - magnitude below 2^30
   * - E
     - clamp(0, 65535, (D x R + 1024) >>> 11)
     - 16 bits, unsigned
     - 0 to 65535

A neighbour outside the region, or one that holds no value of this event yet, reads 0. This is how the initial E = 0 of every seed is expressed, so nothing is cleared between events. Four sweeps are run, and E after sweep 4 is the result.

The neighbour sum is rounded half up to an integer before the multiply, because the reciprocal multiplier is 19 x 12 bits. This makes E differ from the real-valued formula. D is within 0.5 of the exact difference S - sum K x E, and R is below 2, so D x R is within 1 of the exact product, and E is within 1 LSB of clamp(0, 65535, round-half-up((S - sum K x E) x R)) for the same inputs. The bound holds per update. Flooring the sum instead would bias E upward by up to 2 LSB (S = 10, K = 384/512, E = 1, R = 1.0 gives 10 against an exact 9.25). The model computes the integer formula bit-exact and checks the bound on random inputs.

The extremes of D follow from S = 0 with all four K = 511 and E = 65535, which gives (133,953,540 + 256) >> 9 = 261,628, and from S = 65535 with P = 0. Both lie inside the signed 19-bit range. The largest product magnitude is 261,628 x 4095 = 1,071,366,660, below 2^30, so 31 signed bits hold it. R must be zero-extended, because R = 1.0 (0x800) read as signed would be -1.0.

Update order
------------

Each event has 64 slots per seed position, i = 0 to 63, with sweep = i / 16, c = (i / 4) % 4 and r = i % 4. The slot word carries the sweep as 0 to 3, while this text counts sweeps 1 to 4. Slot 63 is marked last. All four tiles run in lockstep and update the same local seed (c, r) in the same slot, so each sweep is column-major within the tile (c outer, r inner).

Four events are interleaved in positions 0 to 3. The sequencer gives each position every fourth cycle, and a position runs one event, issuing slot i of that event in its i-th turn. A stall cycle does not advance the rotation.

This schedule is exactly sequential Gauss-Seidel in the order (sweep, c, r, tile), so the model is a plain loop in that order. The seeds that the four tiles update in one slot are four columns apart and never neighbours, so their order within the slot does not matter. For every other pair of neighbours, the one earlier in the sequential order has already been updated in this sweep, and the one later holds the previous sweep's value, or 0 in sweep 1. The read rules below give exactly those values:

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Inside the tile
     - Across the tile edge
   * - eta-1 (r - 1)
     - this sweep, 0 at r = 0
     -
   * - eta+1 (r + 1)
     - previous sweep (0 in sweep 1), 0 at r = 3
     -
   * - phi-1 (c - 1)
     - this sweep
     - at c = 0, the west halo, tile t-1's column 3 of the previous sweep (0 in sweep 1, always 0 in tile 0)
   * - phi+1 (c + 1)
     - previous sweep (0 in sweep 1)
     - at c = 3, the east halo, tile t+1's column 0 of this sweep (always 0 in tile 3)

There are no valid bits. Whether a neighbour holds a value of this event follows from the slot word alone, and entries left by an earlier event in the same position are never read, even when the position is reused with no gap. The slot marked last writes only the result path and not the register file.

Edge exchange
~~~~~~~~~~~~~

Every tile sends its column 0 results of every sweep west, to tile t-1's east halo, where tile t-1 reads them at c = 3 of the same sweep, 12 slots later. It sends its column 3 results of sweeps 1 to 3 east, to tile t+1's west halo, where tile t+1 reads them at c = 0 of the next sweep, 4 slots later. The last sweep's column 3 values are not sent, so no exchange write can land in a position that a new event has taken. Each value carries its position and row.

A value is written at the end of the producer's L4. The next slot of the same position reads the register file in L1 one cycle later, so a reader 4 slots later is in L1 13 cycles after the write, and a reader 12 slots later 45 cycles after it. The exchange path is allowed 8 cycles. It is registered on both sides of every tile edge (out register at the end of L4, in register at the neighbour one edge later) and write the halo entry on the following edge, so a halo value is readable two cycles after the producer's own copy. All these registers load only in cycles in which the tiles advance.

Tile pipeline
-------------

Each position advances one update every 4 cycles, so the update loop has exactly four stages, and a new value must be readable by its event's next update 4 cycles later.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I
     - input registers for the slot word, kernel word, enable and seed write bus, loaded every cycle
   * - F
     - seed SRAM read of S (address sampled at the edge from I to F), slot control, kernel word, neighbour selects and read mask registered, DOUT registered at the end of F
   * - L1
     - four 96:1 register-file reads, zero where the neighbour holds no value of this event
   * - L2
     - four 16x9 products and S reduced to D in carry-save form, carry of the low 9 bits resolved
   * - L3
     - carry-save D times the zero-extended R reduced to two rows, rounding constant 1024 included
   * - L4
     - final 31-bit add, shift by 11, clamp, register-file write, exchange and result registers loaded at the end of the cycle

Slot X writes the register file at the end of its L4, and slot X + 1 of the same position is in L1 in the next advancing cycle and reads the register file directly. No bypass is needed.

L2 is the tightest stage. The kit has no full-adder cell, so compressors are built from XOR2 (about 0.28 ns each at the slow corner). Radix-4 Booth recoding of K and 4:2 compressors keep L2 to an estimated 4 ns. The inputs of the final adder in L4 arrive with a skewed profile, so we use the hybrid final adder (ripple near the LSB, Kogge-Stone in the middle, carry-select near the MSB) where the stock adder misses.

The register file holds 4 positions x 24 entries of 16 bits (96 entries, 1,536 flops), built from standard cells. Within a position, own seed (c, r) is entry 4c + r, west halo row r is entry 16 + r and east halo row r entry 20 + r. It has four read ports and three write ports (own result, west halo, east halo), and each entry has exactly one writer. Each half word of 8 flops has its own clock gate, enabled when that entry is written, because the kit's fanout limit is 8. That is 192 clock gates per tile.

ETA_ROWS is a package constant of 4, the only setting that is built, since the region's four eta rows lie in every tile. It sets the rows per tile, the register-file depth (4 x 6 x ETA_ROWS) and the event interval (16 x ETA_ROWS cycles).

Stall
~~~~~

The tile's advance signal is the enable held in its I register. A kernel-table access makes the sequencer send one slot word with valid 0 and enable 0. While that word sits in I, advance is 0, and every stage register, the register file, the exchange registers and the result registers of all four tiles hold at the next edge, so the tiles stay in step and the four-cycle loop keeps its spacing.

The seed SRAM is read only when I holds a valid slot with enable 1. Its DOUT holds when it is not read, so a stall between F and L1 keeps S correct. ``result_valid`` is high for exactly one cycle per result, in the cycle after the result register loads, even when a stall follows. ``result_out`` keeps running through the stall.

Clock gating
~~~~~~~~~~~~

A slot with nothing to do is a bubble with valid 0 and enable 1, never a stall. A tile gates the clocks of its stage registers with advance, and also when a stage neither holds nor receives a valid slot. F to L4, the exchange registers and the result registers therefore go quiet only once they are empty, and the last updates of an event never wait for the next event. Clock gates are a wrapper around ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable.

The top also stops the clock of all four tiles while they have nothing to do. One gate stands at the root of the tiles' clock branches, beside the ``clk`` port. Its enable is high in every cycle in which the tile bus carries a seed write or a valid slot, and from then on until the tiles have advanced eight times. The count runs in advances, taken from the bus enable one cycle late as the tiles' I registers take it, so a stall keeps the gate open. A slot sets its result and exchange flags at the sixth advance after the I register takes it, the flags fall at the next edge, and the neighbour writes the halo at the eighth advance. A seed write needs two edges, the second of which does not wait for an advance. While the gate is shut, the tiles' I registers keep the last bus word, which carried no valid slot and no seed write. The first edge after the gate opens therefore moves no valid slot and takes the new word. The gate is also open while the compute reset is asserted, from the synchronized copy's fall (section Resets), so that the tiles take the reset with their clock running like the rest of the compute domain, and during scan shift, like every other gate.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - ``tower_in``
     - stream input register beside the west pins, frame check, back-pressure while the seed store is full
   * - ``window``
     - two row buffers (36 towers), vertical 3-row sums per column then horizontal sums, four saturated sums per beat at most, a four-entry write queue and a write bus per tile, registered in the top and again in the tile
   * - ``sequencer``
     - admission, slot issue, kernel SRAM reads, broadcast of the slot word, kernel word and enable to the four tiles
   * - ``result_out``
     - result SRAM writes, readout of the oldest event, output skid buffer
   * - ``regs``
     - AXI4-Lite target and the register crossing, register file of the interface note, kernel accesses

The sequencer admits the oldest complete event in the seed store into position p in p's turn, when p is free and the result store has a free event slot, so events are admitted in arrival order. A seed-store slot is freed after the tiles have read its slot 63, and a result-store slot after its 32nd beat has left. A kernel set is in use from the acceptance of beat 0 of an event with that set until that event's last kernel read, or until its frame is dropped.

The sequencer runs two stages ahead of the tiles. In S0 it decides the issue and loads the kernel SRAM address register at the pins. In S1 the SRAM is read, and DOUT is registered at the pins together with the slot word and the enable, delayed to match. These registers drive all four tiles, which register them again in I, so kernel word, slot word and enable travel together. Fanout of the enable inside a tile starts from its own I register.

``result_out`` writes the results of tiles 0 and 1 for one slot as one word into result SRAM 0, and those of tiles 2 and 3 into result SRAM 1, at address {result slot[3:0], k[3:0]}. Events admitted less than 64 cycles apart are in sweep 4 together, so the write pointer is kept per position and each result SRAM takes a word in any cycle. Events leave in admission order, one at a time. The oldest event streams cut-through, and word k of both SRAMs gives beats 2k and 2k + 1, read no earlier than the cycle after it was written. Later events wait in the store. A compute reset in mid-event cuts the open frame short, as the interface note states.

``regs`` serves one AXI4-Lite access at a time on ``axil_clk``. Every register lives in the compute domain, and each access crosses by one four-phase request/acknowledge handshake. The fabric side holds address, data and strobes, the compute side holds read data and response, and both are taken only under the synchronized flag of the other side. Resets clear only the request and acknowledge flags, never the held values, so a reset of one side cannot corrupt a transfer that the other side is still capturing. The compute side takes the compute reset on a clock edge (section Resets). A kernel word is staged in KWORD_LO and KWORD_HI and written as 48 bits in one SRAM cycle. Kernel reads and writes each stall the pipeline for one cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Level
     - Size (um)
     - Ports used
   * - seed store, one in each tile
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - ``alcor_tile``
     - 419.95 x 136.97
     - A write (window unit), B read (stage F)
   * - kernel table
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - ``alcor_suf``
     - 596.48 x 118.78
     - one port, pipeline read or register access
   * - result store 0 and 1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - ``alcor_suf``
     - 702.83 x 136.97
     - A write (``result_out``), B read (readout)

The seed store holds 16 events of 16 seeds, the kernel table 4 sets of 64 rings, and each result store 16 events of 16 words. Every SRAM sits behind a wrapper that ties the BIST inputs low and the bit masks, A_DLY and B_DLY high.

The kit's access time at the slow corner is 5.07 to 5.57 ns. With 5% derate, 0.225 ns uncertainty and 0.35 ns setup, 7.5 - 0.225 - 0.35 - 1.05 x 5.57 leaves about 1.1 ns for wire and skew, so every DOUT goes straight into a register placed at the SRAM's pins, with no logic between.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.5 ns
     - compute side, tiles, SRAMs, both streams
   * - ``axil_clk``
     - 14.99 ns
     - AXI4-Lite side of ``regs``, asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``axil_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 7.5 ns
     - 14.99 ns
     - 0
     - 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1

The two clocks meet only in the register crossing and in the synchronizers of the resets:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - request flag
     - ``axil_clk`` to ``clk``
     - two-flop synchronizer
   * - held address, data, strobes
     - ``axil_clk`` to ``clk``
     - qualified by the synchronized request
   * - acknowledge flag
     - ``clk`` to ``axil_clk``
     - two-flop synchronizer
   * - held read data and response
     - ``clk`` to ``axil_clk``
     - qualified by the synchronized acknowledge
   * - compute reset, seen by the fabric side
     - ``rst_n`` to ``axil_clk``
     - two-flop synchronizer
   * - compute reset, synchronous copy
     - ``rst_n`` to ``clk``
     - two-flop synchronizer
   * - ``rst_n``, ``axil_rst_n``
     - ports to their own domains
     - reset synchronizers

Resets
~~~~~~

``rst_n`` and ``axil_rst_n`` are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain. What each reset does alone, and its minimum low time, are given in the interface note (section Resets). The tiles take ``rst_n`` from the top's compute reset synchronizer.

A reset that is used as data must change only on clock edges. Where the asynchronous assertion reaches the data inputs of several registers over paths of different delay, some take the new value at the next edge and some the old one, and a state machine can split. Such logic therefore takes ``rst_n`` through a plain two-flop synchronizer, which asserts and releases on clock edges:

- The fabric side of ``regs`` sees the compute reset 2 ``axil_clk`` cycles after the fall through its own synchronizer, and answers accesses SLVERR while it lasts.
- On ``clk``, a second synchronizer gives a synchronous copy that falls 2 ``clk`` cycles after ``rst_n``. Every register of the compute side of ``regs`` (acknowledge, the kernel-access flags, CTRL, KWORD_LO, KWORD_HI and the counters) takes it as a synchronous reset, and no access starts or completes while it is low, so the held response stays as it was. The kernel table's access flag, its completion stages and the enable registers on the kernel SRAM pins (MEN, WEN, REN) take it as well, and the tile clock gate's reset term comes from it.

The address and data registers on the kernel SRAM pins have no reset. An asynchronous clear could change the SRAM's address or enables inside their setup and hold window and damage a stored word. With the synchronous reset the pins change only on clock edges, a kernel write in flight completes whole or does not happen, because its address and data come from held registers under the synchronously reset flag, and MEN, WEN and REN clear on the first edge after the reset reaches them. The kernel table therefore survives a compute reset, while CTRL returns to its reset value. Every other register of the compute domain, the sequencer's among them, takes the asynchronous assertion.

The interface note asks for 40 ``clk`` and 20 ``axil_clk`` cycles for either reset, which is 300 ns in both domains. Every register with an asynchronous clear is cleared at the assertion. After it, the side that is not in reset runs at most the rest of the open handshake, and both flags must be low on both sides before the reset side samples them again. The longest course is one whole four-phase handshake:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Time
   * - request crosses to ``clk`` (two synchronizer flops and one register)
     - 3 ``clk``
     - 22.5 ns
   * - access completes, a kernel access waiting for its SRAM cycle
     - up to 3 ``clk``
     - 22.5 ns
   * - acknowledge crosses to ``axil_clk``
     - 3 ``axil_clk``
     - 45 ns
   * - request falls and crosses
     - 3 ``clk``
     - 22.5 ns
   * - acknowledge falls and crosses
     - 3 ``axil_clk``
     - 45 ns
   * - total
     -
     - about 157 ns

Three shorter chains run inside it. The synchronous compute reset takes 2 ``clk`` cycles through its synchronizer and one edge to clear the register block's compute side and the kernel SRAM's enables (22.5 ns). The fabric side sees a compute reset after 2 ``axil_clk`` cycles and answers the pending access (45 ns). After a fabric reset, a started access in the compute domain finishes and drops its acknowledge within 7 ``clk`` cycles (52.5 ns). The minimum of 300 ns covers the longest course about twice. The ports stay closed for two further cycles of their own clock after the release, while the release passes the synchronizer.

Scan
~~~~

We use full scan with 10 chains, and no chain mixes clock domains. Each tile has 2 chains of about 1,075 flops. The top's ``clk`` flops (about 2,000) are shared out over the nine compute chains, so that the longest chain, which sets shift time, lies within 10% of the mean. Chains 0 to 7 run through a piece of top flops near their tile and then through the tile, and chain 8 holds the rest of the top's ``clk`` flops. The pieces go ahead of the tiles, because each chain must end on a flop that is known after reset, and the top has only one such flop, which ends chain 8. The pieces are sized by the flow at the top's scan stage from the tiles' own chain lengths, so that every compute chain lies within 10% of the compute chains' mean (about 1,180 flops with the spare flops). Chain 9 holds the ``axil_clk`` flops (about 100), which shift on their own clock. The chain numbering is in the interface note.

``test_mode`` bypasses the two reset synchronizers by selecting the raw port, so resets are controlled from the pins during test. The two synchronized copies of the compute reset, on ``clk`` and on ``axil_clk``, come from plain two-flop synchronizers whose flops are on the chains and whose outputs act only as data or as a synchronous reset, so they need no bypass. Every clock gate takes ``scan_en`` as its test enable, so all gated registers shift. The RTL carries the scan ports with ``scan_out`` tied low, and the flow stitches the chains.

Each chain ends on a flop whose value is known after reset, so that ``scan_out`` is known too. Such a flop has a working reset, and its data and clock enable come only from ports, ties and flops that are known themselves. A synchronizer's first stage and a spare flop never end a chain. The rule holds at both levels, so a tile's ``scan_out`` pins are known after reset as well.

Floorplan
---------

The outline is sized from the routed areas at RTL freeze (run record Outline at the specification's utilization). The flow takes each level's synthesized cells with scan flops, adds the growth that the routed design showed for taps, clock tree, repair and diodes, adds the SRAMs, and sizes the core at 52%.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells with scan flops at synthesis
     - Cells routed
     - SRAM
     - Core at 52%
   * - ``alcor_tile``
     - 233,383 um2 (13,285 cells)
     - 281,023 um2 (20.4% more)
     - 57,521 um2
     - (281,023 + 57,521) / 0.52 = 651,000 um2
   * - ``alcor_suf``, outside the tiles
     - 199,831 um2 (9,895 cells)
     - 252,704 um2 (26.5% more)
     - 263,383 um2
     - (252,704 + 263,383) / 0.52 = 992,500 um2

The register-file flops alone (1,536 at 63.5 um2) take 0.10 mm2 of the tile.

The flow sizes the tile with a growth of 20% and the top with 26%. The tile's core comes out at 681.12 x 956.34 um (651,382 um2) and its die at 690.72 x 963.90 um, with margins of 4.8 um and 3.78 um. The top's core is four tiles and three 24.96 um channels wide, 2,837.76 um, and 1,288.98 um tall, and its margins are 10.56 um and 7.56 um. The die is 2,858.88 x 1,304.10 um (3.728 mm2, 2.19:1), within the goal of 3.73 mm2, and the band under the tiles is 325.1 um tall. The seven SRAMs side by side are 3,682 um wide, so they can't share one row. Each seed SRAM sits in its tile, and only the top's three (2,002 um) stand in a row along the die's south edge.

The tile's width is chosen so that the die comes out at 2.2:1, and its height follows from its area. Growth is thus taken in tile height and not in the die ratio. The top's margin in x is wider than in y, so that global routing's last column of 7.2 um lies wholly in the strip between the outer tile and the die's edge.

- Tiles abut in a row along the north edge, with 24.96 um plain channels between them (placement blockage, wires only).
- In a tile, the seed SRAM sits along the south edge. The register file and update unit sit in the middle, at the height of the exchange pins.
- The top band holds the tower pins, ``tower_in``, ``window`` and ``regs`` at the west end. The kernel SRAM sits under tile 1 with the sequencer above it. The result SRAMs sit at the east end with ``result_out`` above them.
- Every SRAM is placed mirrored (MX), so that its pins, which the kit draws on the bottom edge, face north into the logic it serves.
- Our own script measures utilization as (cells + SRAMs) over the tile core, and as (top cells + top SRAMs) over the top core less the tile footprints. The target is 52% at both levels.

.. list-table::
   :header-rows: 1

   * - Edge
     - ``alcor_suf``
     - ``alcor_tile``
   * - west
     - tower stream
     - exchange with tile t-1
   * - east
     - result stream
     - exchange with tile t+1
   * - south
     - AXI4-Lite under ``regs``, ``clk`` near the middle, resets, test
     - seed write bus, slot word, kernel word, enable, results, clock, reset, test
   * - north
     - none
     - none

Each exchange pin faces its partner on the neighbouring tile across the channel.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
     - Supply pins
   * - ``alcor_tile``
     - Metal1 to Metal4
     - Metal1 rails, sparse vertical Metal4 straps, horizontal Metal5 straps across the seed SRAM's Metal4 supply pins
     - Metal5
   * - ``alcor_suf``
     - Metal1 to Metal5
     - Metal1 rails in the band, Metal5 straps across the top SRAMs' Metal4 supply pins, vertical TopMetal1 straps over the whole die joining the tiles' Metal5 pins
     - TopMetal1

Nothing is drawn on TopMetal2, which belongs to the chip. The static IR-drop limit of 3% is split into 1.5% in the tile and 1.5% in the top, because a cell in a tile sees the top's drop at the tile's supply pins plus the tile's own.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a fault found after the base layers are fixed can be repaired by a change on the metal and via layers alone. The spares stand in clusters on a square grid of 200 um over each level's standard-cell area, outside the macro halos, the tiles and the channels. The grid is laid from the core and the macros as the database gives them, and a point that falls on a macro, a channel or outside the core moves to the nearest row space. It is dropped only where the clusters around it already keep every row within 150 um. No standard cell then lies more than about 150 um from a cluster (141 um on a full grid), and the floorplan check reports the largest distance that it finds.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count in a cluster
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - register of the design's own type, with reset and scan
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - small logic and polarity
   * - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``
     - 1 each
     - select, AND-OR-invert, compare
   * - ``sg13g2_buf_1``
     - 1
     - repeater or delay
   * - ``sg13g2_tielo``
     - 2
     - the cluster's own low ties
   * - ``sg13g2_tiehi``
     - 1
     - the cluster's own high tie

A cluster covers about 270 um2 with its ties and its clock gate. The gates' inputs are tied through the cluster's own tie cells, at most 8 loads a tie cell as the kit's fanout limit asks, so that their series transistors are off (NOR gates and inverters high, the others low), and their outputs are open. That gives 15 low loads and 8 high ones a cluster. The flops take ``D`` from a low tie of the cluster, and ``RESET_B`` from a high tie, like most registers of each level (99% of a tile's and 72% of the top's ``clk`` registers have no reset). A fix that needs a register with reset moves ``RESET_B`` to the compute reset. The spare flops are on ``clk``. A fix on the fabric side, about 100 flops beside ``regs``, moves a spare flop's clock pin to a nearby ``axil_clk`` leaf.

Each cluster's two flops take the clock through a clock gate of the cluster (``sg13g2_slgcp_1``), like the level's gated registers, so they hold still in functional mode. On the free-running clock, 38 spare flops raised a tile's workload power by about 4%, half of it in the tree that reached them. The gates' enable comes from one register of the level whose data input is tied low, which resets the enable within a cycle. An enable tied low would make the timer take the gated clock as constant and the spare flops as unclocked. The gates' test enable is ``scan_en``, so the spare flops shift with the chains. A fix that takes a spare flop moves its cluster's gate enable to the high tie. The gates stand apart from the registers. As sinks of the tree they pulled a branch 870 um across the band under the tiles at the top and took 0.115 mW more of a tile's tree, so they leave the clock net while the tree is built. At both levels a gate joins only a net that drives fewer than 8 loads, so that it stays within the kit's fanout limit, and no net behind another clock gate. At the top, each gate then joins the nearest such net that arrives about 0.2 ns, a gate's delay, before the registers' target. In a tile, whose only ungated nets below the trunk are those of its port and control registers, that rule put the gates on a few upper nets of those registers' tree, over wires of up to 920 um, and their loads made those registers later. There each gate joins the nearest such net, found from the clock pin through buffers only, whose driver arrives 0.25 to 0.7 ns before the registers' mean. Buffers (``sg13g2_buf_1``, about 0.1 ns each) then go between the gate and its two flops, one at a time, until the flops lie within half a buffer's delay of the mean. They stand behind a gate that is off in functional mode, so they switch only in shift until a fix enables the gate, and they are clock-tree cells, not spares. The routed tile holds every clock sink, the spare flops and the seed SRAM's clock pins among them, within -0.16 to +0.14 ns of the sinks' mean at slow, or its final stage fails. The top balances the tiles so that their means lie at about 4.37 ns, within about 0.04 ns, in the flat timing. The bound then keeps a tile's sinks between about 4.17 and 4.55 ns, at least 0.05 ns inside each edge of the window: 0.03 ns for the margin at the edge and the rest for what the top's routing moves. Its width of 0.30 ns is the skew inside a tile that the setup budget assumes (section Setup per stage). The spare flops count as clock sinks and lie inside the insertion window below. They are on the scan chains, so a fix that uses one keeps it testable and needs no change to the chains, and they never end a chain, because a fix changes their data input.

The flow puts the clusters in after global placement, keeps the spare gates and ties from every repair, fill and ECO stage (they are marked ``dont_touch``), and checks their count at every later stage. The floorplan's rule sizes the core from the function's cells as before, and the spares come on top of the 52%. The outline stays as it is, since the die-area goal of 3.73 mm2 leaves no room for the 0.5 to 0.7 points that the spares take. Each level's utilization is given with and without them and stays within one point of 52% with them. The spares may raise sign-off's workload power by at most 2%.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters (planned)
     - Spare area (planned)
     - Utilization added (planned)
   * - ``alcor_tile``
     - about 20
     - about 5,000 um2
     - about 0.8 points
   * - ``alcor_suf``, outside the tiles
     - about 30
     - about 7,500 um2
     - about 0.8 points

The counts and areas of a build are in the floorplan check's report and in the run record of each release. The spares go in after global placement, inside the placement stage, so the flow that CI runs through placement has them.

Metal-only fixes
~~~~~~~~~~~~~~~~

A metal-only fix changes wires and vias on the level's own signal layers (Metal1 to Metal4 in a tile, Metal1 to TopMetal1 in the top) and their metal fill, and nothing else. Every cell keeps its master, name and place, spare cells included, and the base layers (Activ, GatPoly and the implants, with their fill) stay as they are. A fix runs as a scripted ECO on a copy of the level's routed database:

- The fix is written as new RTL, kept as a patch that the ECO applies to a copy, and synthesized with only the spares' cell types allowed. Every endpoint (registers, clock-gate enables, macro inputs and output ports) is compared with the old netlist, and the changed fan-in cones give the gates to add.
- Each new gate is taken from the nearest cluster that holds a free spare of that function, by a query on the database. Its input pins leave the cluster's tie net and join the fix's nets, and its output joins the load.
- A spare flop keeps its clock (its cluster's gate, and in a tile the buffers behind the gate) and its place in the scan chain. Its ``D`` leaves the low tie, and its cluster's gate enable moves to the high tie, so that the flop takes every clock edge. ``RESET_B`` stays on the high tie, and moves to the compute reset only where the fix needs a register with reset.
- The touched nets lose their wires and are routed again by incremental global and detailed routing, with the cells locked. No diode can be added, so a new wire that breaks the antenna rule is routed with a jump to a higher layer near the gate. Metal fill is drawn again.

The first step is scripted for the top. ``make spare_cones SPARE_BASE=BUILD SPARE_PATCH=PATCH`` applies the patch to a copy of the RTL and synthesizes it with ``eco/metal_synth.tcl``, which reads and names the design as the flow's synthesis does but lets ABC map logic only onto the spares' gate types and the ties. Registers are mapped as the flow maps them, since each must match a register of the old netlist by name. ``eco/metal_cones.py`` then compares this design with the netlist of the routed database that the fix starts from (``SPARE_STAGE``, ``9_eco`` by default):

- Both netlists are cut at every register, latch and clock gate (at its state) and at every SRAM and tile pin. The endpoints are the input pins of those cells and the output ports. Registers, clock gates and macros are matched by instance name. The scan pins of the flops and the ports and tile pins that scan insertion stitches (``scan_out*``, ``u_tile*/scan_in*``) are not compared.
- Each endpoint is simulated on 5,120 patterns, in five groups with a one on an input at chances of 1/2, 1/16, 15/16, 1/4 and 3/4, so that decodes of wide fields are hit. An endpoint whose values differ has changed. The others are proved equal with yosys (``equiv_make``, ``equiv_simple``), and an endpoint left unproven gets a SAT miter of its own, which either finds a difference or proves it equal. An endpoint that stays undecided fails the step.
- For each changed endpoint, the nets of its cone in the restricted synthesis are matched to nets of the old netlist by their simulated values, and each match is proved. The cone stops at the matched nets and is reported with its gates and the old nets that feed it.
- A smaller patch is then looked for: one spare gate put in front of a pin within eight levels of the endpoint in the old cone, fed by that pin's own net and one other old net that depends only on the new function's inputs. Candidates are tried in order (no buffer needed, nearest the endpoint, fewest loads on the other net), and one is taken once every endpoint that it reaches is proved equal to the new design. A source net that already drives the kit's 8 loads hands one of them to a spare buffer. Where no such gate is found, the fix takes the cone.
- The old netlist with every patch applied is compared again at every endpoint and must equal the new design everywhere.

The step writes ``build/spare_trial/cones/cones.txt`` and, where the patch can be expressed in it, the fix file ``build/spare_trial/cones/fix.tcl`` that ``eco/spare_trial/spare_eco.tcl`` reads (``make spare_trial SPARE_FIX=build/spare_trial/cones/fix.tcl``). It fails on an undecided endpoint, on a new register, clock gate or macro, on a change at an output port, on a gate type that no spare provides or more gates of a type than the level holds, and when the patched netlist still differs.

Sign-off judges a fix with its ``frozen`` items against the released routed database, ``base_layers`` kept, together with the equivalence to the new RTL, timing, DRC, LVS and antennas. The own checks that time or simulate the level (flat timing, fill timing, port timing, scan shift, the four-state reset run) run on the fixed level as on a release.

Budgets
-------

Setup per stage
~~~~~~~~~~~~~~~

The scan flop ``sg13g2_sdfrbpq_1`` has 0.46 ns clock-to-output and 0.35 ns setup at the slow corner. With the 0.225 ns setup uncertainty, 0.3 ns of skew inside a tile and 5% derate:

   (7.5 - 0.225 - 0.35 - 0.3) / 1.05 - 0.46 = 5.85 ns

We plan each stage with about 5.8 ns of logic and wire. After placement, each loop stage of the tile is to be within 0.375 ns of closing at the slow corner.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's budgets are ours, not the specification's, and follow from the top's timing. Every south input comes from a top register up to 2.5 mm away. That register spends 0.46 ns from clock to output, the buffered wire about 1.6 ns, and skew up to 0.5 ns, so we give the outside 4.5 ns of the period and leave the tile 2.8 ns to its input registers at the pins. Results go to top registers as far away and get the same 4.5 ns outside. An exchange pin's partner register sits in the neighbouring tile across a 25 um channel, and each side of that edge takes half the period, 3.75 ns. All budgets count from the mean clock arrival at the tile's registers.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The link and readout blocks on the same root are balanced to 4.6 ns, so the 4.6 ns insertion is a target as well as a cap. A port register clocked at 3.9 ns would lose 0.7 ns of its port budget against those neighbours.

.. list-table::
   :header-rows: 1

   * - Sinks or segment
     - Target at the slow corner
   * - every flop and SRAM clock pin
     - 4.1 to 4.6 ns
   * - port registers
     - 4.3 to 4.6 ns
   * - ``clk`` to the tile clock pins
     - about 2.2 ns
   * - tile clock pin to its sinks
     - about 2.2 ns
   * - top's own registers
     - delayed to match the tiles

The spread of 4.1 to 4.6 ns bounds the skew at 0.5 ns, 0.2 ns inside the 0.7 ns limit. A port register loses at most 0.3 ns of its budget. Every sink is kept at least 0.03 ns inside its window at both ends of the fill bracket. The window holds the propagated latency midway between its early and late figures, as the port budgets count it. A port register is one with a functional port in its input cone or one that drives a functional port, the tower input's ``ready`` among them. The scan ports are not counted, since they face the tester at the 40 ns shift clock, where a register's place in the window costs nothing that matters. Routing moves the top's registers by up to about 0.1 ns from the tree stage's estimate, so the ECO trims the top registers' own branch on the routed database: each delay stage of that branch can go (about 0.1 ns) or take another buffer size (0.01 to 0.05 ns), and the set of edits that centres the registers in their window is taken. Ahead of that trim, the buffers nearest the registers that bind the window (up to three above each, passing clock gates) may take another buffer size, and a delay stage among them may go, where that narrows the spread of the top's registers, so that the branch trim has room for the margin at both edges; a buffer whose cone reaches a tile's or an SRAM's clock pin keeps its size. Port registers may sit late in their window where a port path needs it. Routing moves the tiles' clock pins apart too, by up to about 0.07 ns, so the ECO also trims each tile's own branch, below the last buffer that the tiles share: each of its delay stages can go or take another buffer size, and the set of edits that brings the tile's mean nearest the flow's target (about 4.38 ns in the flat timing) is taken. A tile's mean there is its clock pin's arrival plus the mean latency behind the pin that the tile's slow view gives. The SRAMs keep the places that the tree stage gives them, and the flat timing check holds the tiles' sinks and the SRAMs to the same margins.

Ports against neighbours
~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are met against the neighbours that the chip will have, not only against the block's own registers. The outside register at every port of either clock is taken at the planned 4.6 ns at the slow corner. At the fast corner a neighbour balanced to 4.6 ns at slow arrives at about 1.91 ns, since this block's own tree arrives at 0.416 of its slow insertion at fast (1.780 against 4.276 ns in release 1.2.2), and the kit's clock buffers scale alike in a neighbour's tree. That is the late end for hold at an output port. For an input port an earlier neighbour is the harder case, and sign-off's own hold items time the inputs from the block's registers' mean (about 1.78 ns), which covers neighbours down to that figure. The fabric root is the chip's as well, and the register bus master on it is planned at the same 4.6 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Outside register's clock
     - Margins
   * - setup
     - slow
     - 4.6 ns
     - 0.225 ns uncertainty, 5% on-chip variation
   * - hold
     - fast
     - 1.91 ns
     - 0.05 ns uncertainty, 5% on-chip variation, the constraints' minimum outside delays (0 ns)

Each port keeps the budget of the constraints (for example 3.75 ns outside for the tower stream). A path from a late port input reaches a register through few gates, so the tower input's ``ready`` takes its next value from values prepared in the registers' own cycle and only selects between them with ``s_tower_tvalid`` and ``s_tower_tlast``. Sign-off's own port items still count from the mean of the level's registers, and both must pass. The layout flow's last repair on the routed top times the functional inputs' setup and the functional outputs' hold against the same neighbours, so that it repairs the paths that the port check judges.

Latency
~~~~~~~

From the cycle in which an event's last input beat is accepted to its first result beat, with no contention:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - input register
     - 1
   * - window sums
     - 3
   * - write queue, fourth sum of a tile
     - 3
   * - seed write bus and SRAM write
     - 3
   * - admission, waiting for the position's turn
     - 0 to 4
   * - issue to stage F (S0, S1, I)
     - 3
   * - slots 0 to 47, four cycles each
     - 192
   * - slot 48 through F and L1 to L4
     - 5
   * - result store write, read and output register
     - about 6
   * - total
     - 216 to 220, about 218

The target is 280 cycles. Waiting for the whole event before the first beat would add the 15 slots of the last sweep, 60 cycles, and reach the target with no margin, which is why results leave cut-through.

Throughput
~~~~~~~~~~

An event needs 16 seeds x 4 sweeps = 64 updates in each tile. Its position gets a turn every 4 cycles, so it holds the position for 256 cycles, and four positions give one event per 64 cycles with no margin. The input needs 27 beats and the output 32 beats of those 64 cycles. Every kernel-table access stalls the pipeline for one cycle and delays every event in flight by that cycle, so n accesses during a stretch of traffic add n cycles to it. The throughput run makes no register access.
