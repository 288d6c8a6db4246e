ECO on the routed database (runs e1 and e2)
===========================================

The whole sign-off of run base (``runs/signoff_base.rst``) missed hold on 13
func endpoints and Liberty's slew and capacitance limits on 81 pins, all at
pins that the flow's own timing had passed. The flow estimates wires with the
platform's per-layer values and 2 ohms a via. Sign-off extracts with the
kit's rules and 20 ohms a via, which gave a BIST enable net 196 fF of wire
where the flow's global-route estimate had 100 fF, and 1.73 ns of slew at the
SRAM pins behind a ``sg13g2_buf_1`` (limit 1.0 ns at the slow corner)::

   Net net25388
    Wire capacitance: 0.196-0.196
   Driver pins
    place25389/X output (sg13g2_buf_1)
   Load pins
    u_drop1.u_macro/A_BIST_EN input (RM_IHPSG13_1P_512x32_c2_bm_bist)
    u_ulr1.u_macro/A_BIST_EN input (RM_IHPSG13_1P_512x32_c2_bm_bist)

A first try that doubled the flow's capacitance and let ``repair_design``
and ``repair_timing`` work from placement estimates read func setup at
-3.04 ns on 2,149 endpoints, where sign-off had it met, and was dropped. The
ECO stage (``make eco``: ``flow/extract.tcl``, then ``flow/eco.tcl``)
instead extracts the routed database as sign-off does, times it in one
session at the slow, typical and fast corners, and adds cells only at the
pins that miss: delay cells before hold misses (where setup has a nanosecond
to spare), a large driver or a buffer at the pin for slew, a large driver or
a buffer at the driver for capacitance. The nets that change lose their
wires and are routed again incrementally, then antennas are repaired. The
extraction runs in its own session, because ``extract_parasitics`` drops the
router's patches and the router then stops on non-orthogonal wires
(DRT-1010).

Run e1 (the first version of the stage, on the routed database of base)
added 78 cells and routed 211 nets again in 19 minutes. A partial sign-off
(placement, antenna, electrical, slack and routing) of its GDS:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - e1
   * - func hold, worst (ns)
     - -0.277 (fast), 13 endpoints
     - +0.001 (fast), none
   * - func setup, slow (ns)
     - met
     - +0.101
   * - shift and capture setup, slow (ns)
     - -0.099
     - -0.086
   * - pins over slew (slow, typical)
     - 76, 20
     - 29, 0
   * - pins over capacitance (slow, typical)
     - 5, 1
     - 4, 0
   * - router violations
     - 0
     - 0
   * - antenna violations
     - 0
     - 1 (ratio 291 at ``place25467/A``)

The 29 pins left over slew in e1 are the loads of one net of the ``tst_mode``
tree (``fanout28651``, a ``sg13g2_buf_1``), to which e1 had added SRAM pin
buffers without resizing the driver. The stage was then changed to make
weak buffer and inverter drivers large, to list misses corner by corner, to
count SRAM inputs within 0.1 ns of their limit and loads within 10% of
theirs, and to repeat antenna repair up to three times. Run e2 applies that
version to the same routed database.

Run e2 (the committed version of the stage, on the same routed database
of base) resized 88 drivers, added 123 cells and routed 770 nets again; the
router ended with no violation and antenna repair took two rounds to none.
The same partial sign-off of its GDS:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - e1
     - e2
   * - worst setup, all modes (ns)
     - -0.099
     - -0.086
     - +0.012
   * - worst hold, all modes (ns)
     - -0.277
     - +0.001
     - +0.003
   * - pins over slew (slow)
     - 76
     - 29
     - 4 (SRAM BIST address inputs, 0.645 ns against 0.595)
   * - pins over capacitance (slow)
     - 5
     - 4
     - 3 (MBIST registers, up to 309 fF against 300)
   * - antenna violations
     - 0
     - 1
     - 0

Resizing the drivers on the drain path also cleared the one setup miss of
the test modes (``car[9].u_carrier_state.drain_count`` to ``u_loc_dl.cur_left``).
The pins left are the MBIST's own outputs, whose nets run to all 14 SRAMs;
a second pass of the stage, or buffers placed by the MBIST's fanout in the
flow before routing, would take them. Not run on e2: DRC, LVS and the other
whole-run checks.

Run rel
-------

Run rel takes the same RTL through the committed flow from a clean build
folder (``make route``, ``make eco`` and ``make gds`` with 8 threads, commit
bbd7233): a hold margin of 0.1 ns and slew and capacitance margins of 20% in
the flow's own repairs, then the ECO stage, which found 3 hold endpoints, 33
slew pins and 18 loads, resized 48 drivers, added 38 cells and routed 449
nets again. Hold buffers are 539 cells, 0.72% of the cell area.

Sign-off ran on it in both variants with every check except lock, design,
bench, coverage and mutants (which do not read the layout and pass in CI),
DRC (over two hours a variant on this die), the record and the goals (which
need the bench's figures)::

   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       39 of 39 items passed
   FAIL  slack        62 of 66 items passed
         fail setup/func/slow_1p08V_125C: -0.005747 ns, car[1].u_carrier_state.drain_count[5]$_DFFE_PN0P_/Q to u_loc_dl.cur_left[4]$_DFFE_PN0P_/D; 2 of 21875 endpoints miss
   OPEN  electrical   22 of 28 items passed
         slew: 2 pins over at the slow corner, worst u_tul1.u_macro/A_ADDR[4] 0.685 ns (at most 0.595)
         capacitance: 1 pin over, _156036_/Y 322.8 fF (at most 300)

The other slack items fail only because the pending rows describe run base.
Hold is met everywhere (worst +0.017 ns), power is 110.5 mW in func and 51.8
mW in shift, IR drop 0.97% and 0.45%. The drain path into
``u_loc_dl.cur_left`` is the slowest functional logic in every run and now
misses by 6 ps; the ECO stage does not repair setup in func.
