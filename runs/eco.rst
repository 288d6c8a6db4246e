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

The one setup miss in the test modes (``car[9].u_carrier_state.drain_count``
to ``u_loc_dl.cur_left``, two scan groups apart, so 10 ns less 1.2 ns of
uncertainty) is not repaired by the stage and stays listed.
