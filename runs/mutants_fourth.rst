Two one-line faults at the deframers (run m35)
==============================================

Two one-line changes to the deframers passed every bench run of release 1.3.
Each now fails a run. The RTL is unchanged, and the checks judge the block at
its ports only.

Each fault was planted by hand in a copy of the checkout at commit 3ad7daf
and run with ``signoff run signoff/adm.toml -D flow_variant=c9 -j 2 --only
design,bench`` in that copy, beside an unchanged copy (run ``m35``).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - fault
     - check
     - first error on the faulty copy
   * - ``dn_deframer.v:176``, ``pending_q <= pending_q - 3'd0`` in place of ``- 3'd1``
     - ``DN_RX_ARRIVAL`` must name the exact core-frame cycle in which the eighth word of a recent downstream frame became visible, at bring-up, after each downstream relock of ``test=relock`` and after the relock of ``test=slip``
     - ``test=workload``: ``downstream sync: DN_RX_ARRIVAL reads 5, the eighth downstream word became visible at core-frame cycle 29``; 10 of 12 runs fail (all but ``test=throughput`` and ``test=config``)
   * - ``up_deframer.v:78``, ``up_sync <= 1'b0`` left out of the loss of sync
     - after a loss by missed K28.5 words, the TX frames must restart at the second hyperframe start after the loss, not one hyperframe earlier
     - ``test=relock``: ``downstream TX started at frame HFN 24 X 0, not at the second hyperframe start after the upstream restart``; 1 of 12 runs fails

The unchanged copy passed 12 of 12 runs (18 of 18 bench items, 43 s of the
tool's time).

Arrival check
-------------

The model keeps the time of every ``clk_core`` edge. For a downstream frame it
counts the core edges from the write of the core frame's sixteenth upstream
word to the write of the frame's eighth downstream word, less one. Both RX
FIFOs are the same module, so their crossing delays cancel. A read is taken
as right if it names a frame completed while the read was in flight, or the
last one before it, and a core edge that falls on the instant of a write may
go either way.

With the first fault the count of words still to be read stays at 7, so the
register keeps its first value after a core reset or records the seventh
word of a later frame, about four cycles early. Before this check the bench
accepted any value within 5 cycles of the pin timing, and after a downstream
relock it only printed the value.

The RTL does not record an arrival in the cycle that starts the frame's read.
It happens at bring-up while ``DN_RX_OFFSET`` is still at its reset value
(``test=table_load`` and ``test=carriers``), and the specification (section
Downstream RX read pattern) now says so. With the port clocks locked to the
core clock (``test=throughput`` at seed 21) every frame can complete in its
read cycle and the register never changes. The check then prints a note that
the value is not judged.

Restart check
-------------

With the second fault the upstream deframer keeps reporting sync through the
next hunt, so the uplink engine and both framers start a hyperframe early.
The model took the first TX frame at either of two hyperframe starts, and the
early one was among them. A loss by missed K28.5 words leaves the hunt running
with no gap, so only the later start is accepted now.

Not run
-------

- The mutant group of sign-off was run once on an earlier state of the
  arrival check (28 of 30, 17 of 20 in control logic). With the final checks
  the sign-off of run c9 gives the same, 28 of 30 and 17 of 20, with the five
  survivors of the second draws (``mutants_second.rst``).
- ``test=mbist`` at seed 32 with ``+verilator+rand+reset+2`` fails on the
  bench of release 1.3 as well as on this one (``loc_dl changed while tvalid
  high and tready low``). That seed is not among the sign-off runs and the
  cause was not looked into.
