Placement of run r1
===================

Run r1 places the RTL of commit c6f1bf8, with the divider flops, the
downstream TX phase count and the per-carrier local read address. It ran as
``make place FLOW_VARIANT=r1 NUM_CORES=6``. The placed database was then
timed at the slow corner with ideal clocks and placement parasitics in each
mode, with the committed SDC.

The int2 miss (-1.04 ns from ``up_sync`` through the 12-to-1 carrier select and
the base-plus-count adder into ``ul_remap.rd_loc_addr``) is gone. Each carrier
now holds its next read address and a sample-left flag in flops, so the read
stage only selects. The worst clk_core path is now in ``dl_remap``, from the
upstream deframer's frame start into the valid flops of a realignment bank::

   Startpoint: u_up_deframer.frm_start$_DFF_PN0_ (clk_core)
   Endpoint: u_dl_remap.valid0[39]$_DFF_PN0_ (clk_core)
      7.766   data arrival time
      8.075   data required time
      0.309   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - int2 (eb5eeaa)
     - r1 (c6f1bf8)
   * - cells after synthesis
     - 97,773
     - 99,987
   * - utilization at floorplan
     - 51.9%
     - 51.8%
   * - func WNS, slow, placed (ns)
     - -1.04
     - +0.31
   * - func TNS (ns)
     - -8.48
     - 0.00
   * - shift and capture WNS (ns)
     - not timed
     - -0.81
   * - scan groups
     - 24.65 to 25.83%
     - 24.71 to 25.78%
   * - chain lengths
     - 637 to 668
     - 640 to 668 (4.4% apart), 39 lockup latches

In shift and capture every register is reset from ``rst_tst_n``, and the
placer's chain of single-drive buffers on that net reaches some FIFO words
0.81 ns past the 8.0 ns bound on the asynchronous inputs. The net is left
to the repair after the clock tree, which sizes these buffers. The flow's
own report after detailed placement reads -2.90 ns, from lockup latches to
scan data pins with ``tst_se`` free. These paths are deselected in func mode
and timed in shift mode with the shift clocks.
