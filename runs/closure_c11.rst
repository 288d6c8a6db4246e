Closure run c11
===============

Run c11 is release 1.4: ``make signoff`` from a clean checkout of commit
d30d22f in one piece, with ``build/`` an empty link under ``/var/cache``, the
locked limits beside the checkout, 12 flow threads and seven sign-off jobs a
variant. Nothing in the checkout changed while it ran. Release 1.4 keeps the
RTL of release 1.3 and the diodes at the SRAM pins of run c9
(``closure_c9.rst``). Its ECO stage holds every antenna diode in place while
it legalizes its own cells, and gives a diode to each gate whose cumulative
antenna ratio is over 180 at a metal level where ``check_antennas`` sees no
diffusion (``flow/antenna_margin.tcl``). The trials that shaped the second
are in ``antenna_margin_trials.rst``.

Flow
----

``make signoff`` started at 23:22 UTC. The flow to the detailed route took 34
minutes, the ECO stage 121 and finishing 5; the GDS was written at 02:02.
The results folder keeps the flow variant's name, ``c9``.

.. list-table:: Flow figures of run c11
   :header-rows: 1

   * - stage
     - figure
   * - placement, clock tree, global and detailed route
     - as run c9: 10,870 scan flops in groups of 24.60 to 25.77%, 16 chains of 668 to 701 flops, 39 lockup latches; the global route's antenna repair and SRAM diodes, then 0 router violations
   * - ECO stage, repairs
     - one hold endpoint in shift and capture (``u_ulr0.dout[14]`` at its ``SCD`` pin, -0.308 ns), 2 delay cells; 121 slew buffers beside SRAM inputs with 121 diodes behind them and 2 at driven cells; 238 drivers resized
   * - ECO stage, legalization
     - every antenna diode held in place: 0 of 2,300 pins without a diode within 60 um, the farthest 58.64 um; 1,863 nets routed again
   * - ECO stage, antenna rounds
     - ``check_antennas`` 40, 7, 1 and 1 nets over the rule (three rounds of ``repair_antennas``)
   * - ECO stage, antenna margin
     - 38 gates over 180 of 15,954 nets checked (one of them the break left by the rounds), 38 diodes on 34 nets and 34 nets that cross them routed again; of the 52 nets routed again, one gate over 180 (``u_dl_remap.data0_q[22]`` ``D``, 193.0 at Metal2, still over after its diode); every net again: 3 new gates, two on ``net26224`` (272.6, 273.3 at Metal4), which the router had changed, and ``u_cwu.bist_addr_q[6]`` ``SCD`` (210.1), 3 diodes; of those nets, ``_127414_/B1`` on ``net26224`` at 260.4 (Metal3), 1 diode; then 0 of 4 and 0 new of every net. One gate is left over 180 (193.0) and ``check_antennas`` finds 0 violations
   * - hold cells
     - 607 of the flow's stages, 2 of the ECO stage, 9,945 of 1,313,867 um2 of standard cells (0.76%)

Sign-off
--------

Both variants ran side by side with ``--record``::

   SIGNOFF PASS adm-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS adm-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock was compared and passed. DRC ran 862 rules of the kit's deck and
found no violation; it was the last group of each variant, done 7,283 s
(func) and 8,458 s (shift) after the variant started, both slower than in
run c9 beside the other group and the strict antenna deck. LVS compared 425,863
instances, 70,891 nets and 273 ports. The sign-off size check counts 50,632
logic cells and 10,878 registers, as in run c9, since it leaves the diodes
out.

.. list-table:: Sign-off figures of run c11 against run c9
   :header-rows: 1

   * - item
     - run c9
     - run c11
   * - func setup, slow corner
     - +0.070 ns
     - +0.074 ns (``u_up_deframer.frm_x[0]`` to ``u_tul1.u_macro/A_MEN``)
   * - shift and capture setup, slow corner
     - +0.425 ns
     - +0.402 ns (``u_up_deframer.frm_start`` to ``u_ul_remap.rd_loc_addr[1]``)
   * - hold, fast corner
     - +0.027 ns func, +0.076 ns shift and capture
     - +0.034 ns func (``u_dn_framer.wr_wait_x_q[4]`` to ``u_cwu.u_macro/A_ADDR[4]``), +0.074 ns shift and capture (``tst_si[9]`` to ``u_up_tx_fifo.g_row[28].word_q[20]``)
   * - slew, capacitance and fanout
     - none (28 of 28 items in each variant); worst SRAM input 0.486 ns against 0.595 ns
     - none (28 of 28 items in each variant); worst SRAM input 0.499 ns against 0.595 ns (``u_tdl0``'s ``A_DIN[1]``)
   * - static IR drop, func and shift, slow corner (limit 1.6%)
     - 1.03% (11.1 mV on ``VSS``), 0.47% (5.1 mV on ``VSS``)
     - 1.03% (11.1 mV on ``VSS``), 0.47% (5.1 mV on ``VSS``)
   * - power, func and shift, slow corner
     - 92.7 mW, 44.6 mW
     - 92.7 mW, 44.6 mW
   * - antenna (sign-off), DRC, LVS
     - 0 nets; 862 rules, 0 violations; clean (12 of 12 items)
     - 0 nets; 862 rules, 0 violations; clean (12 of 12 items)
   * - gatesim, coverage, mutants
     - 24 of 24, 99.8% of lines and 99.6% of branches, 28 of 30 and 17 of 20
     - 24 of 24, 99.8% of lines and 99.6% of branches, 28 of 30 and 17 of 20
   * - standard-cell area (sign-off)
     - 1.329 million um2
     - 1.329 million um2

Own checks
----------

``make signoff`` counted the steps::

   signoff: 0 listed misses
   signoff: 23 passed, 0 failed

Every own check passed with its bad input caught: IR maps of both variants,
the hand-off views and their read-back (1,802 abstract checks, ports within 0.3 ps), the four-state reset,
the forwarding latency (76 of 76), scan shift (16 of 16 chains) and scan load, capture
and unload (103 of 103 checks) on the final netlist, chains and groups, the hold cells,
the diodes at the SRAM pins (2,300 pins, the farthest diode 58.6 um away),
the SRAM antenna probe (``pins.sh``, 1,916 pins, none over) and the kit's
antenna deck read strictly on the GDS (no gate over 200). The ``tst_se``
delay is 6.75 ns at the slow corner, so the tester's wait is at least 16.8 ns.

Not run
-------

- The hand-off's ideal-clock error and derate cost were measured on run c3
  and not again.
- The clock arrivals of the test modes in the integration notes are those of
  run c3.
