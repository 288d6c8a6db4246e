Placement with balanced scan groups
===================================

The run ``int2`` took the RTL with the regrouped carriers and the commit
window of cycles 3 to 13 to detailed placement (six threads). Synthesis gave
97,773 cells and the floorplan check passed again at 53.9% placed
utilization.

The scan check passed::

   group 0   2561 flops  24.77%  domains: core dn up
   group 1   2549 flops  24.65%  domains: core dn up
   group 2   2559 flops  24.75%  domains: core dn up
   group 3   2671 flops  25.83%  domains: core dn up
   scan check: passed

The early sign-off on the placed database passed every item it judges
(lock, sdc, constrained, exceptions) once the configuration held the test
clock to its limits in the functional mode too. It notes that the hold false
paths on synchronizer first stages and FIFO words (``constraints/common.tcl``)
cover paths inside one shift clock in the test modes, which need the
project's own proof; none exists yet.

Timing. With the committed functional constraints the placed design misses
the period by 1.04 ns (``wns max -1.04``, ``tns max -8.48``). Global
placement of ``int1`` had reached -0.01 ns on nearly the same netlist, so
about half a nanosecond is placement noise, but the path itself is long in
any placement::

   Startpoint: u_up_deframer.up_sync
   Endpoint: u_ul_remap.rd_loc_addr[8]
   ... 37 cells, carrier select, base plus read count
                  9.12   data arrival time
                 -1.04   slack (VIOLATED)

The local uplink read address is formed in one cycle from the synchronization
state, the table entry's carrier, a 12-way selection of that carrier's base
and read count, and a 9-bit add. The next most critical endpoints are the
carriers' ``local_underflow`` flags (-0.53 ns), which depend on the same
selection. The fix is in the RTL: each carrier keeps its next local address
(base plus read count) in a register, so that the engine selects a ready
address. It has not been made yet.
