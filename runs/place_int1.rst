Placement at 12 carriers, scan groups first measured
====================================================

The run ``int1`` took the RTL with ``NUM_CARRIERS`` = 12 and the port FIFOs'
storage rows on a tree of their own to detailed placement (six threads).

Synthesis gave 98,092 cells. The die came out at 2,392.32 x 1,708.56 um, and
the floorplan check passed::

   cells 1060557 um2, srams 849245 um2, utilization 53.9%
   check_floorplan: all 1529 checks passed

Timing at global placement, before the chains were stitched, was within
10 ps of the period (``wns max -0.01``, ``tns max -0.01``). After stitching
the worst paths are again lockup latch to scan data pin between asynchronous
clocks (-2.94 ns), which the functional constraints must bound.

The placed design passed ``tests/check_placed.sh`` in all three modes, and
the same script failed as it must on a copy of the constraints without the
downstream port delays and with a name that matches nothing
(``tests/check_placed_bad_input.sh``)::

   Warning: There are 36 input ports missing set_input_delay.
   Warning: There are 33 unconstrained endpoints.
   check_placed: 2 passed, 1 failed

The scan check failed on the group shares::

   group 0   1755 flops  16.97%  domains: core dn up
   group 3   3207 flops  31.02%  domains: core dn up
   FAIL: chain lengths 438 to 802 are not within 5%

Cause: the FIFO storage rows of both receive FIFOs had been moved to group 3
so that every group has flops of all three domains, and nothing had been
moved out. Fix: carriers 3 and 7 to 11 move to group 0 and carrier 6 to group
3, which gives 2,559, 2,551, 2,559 and 2,671 flops (24.7 to 25.8%) by the
flop counts of this run. The early sign-off on this placement failed on one
item::

   fail uncertainty/func: clk_tst: no [[timing.clock]] gives uncertainty_ns

because the functional constraints defined the test clock, which the
specification's limits give only in the test modes.
