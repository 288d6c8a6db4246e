Closure run c8
==============

Release 1.3 mends the faults H1 and H2 of the design review in the RTL, so
the block is laid out anew from RTL by the committed flow. Run c8 is the
release: ``make signoff`` from a clean checkout of commit f4f32f9, with
``build/`` an empty link under ``/var/cache``, the locked limits beside the
checkout, 12 flow threads and seven sign-off jobs a variant. Nothing was
changed in the checkout while it ran, and the commits after f4f32f9 change
only records and documents.

Flow
----

The flow took 76 minutes to GDS: 1 minute of synthesis, 5 to placement, 5
for the clock tree, 3 for global route, 33 for detailed route, 25 for the
ECO stage with its two antenna rounds, and 4 for finishing.

.. list-table:: Flow figures of run c8
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 103,169 cells (sign-off size check)
   * - placement
     - 55.7% utilization less the keep-out (sign-off); 10,870 scan flops in groups of 2,715, 2,680, 2,801 and 2,674 (24.60 to 25.77%), 16 chains of 668 to 701 flops (4.9% apart), 39 lockup latches
   * - clock tree
     - worst setup slack +0.33 ns, hold +0.10 ns (the flow's estimate)
   * - global route
     - 26.60% of the resources, no overflow
   * - detailed route
     - 0 violations
   * - ECO stage
     - one hold endpoint in shift and in capture (``u_ulr0.dout[14]`` at its ``SCD`` pin, -0.290 ns), given 2 delay cells; 2 nets of a logic gate within 10% of the slew limit, each given a buffer beside its gate; 12 slew and 62 capacitance pins, 63 drivers resized, 27 cells added, 484 nets routed again; antenna rounds of 23 nets (75 diodes) and 4 nets (9 diodes), then 0; setup sizing from -0.00 to +0.16 ns on the ECO's extraction
   * - hold cells
     - 607 of the flow's stages, 2 of the ECO stage, 9,945 of 1,309,130 um2 of standard cells (0.76%)

The 16 flops that H2 adds to ``ul_remap`` hold the next TX frame number and
sit in scan group 2 with the rest of the engine. The chains are 4.9% apart,
against 4.3% in run c7 and the target of 5%.

Sign-off
--------

Both variants ran side by side with ``--record``::

   SIGNOFF PASS adm-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS adm-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock was compared and passed. DRC ran 862 rules of the kit's deck and
found no violation; it was the last group of each variant, done 8,800 s
(func) and 7,662 s (shift) after the variant started. The sign-off size check counts 50,632 logic cells and 10,878
registers.

.. list-table:: Sign-off figures of run c8 against release 1.2 (run c7)
   :header-rows: 1

   * - item
     - run c7
     - run c8
   * - func setup, slow corner
     - +0.378 ns
     - +0.128 ns (``u_dl_remap.carrier_id[1]`` to ``car[11].u_carrier_state.drop_count[9]``)
   * - shift and capture setup, slow corner
     - +0.574 ns
     - +0.348 ns (``u_up_deframer.frm_start`` to ``u_ul_remap.rd_loc_addr[1]``)
   * - hold, fast corner
     - +0.085 ns func, +0.070 ns shift and capture
     - +0.073 ns func, +0.075 ns shift and capture
   * - slew, capacitance and fanout
     - none (28 of 28 items in each variant)
     - none (28 of 28 items in each variant)
   * - static IR drop, func and shift, slow corner (limit 1.6%)
     - 1.05% (11.4 mV on ``VSS``), 0.47% (5.1 mV on ``VSS``)
     - 1.03% (11.1 mV on ``VSS``), 0.47% (5.1 mV on ``VSS``)
   * - power, func and shift, slow corner
     - 91.6 mW, 44.1 mW
     - 92.6 mW, 44.4 mW
   * - DRC, LVS
     - 862 rules, 0 violations; clean (12 of 12 items)
     - 862 rules, 0 violations; clean (12 of 12 items)
   * - gatesim, coverage, mutants
     - 24 of 24, 99.8% and 99.6%, 28 of 30 and 17 of 20
     - 24 of 24, 99.8% of lines and 99.6% of branches, 28 of 30 and 17 of 20

The func path of run c8 is the drop count of a carrier, reached from the
carrier number of the drop stage through the carrier select and the count
compare. It is not among the paths that H1 or H2 change. The five surviving
mutants are those of the second draws and are answered there
(``mutants_second.rst``).

Own checks
----------

``make signoff`` counted the steps::

   signoff: listed miss, see signoff/pending: antennas with the SRAMs' own ratio (adm:antenna)
   signoff: 1 listed misses
   signoff: 19 passed, 0 failed

Every own check passed with its bad input caught: IR maps of both variants,
the hand-off views and their read-back (1,802 abstract checks, ports within
0.3 ps), the four-state reset, the forwarding latency (76 of 76, at most 10
cycles over 80 epochs), scan shift (16 of 16 chains) and scan load, capture
and unload (103 of 103 checks) on the final netlist, chains and groups, and
the hold cells. The SRAM antenna probe failed as listed
(``antenna_strict.rst``, where the kit's deck with the stricter diode rule
finds the same two inputs on run c8's GDS)::

   antenna macro pins: u_tul1.u_macro/A_ADDR[5] on net32047: 249.8 = route 179.5 + macro 70.2 (required 200)
   antenna macro pins: u_tul1.u_macro/A_ADDR[4] on net32048: 227.3 = route 165.7 + macro 61.6 (required 200)

The bench checks of H1 and H2 fail on release 1.2's RTL (``test=relock``
with 3 errors, the first at 2,008,455.8 ns, ``test=stale`` with 3 errors on
slots 0 to 2 of the TX frame X = 0 of the target) and pass on f4f32f9. Apart
from the sign-off, ``test=relock`` and ``test=stale`` were run at seeds 1 to 8
and 10 to 13 on f4f32f9's RTL, and all 24 runs passed.

Not run
-------

- The hand-off's ideal-clock error and derate cost were measured on run c3
  and not again.
- The clock arrivals of the test modes in the integration notes are those of
  run c3.
