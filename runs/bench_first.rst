First bench runs on the RTL (bench1)
====================================

``signoff run signoff/adm.toml --only lock,design,bench`` on the RTL and bench
of commit e4cf8e1 (eleven runs, 36 s of simulation)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   OPEN  bench        15 of 17 items passed, 36 s
         fail run/test=shift_random: BENCH FAIL (9 errors), after: error: 12117.0 ns: tst_phase 01 right after rst_tst_n
         fail run/test=resets: BENCH FAIL (2 errors), after: error: 747683.5 ns: after rst_dn_n: downstream TX pin delay 528.056 ns less DN_TX_FILL 2 words is 462.952 ns, was 430.400 ns
   figures: bench_cycles=7667 bench_slots_per_kcycle=1000

The run before it failed every test on the pointer word Z.194.0, which both
framers sent as 0x01. A probe in a copy of the downstream framer showed
``VS_LAST`` at 0: the configuration registers behind clock gates never took
their reset values, because a reset held low from time zero gives a flop no
edge and the gate passed no clock while its write enable was low. The gates
now open while the reset is asserted. With that change nine runs pass,
among them ``test=throughput`` at 1,000 slots per 1,000 cycles.

.. list-table::
   :header-rows: 1

   * - bench
     - runs passed
     - first failure
   * - before the fix
     - 0 of 11
     - Z.194.0 sent as 0x01 in every run
   * - after the fix
     - 9 of 11
     - divider not cleared at once (``shift_random``), downstream fill after ``rst_dn_n`` (``resets``)

Not run yet: mutants (they start once every run passes), coverage, and the
gate-level runs.
