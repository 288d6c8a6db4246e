Run base to GDS
===============

Run base takes the frozen RTL (c6f1bf8) through the whole flow from a clean
build folder: ``make place``, ``make grt`` and ``make route`` with 6 to 8
threads, then ``make gds``. It is the first routed database of the full
design. The flow's stages after placement are the clock tree hooks
(``flow/cts_pre.tcl``, ``flow/cts_post.tcl``), global routing with the
layer adjustments of ``flow/fastroute.tcl``, detailed routing on Metal2 to
Metal5 with antenna repair, and fill cells only.

Clock trees
-----------

The twelve mux trees are built by the tree builder with clusters of 8 and
200 um between buffers. The SRAM clock pins are taken off their tree before
the builder runs and hung afterwards on a buffered branch from the same mux,
so their clock arrives ahead of the registers. Latency of the rising edge at
the slow corner with placement parasitics (``4_1_cts.log``)::

   latency: u_clk_rst.u_cmux_core0            2566 sinks  late 2.649 / 2.826 / 2.909
   latency: u_clk_rst.u_cmux_core1            2452 sinks  late 2.746 / 2.899 / 3.016
   latency: u_clk_rst.u_cmux_core2            2462 sinks  late 2.704 / 2.853 / 3.085
   latency: u_clk_rst.u_cmux_core3             564 sinks  late 2.692 / 2.897 / 3.209
   latency:   SRAM clock pins                   28 sinks  late 2.425 / 2.534 / 2.721
   latency: u_clk_rst.u_cmux_dn3              1060 sinks  late 1.869 / 2.010 / 2.024
   latency: u_clk_rst.u_cmux_up3              1060 sinks  late 1.577 / 1.613 / 1.640

The four core trees have mean latencies within 0.07 ns of each other, and the
SRAM clock pins are 0.36 ns ahead of the registers of their tree. After the
tree the constraints are read again in each mode in turn. Func hold was
repaired from -1.20 ns with 334 buffers, and shift setup from -0.79 ns (the
``rst_tst_n`` tree against its 8.0 ns bound) by sizing and 51 buffers, then
42 more hold buffers went in for the shift and capture modes.

Routing
-------

Global routing had no overflow (Metal2 49.7%, Metal3 47.6%, Metal4 16.0%,
Metal5 13.0%, 5.31 m of wire on 63,743 nets). Its repair left setup at +0.14
ns and inserted 16 hold buffers. Detailed routing converged from 17,166
violations to none in nine iterations and 12 minutes on 8 threads. Antenna
repair inserted 22 diodes and then one more, and the router then found no
violation. The hold buffers of all stages are 392 cells, 6,401 um2 or 0.52%
of the standard-cell area (``tests/hold_area.tcl``).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - synthesis
     - 44
   * - floorplan and placement
     - 284
   * - clock tree
     - 278
   * - global route
     - 293
   * - detailed route and antennas
     - 1,526
   * - fill, report and GDS
     - 152

Run base was built while the clock tree hooks were still changing. It used
``flow/cts_pre.tcl`` as committed, an earlier ``flow/cts_post.tcl`` (before the
latency balancer's delay buffers moved behind the SRAM branch's mux), a hold
margin of 0.03 ns and no slew or capacitance margin, where the committed
``flow/config.mk`` now has 0.1 ns and 20%. The committed flow therefore does
not rebuild base exactly. Run rel is the same RTL through the committed flow
and ECO stage from a clean build folder (``runs/eco.rst``).
