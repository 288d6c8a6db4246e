Forwarding latency on the RTL
=============================

``tests/latency/run.sh`` builds the sign-off testbench with a probe
(``tests/latency/latency_top.sv``) around it and runs ``test=relock`` at seeds
1, 4, 5 and 6, ``test=resets`` at seeds 1 to 4 and ``test=workload`` at seed 1,
three at a time, in about 40 s. The probe stamps four edges of every slot on
the core clock: the RX FIFO read register taking the word that completes it,
the realignment write, the realignment read whose copy is sent, and the TX
FIFO taking the word that completes it. The latency is the first interval
plus the last, as defined in the specification, section Forwarding latency.
Slots are followed by their 30-bit value from RX to TX, so a slot is only
counted when the value that leaves is the value that came in.

The bench's own tables forward only upstream slots 0 to 5 (0 to 3 after the
core reset of ``test=resets``). The probe sends table writes through the
bench's model for every upstream slot that a load leaves without entries, so
all 16 upstream slots are forwarded and the model checks them as usual. An
epoch starts at every reset release and at every loss of sync without a
reset (the missing K28.5 words of ``test=relock``). There were 41 epochs in
the nine runs.

Result
------

All 74 checks passed::

   latency: 74 passed, 0 failed

Every slot position of each direction was measured in all 41 epochs, every
path kept one latency in all of them, and the worst case is 10 cycles.

.. list-table:: Latency in core cycles
   :header-rows: 1

   * - direction
     - path
     - DL_DELAY 1
     - DL_DELAY 5
     - DL_DELAY 6
   * - downlink
     - even upstream slot to downstream slot 0 to 6
     - 10 (slots 0 to 10), 9 (slots 12, 14)
     - 10
     - 9
   * - downlink
     - odd upstream slot to downstream slot 0 to 6
     - 9 (slots 1 to 11, 15), 8 (slot 13)
     - 9, 10 for slot 15
     - 8, 9 for slot 15
   * - downlink
     - any upstream slot to downstream slot 7
     - 2 less than to slots 0 to 6
     - 2 less
     - 2 less
   * - uplink
     - downstream slot 0 to 6 to upstream slot 0 to 14
     - 7
     - 7
     - 7
   * - uplink
     - downstream slot 7 to upstream slot 0 to 14
     - 9
     - 9
     - 9
   * - uplink
     - any source to upstream slot 15
     - 1 less
     - 1 less
     - 1 less
   * - local uplink
     - ``loc_ul`` transfer to upstream slot 0 to 14, slot 15
     - 6, 5
     - 6, 5
     - 6, 5

The downlink takes 4 cycles to the buffer write, 5 when the write waits
behind a read of its bank and 6 for slot 15 then, and 5 cycles from a bank-0
read or 4 from a bank-1 read to the TX FIFO (3 and 2 for downstream slot 7,
which completes in word 7 with slot 6). Waits depend on ``DL_DELAY`` only:
none at 6, every slot at 5 and slots 0 to 11 at 1. The budget's 11 cycles
assume slot 15 with a wait and a bank-0 copy, which cannot occur, because
slot 15 is odd and always goes to bank 1. The uplink takes 3 cycles to the
first buffer write (5 for downstream slot 7, which queues behind slot 6) and
4 from the read (3 for upstream slot 15). The local uplink is counted from
the ``loc_ul`` transfer, since it has no RX FIFO: 2 cycles to the local bank
and 4 from its read.

Counting rules
--------------

Each downstream slot is written to both uplink banks, one or two cycles
apart, by the free-running cycle parity. The uplink latency is counted from
the first write. Counted from the write of the bank that was read, it is 6 to
10 cycles and changes from frame to frame with the parity, while the time at
the TX FIFO does not.

After an upstream relock the downlink engine writes slots for a whole
hyperframe before the downstream framer starts reading at X = 0. Those writes
never wait behind a read, so their latency as defined is one cycle less
(6 to 9 cycles, 693 slots, all in the first period after an upstream relock),
although they leave at the same time as they would have otherwise. The probe
reports them apart and leaves them out of the comparison across epochs.

Bad input
---------

``tests/latency/bad_input.sh`` builds a copy of the RTL with extra register
stages in front of the downstream TX FIFO and requires ``run.sh`` to fail.
With two stages it failed on the limit for every even upstream slot, slot 15
and downstream slots 0 to 6::

   downlink      upstream RX slot 0        13918  41/41       9-12        yes   missed  fail
   downlink      upstream RX slot 15       14527  41/41       9-12        yes   missed  fail
   downlink      downstream TX slot 0      28593  41/41      10-12        yes   missed  fail
   latency: 58 passed, 16 failed
   latency_bad: 1 passed, 0 failed (2 extra stages were caught)

With one stage (``BAD_STAGES=1``) the worst case is 11 cycles and the check
passes, as it should: the RTL has one cycle of margin.

Not measured
------------

* Dropped slots to ``loc_dl``: the specification defines no forwarding
  latency for them, since a period's drops are drained in the next period
  under AXI back-pressure.
* Raised port clocks (16-cycle core frames, ``test=throughput``): the probe
  numbers TX words by the gap between frames, which is absent there.
* A change of the ``clk_up`` to ``clk_dn`` phase within one run: the bench's
  pin-delay check holds that phase fixed, so it varies only from seed to seed.
  The core clock drifts against both port clocks, so every relock falls at a
  new core phase.
* ``test=relock`` at seeds 2 and 3 fails in the bench itself, with or without
  the probe: after the missing upstream K28.5 words the bench reports
  ``downstream TX started at frame HFN 0 X 0, not at the second hyperframe
  start after the upstream restart`` and stops at 500 errors before the
  downlink has restarted, so those seeds are not in the run list.
