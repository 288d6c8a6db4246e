Closure runs c6 and c7
======================

Release 1.2 is laid out from RTL by the committed flow, since its RTL holds
release 1.1's slip flags and the five repairs of the design review's G1 to
G5. Run c6 was the first flow of that RTL and was stopped at sign-off. Run c7
is the release.

Run c6
------

A first start of the flow (commit 26cc9cd) was stopped after the clock tree.
Its repair reported a worst slack of -6.75 ns and a TNS of -1,921 ns at
``u_dn_tx_fifo.rptr_gray_q[5]``::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -6.752 | -1921.6 | -128.0 | 61 | u_dn_tx_fifo.rptr_gray_q\[5\]$_DFF_PN0_/D

The downstream TX port half now reads the head word to decide whether to
start or to drop it, so its pointer, run and fill flops are reached from the
FIFO rows, which the core writes. Unbounded, these paths were timed as
``clk_core`` to ``clk_dn`` paths. They take the same 8 ns bound and no hold
check as the head register (commit 0f18a19), and a timing run on the placed
database then showed -0.91 ns at most, on ordinary paths that the flow
repairs.

Run c6 is ``make route``, ``make eco`` and ``make gds`` of commit 0f18a19,
then the sign-off of both variants from commit 49d6b69 (the same RTL,
constraints and flow) with ``SIGNOFF_FROM=signoff``. It routed with no
violation and no global-route overflow, and its sign-off found three faults
before it was stopped:

- crossings: the slip toggles of the RX FIFOs and the restart toggle of the
  upstream TX FIFO were listed only in release 1.1's configuration, not in
  the one that ``adm`` uses;
- electrical: one net at 2.691 ns of slew at the slow corner against
  2.507 ns, an ``sg13g2_o21ai_1`` (``_159074_``) driving a load 460 um away;
  the ECO stage had listed the pin, but it resizes only buffer and inverter
  drivers;
- chains and groups (the flow's own report at stitching): group 1 held 27.11%
  of the scan flops and its chains 736 flops against 646 in group 0, 13.9%
  apart, because the 512 valid flops of the realignment banks sit in group 1::

     scan:   group 0   2587 flops  23.83%  (2583 2 2 )
     scan:   group 1   2943 flops  27.11%  (2828 34 81 )
     scan: 16 chains of 646 to 736 flops (13.9% apart), 39 lockup latches

Every other group that finished passed: lock, design, size, structure,
bench, equiv, placement, antenna, coverage, parasitics, slack (63 of 63),
corners, grid, clocks, constrained, exceptions, sdc, power, LVS (12 of 12),
routing, macros, IR (func 1.09% on ``VSS`` at the slow corner) and gatesim
(24 of 24). Mutants and DRC had not finished when the run was stopped.

The fixes: the crossings moved into ``signoff/adm.common.toml``; the ECO stage
puts a buffer beside any logic gate whose net reaches 2.25 ns at the slow
corner, 10% under the limit because sign-off takes 1.12 times the extracted
capacitance there (it found that one net on c6's database); and ``loc_dl``
moved to scan group 0 and carrier 0 to group 2 (design review, section
Release 1.2 faults).

Run c7
------

Run c7 is ``make signoff`` from a clean checkout of commit b63d625 (the
rebalanced scan groups), with ``build/`` an empty link under ``/var/cache``,
12 flow threads and seven sign-off jobs a variant. While the flow built the
clock tree, the checkout was moved to commit 303fd28, which changes only the
ECO stage's slew repair and the sign-off's crossing list; no step had read
either file by then.

The flow took 88 minutes to GDS, with run c6's sign-off running beside it
for the first hour: 1 minute of synthesis, 9 to placement, 6 for the clock
tree, 6 for global route, 32 for detailed route and about 25 for the ECO
stage with its antenna rounds.

.. list-table:: Flow figures of run c7
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 103,861 cells
   * - placement
     - 55.7% utilization less the keep-out (sign-off); 10,854 scan flops in groups of 2,715, 2,680, 2,785 and 2,674 (24.64 to 25.66%), 16 chains of 668 to 697 flops (4.3% apart), 39 lockup latches
   * - clock tree
     - worst setup slack +0.19 ns, hold +0.10 ns (the flow's estimate)
   * - global route
     - 26.60% of the resources, no overflow
   * - detailed route
     - 0 violations
   * - ECO stage
     - no hold endpoint in shift or capture; 2 nets of a logic gate within 10% of the slew limit, each given a buffer beside its gate; 15 slew and 60 capacitance pins, 67 drivers resized, 25 cells added, 528 nets routed again, 0 antenna violations; setup sizing from +0.08 to +0.13 ns on the ECO's extraction
   * - hold cells
     - 634 of the flow's stages, 0 of the ECO stage, 10,353 of 1,305,780 um2 of standard cells (0.79%)

Sign-off
--------

Both variants ran side by side with ``--record``::

   SIGNOFF PASS adm-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS adm-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock was compared and passed. DRC ran 862 rules of the kit's deck in 118
minutes (func) and 114 minutes (shift) and found no violation. The sign-off
size check counts 50,664 logic cells and 10,862 registers.

.. list-table:: Sign-off figures of run c7 against release 1.1 (run c5)
   :header-rows: 1

   * - item
     - run c5
     - run c7
   * - func setup, slow corner
     - +0.157 ns
     - +0.378 ns (``u_up_deframer.frm_x[2]`` to ``u_dl_remap.req1_seen0``)
   * - shift and capture setup, slow corner
     - +0.405 ns
     - +0.574 ns (``dn_rx_data[18]`` to a row of ``u_dn_rx_fifo``)
   * - hold, fast corner
     - +0.062 ns func, +0.039 ns shift and capture
     - +0.085 ns func, +0.070 ns shift and capture
   * - slew, capacitance and fanout
     - none
     - none (28 of 28 items in each variant)
   * - static IR drop, func and shift (limit 1.6%)
     - 0.96%, 0.45% (typical corner, 1.2 V)
     - 1.05% (11.4 mV on ``VSS``), 0.47% (5.1 mV on ``VSS``), slow corner, 1.08 V
   * - power, func and shift
     - 112.6 mW, 52.7 mW (typical corner)
     - 91.6 mW, 44.1 mW (slow corner)
   * - DRC, LVS
     - 0 violations, clean
     - 862 rules of the kit's deck, 0 violations; clean (12 of 12 items)
   * - gatesim, coverage, mutants
     - 24 of 24, 99.8% and 99.6%, 28 of 30 and 17 of 20
     - 24 of 24, 99.8% of lines and 99.6% of branches, 28 of 30 and 17 of 20

The five surviving mutants are those of the second draws and are answered
there (``mutants_second.rst``).

Own checks
----------

``make signoff`` counted the steps::

   signoff: 1 listed misses
   signoff: 19 passed, 0 failed

Every own check passed with its bad input caught: IR maps of both variants, the hand-off views and their read-back (1,802 abstract checks, ports within 0.4 ps), the four-state reset, the forwarding latency (76 of 76), scan shift (16 of 16 chains) and scan load, capture and unload (103 of 103 checks) on the final netlist, chains and groups, and the hold cells. The SRAM antenna probe failed as listed (``antenna_strict.rst``).

The hold-cell check now counts the ECO stage's ``eco_hold_<N>`` cells as
well as the flow's ``hold<N>``. Its bad input adds 12% of the standard-cell
area as cells of each name in turn, and both fail (11.42%). The check as it
was at commit 191822d passes the copy with ``eco_hold_<N>`` cells::

   hold_area: 634 hold buffers, 10353 um2 of 1462499 um2 standard-cell area, 0.71%
   hold_area: 1 passed, 0 failed

Not run
-------

- The hand-off's ideal-clock error and derate cost were measured on run c3
  and not again.
- ``tests/antenna_strict/run.sh`` was not run on the GDS of run c7.
- Run c6's DRC and mutants did not finish; its own checks were not run.
