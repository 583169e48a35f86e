Mutants on the first passing bench
==================================

``signoff run signoff/alcor_suf.toml --only bench,coverage,mutants`` on the first bench that passed all twelve runs caught 27 of 30 mutants drawn over all modules and 16 of 20 in control logic, both above the bars, and left seven survivors. Each survivor got a better test where the interface note constrains the behaviour that the mutant changes, and otherwise the reasoning below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 33
     - ``result_out``: ``read_issue`` stuck at 1 in ``read_issue && read_last``
     - Caught by test=burst, which now drops ``m_result_tready`` for 6 cycles when beat 27 or beat 31 of a stored frame is presented. The mutant never reads the frame's last word and the run hangs.
   * - 92
     - ``regs_fabric``: ``!compute_running`` stuck at 1 in the read response
     - Caught by test=reset_compute, which now pulses ``rst_n`` while an OKAY read and write response wait for ``rready`` and ``bready``. The response must stay as presented until its handshake.
   * - 0
     - the kernel port's reset synchronizer, first stage stuck at 1
     - No port effect found. The port's flags are already clear from the asynchronous side when the synchronous reset would act, and the release happens on the same edge. test=reset_transfer places a kernel write against the reset in every cycle and reads the table back.
   * - 13
     - tile 2: a west halo write also in a stall cycle
     - Equivalent. The same value reaches the same entry one stall cycle early, 11 cycles before its first read.
   * - 98
     - ``tower_in``: bit 2 of the next beat index inverted in the ``tlast`` branch
     - Equivalent, proved by ``make mutant_equivalence`` with no constraint on the inputs. The beat index then runs 0, 5, 2, 7, ... and first reaches 26 on the 27th beat, as the true count does, and the index is read only by the compare with 26.
   * - 101
     - tile 1: ``east_out_valid`` not reset
     - Equivalent. The stale flag writes one west halo entry of tile 2 about 3 cycles after the release. The west halo is not read in sweep 1 and is rewritten before its first read.
   * - 112
     - ``tower_in``: the open-frame term of ``ready`` stuck at 0
     - Equivalent, proved by ``make mutant_equivalence`` under the seed store's environment. The store never holds 16 events while a frame is open or being discarded.

``make mutant_equivalence`` (``tb/formal/mutant_equivalence.py``) writes a copy of ``tower_in`` with the one-line change below and proves with SymbiYosys (``abc pdr``, unbounded) that a miter of the two copies (``tb/formal/tower_in_miter.sv``) gives the same value on every output in every cycle, from reset and with resets at any later cycle. The copies share every input.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Line of ``tower_in``
     - As changed
     - Proof
   * - 98
     - ``beat_index <= beat_index + 5'd1;``
     - ``beat_index <= (beat_index + 5'd1) ^ 5'd4;``
     - PASS in 2.6 s, any inputs
   * - 112
     - ``ready <= receiving_next | discarding_next | (stored_next < 5'(STORE_EVENTS));``
     - ``ready <= 1'b0 | (stored_next < 5'(STORE_EVENTS));``
     - PASS in 24.3 s, with ``seed_free`` only while an event delivered by ``beat_event_end`` is not yet freed

The proof of 112 assumes that environment. With ``seed_free`` free the store count can wrap below zero, and the proof then fails with a counterexample, so the equivalence of 112 holds only in the design. That ``seed_free`` never runs ahead of the delivered events rests on reasoning. It follows the last slot of an admitted event, and an event is admitted only after the window has written its seeds, which follows its last beat. The script was seen to fail on a mutant that is not equivalent, bit 1 instead of bit 2 of the next beat index (``--change``), with a counterexample at step 29, and on 112 without the environment. The figures are from one run of ``make mutant_equivalence`` on this machine. The other survivors, 0, 13 and 101 above and 26 and 96 at the tile's level, rest on the reasoning given for each.

After the new checks, ``--only bench,mutants`` caught 28 of 30 and 17 of 20, with survivors 0, 13, 98, 101 and 112. The twelve runs took 33.2 s together in that run, against the 40 s limit, and passed again with seeds 2 to 6.

At the tile's own level (``signoff run signoff/alcor_tile.toml --only lock,design,bench,mutants`` in CI at commit e0fd282) the bars passed with two survivors, both argued equivalent from the update order:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 26
     - ``tile_regfile``: ``own_column == c`` stuck at 1 in the clock-gate enable of entry (c 0, r 0), position 0, low byte
     - Equivalent. The entry is also written by the results of (1, 0), (2, 0) and (3, 0). Its only readers are (0, 1) and (1, 0) in the same sweep, both before the first wrong write, and the next sweep writes it again before they read it.
   * - 96
     - ``tile_exchange``: ``l4_column == 3`` stuck at 1 in the east send
     - Equivalent. Columns 0 to 2 are also sent east into the neighbour's west halo of that row. The neighbour reads that entry only in its column 0 of the next sweep, which comes after column 3's send and before the next wrong one arrives, and a new event reads no west halo in sweep 1.
