Scan capture on the placed databases
====================================

``tests/scan_capture/run.sh`` simulates one scan pattern on the gate netlist
of a stitched database with Verilator, in zero delay, following the tester
sequence of the specification, section Clocks and modes. A random pattern is
shifted into all 16 chains with ``tst_se`` high, ``clk_tst`` is stopped after
the last ``shift_clk3`` edge, ``tst_se`` falls, and after the wait one divider
cycle of ``clk_tst`` gives each group its capture edge. ``clk_tst`` is stopped
again, ``tst_se`` rises, and the chains are unloaded while a second pattern is
shifted in. The netlist and cell models come from the same step as the shift
simulation (``tests/scan_shift/models.sh``), and every scan flop is read
through its ``Q``, ``D`` and ``CLK`` pins by the name in the chain list. The
functional inputs hold random values through the capture.

The wait after each ``tst_se`` change is the slow-corner delay of the
``tst_se`` net, taken from the database with placement parasitics, rounded up
to 1 ns, plus 10 ns. In zero delay the wait only sets the time between the
change and the next edge.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - passes when
     - count
   * - chain list
     - every listed flop is a scan flop of the netlist, every scan flop is listed once, and the twelve clock muxes are found
     - 1
   * - load and second load
     - every flop holds the bit that its chain position gives
     - 16 each
   * - shift clock edges
     - each of the twelve clock mux outputs rose once per group edge of the load, capture and unload
     - 4 each
   * - stopped clock
     - no clock mux output or ``clk_tst`` rose and no flop changed from the ``tst_se`` change until the end of the wait
     - 2
   * - capture order
     - the capture edges reach groups 0, 1, 2 and 3 in turn (``tst_phase``)
     - 4
   * - capture edge
     - a flop is clocked and changes only at its own group's edge
     - 16
   * - captured value
     - a clocked flop holds the ``D`` it had 5 ns before its edge, a flop behind a closed clock gate keeps its value
     - 16
   * - capture share
     - at least 2% of each group's flops changed
     - 4
   * - unload
     - the unloaded bits equal the flops sampled after the capture, chain by chain
     - 16

The run was made on the placed database of run r1 (RTL of c6f1bf8, shift
clocks from the divider flops) and on that of b0 (older RTL with clock gates
on the shift clocks), each in about 3 minutes with 3 compile jobs::

   SCAN_CAPTURE_DIR=build/scan/capture_r1 \
     bash tests/scan_capture/run.sh build/flow/results/ihp-sg13g2/adm/r1/3_place.odb

Result
------

Both databases passed all 103 checks::

   scan capture: tst_se delay 175.611 ns at the slow corner, to u_dn_tx_fifo.g_row[18].word_q[6]$_DFFE_PN0P_/SCE
   tst_se wait 186 ns, capture changed 1032 of 10364 flops
   scan capture: 103 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - b0
     - r1
   * - scan flops
     - 10,342
     - 10,364
   * - ``tst_se`` delay, slow corner (ns)
     - 175.8
     - 175.6
   * - wait after each ``tst_se`` change (ns)
     - 186
     - 186
   * - flops changed by the capture, groups 0 to 3
     - 4.3%, 17.5%, 14.5%, 8.7%
     - 5.1%, 13.2%, 12.5%, 9.1%
   * - flops behind a closed clock gate at the capture
     - 930, all in group 0
     - 869, all in group 0
   * - flops that did not take their ``D``
     - 0
     - 0
   * - checks
     - 103 passed, 0 failed
     - 103 passed, 0 failed

Few flops change at the capture because most registers of the design hold
their value unless an enable derived from the state is set. Chain 0 of r1
holds only ``car[*].u_carrier_state`` flops, and none of its 642 flops
changed.

The ``tst_se`` net has no buffer tree in either placed database. The port
drives the ``SCE`` pins of all 10,364 scan flops and 36 clock gates of r1
directly (67.1 pF, 209 ns slew at the port), so the tester's wait is 186 ns at this stage. The figure must be
taken again from the final database.

Capture races
-------------

No flop in either database captured a value other than the ``D`` it had
before its edge, so the simulation shows no race between groups or trees. In
zero delay every tree of a group rises in the same time step, so a hold race
between the core, up and dn trees of one group cannot show here. A trace of
the r1 netlist from the ``D`` pins back to the launching flops finds these
paths launched and captured on the same shift edge through different trees.
They rely on the hold checks that the test modes keep.

.. list-table:: Same-edge crossings between trees of one group in r1
   :header-rows: 1

   * - capturing flops (tree)
     - launching flops (tree)
     - paths
   * - ``u_up_rx_fifo.u_sync_wptr`` first stage (core1)
     - ``u_up_rx_fifo.wptr_gray_q`` (up1)
     - 6
   * - ``u_up_rx_fifo.u_sync_rptr`` first stage (up1)
     - ``u_up_rx_fifo.rptr_gray_q`` (core1)
     - 6
   * - ``u_dn_rx_fifo.u_sync_wptr`` first stage (core2)
     - ``u_dn_rx_fifo.wptr_gray_q`` (dn2)
     - 6
   * - ``u_dn_rx_fifo.u_sync_rptr`` first stage (dn2)
     - ``u_dn_rx_fifo.rptr_gray_q`` (core2)
     - 6
   * - ``u_dn_tx_fifo`` mark synchronizer first stage (dn1)
     - ``u_up_rx_fifo.mark_q`` (up1)
     - 1
   * - ``u_dn_tx_fifo.data_q`` (dn1)
     - ``u_dn_tx_fifo.g_row*.word_q`` (core1)
     - 1,056
   * - ``u_up_tx_fifo.data_q`` (up2)
     - ``u_up_tx_fifo.g_row*.word_q`` (core2)
     - 1,056

The first stage of ``u_up_tx_fifo.u_sync_rd_rst`` (core0) also reaches the
second stage of ``u_clk_rst.u_rsync_up`` (up0), but ``tst_mode`` deselects
that path in the test modes. The trace script is not kept.

Bad input
---------

``tests/scan_capture/bad_input.sh`` swaps flop 100 of chain 5 (group 1) with
flop 100 of chain 9 (group 2) in a copy of the chain list, keeps the tree
labels in place, and expects the capture check to fail on both chains. On r1
it printed::

   scan_capture_bad: u_up_tx_fifo.g_row[5].word_q[24]$_DFFE_PN0P_ now stands in chain 5, u_loc_dl.drain_late[9]$_DFF_PN0_ in chain 9
   FAIL: load, chain 5: 1 of 640 flops wrong
   FAIL: load, chain 9: 1 of 640 flops wrong
   FAIL: capture, chain 5: 1 of 640 flops clocked or changed away from their group's edge
   FAIL: capture, chain 9: 1 of 640 flops clocked or changed away from their group's edge
   FAIL: unload, chain 5: 1 of 640 bits differ from the captured flops
   FAIL: unload, chain 9: 1 of 640 bits differ from the captured flops
   scan capture: 97 passed, 6 failed
   scan_capture_bad: 1 passed, 0 failed (the bad input was caught)

The capture-edge failures follow from the clock pins and do not depend on the
pattern. The load and unload failures depend on the random bits. Two further
variants were tried on r1 with a copy of the testbench that is not kept. With
``tst_se`` left high through the capture, between 291 and 347 flops of every
chain failed the captured-value check. With ``tst_se`` changed at the first
capture edge, the monitor reported ``clk_tst`` and the group 0 clock mux
outputs rising in the time step of the change.

Not checked
-----------

The simulation has two states, so unknown values are not followed. The SRAM
models are empty, and the registers beside the macros capture 0. The
functional outputs are not compared. Neither database has a clock tree, so
the clock gates and lockup latches were simulated on ideal nets, and the
final database has not been simulated yet.
