ECO of release 1.1 (slip1 to slip10, c4)
========================================

Release 1.1 adds the ``FIFO_SLIPS`` register and the upstream TX restart fix
(design review, E5) as a functional ECO on the final database of run ``c3``.
``make eco_slip`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy
under ``build/eco_slip``, synthesizes the patched RTL with the flow's settings
(variant ``slip_synth``) and runs ``eco/cones.py`` and ``eco/slip_patch.tcl``
on ``c3/6_final.odb``; ``make eco`` with ``ECO_LOCKED`` and the finishing
steps follow in variant ``slip``.

Patch
-----

``eco/cones.py`` simulates the netlist of ``c3`` and the patched one on the
same 65,536 random values of the ports and the register and SRAM outputs. On
a second synthesis of the unchanged RTL it finds no register or pin that
differs. On the patched RTL::

   registers added: 24
   register and macro pins rewired: 18
   gates added: 420

The rewired pins are ``u_cfg.read_data[3:0]``, ``u_cfg.state[6]`` and
``u_cfg.job_status[1]`` (the read mux and the address check of 0x016),
``u_up_framer.run_q`` and the read pointer registers of ``u_up_tx_fifo`` (the
restart). Synthesis rebuilt the whole read mux of those four bits, so its
cones end at registers rather than at gates of the old netlist, and most of
the 420 gates are that mux.

``eco/slip_patch.tcl`` then, on the frozen database with every start cell
locked:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - new cells at the mean of their connections, legalized into sites freed from filler
     - 462 cells (420 gates, 24 scan flops, 18 buffers), largest move 70 um
   * - nets past the fanout limit of 8
     - 18 nets keep 8 loads: a buffer takes the new pin and the nearest old load
   * - new flops on a leaf of their own clock tree with fewer than 8 loads
     - every flop found one, no new clock buffer
   * - new flops in a chain of their group, next to the nearest flop of the same tree, synchronizer stages in pairs
     - chains 644 to 674 flops (4.7% apart, limit 5%), groups 24.43 to 25.30%, 39 lockup latches as before
   * - gates of the old cones that now drive nothing
     - 173, left in place with their inputs connected, so that no start cell moves or goes
   * - nets routed again
     - 866 with changed pins, 416 that cross a new cell on Metal1 or Metal2

Routing
-------

Run ``slip1`` routed only the 866 nets with changed pins. The router started
at 9,157 violations, nearly all Metal2 shorts, and stood at 2,904 after five
passes (about 40 minutes), so it was stopped. The new cells sit in sites that
were filler, under Metal2 wires of nets that kept their routes, and a net
that keeps its wires and has no new guides is not moved by the router.

Run ``slip2`` also took the wires off the 416 nets that cross a new cell and
connected one pin of each again, which gives them new guides. The router went
from 7,632 violations to 0 in 27 passes (about 40 minutes)::

   7632 1463 1233 730 700 457 229 157 157 136 85 85 23 12 12 12 8 8 8 1 1 1 1 1 1 1 0

``check_antennas`` then found 44 nets, ``repair_antennas`` placed 86 diodes,
and the next route met the same blockage at the diodes: 2,547 violations,
still 296 after ten passes, when the run was stopped.

Run ``slip3`` makes the diodes make way as the new cells do: the 68 nets
whose wires cross one of the 86 diodes are routed again in an incremental
global route. Its first route gave the same 27 passes to 0 violations. After
the diodes the router went::

   2876 817 616 521 437 346 325 211 203 137 64

which is lower than slip2 at every pass, but the run was still routing when
the session ended, and it was stopped there.

Run ``slip4`` (commit a9ae924) judges antennas on the global routes before
the first detailed route, so that one route serves the diodes too.
``repair_antennas -iterations 3 -ratio_margin 20`` after the incremental
global route found 48 nets, placed 98 diodes (every other cell locked) and one
jumper, and then found none::

   [INFO GRT-0012] Found 48 antenna violations.
   [INFO GRT-0015] Inserted 98 diodes.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
   [INFO GRT-0012] Found 0 antenna violations.

To judge them, ``repair_antennas`` builds wires from the global routes of the
nets that have none and leaves them in the database. The first try of this
run, from the saved database in a session of its own, stopped in the first
router pass::

   [ERROR DRT-1231] Pin _152596_/A1 does not have access point
   [ERROR DRT-1231] Pin _089514_/A1 does not have access point
   ...
   Error: slip_route.tcl, 22 DRT-1231

The pins named are those of nets that the patch had routed again
(``car[11].u_carrier_state.cfg_size[0]`` gained a pin of a new gate and still
had a wire). Taking the wires off again and routing was tried in the same
session; the pass then stood at 53,411 violations at 40%, and was stopped.
``eco/slip_patch.tcl`` now takes those 1,443 guide-shaped wires off after the
repair. The diodes then make way as the new cells do (52 nets cross them), so
1,382 nets are routed again, and the first route went::

   8070 1975 1829 1282 1016 815 563 360 360 317 207 182 119 60 60 60 33 33 24
   24 24 20 20 20 20 20 20 15 8 8 8 8 8 8 2 2 2 2 2 2 2 2 2

It reached pass 21 (20 violations) after about 90 minutes and 0 at pass 43,
after about two and a half hours, with stubborn-tile passes of 3 to 18 minutes
each on one thread. ``check_antennas`` then found 7 nets (44 in slip3), 10
diodes went in and 20 nets that cross them were routed again; that route went
443, 96, 81, 58, ... and stood at 3 violations after 34 passes, an hour later,
when the run was stopped at the end of the session. For comparison, the whole
detailed route of run c3 went 17,590, 3,369, 2,686, 55, 2, 0 in 14 minutes.

Run ``slip5`` is the committed ECO stage from the patch on: the same patch and
antenna step, then router passes that end at 30, and up to three rounds in
which the nets named at each remaining marker, and every net with wires
within 2 um of it on Metal1 to Metal5, get new guides and are routed again.
The routed database is saved before those rounds. At 8 threads its first
passes repeat those of slip4 to the violation (8070, 1975, 1829, ...).

Pass 30 left 8 markers, all in one spot around (1,196, 867) um on Metal2 and
Metal3, between nets of the new read mux and the new synchronizer of the
downstream RX FIFO. The first round gave 5 nets named at them and 48 near
them new guides; that route went 205, 209, 207, 162, 155, 154, 108, 56 in its
first passes, and the run was stopped there for run slip6.

The routed database of slip5 at pass 30, drawn with the new cells in red and
their wires in black (``runs/eco_slip5_cluster.png``, 160 by 130 um around
the markers), shows the cause: placed at the mean of their connections and
legalized into the nearest free sites, the gates of the read mux filled every
site of one spot at the mouth of the channel between two SRAMs, which the
routes of release 1.0 already crowd. Every run so far had the same placement.

Run ``slip6`` pads each new cell by two sites on each side while it is
legalized, which spreads them over about twice the area (total displacement
10,202 um against 6,872 um, largest move 72 um).

In slip6 the antenna step on the global routes found 53 nets, placed 139
diodes and 4 jumpers on 2 nets, and took 1,415 guide-shaped wires off; 68 nets
cross the diodes, so 1,404 nets were routed again before the first detailed
route. The router went::

   7490 1061 887 235 97 0

in six passes (about 13 minutes of passes). Three antenna rounds followed on
what the detailed routes still broke, each with its diodes making way:

.. list-table::
   :header-rows: 1

   * - round
     - antenna nets
     - diodes
     - nets routed again
     - router passes
   * - 1
     - 13
     - 18
     - 13 diode nets, 19 that cross them
     - 629 78 65 0
   * - 2
     - 2
     - 2
     - 2 and 2
     - 238 29 43 0
   * - 3
     - 1
     - 1
     - 1 and 2
     - 43 0

``check_antennas`` then found 0 nets, the router 0 violations, and the stage
wrote ``5_3_fillcell.odb`` 44 minutes after it started (patch, placement and
global route about 5 minutes). In all 1,443 nets were routed again (the count
of the script: nets with changed pins, nets that cross a new cell or diode,
and diode nets), 462 cells and 160 diodes were added, and no cell of the start
moved (every start cell LOCKED during each legalization). Total wire length is
4,238,048 um.

The marker rounds of ``route_until_clean`` were not needed in slip6: no route
reached its pass limit of 30.

The repair stage (``ECO_LOCKED=1 make eco FLOW_VARIANT=slip``) then ran on
slip6's database with the sign-off extraction. Its lists::

   eco: 2 hold endpoints in constraints/shift.sdc
   eco: 2 hold endpoints in constraints/capture.sdc
   eco: 13 hold endpoints, 5 slew pins, 27 capacitance pins
   worst slack max -6.75
   eco: hold at u_up_rx_fifo.g_core_read.u_sync_slip.stage1_q$_DFF_PN0_/D (-0.269906 ns), 2 delay cells
   eco: hold at u_dn_rx_fifo.g_core_read.u_sync_slip.stage1_q$_DFF_PN0_/D (-0.142533 ns), 1 delay cells
   eco: hold at u_ulr1.u_macro/A_DIN[21] (-0.005077 ns), 1 delay cells
   eco: 44 cells added
   eco: 32380 nets that cross the new cells routed again

Three faults showed there, and the stage was stopped before its route:

- The make-way step of ``flow/eco.tcl``'s ``ECO_LOCKED`` branch counted the
  fill placed after legalization as new cells, so 32,380 nets would have been
  routed again. Fixed: fill is not a new cell.
- The extraction of slip6 gave the 18 split nets the names of their buffers
  (``eco_slip_split_N``). A parasitics file names a net's inner nodes NET:N
  and a pin INST:PIN, so STA read those nodes as pins that do not exist
  (``STA-1652 ... pin eco_slip_split_5:22 not found``, over 1,000 lines) and
  lost those nets' parasitics. Fixed in ``eco/slip_patch.tcl``: the nets are
  named ``eco_slip_split_N_x``.
- The func setup slack of -6.75 ns at the slow corner (release 1.0: +0.186 ns
  at sign-off). The two RX slip synchronizers' first stages miss hold in
  shift and capture mode, where their inputs are ordinary shift-clock paths,
  and get delay cells as the flops of release 1.0 did.

The -6.75 ns path, read afterwards on slip6's database with its own
extraction (``report_checks`` at the slow corner, func constraints), runs
in ``clk_up`` from ``u_up_tx_fifo.rptr_q[1]`` through 13 new gates to
``u_up_tx_fifo.rptr_q[4]``. Five of its nets carry 0.22 to 0.26 pF, which a
``_1`` gate drives with slews of 2.8 to 4.8 ns::

   eco_slip__116073_/Y (sg13g2_nor2_1)   fanout 3   0.258 pF   slew 3.290   delay 2.504
   eco_slip__116077_/Y (sg13g2_nor3_1)   fanout 3   0.250 pF   slew 4.805   delay 3.924
   eco_slip__116111_/Y (sg13g2_nand2_1)  fanout 3   0.219 pF   slew 2.883   delay 4.003

Their loads stand at about (500, 1,200) um and at about (1,200, 850) um,
which is the centre of the die. Measured from the mean place of what each
new cell connects to, 218 of the 462 new cells of slip6 stand more than
100 um away, the farthest 878 um. The cause is in the placement of the
patch: each new cell went to the mean of the cells that share its nets, but
the new nets were read from the database before they were connected, so a
cell whose pins all touch other new cells found no point and kept its start
place, the die centre. The second path (-4.34 ns, ``u_ul_remap.copying`` to
``u_cfg.state[6]``) crosses the die twice for the same reason. Release 1.0's
logic was not at fault, and the extraction's lost split nets were not on
these paths.

Run slip7
---------

Run ``slip7`` (commit 047dfdc) places each new cell by the cells that share
its nets in the patch itself, and stops if any cell is left without a place.
Measured as for slip6, no new cell stands more than 160 um from the mean of
its connections (slip6: 218 cells beyond 100 um). The antenna step on the
global routes found 9 nets and placed 32 diodes (slip6: 139); 1,413 nets were
routed again before the detailed route, which went::

   5418 859 706 146 44 27 19 19 3 3 0

in eleven passes, and ``check_antennas`` then found 0 nets. Patch, placement
and route took 21 minutes.

The repair stage on slip7's extraction listed::

   eco: 2 hold endpoints in constraints/shift.sdc
   eco: 2 hold endpoints in constraints/capture.sdc
   eco: 4 hold endpoints, 2 slew pins, 8 capacitance pins
   worst slack max -1.08

The three worst func paths (-1.08, -0.54, -0.24 ns at the slow corner) end
at ``u_cfg.read_data[3:0]``: the new read mux gathers the bits of every
register of the configuration block, and its gates are strung over about
500 um between those registers and ``u_cfg.read_data``; single-strength
gates drive nets of up to 0.094 pF there (``eco_slip__153377_``, a
``nand4_1``, 1.70 ns). The fourth and fifth end at inputs of SRAM
``u_tul1`` (-0.065 ns at ``A_MEN``, -0.046 ns at ``A_WEN``) on logic of
release 1.0 alone, which met with +0.357 and +0.355 ns on release 1.0's
final database (same extraction): the read mux taps outputs of registers
such as ``u_cfg.u_regs.ul_offset_q[1]``, and the new loads and their wire
made those nets slower (its clock-to-output went from 0.442 to 0.613 ns).

The ``ECO_LOCKED`` branch of ``flow/eco.tcl`` had no setup repair until
then. It now sizes cells up where the larger cell fits at its own place
(6 kept, 12 undone for want of room; 4 of the 6 are cells of release 1.0,
sized in place), and puts buffers on what still misses (``flow/eco_setup.tcl``):
a ``buf_4`` after the slowest stages of the three read mux paths, and on the
SRAM path the new loads of the two tapped nets behind a ``buf_2`` of their
own plus one ``buf_4``::

   eco: 6 cells sized up in place, 12 sizes undone for want of room
   worst slack max -0.78
   eco: setup -0.779 ns at u_cfg.read_data[3]$_DFFE_PN0P_/D: buffer after eco_slip__153377_/Y (sg13g2_nand4_1, stage 1.730 ns)
   eco: setup -0.073 ns at u_tul1.u_macro/A_MEN: 1 new loads of u_cfg.u_regs.ul_offset_q[1]$_DFF_PN0_/Q behind a buffer
   eco: 6 setup buffers
   eco: hold at u_up_rx_fifo.g_core_read.u_sync_slip.stage1_q$_DFF_PN0_/D (-1.067876 ns), 5 delay cells
   eco: hold at u_dn_rx_fifo.g_core_read.u_sync_slip.stage1_q$_DFF_PN0_/D (-0.618464 ns), 3 delay cells
   eco: 24 cells added
   eco: 47 nets routed again

The route of those 47 nets went 1059 161 132 0; 2 antenna nets took 5
diodes, and the route after them went to 0. Against release 1.0's final
database, slip7's ``6_final.odb`` has 523 cells more (438 gates and buffers
of the patch, 24 flops, 37 diodes, 24 cells of the repair stage), none
removed, none moved, and 4 cells of release 1.0 sized up in place. Its own
extraction gave a func setup slack of +0.147 ns at the slow corner
(``u_dl_remap.store_addr[7]``, logic of release 1.0). The routed picture
(``runs/eco_slip7_layout.png``, new cells red, their nets black;
``runs/eco_slip7_mux.png``, 350 by 350 um around the read mux) shows the
mux spread below SRAM ``u_tdl0`` with no packed spot, and long nets of the
new mux that reach registers all over the configuration block.

Sign-off of slip7 (both variants, from the project's checkout) passed the
slack, electrical, frozen, routing, antenna, LVS, IR and power groups, and
failed three::

   FAIL  equiv        5 of 6 items passed
           fail registers: 5 of 10599 registers' next states differ from the synthesised netlist: u_cfg.job_status[0], u_cfg.job_status[1], u_cfg.read_data[3], u_cfg.state[2], u_cfg.state[3]
   FAIL  gatesim      22 of 24 items passed
           fail final/test=config: fails from seed1, seed2, seed3, ones: BENCH FAIL (1 errors), after: error: 316667.8 ns: unexpected acknowledgement a090 7400 0000; expected ack     hop 0 op 8 seq 30 commit 0 status 2 hfn 0 data 0000 / none
           fail final/test=slip: fails from seed1, seed2, seed3, ones: BENCH FAIL (26 errors), after: error: 199231.1 ns: unexpected acknowledgement a090 2400 0000; expected none / none
   FAIL  rtl          3 of 6 items passed
           fail registers: 1825 of 10601 registers' next states differ from the RTL: u_cfg.read_data[3], u_dn_tx_fifo.u_sync_wptr.stage2_q[0], ...

The patch itself was wrong. ``eco/cones.py`` picked the register inputs that
change by random values alone, and reused any inner net of release 1.0
whose 65,536 random values matched a net of the patched netlist. The
configuration block's state machine is one-hot and its registers are
decoded by address, so random states seldom hold one valid state together
with the new register's address: ``u_cfg.state[2]``, ``state[3]`` and
``job_status[0]`` were not taken, and ``read_data[3]`` and ``job_status[1]``
were taken but built on reused nets that differ at that address. The
script now proves which register and SRAM inputs change (Yosys
``equiv_simple`` on both netlists cut at their registers and SRAMs, 33,953
points, 93 not proved equal, 177 s), and reuses only ports, constants and
register or SRAM outputs. Its list holds the 5 registers above. The rtl
check's 1,825 registers were not read further; they are judged again on the
next run.

Run slip8
---------

Run ``slip8`` (commit 1f17df5) is the proved patch: ``eco/cones.py``
compared 33,989 points of the two netlists cut at their registers, SRAMs and
clock muxes, proved 33,896 equal and took the inputs of the other 93, 21
pins of 21 registers of release 1.0 among them (the 18 of slip7 and
``u_cfg.state[2]``, ``state[3]``, ``job_status[0]``). With reuse limited to
ports, constants and register outputs, the patch is 688 gates, 24 flops
and 15 split buffers (slip7: 420 gates). 712 cells were placed at their
connections, 79 diodes went in on the global routes, and 1,871 nets were
routed again before the detailed route, which went::

   6686 1186 949 459 187 126 26 0

in eight passes; one antenna round (5 nets, 6 diodes) went 212 11 4 0.

Its repair stage had the same form as slip7's, with more to do::

   eco: 4 hold endpoints, 2 slew pins, 13 capacitance pins
   worst slack max -3.07
   eco: 30 cells sized up in place, 18 sizes undone for want of room
   worst slack max -2.40
   eco: 27 endpoints miss setup by the margin of 0.1 ns
   eco: setup -2.404 ns at u_dn_tx_fifo.wr_slip_q$_DFF_PN0_/RESET_B: buffer after eco_slip__117389_/Y (sg13g2_o21ai_1, stage 5.401 ns)
   eco: setup -2.316 ns at u_cfg.read_data[3]$_DFFE_PN0P_/D: buffer after eco_slip__089915_/Y (sg13g2_nor4_1, stage 2.763 ns)
   eco: 5 setup buffers
   eco: 27 cells added

The reset path of the new flop ``u_dn_tx_fifo.wr_slip_q`` (a copy of the
reset logic, one ``o21ai_1`` driving the clear of the new flops) was
repaired, but the own extraction of its result still gave -1.60 ns at
``u_cfg.read_data[3]``: the pass had buffered the slowest stages of the worst
path of each endpoint, and the next branch of the read mux, through
``eco_slip__153377_`` (``nand4_1``, 0.100 pF, 1.72 ns), then led. A second
pass on its own extraction (sized 2 cells, 5 buffers) left -0.46 ns at
``read_data[1]``, -0.16 ns at ``read_data[0]`` and -0.15 ns at
``read_data[2]``, each again on another branch. The repair now takes up to
20 paths an endpoint in one pass, and ``make eco_slip`` runs up to three
passes, stopping when one finds nothing to repair. The third pass found 3
endpoints and 32 paths and put one ``buf_4`` on each of the three stages
that carry them::

   eco: 3 endpoints miss setup by the margin of 0.1 ns, 32 paths
   eco: setup -0.461 ns at u_cfg.read_data[1]$_DFFE_PN0P_/D: buffer after eco_slip__153594_/Y (sg13g2_nand4_1, stage 1.614 ns)
   eco: setup -0.158 ns at u_cfg.read_data[0]$_DFFE_PN0P_/D: buffer after eco_slip__153699_/Y (sg13g2_nand3_1, stage 1.224 ns)
   eco: setup -0.150 ns at u_cfg.read_data[2]$_DFFE_PN0P_/D: buffer after eco_slip__153402_/Y (sg13g2_nand4_1, stage 1.435 ns)

Sign-off of the database after the third pass (both variants, from the
project's checkout) passed equiv (6 of 6: every register of the final
netlist matches the patched synthesis), slack, frozen, LVS, IR, and in
gatesim ``test=config`` and ``test=slip`` on the final netlist at every
seed (slip7 failed both). It failed electrical, on pins that the repair
stage did not judge::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_dn_rx_fifo.g_core_read.slip_toggle_q$_DFFE_PN0P_/RESET_B 2.694 ns (at most 2.507), ANTENNA_443/A 2.694 ns (at most 2.507)
   fail fanout/func/slow_1p08V_125C: 5 pins over; worst eco_load_728813/X 21 (at most 8), eco_slip__103489_/Y 14 (at most 8)

That run was stopped once those results stood (its DRC, gatesim of the
other tests, rtl and mutants did not finish). The fanout misses are copied
gates that drive all the loads they had in the patched netlist, and a load
buffer of the first pass that took a whole net of 21 loads. The slew miss is
a copied reset gate (``eco_slip__118206_``, ``o21ai_1``, 0.181 pF) that
clears a new flop of the downstream RX FIFO; the liberty views give no slew
limit on input pins, so the repair stage never saw it. The locked repair
stage now splits the loads of any net of more than 8 that an ECO cell
drives into groups of at most 8 behind buffers, and reads the slew of every
input pin on the ECO's nets against 2.25 ns (90% of the limit) in func and
in both test modes, with a buffer next to a weak driver rather than at the
pin. Three more passes ran on the database of the third, in a variant of
their own (``slip9``) while the sign-off above still read ``slip``, and
``slip9`` then became ``slip``:

.. list-table::
   :header-rows: 1

   * - pass
     - found
     - added
     - router passes
   * - 4
     - 7 nets over the fanout limit (2 of them nets of release 1.0 driven by cells that release 1.0's own ECO stage added, ``mbist_hold`` and ``u_dn_framer.cw_step2_q``)
     - 19 buffers, 10 diodes
     - 764 246 245 48 11 11 0, then two antenna rounds to 0
   * - 5
     - 1 net over the fanout limit (a buffer of pass 4 with 10 loads)
     - 3
     - 167 112 111 1 0
   * - 6
     - 2 pins over 2.25 ns (the reset pin above and its diode)
     - 1
     - 148 101 101 0

The passes of this run were started by hand, with the code changing
between them: the first from ``make eco_slip``, the others on the saved
database of the pass before; the first two took one path an endpoint, and
the fanout and slew reading came in for passes 4 and 6. The committed
``make eco_slip`` runs all of it from the first pass on, with up to five
more passes that stop when one finds nothing to repair, so it does not
repeat slip8 cell for cell; its loop has not yet run end to end.

Against release 1.0's final database, slip8's ``6_final.odb`` has 892 cells
more: 688 gates and 15 split buffers of the patch, 24 flops, 60 cells of
the repair passes (21 fanout, 14 load, 13 setup, 7 hold delay and 5 slew
cells) and 105 diodes. No cell of release 1.0 was removed or moved, and
one was sized up in place (``u_cfg.reg_addr[0]``, ``sdfrbpq_1`` to
``sdfrbpq_2``). The pictures ``runs/eco_slip8_layout.png`` and
``runs/eco_slip8_mux.png`` (400 by 400 um around the read mux) show the new
cells in red and their nets in black.

Sign-off of slip8 after the sixth pass
--------------------------------------

This is attempt 3 of the sign-off of ``adm_slip``. With the end of the
session near, it ran every group but DRC (``--only``, so its verdict is
PARTIAL at best) in both variants, from the project's checkout, with the
project's own checks beside it. Its results::

   PASS  lock, design, size, placement, antenna, bench (18 of 18), grid,
         coverage, slack (63 of 63), corners, routing, macros, clocks,
         exceptions, constrained, sdc, lvs (12 of 12), mutants
   FAIL  parasitics   0 of 3: 1 of 64429 loaded nets have no or partial parasitics (unrouted or open?): eco_slew_128836
   FAIL  electrical   27 of 28: port_buffers: 1 ports meet logic with no buffer or pad between: rst_tst_n
   ERROR rtl, structure, equiv, crossings, frozen, gatesim: yosys exited with 1: ... ERROR: Cannot add cell `\eco_slew_128836' because a signal with the same name was already created
   ERROR power, ir (on the same netlist)
   SIGNOFF FAIL adm_slip-func (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, power, ir, parasitics, electrical; not run: drc, rebuilt, levels, goals, faults, record

   (the same in variant shift)
   figures: setup_slack_ns=0.17853 hold_slack_ns=0.037595 cell_area_um2=1.252e+06 wire_length_um=4.1363e+06

Slew and fanout now pass (27 of 28 electrical items, against 15 of 28 on
attempt 2), and the worst slacks are +0.179 ns setup (func, slow corner)
and +0.038 ns hold (test modes, fast corner), against +0.186 ns and
+0.039 ns for release 1.0. The project's own checks on the same database:
chains and groups pass (16 chains of 644 to 672 flops, groups 24.43% to
25.30%), hold buffers 529, 0.69% of the cell area, the four-state reset and
latency tests on the patched RTL pass, and each check's bad input was
caught except that of the scan capture simulation, which, like the scan
shift and capture simulations themselves, stopped on the netlist before it
ran. The IR maps had no IR output to draw.

Two faults showed, and both are fixed in the committed scripts but have not
run through the flow:

- ``FAIL parasitics``: ``eco_slew_128836 ... no or partial parasitics``.
  The buffer that pass 6 put after the copied reset gate was named
  ``eco_slew_128839``, but its input net got the name
  ``eco_slew_128836``, which an older buffer of the repair passes has as
  its instance name. The same clash stopped both scan simulations before
  they ran (Verilator: ``Instance has the same name as variable:
  'eco_slew_128836'``). LVS passed, so the net is connected.
  ``flow/eco.tcl`` now renames such nets with ``ECO_LOCKED``.
- ``FAIL electrical``, ``port_buffers: 1 ports meet logic with no buffer or
  pad between: rst_tst_n``: the patch took a reset gate whose input is the
  port ``rst_tst_n`` and connected it to the port's own net, beside the
  port's input buffer. ``eco/slip_patch.tcl`` now connects new pins to the
  output of a port's only buffer; on a run of the patch stage alone, the
  net of ``rst_tst_n`` drives only its input buffer again.

Run slip10
----------

Run ``slip10`` is ``make eco_slip`` of commit f1a27a8 on the project's
checkout, started beside run c4 (below) on the database of run c3, so that
c4's sign-off would not be the first to read the committed ECO stage. It is
the first run of the committed stage end to end: synthesis of the patched
copy, the proof of the cones, the patch, the route, five locked repair passes
and the finishing steps to GDS. Its patch report and its pass logs are those
of run c4, line for line where c4 has reached them (same thread count).

The patch took 712 cells into the database (688 gates, 24 flops), 2 twin
buffers of the clock-tree leaf beside ``fanout28042`` and 15 split buffers;
184 cells of the old cones now drive nothing and stay as spares. The new
flops went to their own trees and to chains 1, 2, 4, 5, 8, 10, 11 and 14.
1,870 nets were routed again before the detailed route, which went::

   6558 1208 925 237 40 6 6 0

and after one antenna round (5 diodes on 4 nets) 142 8 2 0; 1,877 nets were
routed again in all. The locked repair passes:

.. list-table::
   :header-rows: 1

   * - pass
     - found
     - repaired
     - cells added
     - nets routed again
   * - 1
     - func setup -3.119 ns (``u_dn_tx_fifo.wr_slip_q`` reset), 28 endpoints under the 0.1 ns margin on 116 paths; 4 hold endpoints; 22 input pins of the ECO's nets over 2.25 ns; 7 nets over fanout 8
     - 35 new cells sized up in place (24 undone for want of room), 9 setup buffers, 7 hold delay cells on the two RX slip synchronizers, 8 fanout splits (``mbist_hold`` and ``u_dn_framer.cw_step2_q`` among them, as in slip8)
     - 48, then 16 diodes
     - 135; router 2315 395 290 55 0, two antenna rounds to 0
   * - 2
     - setup -1.206 ns at ``u_cfg.read_data[3]``, 4 endpoints, 65 paths
     - 3 sized, 4 setup buffers
     - 6, then 3 diodes
     - 25; router 722 160 140 0
   * - 3
     - setup -0.550 ns at ``u_cfg.read_data[2]``; 1 net over fanout 8
     - 1 sized, 1 setup buffer, 1 fanout split
     - 4, then 3 diodes
     - 13
   * - 4
     - 1 slew pin and 1 capacitance pin of func
     - 2 cells
     - 2, then 6 diodes
     - 6
   * - 5
     - nothing to repair
     - 
     - 
     - 

Against release 1.0's final database (``eco/footprint.py`` on both
``6_final.odb``), slip10 has 880 cells more, fill and decap aside: 688 gates,
2 twin leaf buffers and 15 split buffers of the patch, 24 flops, 91 diodes and 60 cells of the
repair passes (21 fanout, 13 load, 14 setup, 7 hold delay and 5 slew cells).
No cell was removed or moved; one cell of release 1.0 was sized up in place
(``u_cfg.reg_addr[0]``, ``sdfrbpq_1`` to ``sdfrbpq_2``), and 208 fill cells
became narrower. 789 nets were added and 1,915 nets of release 1.0 have other
routes. Wire length a layer, in um::

   layer      release 1.0     slip10     change
   Metal2       1,028,664  1,058,102    +29,438
   Metal3       1,562,146  1,619,430    +57,284
   Metal4         755,917    779,563    +23,646
   Metal5         681,060    678,990     -2,070
   total        4,027,787  4,136,084   +108,298

Sign-off of slip10 (both variants, every group but DRC, ``--only``, from
the project's checkout, while run c4 was still in its ECO stage) passed all
28 groups it ran in both variants: PARTIAL, since DRC, goals and record were
not run. Figures of that run: func setup +0.157 ns at the slow corner
(``u_cfg.u_regs.ul_offset_q[2]`` to the write enable of SRAM ``u_tul1``, a
path of release 1.0 whose start register also feeds the new read mux), hold
+0.039 ns, IR 0.96% func (``VSS``, 11.5 mV) and 0.45% shift, 112.6 mW on
``test=workload`` and 52.7 mW on ``test=shift_random``, mutants 28 of 30 and
17 of 20, equiv 6 of 6, gatesim 24 of 24, frozen 3 of 3 (cells added 789,
cells moved 0, nets rerouted 2,758 by the sign-off's own count). The
project's own checks on slip10 all passed: scan shift through all 16 chains
and scan load, capture and unload on the final netlist, each with its bad
input caught; chains and groups; hold-buffer area; the four-state reset and
latency tests on the patched RTL; the IR maps of both variants.

The routed pictures ``runs/eco_slip10_layout.png`` and
``runs/eco_slip10_mux.png`` (400 by 400 um around the read mux, below SRAM
``u_tdl0``) show the new cells in red and their nets in black: the mux is
spread over about 250 by 300 um with no packed spot, as in slip8.

Worst paths through the ECO's cells on slip10 (func, slow corner, sign-off
extraction): setup +0.595 ns at ``u_cfg.read_data[1]``, then
``read_data[3]``, ``[2]``, ``[0]`` (+0.73 to +0.77 ns) and the new
``slips_q[2]`` and ``[3]`` (+1.69, +1.83 ns); the reset of the new flops
meets recovery by 5.29 ns. The reset path shows the passes one after the
other: after the copied gate ``eco_slip__117389_`` come a ``buf_8`` (load
isolation, pass 1), a ``buf_4`` (setup, pass 1), a ``buf_8`` with 8 loads
and a ``buf_2`` fanout split with 7. It meets with room, but one sizing
pass over the whole chain would have used fewer cells; it is left as is.

Run c4: make signoff from a clean checkout
------------------------------------------

Run ``c4`` is ``make signoff`` from a clean checkout of commit f1a27a8, with
``build/`` an empty link under ``/var/cache``, eight flow threads and seven
sign-off jobs a variant. Its flow rebuilt release 1.0's database in 87
minutes (synthesis to global route 16, detailed route 37, ECO stage 30,
finishing and GDS 3). ``eco/footprint.py`` on that database and on the
``c3/6_final.odb`` of the project's checkout found no cell added, removed,
moved or resized and no net with other shapes: run c4 rebuilt release 1.0
cell for cell and wire for wire.

``make eco_slip`` then took 145 minutes, while run slip10 ran beside it
at low priority: synthesis of the patched copy and the proof 4 minutes, the
patch 3, the route 30, the first locked repair pass 30, passes 2 to 5 17,
34, 22 and 3, finishing and GDS 3. Its patch report and pass logs are those
of slip10, and ``eco/footprint.py`` on the two final databases found no
difference, so slip10's records above (the patch, the passes, the
footprint, the worst paths, the pictures) are those of run c4.
``runs/eco_footprint_c4.txt`` is the footprint of run c4 against its own
release 1.0 database.

Both variants of ``adm_slip`` then ran side by side with ``--record``, from
the clean checkout with the locked limits beside it, and gave::

   SIGNOFF PASS adm_slip-func: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS adm_slip-shift: 30 passed; not applicable: rebuilt, levels, faults, record
   goals: cells_moved 0 (at most 0), cells_added 789 (at most 1000), nets_rerouted 2758 (at most 3500)
   drc: ran 862 KLayout rules, 0 violations (4,712 s func, 4,663 s shift)
   figures: setup_slack_ns=0.15652 hold_slack_ns=0.03914 power_mw=112.6 (func), 52.689 (shift)

Every figure equals slip10's sign-off above, and the lock check ran and
passed. The record column ``not applicable`` means the figures were written
to ``runs/signoff.csv`` and not compared. The project's own steps then ran
on run c4's database, and ``make signoff`` ended::

   signoff: failed step: hand-off views read back
   signoff: 19 passed, 1 failed

That step is the read-back of the hand-off views and its bad input. The
read-back itself passed (all 1,802 abstract checks; every port within 0.3 ps
at the func slow corner, 0.2 ps at the fast corner, 0.1 ps for the scan
ports). Its bad input was not caught::

   shift slow: 64 port slacks, worst difference +3.8 ps at tst_so[4] hold, 0 over 15 ps
   handoff_bad: 0 passed, 1 failed (the bad views were not caught)

One of its three faults gives the late slow shift library as the early one.
That is optimistic by the database's own gap between latest and earliest
scan output, 18.1 ps on run c3 but 3.8 ps on release 1.1, under the check's
tolerance of 15 ps, so the check rightly passed that view and the bad input
failed to prove anything. The bad input now moves every clock-to-output
value of the scan outputs in the early slow shift view 30 ps later, twice
the tolerance, whatever the database. Run on run c4's views after the run::

   shift slow: 64 port slacks, worst difference +30.0 ps at tst_so[0] hold, 16 over 15 ps
   handoff_bad: 1 passed, 0 failed (the bad views were caught)

The other steps passed: IR maps of both variants (``runs/ir/c4_*.png``) and
their bad input; the hand-off views; the four-state reset and latency tests
on the patched RTL (latency at most 10 cycles, one value a path over 53
epochs) and their bad inputs; scan shift through all 16 chains and scan
load, capture and unload (103 of 103 checks) on the final netlist, each with
its bad input caught; chains and groups (10,591 scan flops, chains of 644 to
672, groups 24.43% to 25.30%, 39 lockup latches); hold buffers 529, 0.69%,
and its bad input. The whole command took 5 hours 33 minutes.


Run c5: make signoff of the fixed bad input
-------------------------------------------

Run ``c5`` is ``make signoff`` from a clean checkout of commit d70b8dc, set up
as run c4 (``build/`` an empty link under ``/var/cache``, the locked limits
beside the checkout, eight flow threads and seven sign-off jobs a variant),
with nothing else running beside it but probes of run c4's database
(``antenna_strict.rst``: single-thread, and one trial route at 4 threads for
11 minutes). Its only change from run c4's commit is
the bad input of the hand-off read-back. It took 5 hours 35 minutes: the flow to release 1.0's GDS 63 minutes, ``make eco_slip`` 134 minutes (five locked repair passes), both sign-off variants side by side 110 minutes (DRC 5,970 s in func), the own steps 28 minutes.

``eco/footprint.py`` found run c5's ``c3/6_final.odb`` and
``slip/6_final.odb`` equal to run c4's (no cell added, removed, moved or
resized, no net with other shapes). Its sign-off gave::

   SIGNOFF PASS adm_slip-func: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS adm_slip-shift: 30 passed; not applicable: rebuilt, levels, faults, record

with the same groups, items and figures as run c4 (``setup_slack_ns=0.15652
hold_slack_ns=0.03914``, 112.6 mW func), and the lock ran and passed. Its
``--record`` left ``runs/signoff.csv`` as run c4 had written it.
The project's own steps then ran on its database, and ``make signoff``
ended::

   signoff: 20 passed, 0 failed

The bad input of the hand-off read-back was caught::

   shift slow: 64 port slacks, worst difference +30.0 ps at tst_so[0] hold, 16 over 15 ps
   handoff_bad: 1 passed, 0 failed (the bad views were caught)

Every other step gave the same lines as in run c4.

Not run
-------

- The bad input's earlier fault (the late library as the early one) was not
  run again on run c3's views with the new script; the new fault does not
  depend on the database.
