Bench seed matrix (seeds1)
==========================

Every run of the sign-off bench was repeated at seeds 1 to 32, 352 runs, six
at a time. The bench was built with Verilator 5.046 and the sign-off options
(``--timing --x-initial unique --x-assign unique -DFUNCTIONAL``, the kit's
memory and cell models of the sign-off bench folder, ``-O1``), without the
sign-off probe. Each run was::

   bench +test=TEST +seed=N +verilator+seed+N +period_ns=8.695

with ``+verilator+rand+reset+2`` added for ``test=reset_sweep``. The whole
matrix takes about 2 min 30 s. The first matrix ran on the RTL and bench of
commit ecb5270, the second on the RTL of commit 94c69c9 with the fixes below
and the bench of the working tree.

.. list-table:: Runs passed out of 32 seeds
   :header-rows: 1

   * - test
     - before
     - failing seeds
     - after
   * - ``throughput``
     - 23
     - 2, 4, 9, 10, 17, 19, 22, 27, 31
     - 32
   * - ``relock``
     - 29
     - 9, 15, 18
     - 32
   * - ``workload``, ``shift_random``, ``mbist``, ``config``, ``table_load``, ``resets``, ``reset_sweep``, ``carriers``, ``stale``
     - 32 each
     - none
     - 32 each

``tests/latency/run.sh`` ran ``test=relock`` and ``test=resets`` at seeds 1
to 32 and ``test=workload`` at seeds 1 to 4, four at a time. All 68 runs
passed in both states, and so did every latency check::

   latency: 133 passed, 0 failed

Its build places the relocks at other phases, so it did not reproduce the
relock failures of the first matrix. Its default list now holds relock seeds
1 to 6, and passes with 76 checks.

Downstream reads a frame behind
-------------------------------

``test=throughput`` failed at exactly the seeds whose ``DN_RX_ARRIVAL`` was 1
to 3 (``DN_RX_OFFSET`` 7 to 9). Seed 2::

   error: 253337.6 ns: upstream TX HFN 95 X 0 slot 0 3cfdf957, expected 1a1b4d6a
   error: 255563.5 ns: upstream TX HFN 95 X 16 slot 0 1a1b4d6a, expected 3ccf7a04

Each failing slot carries the value of the previous period. A trace of
``dn_deframer`` showed why. With the reset value of ``DN_RX_OFFSET`` the frame
that arrives at cycle 1 is read at cycle 0 of the next core frame, with 15
words in the FIFO. The bench then writes 7 at 90,802.8 ns. The deframer is
still busy with the frame it began at cycle 0, so the frame that arrived at
cycle 1 waits for cycle 7 of the next core frame, and from then on every frame
is read a core frame after it arrives, with 19 words in the FIFO and
``DN_RX_ARRIVAL`` at 8. At 16-cycle frames, with the port clocks locked, the
lag never clears. The model puts downstream frame X + 10 in core frame X, the
RTL reads X + 9. TX frame X 0 read position 8 slot 5 at cycle 1, while frame 8
was written from cycle 12 of core frame 255 to cycle 11 of core frame 0, so
the previous period's copy (tag one period back) was taken. At nominal clocks
the same lag was seen (17 words in ``test=workload`` and ``test=relock``), and
it ends at the first downstream relock, which moves the uplink source by a
frame. The tables keep a frame of margin there, so no run failed.

This is an RTL fault. The fix in ``dn_deframer`` treats 16 words or more at
``cd = 0`` as a frame of lag. It reads both frames out unused, one word a
cycle, and counts a missed frame. After the fix, seed 2 skips at core frame
X 114 with 19 words and reads frame X 125 in core frame X 115 at cycle 7 with
11 words, and ``DN_RX_ARRIVAL`` reads 1. The specification needs the rule in
its section Downstream RX read pattern.

Downstream relock after ``rst_up_n``
------------------------------------

``test=relock`` failed at seeds 9, 15 and 18 right after the ``rst_up_n``
relock. Seed 9::

   error: 1225266.4 ns: upstream TX HFN 12 X 0 slot 2 00000000, expected 0d2381db
   error: 1225266.4 ns: upstream TX HFN 12 X 1 control word 00000000, expected 00006254

In sync the downstream deframer reads only on the core-frame timeline, and it
returns to hunt when core frames stop. Seed 9 asserted ``rst_up_n`` at
1,072,970 ns, a microsecond after a downstream K28.5. Core frames stopped at
1,072,995 ns and downstream sync fell at 1,073,004 ns. The next downstream
K28.5 came at 1,138,651 ns, sync at 1,205,316 ns, the first upstream TX frame
at 1,225,221 ns, and the upstream framer's control-word store was full only at
1,272,258 ns. So the RTL sent zeros, as the specification requires for a port
that has not been in sync for a whole hyperframe. The model had kept the
downstream port in sync through a ``rst_up_n`` alone. At the passing seeds the
downstream port found its K28.5 while the upstream port was still down and
verified it once core frames ran, more than a hyperframe before the first TX
frame.

This is a model fault. The bench now reports the downstream loss at the
assertion of ``rst_up_n`` alone and lets the downstream port relock up to the
upstream K28.5 that brings core frames back, as it already did for the
upstream K28.5 loss. With a deframer changed to keep sync without core frames,
``test=relock`` fails at seeds 1 and 9 (515 and 526 errors).

Relock seeds 2 and 3
--------------------

These seeds failed before commit b374498 and pass in both matrices. With that
commit's monitor reset taken out again, seed 2 showed that core frame X 0
started at 1,941,437.9 ns in sync and the framer began downstream frame X 0
at 1,941,446.6 ns. The upstream port lost sync at 1,941,455.3 ns on word 0 of
that frame, and the frame's K28.5 reached the downstream pins at 1,941,647.0 ns,
after the bench had reset its downstream monitor at 1,941,240.9 ns. The frame
began in sync and carries slots of frames received in sync, so the RTL is
right, and the bench fault is fixed by resetting the monitor once both TX
FIFOs have run empty.

Sign-off bench
--------------

The sign-off bench now runs ``test=throughput`` at seed 2 and ``test=relock``
at seed 9 in place of seed 1, still eleven runs. ``signoff run
signoff/adm.toml --only lock,design,bench`` on the second state, then
``--only coverage`` and ``--only mutants``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 21 s
   PASS  coverage     11 of 11 items passed, 24 s
   PASS  mutants      2 of 2 items passed, 344 s

The mutants caught 26 of 30 over all modules and 16 of 20 in control logic.

Not checked
-----------

The gate-level runs were not made. The netlists of the last flow runs predate
the fix, so they need a new synthesis before those runs mean anything for it.
The seed matrix covers seeds 1 to 32 of each run and no other clock phases
than the seeds give.
