Clock insertion at every sink
=============================

The specification puts every flop and SRAM at 4.1 to 4.6 ns of insertion at slow, port registers at 4.3 to 4.6 ns, and skew within 0.7 ns. Flat timing of the final netlists on sign-off's parasitics (``make flat_timing``) judges each sink at the midpoint of its early and late arrival. On commit 29d1fcf, 457 of 10,572 sinks arrived after 4.6 ns, by at most 0.090 ns.

Cause
-----

The tree stage balances every group of sinks (the top's registers, each SRAM and each tile's clock pin plus the tile's internal latency from its slow view) to one mean arrival, on placement estimates. Three things made the routed tree later than that estimate:

- The estimates used nominal wire capacitance, and sign-off times the slow corner at 1.12 times the extracted capacitance (run record Flow timing against sign-off). The routed tree came about 0.05 ns later than the tree stage predicted.
- The tile's slow view was written on the tile's nominal SPEF, so its clock tree latency (1.435 ns) was short of what flat timing at slow finds inside the tile. Written on the slow corner's SPEF it is 1.459 ns.
- The top's target was 4.48 ns, so the latest registers, which came 0.20 ns after the mean on the routed top, had no room below 4.6 ns.

Fixes and attempts
------------------

- Attempt 1 (commit 29d1fcf). The ECO took out one common stage where the top's mean came more than half a stage late. Result: 457 sinks late by at most 0.090 ns.
- Attempt 2 (the flow of commit 2833232 without its last two changes below). The estimates and the tile's views take the corner factors, the target is 4.42 ns, and the top's early leaves are held within 0.12 ns of the latest register (port registers within 0.10 ns). Flat timing passed, with every sink at 4.241 to 4.587 ns, port registers at 4.357 to 4.565 ns and skew 0.346 ns. Sign-off then failed its clock slew check at typical, 158.62 ps against 150 ps at ``u_window/entry_valid[3]_reg/CLK``. A delay stage (``sg13g2_buf_2``) stood beside the leaf buffer and drove 324 um to that one register.
- Attempt 3 (commit 2833232). Delay stages that go ahead of register pins now stand beside the registers, so the leaf buffer drives the long wire, and every input pin gets its antenna diode ahead of the tree. Sign-off's clock checks pass. Flat timing misses on 40 sinks: 32 port registers of ``tower_in`` and ``regs`` arrive at 4.223 to 4.299 ns, under the port registers' 4.3 ns, and 8 registers of tile 1 at 4.601 to 4.603 ns.

In attempt 3 the routed tile branches ended 0.144 ns apart (mean tile register arrival 4.370, 4.514, 4.399 and 4.372 ns for tiles 0 to 3) against one target of 4.42 ns, and the top's registers came at a mean of 4.341 ns. The corner factors took out the systematic lateness of the routed tree, but each branch and leaf still moves by up to about 0.08 ns from its estimate in routing, in either direction, and the window leaves no room for that: the port registers alone spread by 0.30 ns in the routed tree, which is the whole width of their window.

.. list-table::
   :header-rows: 1

   * - Run
     - Sinks outside
     - Latest (ns)
     - Port registers (ns)
     - Skew (ns)
     - Clock slew at sign-off
   * - attempt 1, 29d1fcf
     - 457
     - 4.690
     - 4.383 to 4.593
     - 0.377
     - pass
   * - attempt 2
     - 0
     - 4.587
     - 4.357 to 4.565
     - 0.346
     - 158.62 ps, fail
   * - attempt 3, 2833232
     - 40
     - 4.603
     - 4.223 to 4.520
     - 0.403
     - pass

The row ``flat_timing`` stays in ``signoff/pending`` with attempt 3's figures. What remains is to build the tree against routed parasitics of the clock nets, for example by routing the clock nets globally at the tree stage and balancing on those estimates, and to spread the port registers' leaves less. Neither was run.
