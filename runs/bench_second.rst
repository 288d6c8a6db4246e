Second bench runs on the RTL (bench2)
=====================================

``signoff run signoff/adm.toml --only lock,design,bench`` on the RTL and bench
of commit c6f1bf8 (eleven runs)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 16 s
   figures: bench_cycles=7667 bench_slots_per_kcycle=1000

Two runs failed in bench1. ``test=shift_random`` saw ``tst_phase`` at 01
right after ``rst_tst_n`` fell, because the divider was cleared from a
delayed copy of the reset so that its clock gates could close first. Each
shift clock is now the output of its own flop, which the synchronized reset
clears at once, so a reset can only make a shift clock fall. The inverted
phases stay low until the counter first sets them.

``test=resets`` saw ``DN_TX_FILL`` at 2 after ``rst_dn_n`` and 3 before it
with the same pin delay. The core writes a downstream frame in a burst of one
word every two cycles, so the number of words seen at the start follows the
core clock phase and not the start's phase on ``clk_dn``. ``DN_TX_FILL`` now
counts ``clk_dn`` cycles from the upstream hyperframe mark to the start (11
in this run, 10 after the relocks of ``test=relock`` whose pin delay is one
word shorter).

.. list-table::
   :header-rows: 1

   * - bench
     - runs passed
     - failures
   * - bench1 (e4cf8e1)
     - 9 of 11
     - ``shift_random``, ``resets``
   * - bench2 (c6f1bf8)
     - 11 of 11
     - none

The same commit moves the select and add of the local uplink read address
out of ``ul_remap``'s read stage into per-carrier flops, for the placed
timing miss of run int2. Not run here: mutants, coverage and the gate-level
runs.
