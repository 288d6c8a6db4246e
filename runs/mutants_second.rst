Second mutant draws (mut_h2 to mut_h2_s2_final)
===============================================

The sign-off draw of the CI clone run (``ciclone``) left 4 of 30 mutants
over all modules and 3 of 20 in control logic. The draws below repeat it on
the RTL of commit 160970c (changes F1 to F4 of the design review), first with
the bench as it stood, then with the bench changes of this record. Run
``mut_h2`` still had the ``dn_deframer`` of commit ecb5270. Each draw was::

   signoff run signoff/adm.toml -j 3 --only lock,design,bench,mutants --out FOLDER

with ``--seed 2`` for the second draw. The folders are under the project's
cache folder, beside ``build``.

Result of the last sign-off draw (``mut_h2_final``)::

   PASS  bench        17 of 17 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 535 s
           note: survivor 16 (all): rtl/mbist.v:67: '~second_op' stuck at 0, in the logic of u_mbist.op_read
           note: survivor 21 (all): rtl/clock_gate.v:8: u_cfg.u_ack_queue.slot[0].u_gate.clk inverted at pin CLK of u_cfg.u_rx_up.store[11].u_gate.u_cell
           note: survivor 23 (all): rtl/sram_256x32.v:31: u_cwd.bist_addr_q[1] inverted (Yosys's $aldff, pin Q, bit 1 of 8)
           note: survivor 26 (all): rtl/clock_mux.v:8: u_clk_rst.u_cmux_core0.clk1 stuck at 0 at pin A1 of u_clk_rst.u_cmux_dn0.u_cell
           note: survivor 91 (control): rtl/clk_rst.v:36: '~shift_clk[0]' stuck at 0 in '~shift_clk[0] & (shift_clk[1] | shift_clk[3])', in the logic of u_clk_rst.shift_next
           note: survivor 96 (control): rtl/sync_2ff.v:13: u_dn_tx_fifo.g_dn_tx_read.u_sync_fill.stage1_q is never reset
           note: survivor 105 (control): rtl/carrier_state.v:110: u_dl_remap.dl_period_start stuck at 1 as the condition of 'end else if (dl_period_start) begin', in the logic of car[6].u_carrier_state.drain_pending
           note: survivor 107 (control): rtl/ul_remap.v:125: u_ul_remap.swap_late stuck at 0

The sign-off draw keeps 26 of 30 and 16 of 20. The BFN mutant of the earlier
draws is caught, and the two new survivors come with changes F1 and F2
(``drain_pending`` and the BIST registers beside each macro). Every survivor
of the sign-off draw changes no output or only test-mode clocking, as given
below. The seed 2 draw gains one catch in each group.

``loc_dl`` mutated
------------------

``loc_dl`` was kept out of mutation because Yosys wrote its queue write, an
indexed part-select on a packed vector, as a part-select with a negative base
that Verilator 5.046 read as zeros. With the queue held in four registers
written through a case (change F3), the ``[[mutants.keep]]`` entry is removed
from the configuration. Every run passes on the mutation netlist with no
mutant on, and the draws ``mut_h2_locdl`` and ``mut_h2_s2`` took three
``loc_dl`` mutants, two caught by ``test=workload`` and ``test=throughput``
and one answered below (drain_late).

Survivors answered by the bench
-------------------------------

BFN of the control words. The deframer loads the BFN from Z.128.0 and Z.192.0
as they arrive, and both framers take the frame's numbers at their own start.
With the mutant, ``frm_bfn`` followed the loaded value within the frame, so a
downstream framer starting 3 or more cycles after the core frame start
(``DL_DELAY`` 3 and up) sent the new BFN in the very frame that carried it,
while the upstream framer sent the old one. The bench never changed the
BFN, so the two values were always equal. In ``test=stale`` the upstream now
moves its BFN by 0x5A5 two hyperframes after bring-up, and the model gives
each TX frame the BFN that the receiver holds at that frame's start (the last
Z.128.0 and Z.192.0 received before it, counted on at the end of HFN 149).
On the mutant::

   error: 375247.0 ns: downstream TX HFN 15 X 128 control word d200, expected 2d00
   error: 391913.6 ns: downstream TX HFN 15 X 192 control word 0c00, expected 0700

Carrier configuration. The bench wrote the configuration of carriers 0 to 5
only. In ``test=config`` all 12 ``CARRIER_CFG`` registers are now written in
one packet, each enabled with its own base, read back, and carriers 4 to 11
disabled again. The mutant of seed 2 that loads carrier 10's enable only
while no register is written reads back 0::

   error: 280990.8 ns: acknowledgement a090 4c00 01aa, expected ack     hop 0 op 9 seq 19 commit 0 status 0 hfn 0 data 81aa

Drain abandoned. Yosys unrolls the carrier loop of ``late_set``, so a mutant
of the compare with the carrier being sent hits one carrier only, carrier 9
in the seed 2 draw. The stall of ``test=carriers`` drained carriers 1 and 5.
It now drains carriers 9 and 11, and the bench reads the flags of the carrier
that the model saw being sent when the drain was abandoned and of every
enabled carrier after it, each of which must have ``drain_late``. On the
mutant::

   error: 924505.9 ns: carrier 9 flags 0 after the abandoned drain, drain_late expected

Survivors that change no output
-------------------------------

Signoff has no place for a written proof, so the reasons stand here. Each
mutant was also run through the whole bench by the draw and passed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - reason
   * - ``mbist.v:67``, ``~second_op`` stuck at 0 (``op_read`` always 0)
     - Every BIST access becomes a write of the element's value. The memory models have no fault, so no compare can fail in the design either, and the last write to every address is 0 in both. ``op_read`` reaches nothing else, so the session timing is unchanged. The macro read register keeps its last functional read through the session, and every functional reader issues a read before it uses the output (``test=mbist`` checks the traffic after a session). Catching it needs a memory fault, which the bench may not force inside the design.
   * - ``sram_256x32.v:31``, ``u_cwd.bist_addr_q[1]`` inverted
     - One address bit inverted at every BIST access of ``u_cwd`` only permutes the addresses. Each March element does the same operation at every address on a uniform background, so with a fault-free memory every read returns the expected value.
   * - ``mbist.v:104``, case match of ``start_rise`` inverted in ``mem_hold``; ``sram_256x32.v:49``, ``u_cwd.macro_enable`` stuck at 1
     - ``mem_hold`` only gates ``A_MEN`` of the functional port. Without it, accesses in the first cycles of a session still reach the memories, but the functional side is in reset from the next cycle and the March test then writes every address, so nothing of them outlasts the session. Outside sessions the framer never raises ``A_WEN`` or ``A_REN`` without the enable, so an enable stuck high adds no access.
   * - ``clock_gate.v:8``, clock of ``u_cfg.u_rx_up.store[11]`` gate inverted
     - The packet word register loads at the falling edge in the middle of its write cycle instead of the rising edge at its end. The data is a register output, stable through the cycle, so the same value is taken. It is read only after the CRC word has arrived, at least two control words (about 60 core cycles) later.
   * - ``sync_2ff.v:13``, ``u_dn_tx_fifo`` fill toggle synchronizer, first stage never reset; ``u_up_rx_fifo`` read pointer synchronizer, the same
     - The clock runs through every reset of at least 300 ns, so the first stage holds its input at the release and the synchronized value arrives one cycle early. For the fill toggle the core copy of ``DN_TX_FILL`` then loads the same word one cycle early, while the upstream port is still out of sync and no packet can read it. The read pointer is already cleared through the synchronized reset before the release, so the first stage holds 0 as in the design.
   * - ``carrier_state.v:110``, ``dl_period_start`` stuck at 1 in ``drain_pending``
     - ``loc_dl`` reads ``drain_pending`` only in the cycle after a period start. In that cycle the register holds the value that both versions computed at the period start edge.
   * - ``carrier_state.v:110``, ``dl_period_start`` inverted in ``drain_base`` of carrier 0
     - Carrier 0 is always the first carrier of a drain, so ``loc_dl`` reads its base only in the cycle after the period start. The mutant skips the load at that edge but took the same value at the edge before, since ``drop_base`` changes only at period starts.
   * - ``ul_remap.v:125``, ``swap_late`` stuck at 0
     - ``cfg`` accepts a commit only in core frame cycles 4 to 12, so its request reaches ``ul_remap`` by cycle 13. The swap is decided at step 14 (cycle 14), where the commit is always pending and ``swap_ahead`` takes it. ``swap_late`` covers a commit that arrives after step 14, which never comes. A monitor on ``swap_late`` in a copy of the RTL saw all 22 swaps of the 11 runs taken by ``swap_ahead``.
   * - ``dn_framer.v:68``, ``cf_count_q[1]`` inverted in ``!= 5'd31``
     - The counter stops at 29 instead of 31 and runs once from 31 after reset. It is only compared with ``DL_DELAY`` (at most 15), and a match before the first frame start finds ``frame_sync_q`` low.

Survivors left
--------------

These change outputs that no short functional test can see, which the bars
allow for.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - reason
   * - ``clock_mux.v:8``, shift clock input of ``u_cmux_dn0`` stuck at 0
     - In the test modes the only registers on that tree in the RTL are the two stages of the downstream reset synchronizer, whose output ``rst_tst_n`` replaces there. The RTL has no scan chain. The shift clock edge count of the scan capture test on the stitched netlist (each of the twelve mux outputs must rise at every group edge) would see it, but that test does not run on mutants.
   * - ``clk_rst.v:36``, ``shift_next[3]`` term stuck at 0 (two draws); ``clock_flop.v:8``, ``u_sflop2.d`` stuck at 1
     - ``shift_clk3`` never rises, or ``shift_clk2`` stays high after its first edge. Only test-mode clocking changes and ``tst_phase`` comes from the other two flops. The same scan capture check would see them.
   * - ``carrier_state.v:100``, ``drop_count[7]`` of carrier 6 stuck at 0
     - Needs 128 drops kept for one carrier in one period, so a region of at least 128 entries. No run configures a region larger than 64.
   * - ``mbist.v:74``, ``wait_count[0]`` stuck at 0 in ``wait_end``
     - Every wait of the session is one cycle shorter and ``tst_mbist_done`` rises earlier. The specification gives no session length to check against.
   * - ``port_fifo.v:73``, ``full`` of ``u_dn_rx_fifo`` stuck at 0
     - The downstream RX FIFO never fills in any run, because the core reads a frame for every frame written and the deframer reads at once out of sync. Overflow is not specified.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL and bench
     - all modules
     - control logic
   * - ``ciclone``
     - CI clone of ecb5270
     - 26 of 30
     - 17 of 20
   * - ``mut_h2``
     - 160970c less its ``dn_deframer`` change, bench before this record, ``loc_dl`` kept
     - 26 of 30
     - 16 of 20
   * - ``mut_h2_locdl``
     - 160970c, ``loc_dl`` mutated, BFN step
     - 26 of 30
     - 16 of 20
   * - ``mut_h2_final``
     - 160970c, all bench changes
     - 26 of 30
     - 16 of 20
   * - ``mut_h2_s2`` (seed 2)
     - 160970c, BFN step
     - 21 of 30
     - 17 of 20
   * - ``mut_h2_s2_final`` (seed 2)
     - 160970c, all bench changes
     - 22 of 30
     - 18 of 20

The bench takes 15.9 s of simulation over its 11 runs in ``mut_h2_final``,
inside the 40 s budget. With the changes, ``test=carriers`` also passes at
seeds 2 to 10, ``test=config`` at seeds 2 to 6 and ``test=stale`` at seeds 2
to 4. The two guards that fail a run which never reaches the BFN step or
never abandons a drain were each seen to fail on a bench copy that moved the
step out of the run or cleared the record of the carrier being sent. The
reasons above were not checked by a formal tool, and the scan capture test
was not run on any mutant.
