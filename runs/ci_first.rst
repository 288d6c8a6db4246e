First CI run from a clean checkout
==================================

``bash .ci/run`` in a fresh clone of commit eac3fc8, with an empty HOME and
``CI=true``, eight threads, took about 35 minutes::

   ci: 0 listed misses
   ci: 7 passed, 0 failed

The sign-off bench gave OPEN with the two listed runs, the four-state reset
simulation and its bad input passed, the flow placed the design (97,925 cells
after synthesis, global placement ``wns max -0.31``), the placed design was
clean in all three modes, the early sign-off gave PARTIAL with lock, sdc,
constrained and exceptions passing, and the floorplan check (1,529 checks) and
the scan check (10,342 scan flops in 16 chains, 39 lockup latches, groups
24.67 to 25.83%) passed.
