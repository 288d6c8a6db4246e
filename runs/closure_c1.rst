Closure run c1
==============

Run c1 is ``make signoff`` from a clean checkout of commit 0821912 (RTL
160970c), with ``build/`` an empty link. It was the first run with the RTL
changes F1 to F4 of the design review, the fixed die, the wire model of
``flow/rc.tcl``, a setup margin of 0.1 ns in the flow's repairs, and the ECO
stage timing every corner on its own scaled parasitics. The flow reached GDS
in 84 minutes (eight threads, with other jobs on the machine). The whole
sign-off was stopped once the scan check of the placed database had failed,
and the checks that need only the routed database were run on their own
(``--only parasitics,slack,clocks,electrical,routing,antenna,corners``, four
cores).

Flow
----

Synthesis, floorplan and placement took 5 minutes, the clock tree 5, global
route 6 and detailed route 33. Global route ended without overflow (26.0% of
the resources used) and detailed route with 0 violations. The ECO stage found
no hold miss in any mode, 17 slew pins and 53 loads near their limits, resized
69 drivers, added 18 cells and routed 518 nets again, with no antenna
violation left after its repair loop.

Scan groups
-----------

The scan check of the placed database failed::

   group 0   2579 flops  24.41%  domains: core dn up
   group 1   2561 flops  24.24%  domains: core dn up
   group 2   2564 flops  24.26%  domains: core dn up
   group 3   2863 flops  27.09%  domains: core dn up
   FAIL: group 3 holds 27.09% of the scan flops, outside 23 to 27%
   FAIL: chain lengths 640 to 716 are not within 5%

The 190 registers that F2 puts beside the SRAMs were clocked by the SRAMs'
own group clock, which is group 3. They now run on the core clocks of groups 1
(the 512-word wrappers) and 2 (the 256-word wrappers), in commit 6422b8b. On
the placed database of run c2 the groups hold 2,579, 2,673, 2,642 and 2,673
flops (24.41 to 25.30%) and the chains 644 to 669 flops, and the scan check
passes.

Sign-off of the routed database
-------------------------------

Every electrical item passed, so the MBIST outputs (F2) no longer miss slew at
the SRAMs. Hold passed in every mode at every corner, with +0.036 ns at the
fast corner (``u_tdl0.bist_din_q`` to its SRAM's BIST data pin) and +0.135 ns
at the slow corner. Shift and capture setup passed with +0.379 ns. The drain
path of F1 is no longer among the worst. One functional endpoint missed setup
at the slow corner::

   fail setup/func/slow_1p08V_125C: -0.094353 ns (at least 0),
     u_cfg.reg_addr[7]$_DFFE_PN0P_/Q to u_cfg.read_data[1]$_DFFE_PN0P_/D;
     1 of 22277 endpoints miss, by 0.09435 ns in all

The path is the register read of ``cfg``. Its slow stages are small cells
driving long wires: the ``reg_addr[7]`` flop (sg13g2_sdfrbpq_1) and a
sg13g2_buf_1 each drive 151 fF with 0.95 ns slews, and a sg13g2_nand3_1
drives 91 fF in 1.11 ns. The flow had timed the path with 0.1 ns to spare at
global route. The ECO stage repaired only hold, slew and load, so nothing
sized these cells up on the extracted wires.

.. list-table:: Sign-off figures of run c1 (routed database, ECO stage included)
   :header-rows: 1

   * - item
     - run rel
     - run c1
   * - func setup, slow
     - -0.006 ns (drain path into ``u_loc_dl.cur_left``)
     - -0.094 ns (``u_cfg.reg_addr[7]`` to ``u_cfg.read_data[1]``, one endpoint)
   * - shift and capture setup, slow
     - met
     - +0.379 ns
   * - hold, worst of all modes and corners
     - +0.017 ns
     - +0.036 ns
   * - slew and capacitance
     - 2 slew and 1 capacitance pins
     - none
   * - router violations, antennas
     - 0, 0
     - 0, 0
   * - clock latency, skew (sign-off clocks figures)
     - 3.60 ns, 1.65 ns
     - 3.51 ns, 1.69 ns

Fix
---

The ECO stage now sizes up the cells of paths that miss setup, with the
sign-off parasitics loaded and a margin of 0.1 ns, before its other repairs.
It adds no buffer and swaps no pin, and every net of a resized cell is routed
again. Run c1e is that ECO stage on the routed database of c1 (its
``5_3_fillcell.odb``). The stage read -0.06 ns, resized one cell and then
read +0.29 ns::

   worst slack max -0.06
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   worst slack max 0.29

Sign-off of c1e (``--only parasitics,slack,electrical,routing,antenna``, func
variant) read +0.297 ns of setup and +0.037 ns of hold, with every slack,
electrical, routing and antenna item passed. Its only failures were the
pending rows of run base, which no longer miss. Run c2 was started before this
change and keeps the previous ECO stage.
