Design review
=============

The plan was reviewed against the requirements before design work, by readers
who had no part in it and worked concrete cases through it. A second reading
of the plan followed later. Each fault found is listed with its fix and the
test or run that covers it. The result column names the run that gave it (bench
results are from the sign-off bench run recorded in runs/bench_first.rst), or
says that the run has not been made yet.

Recomputed and found to close as planned: the die size at 52% utilization,
the macro rows against the die width, pin counts against the edge lengths,
port budgets against the periods, SRAM read paths with the capture register
beside the macro, the static IR budget with five taps per rail, chain balance,
and the test time of a traffic run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - #
     - severity
     - failing case
     - fix
     - test or run
     - result
   * - R1
     - serious
     - With every slot dropped, the slot engine writes and ``loc_dl`` reads the two single-port drop banks in every cycle, so queued writes never drain and samples are lost. The local uplink and uplink realignment buffers fail the same way.
     - Fixed bank schedules: drop and local uplink banks alternate by period, downlink realignment writes alternate banks by slot parity with a one-cycle holding register, uplink realignment writes both banks on the other bank's cycle parity.
     - ``test=throughput`` with all-drop, all-local and adversarial tables; schedule proofs in the specification
     - ``test=throughput`` passed, 1000 slots per 1,000 cycles
   * - R2
     - serious
     - A table update spread over a hyperframe boundary goes live half done, mapping two upstream slots to one downstream slot for a whole hyperframe.
     - Writes stay in the shadow bank until a commit; the tables swap at one target HFN, reported in the acknowledgement.
     - configuration run loading full tables over several hyperframes
     - ``test=table_load`` and ``test=config`` passed
   * - R3
     - serious
     - At one slot per cycle the engines read the active bank every cycle, so a copy into the new shadow bank never gets a cycle and a later update loses entries.
     - Every entry read from the active bank after a swap is also written into the shadow; writes before the copy ends are answered busy.
     - commit during traffic, then a second update
     - ``test=config`` passed
   * - R4
     - serious
     - A slot's latency flips by a cycle with the drifting sampling phase and changes after a relock; slot 15 and the next-slot word push the path to 12 or 13 cycles.
     - RX FIFOs are read on a fixed pattern after a fill threshold, table reads are issued ahead, and the budget counts slot 15 and the next-slot word.
     - latency test on every slot position across resets and relocks
     - latency test passed, at most 10 cycles and one value a path over 41 epochs (runs/latency_first.rst); ``test=relock`` passes at seeds 1 to 32 after the bench fix B2 (runs/seeds_first.rst)
   * - R5
     - serious
     - TX FIFOs that start at a fill level move the pin delay by a whole word between relocks.
     - Each TX FIFO starts from a frame reference in its own port clock; the downstream one reports the one-word phase in ``DN_TX_FILL`` as ``clk_dn`` cycles from the upstream hyperframe mark.
     - relock run measuring pin-to-pin delays
     - ``test=relock`` and ``test=resets`` passed (run bench2)
   * - R6
     - serious
     - ``rst_dn_n`` alone in traffic: old downstream samples are summed into live ones until relock, and old control words and acknowledgements are replayed.
     - Realignment entries carry a period tag and valid flops; an out-of-sync port contributes zero slots and idle control words.
     - reset run with each port reset alone in traffic
     - ``test=relock`` and ``test=resets`` passed (run bench2)
   * - R7
     - serious
     - The next radio's LOF in Z.130.0, copied upstream, takes down the whole chain.
     - Each framer generates its own link's control words and copies only listed subchannels.
     - downstream link restart, upstream Z.130.0 checked
     - ``test=relock`` passed
   * - R8
     - serious
     - A packet forwarded while arriving carries a fresh CRC over damaged data, or one that no longer matches after the hop count changes.
     - Packets for other hops are received whole, checked, and forwarded in a later hyperframe with a fresh CRC that covers the hop count.
     - configuration run with a bit error in every field
     - ``test=config`` passed
   * - R9
     - minor
     - A FIFO half released by the other side's synchronizer leaves reset asynchronously to its own clock.
     - Each half is reset by both resets, synchronized into its own clock.
     - reset runs in each cycle of a transfer; four-state reset simulation
     - ``test=reset_sweep`` and the four-state reset simulation passed; crossings check not run
   * - R10
     - minor
     - An unused ``tdest`` code indexes no carrier, giving X in simulation or another carrier's region.
     - Samples for a missing or disabled carrier are dropped and counted, with ``tready`` high.
     - carrier run with invalid and disabled ``tdest``
     - ``test=carriers`` passed
   * - R11
     - minor
     - ``rst_tst_n`` asserted in divider state 01, 10 or 11 makes ``shift_clk2`` or ``shift_clk3`` rise.
     - Every shift clock is the output of a flop that the reset clears, and the inverted phases stay low until the counter first sets them.
     - ``test=shift_random`` with reset in each divider state; scan shift simulation
     - ``test=shift_random`` passed (run bench2)
   * - R12
     - minor
     - The first functional access after MBIST falls in the cycle after an ``A_BIST_EN`` change, which the SRAM forbids.
     - MBIST holds the functional side in reset with ``A_MEN`` low for the session and one cycle on each side of each change.
     - ``test=mbist`` with traffic before and after
     - ``test=mbist`` passed
   * - R13
     - minor
     - The two edge buses on TopMetal1 cannot both be reached by TopMetal1 stripes.
     - The other rail's stripes cross the inner bus on short Metal5 bridges with via arrays.
     - IR estimate at the first placed run; sign-off ``ir`` in both variants
     - sign-off ir passed on run base: 0.96% (func, ``test=workload``) and 0.45% (shift, ``test=shift_random``) against 1.6%
   * - R14
     - minor
     - SRAM input hold at the slow corner needs 3 to 6.5% of cell area in delay cells.
     - Bit masks tied high, one BIST pattern register, SRAM clock pins fed early.
     - hold-buffer area at the first clock-tree run
     - 392 hold buffers, 0.52% of cell area on run base; SRAM clock pins 0.36 ns ahead of their registers after the tree
   * - R15
     - minor
     - Ten SRAMs with 40 um channels failed global route.
     - Macros at least 80 um apart.
     - global-route overflow of the first placed run
     - run ``base``: no overflow in a trial global route
   * - R16
     - minor
     - With few vendor subchannels a full table load takes 40 hyperframes.
     - The specification states the range (16 to 35 loads 512 entries in 8 hyperframes); the testbench uses 16 to 63.
     - configuration run loading full tables
     - ``test=table_load``: 512 entries in 7.55 hyperframes at 16 to 35

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - #
     - severity
     - failing case
     - fix
     - test or run
     - result
   * - S1
     - serious
     - The two-bit period tag wraps, so a downlink entry that is no longer written is sent again every fourth period, and a source change leaves two matching copies.
     - One valid flop per entry and bank, set by the write and cleared by the framer's read; a copy is taken only when valid with the current period's tag, and stale copies are cleared.
     - stale-sample run over six periods after a removal and after a source change
     - ``test=stale`` passed
   * - S2
     - serious
     - Downstream RX reads timed from downstream frame arrival move the uplink latency by 3 to 4 cycles when the downstream port relocks, and by one cycle from frame to frame.
     - Downstream RX reads start at a programmed core-cycle offset from the upstream core frame start, with a 32-word FIFO and the arrival reported for programming the offset.
     - relock run measuring the uplink delay
     - ``test=relock`` passed
   * - S3
     - serious
     - With a large uplink offset a commit swaps the two tables most of a hyperframe apart, and writes sent in between go live uncommitted.
     - One target HFN latched at commit for both tables; table writes are busy from the commit until both swaps and copies end.
     - configuration run with ``UL_OFFSET`` 40 and a commit at frame 20
     - ``test=config`` passed
   * - S4
     - serious
     - One domain's reset clears the other domain's FIFO flops asynchronously, in the setup window of running logic.
     - The other side's reset is synchronized into each half's clock for assertion and release and used as a synchronous clear; the minimum reset length covers it.
     - reset runs; crossings check
     - ``test=reset_sweep`` passed; sign-off crossings passed on run base
   * - S5
     - serious
     - The change of ``tst_se`` between the last shift edge and the capture edge is timed by no mode.
     - The specification makes the tester stop ``clk_tst`` while ``tst_se`` changes, for longer than its reported slow-corner delay.
     - scan shift simulation with load, capture and unload on the final netlist
     - load, capture and unload passed on the final netlist of run base (103 checks, ``tst_se`` delay 7.4 ns at the slow corner, so an 18 ns wait)
   * - S6
     - serious
     - Remap tables hold arbitrary entries after power-up, MBIST or a core reset, and a core reset can make a half-written shadow bank active.
     - After every core reset and MBIST session all four table banks are cleared and bank 0 is made active.
     - configuration run after a core reset; ``test=mbist``
     - ``test=config`` and ``test=mbist`` passed

Bench runs over seeds
---------------------

Every bench run and the forwarding-latency test were run at seeds 1 to 32.
The failures found and their causes are listed here.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - #
     - severity
     - failing case
     - fix
     - test or run
     - result
   * - B1
     - serious
     - ``DN_RX_OFFSET`` written in sync to a later cycle leaves the downstream reads a whole frame behind the arrivals until the next downstream relock. ``DN_RX_ARRIVAL`` then reads 8 in place of 1, the uplink source moves by a frame at that relock, and at 16-cycle frames a source one frame behind the newest complete frame is read before it is written, so ``test=throughput`` failed at 9 of 32 seeds.
     - When ``dn_deframer`` finds 16 words or more at ``cd = 0``, it reads both frames out unused and counts a missed frame. The next core frame reads the frame that arrives in it.
     - ``test=throughput`` at seeds 1 to 32, and at seed 2 in the sign-off bench
     - passed at every seed (run seeds1)
   * - B2
     - minor
     - After ``rst_up_n`` alone the model kept the downstream port in sync. The downstream deframer reads only on core frames in sync, so it hunts again and relocks once core frames run. ``test=relock`` failed at seeds 9, 15 and 18, where that relock ends less than a hyperframe before the first upstream TX frame.
     - The bench reports the downstream loss at the assertion and lets the downstream port relock up to the upstream K28.5 that brings core frames back, as it does for the upstream K28.5 loss.
     - ``test=relock``, ``test=resets`` and ``test=reset_sweep`` at seeds 1 to 32, and ``test=relock`` at seed 9 in the sign-off bench
     - passed at every seed (run seeds1). A deframer that keeps sync without core frames fails seeds 1 and 9.
   * - B3
     - minor
     - The downstream frame X 0 that starts before the upstream port loses sync still leaves with its K28.5 after the bench has reset its downstream monitor for the upstream K28.5 loss. The monitor locked to it and failed ``test=relock`` at seeds 2 and 3.
     - The bench resets the downstream monitor again once both TX FIFOs have run empty.
     - ``test=relock`` at seeds 1 to 32; latency test with relock seeds 1 to 6
     - passed (run seeds1)

Changes after the RTL freeze
----------------------------

Each change to ``rtl/`` after the freeze has a report or a failing test as
its reason.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 20 15

   * - #
     - reason
     - change
     - test or run
     - result
   * - F1
     - The slowest functional path of every routed run runs from a carrier's ``drain_count`` through a ten-bit compare, a priority encoder, a carrier-number compare and a 12-way select into ``u_loc_dl.cur_left`` (+0.088 ns on run base, -0.006 ns on run rel at sign-off).
     - Each carrier keeps ``drain_pending`` (enabled with a nonzero count) in a flop, and ``loc_dl`` picks its carrier one-hot and selects count and base by an AND-OR. The cycle behaviour is unchanged.
     - sign-off slack; the bench
     - the drain path is no longer among the worst paths; func setup +0.199 ns at the slow corner (run c2)
   * - F2
     - The MBIST outputs run from one controller to all 14 SRAMs across the die and miss the slew limit at the SRAM BIST address and enable pins (0.685 ns against 0.595 ns on run rel).
     - The BIST inputs are registered again in each SRAM wrapper, one pattern bit a wrapper, and the compare waits one more cycle. The 190 registers run on the core clocks of scan groups 1 (512-word wrappers) and 2 (256-word wrappers), because on the macros' own group 3 they put 27.09% of the scan flops in that group and the chains 11% apart (run c1, placement).
     - sign-off electrical; ``test=mbist`` on the RTL and both netlists
     - no slew, capacitance or fanout miss, ``test=mbist`` passed in gatesim (run c2)
   * - F3
     - The mutants of ``loc_dl`` could not run, because the queue write written as an indexed part-select becomes a part-select with a negative base in the Yosys netlist, which Verilator 5.046 simulates as zeros.
     - The four queue entries are separate registers, written and read through a case on the pointer.
     - sign-off mutants with ``loc_dl`` mutated
     - every bench run passes with ``loc_dl`` mutated and no mutant on; 26 of 30 and 16 of 20 killed (runs/mutants_second.rst)
   * - F4
     - ``test=throughput`` failed at 9 of 32 seeds, because the downstream reads stay a frame behind the arrivals after ``DN_RX_OFFSET`` is programmed in sync (run seeds1).
     - ``dn_deframer`` reads out both frames unused when it finds 16 words or more at ``cd = 0``, and counts a missed frame.
     - the bench at seeds 1 to 32; the latency test
     - 352 of 352 bench runs and 133 latency checks passed (run seeds1)

Release 1.1 review
------------------

The slip flags of release 1.1 were reviewed as the plan was, by one reader
with the requirements, the plan and the RTL patch only. The rows below give
what the reading found, with what the bench found while the change was tested.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - #
     - severity
     - failing case
     - fix
     - test or run
     - result
   * - E1
     - high, as reported
     - A core reset or MBIST session leaves an RX slip toggle at 1 while the core half restarts from 0, so the edge register sees a change three cycles after the release and sets a false slip.
     - Not reproduced: the reader's own reset also clears its copy of the peer reset, so the half stays cleared for two cycles after the release and the arming counter starts after that. The arming count now gates the edge register as well, so the guard no longer rests on that.
     - ``test=slip``, ``FIFO_SLIPS`` after ``rst_core_n``
     - passed on the patched bench; no run leaves a toggle at 1 across a core reset
   * - E2
     - low
     - The stated RX latency (fourth core edge) is missed by one edge when the first core edge comes too soon to see the toggle, and the toggle path has no delay bound.
     - The specification gives the fourth or fifth edge, at most 43.5 ns. The toggle path ends on a synchronizer's first stage, which the constraints hold under 8 ns.
     - sign-off constrained and slack
     - see the ECO's run record
   * - E3
     - medium
     - A reset of a TX FIFO's port reader clears its read pointer, which reaches the core half up to a cycle before the clear, so the core half can see a false full for one cycle and flag a slip.
     - A TX slip is held one cycle in the core half and dropped if the clear arrives.
     - ``test=slip``, port resets during the relock
     - no bit set (patched bench)
   * - E4
     - low
     - A TX slip reaches ``cfg_regs`` combinationally from the port logic at the die edges, a long path on a routed die.
     - The held slip of E3 is a register inside the FIFO, so the path starts at a flop.
     - sign-off slack
     - see the ECO's run record
   * - E5
     - high
     - ``test=slip`` on release 1.0: after an underflow the upstream TX port half restarts with the words that the core wrote while it waited, and its frames leave the pins 44 to 65 word cycles after the RX ones instead of 32.
     - The port half discards what the FIFO holds while it waits, and its underflow restarts the framer at the next core frame with X = 0 through a toggle and a two-flop synchronizer, as at link start.
     - ``test=slip``
     - fails on release 1.0 (listed), passes on release 1.1
   * - E6
     - low
     - The specification of the change must say what counts as a slip, which writes to 0x016 are accepted, and which port clock rates keep every toggle visible.
     - Every word dropped while full counts, out of sync too, but not one dropped in the synchronous clear. A one-word write is accepted and bits 15:4 are ignored; a longer write covering 0x016 is outside the map. At the nominal clocks every toggle level lasts longer than a core cycle.
     - ``test=slip``, ``test=config``
     - passed on the patched bench

A clear and a slip of the same FIFO in one cycle cannot be placed by the bench,
because the clear's cycle is fixed by packet handling. The register's next
state is ``(bits & ~clear) | slips``, so the slip wins. That outcome rests on
the RTL and on the equivalence proof of the ECO's netlist, not on a run.

Release 1.2 faults
------------------

Simulation of release 1.1 at the block's ports against the requirements, this
specification and the integration notes found five faults. Each was mended in
the RTL and has a bench check that fails on release 1.1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 17 18

   * - #
     - failing case
     - fix
     - test
     - result
   * - G1
     - The downstream TX port half restarts at the next 2 words after any underflow, inside a frame, and the framer compares its cycle count with the live ``DL_DELAY``. A ``DL_DELAY`` write in sync, or a stop of ``clk_up`` with the upstream port in sync, leaves every later frame a word late or early, and ``DN_TX_FILL`` wrong.
     - The port half starts only at a K28.5 word with 2 words seen and drops the words ahead of it, and the framer takes ``DL_DELAY`` only when it starts.
     - ``test=resets`` (writes in sync), ``test=relock`` (``clk_up`` stopped for 80 ``clk_dn`` periods)
     - fails on release 1.1, passes on release 1.2
   * - G2
     - At 16-cycle frames a forward by 15 frames is overwritten at its bank address by the copy for the next period before the framer reads it, so slots are lost.
     - The realignment address holds bit 0 of the copy's period tag, with a valid flop for each of 256 addresses a bank.
     - ``test=throughput`` (``DL_DELAY`` 15, forwards by 15 frames)
     - fails on release 1.1, passes on release 1.2
   * - G3
     - The port FIFO rows are reset by the writer's reset while the other half still reads them, so zero words reach the slot engines and ``loc_dl``.
     - The rows take no reset.
     - ``test=reset_sweep`` (``rst_up_n`` in mid-traffic, every slot dropped)
     - fails on release 1.1, passes on release 1.2
   * - G4
     - An HFN that differs from the predicted one counts as a mispredicted uplink frame, which zeroes uplink slots 0 to 3.
     - Only a frame number X that differs from the prediction counts.
     - ``test=stale`` (HFN raised by 17 and by 40)
     - fails on release 1.1, passes on release 1.2
   * - G5
     - After a loss of upstream sync in period 0, the first period after the relock (period 0 again) continues the cut one, so its drain begins with the old drops and the regions overflow.
     - The first frame processed after a loss of upstream sync starts a new period.
     - ``test=reset_sweep`` (``rst_up_n`` at X = 0 to 14)
     - fails on release 1.1, passes on release 1.2

The 512 valid flops of G2 are in scan group 1 with the rest of ``dl_remap``.
In run c6 they left group 1 with 27.11% of the scan flops and its chains at
736 flops against 646 in group 0 (13.9% apart), against the targets of 23 to
27% a group and chains within 5%. ``loc_dl`` therefore moves to group 0 and
carrier 0 to group 2 (``GROUP_LOC_DL`` and ``CARRIER_GROUP`` in ``adm.v``),
which gives groups of 24.64 to 25.66% and chains of 668 to 697 flops in run
c7. Only the test-mode clock of those registers changes.

Release 1.3 faults
------------------

Simulation of release 1.2 at the block's ports found two more faults. Each
was mended in the RTL and has a bench check that fails on release 1.2's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 17 18

   * - #
     - failing case
     - fix
     - test
     - result
   * - H1
     - The upstream deframer reads word 1 of a frame before the word-0 check, so a frame whose K28.5 is the second miss still presents slot 0, and ``dl_remap`` drops it into the period that this frame opened. ``loc_dl`` sends that sample after the relock.
     - A frame that returns the deframer to hunt at word 0 presents no slot. The downstream deframer reads word 1 only two cycles after word 0, once its check is done, so it never presented such a slot.
     - ``test=relock`` (K28.5 left out in two hyperframes in a row, twice, every slot dropped)
     - fails on release 1.2, passes on release 1.3
   * - H2
     - ``ul_remap`` reads the entries of slots 0 to 2 with a counted frame number and decides the swap at step 1. With ``UL_OFFSET`` 65, an HFN step onto a pending commit's target in Z.64.0 gives a TX frame X = 0 with slots 0 to 2 from the old table.
     - The engine takes the next TX frame number from the upstream deframer, which has loaded Z.64.0 by then, so the swap is decided before slot 0 is read.
     - ``test=stale`` (HFN step of one onto the target, ``UL_OFFSET`` 65)
     - fails on release 1.2, passes on release 1.3
