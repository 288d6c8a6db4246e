Closure run c2
==============

Run c2 is ``make signoff`` from a clean checkout of commit e9f700a (RTL
6422b8b, frozen), with ``build/`` an empty link under ``/var/cache``. It
differs from run c1 only in the clocks of the 190 BIST registers beside the
SRAMs, which now belong to scan groups 1 and 2 (``runs/closure_c1.rst``). Its
ECO stage is the one of c1, without the setup sizing that came later.

Flow
----

The flow took 86 minutes from the empty folder to GDS with eight threads,
other runs sharing the machine: 5 minutes to placement, 4 for the clock tree,
4 for global route, 33 for detailed route and 30 for the ECO stage with its
antenna rounds. Synthesis gave the same cell count as c1 less nothing but the
moved clocks.

.. list-table:: Flow figures of run c2
   :header-rows: 1

   * - stage
     - figure
   * - floorplan
     - die 2,397.60 x 1,712.34 um, 3,562,656 um2 of free core, 54.5% used at placement
   * - clock tree
     - func -0.28 ns after the tree, met after the repairs in func, shift and capture
   * - global route
     - 26.4% of the resources, no overflow; setup +0.066 ns and hold +0.101 ns after its repairs
   * - detailed route
     - 0 violations
   * - ECO stage
     - no hold miss in any mode, 14 slew and 70 load pins near their limits, 78 drivers resized, 20 cells added, 631 nets routed again, no antenna left
   * - hold buffers
     - 529 buffers, 8,638 of 1,241,057 um2 of standard cells (0.70%)

Sign-off
--------

The first sign-off of both variants, started by ``make signoff``, passed
every check it finished and failed only on the five rows that
``signoff/pending`` of that checkout still held for run base::

   FAIL  slack        63 of 66 items passed, 202 s
           fail pending/hold/func/*: nothing fails under the pending row adm:slack:hold/func/*: remove the row
   FAIL  electrical   28 of 30 items passed, 191 s
           fail pending/slew/*: nothing fails under the pending row adm:electrical:slew/*: remove the row

The rows were removed (commit 67244f3), the two runs were stopped in DRC, and
both variants were run again on the same database from the checkout of the
project (``signoff run signoff/adm.toml -D variant=func|shift -D
flow_variant=c2 -j 7 --record``, commit 8be2197). The flow scripts of that
commit differ from e9f700a in the ECO stage only, which the sign-off does not
run. ``runs/signoff.csv`` holds the figures of these runs.

Both variants gave SIGNOFF PASS, every check passed or not applicable::

   SIGNOFF PASS adm-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS adm-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran 862 rules of the kit's deck in 78 minutes a variant and found no
violation. LVS compared 439,989 instances and 64,709 nets with no open, short
or port fault. Coverage read 99.8% of lines and 99.6% of branches, mutants 27
of 30 and 16 of 20 in control logic. The size check counted 48,772 logic
cells and 10,575 registers. Power was 112.3 mW on ``test=workload`` and 52.4
mW on ``test=shift_random`` (typical corner).

.. list-table:: Sign-off figures of run c2 against run base
   :header-rows: 1

   * - item
     - run base
     - run c2
   * - func setup, slow corner
     - +0.088 ns (drain path)
     - +0.199 ns (``u_dl_remap.copy_data[6]`` to ``store_addr[7]``)
   * - shift and capture setup, slow corner
     - -0.099 ns
     - +0.513 ns
   * - hold, fast corner
     - -0.277 ns, 13 func endpoints
     - +0.056 ns func, +0.037 ns shift and capture
   * - slew and capacitance
     - 76 slew and 5 capacitance pins
     - none
   * - static IR drop, func and shift (limit 1.6%)
     - 0.96%, 0.45%
     - 0.95% (11.5 mV on VSS), 0.45% (5.4 mV on VSS)
   * - DRC, LVS
     - passed, passed
     - passed (0 violations), passed

The worst paths of each mode are in ``runs/worst_paths.rst``.

Own checks
----------

``make signoff`` ran the project's own checks on the final database after the
first sign-off: 15 steps passed. The scan shift simulation compared every bit
of all 16 chains (chains of 644 to 669 flops), the load, capture and unload
simulation passed 103 checks with a ``tst_se`` delay of 5.67 ns at the slow
corner, the chain and group check passed (24.41 to 25.30% a group, 39 lockup
latches), the hold buffers took 0.70% of the cell area, the forwarding-latency
test passed 76 checks over 53 epochs, the four-state reset simulation found no
unknown control output in 2,253 samples, and the IR maps read a worst drop of
9.84 mV (VDD) and 11.45 mV (VSS) in func and 4.77 and 5.41 mV in shift. Each
bad input failed as it should. The IR maps in ``runs/ir/`` are those of this
run. The hand-off steps failed, because the stopped sign-off runs had left no
report of the database; they were run again after the second sign-off
(``make handoff`` and ``make check_handoff`` on the signed-off database). The
views were built. The check passed the LEF against the database and the pin
plan and the fast corner (within 4.2 ps), and failed at the slow corner: the
output hold of 40 func ports and 8 scan outputs reads up to 17.6 ps more
slack through the views than in the block, against a tolerance of 15 ps. A
Liberty arc has one clock-to-output table, so a view cannot keep the block's
earliest and latest output paths apart. The miss stands in
``signoff/pending`` under ``handoff_views``. A first attempt failed on a
relative SPEF path after the timing script changed folder, which
``flow/handoff_timing.tcl`` now makes absolute.

What stays open
---------------

The sign-off that passed was started by hand on the database that ``make
signoff`` built, not by the same ``make signoff``, and the ECO stage has
gained its setup sizing since (commit 0aa4e1c), so the committed flow no
longer rebuilds exactly this database. One more ``make signoff`` from a clean
checkout of the current commit is the next run.
