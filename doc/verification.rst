Alcor-SUF verification
======================

The reference model in ``model/`` computes an event as a plain loop in the order (sweep, c, r, tile) with the integer arithmetic of the specification (sections Arithmetic and Update order). It is written before the RTL and is the reference for every result. The top-level testbench is written from the specification and the interface note by someone other than the RTL's author, and checks every result beat bit-exact.

Model tests
-----------

``model/test_model.py`` holds these tests:

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - bound
     - on random inputs, E is within 1 LSB of the real-valued formula
   * - reciprocal
     - R = 0x800, 0xA00 and 0xFFF against negative and positive D give the unsigned result
   * - range
     - the extremes of D (-261,628 and 65,535) and a product below 2^30 in magnitude
   * - order
     - the tile form, with halos and the read rules of the section Update order, equals the plain loop on random events
   * - frame
     - tower placement in beats and lanes, saturated 3x3 sums, the result beat order of the interface note

Bench runs
----------

The bench instantiates ``alcor_suf`` with its four tiles as they stand, so it also tests ``alcor_tile``. It has twelve runs, all under 40 seconds together and each with a watchdog. Every run checks each result beat, response and counter against the specification, and ends with BENCH PASS only when all of them matched.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - test=workload
     - sustained random events at full input rate, output always ready, no register access once the kernel table is loaded. Prints ``FIGURE cycles_per_event``, and its activity gives power.
   * - test=latency
     - isolated events with empty stores and the output ready. Prints ``FIGURE latency_cycles``, the worst over its events. Ends with one event in flight, which must complete alone.
   * - test=burst
     - back-to-back events at full input rate with random output back-pressure and input pauses, both stores filled to 16 events, ``s_tower_tready`` back-pressure, frames in admission order
   * - test=corner
     - arithmetic corners (R of 0, 0x800, 0xA00, 0xFFF against negative and positive D, K of 0 and 511, energies 0 and 65535, saturated S, both clamps), the edge tiles, a RING_BASE that wraps past ring 63
   * - test=frames
     - ``tlast`` early at several beats, beat 26 without ``tlast`` and the discard through the next ``tlast``, pauses at every beat, FRAME_ERRORS and EVENTS
   * - test=registers
     - register map and reset values, ``wstrb``, SLVERR cases (unmapped offsets, and unaligned offsets such as 0x006 inside mapped registers), a write and a read pending together, kernel reads and writes in mid-traffic with results still bit-exact and written once, kernel accesses during the last sweep, a kernel write to the set of a frame paused after beat 10
   * - test=ksets
     - events using all four sets and several RING_BASE values, writes to free sets accepted while running and used by later events, writes to sets in use refused with the table unchanged
   * - test=reset_compute
     - ``rst_n`` alone at its minimum length in mid-traffic. Checks the closed stream ports, SLVERR during the reset, the open result frame cut short, the kernel table read back unchanged, and a beat and an access in the first cycle after the release.
   * - test=reset_fabric
     - ``axil_rst_n`` alone at its minimum length in mid-traffic. Results continue bit-exact, AXI4-Lite outputs stay low until two cycles after the release, and an access in the first cycle after it is served.
   * - test=reset_both
     - both resets together at the longer length, from a random state reached by random traffic and accesses, then normal operation
   * - test=reset_transfer
     - each reset alone and both together, asserted in each cycle of a register write, a read and a kernel write crossing the clocks. No write to a wrong address or part of a word, no OKAY with wrong data, no stale flag after the release.
   * - test=random
     - seeded random traffic, input gaps, back-pressure, malformed frames, KSET changes between events and frames with random data

Only test=latency prints ``latency_cycles``, since the other runs create contention on purpose. Sign-off takes the two figures as ``bench_cycles_per_event`` (at most 64) and ``bench_max_latency_cycles`` (at most 280).

Unit tests
----------

Some cases of the interface note hang on one chosen cycle, and the register crossing's delay varies by a cycle, so the bench can't place them from the ports. ``tb/units/register_units_tb.sv`` places them at the units that decide them. It wires ``tower_in``, ``sequencer``, ``kernel_table`` (with the kit's SRAM model) and ``regs_compute`` as ``alcor_suf`` does, and drives the compute side of the register crossing directly, so that an access is decided in a chosen cycle. The window and the tiles are left out, so no event is admitted and an accepted event holds its set. A monitor checks that each coincidence really fell in the cycle that the test names.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Expected outcome
   * - test=frame_errors_clear
     - a FRAME_ERRORS clearing write decided one cycle before, in, and one cycle after the cycle in which a dropped frame reaches the counter
     - FRAME_ERRORS reads 1, 1 and 0
   * - test=kernel_write_beat0
     - a KACCESS write to set 1 decided one cycle before, in, and one cycle after the cycle in which beat 0 of a set-1 event is accepted, and a write to set 2 in that cycle
     - OKAY with the word written, SLVERR and SLVERR with the table unchanged, OKAY for set 2. The dropped frames release set 1.
   * - test=ctrl_write_beat0
     - a CTRL write of a new KSET decided one cycle before, in, and one cycle after the cycle of beat 0
     - the event takes the new, the old and the old KSET (STATUS sets in use, and the kernel write guard of that set)
   * - test=counter_limits
     - FRAME_ERRORS loaded with 0xFFFD and EVENTS with 0xFFFFFFFE in mid-cycle, then counted on by dropped and accepted frames
     - FRAME_ERRORS stops at 0xFFFF and a clear together with a drop then reads 1. EVENTS reads 0xFFFFFFFF, 0 and 1.

``make unit_tests`` builds the bench in Verilator and runs the four tests, in 12 s on two cores (the build takes 9 s of that). Each prints ``UNIT PASS`` or ``UNIT FAIL`` with its name and exits non-zero on a failure, and the target fails if any test fails or prints no ``UNIT PASS``. CI runs it. ``UNIT_RTL`` points the target at another copy of the RTL. Each test was seen to fail on a copy with its rule broken: a clear that wins over the drop, a kernel set guard without the beat-0 term, a KSET forwarded from the CTRL write to the same cycle's beat 0, and a FRAME_ERRORS that wraps or an EVENTS that saturates. The unaligned offsets of test=registers were seen to fail on a copy of ``regs_compute`` that decodes only address bits [11:2].

``make mutant_equivalence`` proves the two surviving ``tower_in`` mutants equivalent (run record Mutants on the first passing bench).

Gaps
----

The unit tests now reach the cases that the bench could not. What is still not reached:

- The beat-0 and FRAME_ERRORS coincidences are reached at the units, behind the crossing. No run places them from the ports, so the fabric side and the synchronizers take no part in them. That part of the path is the same for every access, and every access of the bench's register runs goes through it.
- The counter limits are reached by loading the counters near their ends, not by 65,535 dropped frames or 2^32 events. Only the top end of each counter and the wrap of EVENTS are seen, and the carries in between are not.
- The unit tests are not part of sign-off's bench, so sign-off's coverage and mutant checks don't count them.

Each scan chain ends on a flop with a working reset, so ``scan_out`` is known after reset on the final netlists as well.

After the unaligned offsets were added, ``signoff run signoff/alcor_suf.toml --only bench -j 2`` passed all twelve runs, and the eleven other runs printed exactly what they printed before. The twelve runs took 38.9 s together, against the 40 s limit, and 34.9 s in the same command just before the change. test=registers grew from 157 us to 160 us of simulated time, so most of that difference is load on the machine, and the margin to the limit is small.


Sign-off
--------

We rely on the installed ``signoff`` command and write no copy or test of its checks. Both levels are configured in ``signoff/``, ``alcor_tile`` first and then ``alcor_suf``, with the specification's limits in each level's locked limits file.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
   * - function
     - design, bench, coverage, mutants, gatesim (every run from three random start states and from all ones, on the synthesized and the final netlist)
   * - logic
     - size, equiv, rtl, structure, crossings (the schemes of the specification's section Clocks, resets and modes)
   * - timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, in modes ``func`` and ``shift`` at the slow and fast corners
   * - layout
     - placement, macros, grid, routing, antenna, power, ir
   * - decks
     - drc, lvs
   * - project
     - lock, levels, goals, record

The crossing check does not judge reset-domain crossings, pulse width or data stability. The four reset runs and test=random cover those.

CI runs ``signoff run --only lock,design,bench`` on every landing, with mutants once the bench passes and coverage from RTL freeze on. It also runs ``signoff run --early`` at both levels, the flow through global placement of ``alcor_tile``, and the floorplan check script.

Own scripts
-----------

These scripts cover what ``signoff`` leaves to the project. Each has a make target, ``make signoff`` runs them all after both levels' sign-off runs, and ``make selftest`` runs each once on a bad input, where it must fail. A script that can't run (a missing netlist, report or tool, a compile error, an unparsed line or a time-out) fails. Until a script passes, its miss stands in ``signoff/pending`` under a key of its own with its figure.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Target
   * - floorplan check (``flow/check_floorplan.py``)
     - utilization as the plan defines it (cells and SRAMs over the core, less the tile footprints at the top, fill left out) against 52%, channels of 25 um at most, keep-outs, pin sides, SRAM orientation, the 2.2:1 outline, scan chains on every flop, routing layers
     - ``make check`` on the placed design in CI, ``make check CHECK_DB=8_final.odb`` (tile) and ``CHECK_DB=9_eco.odb`` (top) on the routed one
   * - scan shift (``checks/scan_shift.py``)
     - in mode ``shift``, a random sequence through every chain at once in Verilator, with cells from the kit's Liberty and the clock gate's own model; each ``scan_out`` must give its ``scan_in`` delayed by exactly the chain's length from the flow's chain report, every flop must hold the bit of its position, and at the top chain 9 must stop when ``axil_clk`` stops
     - ``make scan_shift``
   * - four-state reset (``checks/reset_x.py``)
     - Icarus from an unknown state, both resets and each alone at the minimum lengths of the interface note, no control output unknown on any cycle from a few cycles after release; on the RTL, on the synthesized netlists, and on the final netlists
     - ``make reset_x``
   * - flat timing (``checks/flat_timing.py``)
     - both levels' final netlists linked flat in ``sta`` with each level's extracted parasitics from its sign-off run, joined at the tile pins; setup at slow and hold at fast in both modes, one corner a session; clock arrival (midway between early and late) at every register and SRAM clock pin, by group, against 4.1 to 4.6 ns, port registers against 4.3 to 4.6 ns, skew within 0.7 ns (0.5 ns planned)
     - ``make flat_timing``
   * - IR drop of the hierarchy and current density (``checks/ir_total.py``)
     - the top's worst drop at a tile's supply pins plus the tile's own worst drop, within 3% of the supply on each rail; each supply segment and via against the technology LEF's average current density limits. Each level's own drop against its 1.5% share is sign-off's ir check
     - ``make ir_total``

The placed tile run reports the slow-corner setup of each loop stage (L1 to L4) apart, against the target of closing within 0.375 ns after placement.
