Closure run c9
==============

Release 1.4 keeps the RTL of release 1.3 and puts an antenna diode beside
every SRAM input pin and every cell input that an SRAM output drives
(``antenna_strict.rst``). Run c9 was made for the release, but release 1.4
is run c11 (``closure_c11.rst``). Run c9 is ``make signoff`` from a clean
checkout, with ``build/`` an empty link under ``/var/cache``, the locked
limits beside the checkout, 12 flow threads and seven sign-off jobs a variant.
It ran in three parts on the same checkout:

- synthesis to the clock tree at commit 4ebd5b9, and the global route,
  detailed route and a first ECO stage at commit c6a7662 (the diodes); the
  scripts, RTL and constraints of the stages up to the detailed route are
  the same at every later commit;
- the sign-off of that database (c9a) failed ``electrical`` in both variants
  and was stopped before DRC (below);
- ``make eco`` and ``make gds`` again at commit 1978c4b, then ``make signoff``
  with ``SIGNOFF_FROM=signoff`` for both variants and the own checks.

The stages before the ECO were not run again at 1978c4b. They repeat exactly
at the fixed thread count, so a clean ``make signoff`` of 1978c4b is expected
to give the same database, but that was not run.

Flow
----

Synthesis to the clock tree took 10 minutes, global route 3, detailed route
18, the ECO stage 19 and finishing 3.

.. list-table:: Flow figures of run c9
   :header-rows: 1

   * - stage
     - figure
   * - placement, clock tree
     - as run c8: 10,870 scan flops in groups of 2,715, 2,680, 2,801 and 2,674 (24.60 to 25.77%), 16 chains of 668 to 701 flops, 39 lockup latches
   * - global route
     - 26.60% of the resources, no overflow; the flow's antenna repair 221 diodes; then 1,905 diodes at SRAM inputs and 384 at cells that SRAM outputs drive, legalized up to 55.5 um, incremental route without overflow
   * - detailed route
     - 0 violations
   * - ECO stage
     - one hold endpoint in shift and capture (``u_ulr0.dout[14]`` at its ``SCD`` pin, -0.308 ns), 2 delay cells; 121 SRAM inputs given a buffer beside the pin for slew, and 121 diodes behind them and 2 at driven cells; 238 drivers resized, 142 of them buffers of SRAM inputs made a size 8; 2,019 nets routed again; antenna rounds of 24 nets (56 diodes) and 1 net (4 diodes), then 0
   * - hold cells
     - 607 of the flow's stages, 2 of the ECO stage, 9,945 of 1,313,867 um2 of standard cells (0.76%)

First ECO (c9a)
---------------

The first ECO stage, before commit 1978c4b, resized 96 drivers and routed
1,268 nets again. Its sign-off failed ``electrical`` in both variants, and
every other group that finished passed (DRC had not finished when it was
stopped)::

   FAIL  electrical   25 of 28 items passed, 275 s
           fail slew/func/slow_1p08V_125C: 36 pins over; worst u_ulr1.u_macro/A_BIST_DIN[23] 0.6486 ns (at most 0.5952), u_ulr1.u_macro/A_BIST_DIN[22] 0.6486 ns (at most 0.5952)
           note: antenna diodes count as capacitance, and not as fanout

The 36 pins are 35 BIST data inputs of five SRAMs, on five nets that each
join seven inputs of one SRAM and their seven diodes behind a
``sg13g2_buf_1``, and ``u_tdl0``'s ``A_ADDR[5]`` behind a ``sg13g2_buf_1``. The ECO stage reads
SRAM inputs over 0.5 ns as misses and read these at 0.386 to 0.499 ns on its
own extraction, against 0.602 to 0.649 ns at sign-off, which counts each
diode as capacitance. Commit 1978c4b makes a size 8 of every buffer or
inverter that drives an SRAM input over 0.3 ns in the stage's reading. The
second ECO stage resized 142 more drivers, and the worst SRAM input at
sign-off is now ``u_tul0``'s ``A_ADDR[1]`` at 0.486 ns.

Sign-off
--------

Both variants ran side by side with ``--record``::

   SIGNOFF PASS adm-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS adm-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock was compared and passed. DRC ran 862 rules of the kit's deck and
found no violation; it was the last group of each variant, done 5,368 s
(func) and 5,225 s (shift) after the variant started. LVS compared 425,910
instances, 70,891 nets and 273 ports. The sign-off size check counts 50,632
logic cells and 10,878 registers, as in run c8, since it leaves the diodes
out.

.. list-table:: Sign-off figures of run c9 against release 1.3 (run c8)
   :header-rows: 1

   * - item
     - run c8
     - run c9
   * - func setup, slow corner
     - +0.128 ns
     - +0.070 ns (``u_cfg.u_regs.ul_offset_q[3]`` to ``u_tul1.u_macro/A_MEN``)
   * - shift and capture setup, slow corner
     - +0.348 ns
     - +0.425 ns (``u_up_deframer.frm_start`` to ``u_ul_remap.rd_loc_addr[1]``)
   * - hold, fast corner
     - +0.073 ns func, +0.075 ns shift and capture
     - +0.027 ns func (``u_ulr0.bist_din_q`` to ``u_ulr0.u_macro/A_BIST_DIN[26]``), +0.076 ns shift and capture
   * - slew, capacitance and fanout
     - none (28 of 28 items in each variant)
     - none (28 of 28 items in each variant); worst SRAM input 0.486 ns against 0.595 ns
   * - static IR drop, func and shift, slow corner (limit 1.6%)
     - 1.03% (11.1 mV on ``VSS``), 0.47% (5.1 mV on ``VSS``)
     - 1.03% (11.1 mV on ``VSS``), 0.47% (5.1 mV on ``VSS``)
   * - power, func and shift, slow corner
     - 92.6 mW, 44.4 mW
     - 92.7 mW, 44.6 mW
   * - DRC, LVS
     - 862 rules, 0 violations; clean (12 of 12 items)
     - 862 rules, 0 violations; clean (12 of 12 items)
   * - gatesim, coverage, mutants
     - 24 of 24, 99.8% of lines and 99.6% of branches, 28 of 30 and 17 of 20
     - 24 of 24, 99.8% of lines and 99.6% of branches, 28 of 30 and 17 of 20
   * - standard-cell area (sign-off)
     - 1.311 million um2
     - 1.329 million um2

The func setup path and the func hold path both end at SRAM inputs, whose
nets now carry diodes and, for weak drivers, a size 8 buffer. The five
surviving mutants are those of the second draws and are answered there
(``mutants_second.rst``).

Own checks
----------

``make signoff`` with ``SIGNOFF_FROM=signoff`` counted the steps (113
minutes)::

   signoff: listed miss, see signoff/pending: diodes at the SRAM pins (macro_diodes)
   signoff: listed miss, see signoff/pending: antennas on the GDS, strict deck (adm:antenna)
   signoff: 2 listed misses
   signoff: 18 passed, 0 failed

Every other own check passed with its bad input caught: IR maps of both
variants, the hand-off views and their read-back (1,802 abstract checks,
ports within 0.3 ps), the four-state reset, the forwarding latency (76 of
76), scan shift (16 of 16 chains) and scan load, capture and unload (103 of
103 checks) on the final netlist, chains and groups, the hold cells, and the
SRAM antenna probe (``pins.sh``, 1,916 pins, none over). The ``tst_se`` delay
is 6.76 ns at the slow corner, so the tester's wait is at least 16.8 ns.

The diode check finds 34 SRAM inputs whose diode is 60 to 93.3 um away, and
the strict antenna deck two logic gates at 201.1 and 200.4
(``antenna_strict.rst``). Both stood as listed misses under their rows of
``signoff/pending``. The diode check's bad input, one diode taken away,
raised the count to 35 and failed.

The bench checks that this release adds fail on the two deframer faults
(``mutants_fourth.rst``) and pass on the RTL in the sign-off bench of both
variants (12 of 12 runs).

Not run
-------

- A clean ``make signoff`` of commit 1978c4b in one piece (above).
- The hand-off's ideal-clock error and derate cost were measured on run c3
  and not again.
- The clock arrivals of the test modes in the integration notes are those of
  run c3.
