# ID VERSION FIELD
# In the top's netlist bit 0 of the read value is the AND-OR-invert _2473_ (sg13g2_a21oi_1),
# whose A1 and A2 carry the inverted terms of the other registers. A1 is cleared while the
# address decodes as REG_ID (_2385_/Y, high for request_address 0x000), which sets bit 0 on
# an ID read and leaves every other read as it was. The spare multiplexer passes A1 on A0 and
# takes its low tie on A1 when selected.
# The decode already drives the kit's fanout limit of 8, so a spare buffer takes over its load
# _2480_/C1, the one nearest to the clusters, and drives the multiplexer's select as well.
set buffer [spare_gate sg13g2_buf_1 _2480_/C1 {A load}]
spare_gate sg13g2_mux2_1 _2473_/A1 [list A0 load S $buffer/X]
