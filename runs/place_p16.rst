First placement of the full design
==================================

Run ``p16`` (flow variant ``base`` at the time) went from synthesis to
detailed placement on the RTL of commit f462508 with ``NUM_CARRIERS`` = 16,
four threads, the project's floorplan, grid and scan hooks, and the
functional constraints.

Synthesis gave 102,920 cells, 52,465 of them buffers, and 10,858 flops::

   102920 2.15E+06 cells
    47478 3.45E+05   sg13g2_buf_1
    10858 5.32E+05   sg13g2_dfrbpq_1

The floorplan sized the die from the netlist's area less the ABC buffers::

   floorplan: die 2424.00 x 1731.24 um, free core 3643050 um2, utilization 51.8%

Global placement, before the scan chains were stitched and with ideal
clocks, ended within 0.16 ns of the period::

   global place report_wns
   wns max -0.16
   global place report_tns
   tns max -0.45

After stitching, the detailed-placement report showed -3.01 ns. Every one
of the failing paths runs from a lockup latch of one clock tree into the scan
data pin of a flop of another clock, for example::

   Startpoint: scan_lockup_11_24 (negative level-sensitive latch clocked by clk_core)
   Endpoint: u_up_tx_fifo.rd_wptr_q[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_up)
                 -3.01   slack (VIOLATED)

These are shift paths, timed here between asynchronous functional clocks
because case analysis on ``tst_se`` does not disable the setup check on the
scan data pin. The fix is a bound on these paths in the functional mode with
a written reason, while the shift mode times them on their shift clocks.

A trial global route of this placement had no overflow (Metal2 49%, Metal3
42%, Metal4 16%, Metal5 11%).

The placed database also showed that the buffers inserted by repair and by
scan stitching had no supply connection (17,448 unconnected supply pins found
by ``tests/check_placed.sh``). ``flow/connect.tcl`` now runs
``global_connect`` after detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis, buffers and ties left out
     - 50,453
   * - standard-cell area with scan flops
     - 1,042,195 um2
   * - die
     - 2,424.00 x 1,731.24 um
   * - utilization after placement
     - 53.9%
   * - WNS at global placement, functional paths
     - -0.16 ns
   * - global-route overflow
     - 0
