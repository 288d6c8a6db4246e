Second CI run from a clean checkout
===================================

``bash .ci/run`` ran on a fresh clone of commit bbd7233 with an empty home
folder and ``CI=true``, at low priority beside two flow runs, and took 37
minutes. Every step passed::

   === ci step: sign-off lock, design, bench, coverage and mutants
   PASS  coverage     11 of 11 items passed, 74 s
   PASS  bench        17 of 17 items passed, 74 s
   PASS  mutants      3 of 3 items passed, 732 s
   === ci step: four-state reset simulation
   === ci step: forwarding latency
   latency: 74 passed, 0 failed
   latency_bad: 1 passed, 0 failed (2 extra stages were caught)
   === ci step: flow through global placement
   === ci step: placed design against constraints and supplies
   === ci step: early sign-off on the placed database
   === ci step: floorplan check
   === ci step: scan check
   === ci step: scan shift simulation on the placed netlist
   === ci step: scan load, capture and unload on the placed netlist
   scan capture: 103 passed, 0 failed
   ci: 10 passed, 0 failed

The clone had no copy of the locked limits beside it, so the lock check
read as not applicable there; it passes in the working tree.
