Closure run c3
==============

Run c3 is ``make signoff`` from a clean checkout of commit 77ef9f5 (RTL
6422b8b, frozen), with ``build/`` an empty link under ``/var/cache``, eight
flow threads and seven sign-off jobs a variant. It differs from run c2
(``runs/closure_c2.rst``) in the ECO stage, which now sizes up the cells of
paths under 0.1 ns of setup slack, and in the hand-off views, which come as a
late and an early library (below). Every step of the command passed::

   signoff: 19 passed, 0 failed

Flow
----

The flow took 65 minutes from the empty folder to GDS: 1 minute of
synthesis, 4 to placement, 3 for the clock tree, 3 for global route, 28 for
detailed route and 24 for the ECO stage with its antenna rounds.

.. list-table:: Flow figures of run c3
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 99,875 cells (sign-off size check: 48,772 logic cells, 10,575 registers)
   * - placement
     - 54% utilization, 16 chains of 644 to 669 flops, groups 24.41 to 25.30%, 39 lockup latches
   * - global route
     - 26.40% of the resources, no overflow
   * - detailed route
     - 0 violations
   * - ECO stage
     - no hold endpoint left in shift or capture; in func 14 slew and 70 capacitance pins near their limits, 78 drivers resized, 20 cells added, 541 nets routed again, 0 antenna violations; setup sizing found no path under its 0.1 ns margin (worst 0.21 ns) and sized nothing
   * - hold buffers
     - 529 buffers, 8,638 of 1,241,057 um2 of standard cells (0.70%)

Sign-off
--------

Both variants ran side by side with ``--record`` and gave SIGNOFF PASS::

   SIGNOFF PASS adm-func: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS adm-shift: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in the clean checkout, which has no copy
of the locked limits beside it to compare with; the release runs of the same
database (below) ran it and passed it. ``runs/signoff.csv`` holds the
figures of these runs.

DRC ran 862 rules of the kit's deck in 81 minutes a variant and found no
violation. LVS compared 440,004 instances, 64,709 nets and 273 ports with no
open, short or port fault. Coverage read 99.8% of lines and 99.6% of
branches, mutants 27 of 30 and 16 of 20 in control logic. Power was 112.3 mW
on ``test=workload`` and 52.4 mW on ``test=shift_random`` (typical corner).

.. list-table:: Sign-off figures of run c3 against run c2
   :header-rows: 1

   * - item
     - run c2
     - run c3
   * - func setup, slow corner
     - +0.199 ns
     - +0.186 ns (``u_dl_remap.copy_data[6]`` to ``store_addr[7]``)
   * - shift and capture setup, slow corner
     - +0.513 ns
     - +0.483 ns
   * - hold, fast corner
     - +0.056 ns func, +0.037 ns shift and capture
     - +0.056 ns func, +0.039 ns shift and capture
   * - slew and capacitance
     - none
     - none
   * - static IR drop, func and shift (limit 1.6%)
     - 0.95%, 0.45%
     - 0.95% (11.5 mV on VSS), 0.45% (5.4 mV on VSS)
   * - DRC, LVS
     - passed, passed
     - passed (0 violations), passed

The worst paths of each mode are in ``runs/worst_paths.rst``. The layout of
the final database is in ``layout_c3.png`` (3,000 pixels wide) and
``layout_routed.png`` (800 pixels wide), and the global-route usage over capacity per
gcell in ``congestion_c3_max.png``, ``congestion_c3_metal2.png`` and
``congestion_c3_metal4.png`` (``make picture``, ``make congestion``).

Own checks
----------

After the sign-off, ``make signoff`` ran the project's own checks on the
final database, each with its bad input. The IR maps read a worst drop of
9.84 mV (VDD) and 11.45 mV (VSS) in func and 4.77 and 5.41 mV in shift. The
hand-off views were built and read back: all 1,802 abstract checks passed,
and every port slack of the views agreed with the block within 0.3 ps (func,
slow corner; 0.2 ps at the fast corner and 0.1 ps for the scan ports) against
the check's 15 ps. The four-state reset simulation found no unknown control
output in 2,253 samples, the forwarding-latency test passed 76 checks over 53
epochs, the scan shift simulation compared every bit of all 16 chains, the
load, capture and unload simulation passed 103 checks with a ``tst_se`` delay
of 5.67 ns at the slow corner (5.32 ns with the sign-off parasitics in the
hand-off), the chain and group check passed and the hold buffers took 0.70%
of the cell area. Each bad input failed as it should.

Hand-off views
--------------

On run c2 the views' output hold at the slow corner read up to 17.6 ps more
slack than the block, on 40 func ports and 8 scan outputs, over the check's
15 ps. A Liberty arc holds one clock-to-output table, which
``write_timing_model`` fills from the latest path, and the block's earliest
path comes sooner on the same cells: the late and the early analysis carry
different slews out of the clock muxes (0.112 against 0.079 ns at the output
of ``u_clk_rst.u_cmux_core1`` at the slow corner), 17.3 ps of arrival at
``loc_dl_tdata[15]``. Two parallel arcs in one library did not serve: OpenSTA
read both with the first arc's tables. The views now come as a pair of
libraries of the same cell, the late one for a timer's maximum analysis and
an early one, whose clock-to-output tables are shifted by the measured
difference between the latest and the earliest path at each load, for its
minimum analysis (``read_liberty -max`` and ``-min``). On the views of run
c2, rebuilt so, the worst difference fell from 17.6 to 0.3 ps, and on run c3
it is 0.3 ps (the difference itself reached 18.1 ps there). The check's bad
input now includes a late library given as the early one, which fails at
the slow corner by 18.1 ps.

Release runs
------------

Both variants were run with ``--release`` on this database from the
project's checkout at commit 784904f, which holds the locked limits' copy to
compare with and the record of run c3 (``signoff run signoff/adm.toml
--release -D variant=func|shift -D flow_variant=c3 -j 7``, the final
database linked into that checkout's build folder)::

   SIGNOFF PASS adm-func: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS adm-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed, and the record check found all 21 figures within
their tolerance of ``runs/signoff.csv``. A release run of over 10,000 cells
runs the kit's main DRC rules only (590 rules, 0 violations, 16 minutes a
variant); the 862 rules with the extra ones passed in the runs of ``make
signoff`` above. Nothing was open: ``signoff/pending`` is empty.
