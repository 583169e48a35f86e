Unit tests for the coincidences
===============================

The top-level bench reaches the register file only through the crossing from the fabric clock, whose delay varies by a cycle, so it could not place a FRAME_ERRORS clear against a dropped frame, or a kernel or CTRL write against the acceptance of beat 0. It could not reach FRAME_ERRORS saturation or the EVENTS wrap in a run's time either.

``tb/units/register_units_tb.sv`` wires ``tower_in``, ``sequencer``, ``kernel_table`` (with the kit's SRAM model) and ``regs_compute`` as the top does and drives the compute side of the crossing directly. A monitor checks that each coincidence fell in the cycle that the test names. ``make unit_tests`` ran all four in 12 s on two cores, and CI runs them::

   UNIT PASS frame_errors_clear
   UNIT PASS kernel_write_beat0
   UNIT PASS ctrl_write_beat0
   UNIT PASS counter_limits
   unit tests: 4 of 4 passed

Each test was seen to fail on a copy of the RTL with its rule broken (``UNIT_RTL``): a clear that wins over the drop, a kernel-set guard without its beat-0 term, a KSET forwarded to the same cycle's beat 0, and a FRAME_ERRORS that wraps or an EVENTS that saturates. The counter limits are reached by loading the counters near their ends, so the carries in between are not exercised.

test=registers of the top bench now also reads and writes the unaligned offsets 0x001, 0x006, 0x007, 0x00E, 0x012, 0x021, 0x026 and 0x02A and expects SLVERR with read data 0. It failed on a copy of ``regs_compute`` that decodes only address bits [11:2]. The twelve bench runs took 38.9 s in ``signoff run --only bench``, against the 40 s limit, and sign-off's bench passed at both levels in the runs of commit 2833232.

``make mutant_equivalence`` proves with SymbiYosys that mutants 98 and 112 of ``tower_in`` give the same outputs as the design in every cycle. 98 needs no constraint. 112 holds only under the assumption that ``seed_free`` never runs ahead of the events delivered, which rests on reasoning (run record Mutants on the first passing bench).
