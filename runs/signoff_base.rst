Whole sign-off of run base
==========================

``signoff run signoff/adm.toml -D variant=shift --record`` and the same with
``variant=func`` read the final database, GDS and synthesized netlist of run
base (``runs/route_base.rst``), commit bbd7233 for the configuration. Every
check ran in both variants, with the modes func, shift and capture at the
slow, typical and fast corners. The two variants differ only in the workload
that gives power and IR drop: ``test=workload`` from ``full_load_start_ns`` to
``full_load_end_ns`` in func, and ``test=shift_random`` over the marked shift
window (every chain full of random data) in shift. Each run took about two
hours, 2 h 7 min of it in the kit's DRC deck.

Variant shift (func gave the same list, with 27 checks passed and slack and
electrical failed)::

   PASS  bench        17 of 17 items passed
   PASS  coverage     11 of 11 items passed
   PASS  mutants      3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 7602 s
   PASS  lvs          12 of 12 items passed
   PASS  clocks       39 of 39 items passed
   FAIL  slack        58 of 63 items passed
   FAIL  electrical   16 of 28 items passed
   SIGNOFF FAIL adm-shift (not signed off): 27 passed; failed: slack, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - power (mW)
     - 110.1 (clock 55.1, SRAMs 10.0)
     - 51.6 (clock 15.0, SRAMs 7.0)
   * - static IR drop (limit 1.6%)
     - 0.96% (11.5 mV on VSS)
     - 0.45% (5.4 mV on VSS)
   * - logic cells (buffers and ties aside)
     - 49,115
     - 49,115
   * - cell area, utilization
     - 1,222,000 um2, 53.5%
     - 1,222,000 um2, 53.5%
   * - wire, vias
     - 3.96 m, 487,409
     - 3.96 m, 487,409
   * - clock latency, skew, clock-pin slew (typical)
     - 3.58 ns, 1.54 ns, 84 ps
     - 3.58 ns, 1.54 ns, 84 ps

The misses, the same in both variants and listed in ``signoff/pending``::

   fail hold/func/slow_1p08V_125C: -0.071637 ns, u_dn_framer.wr_wait_data_q[2]$_DFFE_PN0P_/Q to u_cwu.u_macro/A_DIN[2]
   fail hold/func/fast_1p32V_m40C: -0.27692 ns, tst_si[7] to u_dn_tx_fifo.g_row[3].word_q[23]$_DFFE_PN0P_/SCD; 12 of 21764 endpoints miss
   fail setup/shift/slow_1p08V_125C: -0.098889 ns, car[9].u_carrier_state.drain_count[3]$_DFFE_PN0P_/Q to u_loc_dl.cur_left[2]$_DFFE_PN0P_/D
   fail slew/func/slow_1p08V_125C: 76 pins over; worst u_drop1.u_macro/A_BIST_EN 1.733 ns (at most 1)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst _156036_/Y 327.3 fF (at most 300)

The flow's timing had passed every one of these pins. The cause is the wire
model (``runs/eco.rst``), and the ECO stage clears the hold misses on the same
database. The IR maps of both workloads, drawn from the runs' voltage files
by ``tests/ir_map/run.sh``, were in ``runs/ir/`` (scale 0 to 19.2 mV, the
limit), which now holds those of run c2. ``runs/signoff.csv`` now holds the
figures of run c2.
