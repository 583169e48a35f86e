Kernel write cut by a compute reset
===================================

The first full bench run on the complete RTL passed eleven of its twelve runs. test=reset_transfer failed at 5 of its 693 reset placements::

   BENCH FAIL [reset_transfer] cycle 65450: reset_transfer, compute reset at offset 69.6 ns of a kernel write
     (reset 70.3 ns after the request, accepted at 44.8 ns, answered SLVERR at 89.7 ns):
     kernel word ee read 000000000000, expected 9e3b44c20f28 or dc9018c2f8b0
   BENCH FAIL [reset_transfer] 5 failures

The interface note (section Resets) allows a kernel write in flight at a compute reset to complete whole or not at all. Here it wrote zeros. ``rst_n`` cleared the register side at once, including KWORD_LO, KWORD_HI and the busy flag, while the kernel port, whose reset asserts synchronously, still had the write in flight. With the busy flag gone, the register side presented the same KACCESS command again, and the held command took the cleared staging words before the pin registers wrote them.

The fix in ``rtl/kernel_table.sv`` loads the held command only while the port has no access in flight and is out of reset. After it, all twelve runs passed, and the reset and random runs also passed with seeds 2 to 8.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs passed
     - reset_transfer failures
   * - before the fix
     - 11 of 12
     - 5 of 693
   * - after the fix
     - 12 of 12
     - 0
