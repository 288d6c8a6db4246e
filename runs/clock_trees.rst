Clock trees of run rel
======================

Every functional clock (clk_core, clk_up, clk_dn) reaches its registers
through four clock muxes ``u_clk_rst.u_cmux_<clock><group>``, one for each
scan group, so it has four trees. In functional mode the muxes pass the port
clock (tst_mode low). In shift and capture mode they pass shift_clk0 to
shift_clk3, the outputs of the divider flops ``u_clk_rst.u_sflop0`` to
``u_sflop3`` on clk_tst, so shift_clk\ *g* drives the core, up and dn trees of
group *g*. The tree builder balances the four trees of each functional clock
against each other with delay buffers. The 28 SRAM clock pins (A_CLK and
A_BIST_CLK of the 14 macros) hang on their own branch from the output of
``u_cmux_core3``, built after the register trees, so that the SRAMs are clocked
ahead of the registers. The core0 tree contains the 36 clock gates
(sg13g2_slgcp_1) of ``u_cfg``, with 930 registers behind them.

Measurement
-----------

``tests/clock_trees.sh`` runs ``tests/clock_trees.tcl`` in one OpenROAD
session per mode and corner on the routed database of run rel
(``6_final.odb``) with the sign-off extraction of the same run. Each session
reads the Liberty views of its corner, the SPEF and the mode's constraints,
then takes the rising-edge clock arrival at every register and latch clock pin
(``all_registers -clock_pins``) and at every SRAM clock pin. The 5% derate of
the constraints is taken out, so the figures are nominal insertion delays from
the clock port. For the shift clocks they are counted from the shift clock's
own rising edge. Every sink is traced back to its port through the netlist,
and the delay of each step is booked as port net, clock mux, clock gate,
buffer, divider flop or wire. The tree of a sink is named by the first clock
mux on its way. The depth is the number of buffers between the port and the
pin.

The mean arrivals agree with the clock arrival figures of the sign-off of run
rel to 0.01 ns (clk_core at the slow corner 2.521 against 2.518 ns, shift_clk0
3.600 against 3.598 ns). The latency that sign-off reports for run rel, 3.60 ns,
is therefore the shift_clk0 mean at the slow corner. In functional mode the
worst clock is clk_core with 2.52 ns at the slow corner and 1.58 ns at the
typical corner.

A run on run rel takes about 4 minutes with 2 threads::

   bash tests/clock_trees.sh build/flow/results/ihp-sg13g2/adm/rel/6_final.odb \
     <sign-off folder>/parasitics <output folder>
   clock_trees: table in <output folder>/clock_trees.tsv
   clock_trees: 5 passed, 0 failed

The table has one row per tree and one row per clock (``all``), with the delay
split as the mean over the registers of the row.

Functional trees
----------------

Insertion delay in ns at the register clock pins, functional mode, run rel.
Minimum, maximum, mean and skew are at the slow corner, the last two columns
give the mean at the typical and fast corners. Depth counts buffers.

============  ======  =========  =====  =====  =====  =====  =====  ========  ========
clock         tree    registers  min    max    mean   skew   depth  mean typ  mean fast
============  ======  =========  =====  =====  =====  =====  =====  ========  ========
clk_core      core0   2,566      2.421  2.680  2.599  0.260  8-12   1.624     1.072
clk_core      core1   2,452      2.320  2.560  2.480  0.241  12-13  1.562     1.045
clk_core      core2   2,462      2.344  2.618  2.484  0.274  13-14  1.563     1.045
clk_core      core3   564        2.334  2.668  2.500  0.334  12-13  1.578     1.057
clk_core      all     8,044      2.320  2.680  2.521  0.361  8-14   1.583     1.054
clk_up        up0     3          1.387  1.387  1.387  0.000  8      0.872     0.579
clk_up        up1     37         1.326  1.358  1.350  0.031  7      0.851     0.566
clk_up        up2     76         1.261  1.294  1.268  0.033  6      0.796     0.528
clk_up        up3     1,060      1.348  1.389  1.371  0.041  6      0.864     0.573
clk_up        all     1,176      1.261  1.389  1.364  0.128  6-8    0.860     0.570
clk_dn        dn0     3          1.542  1.542  1.542  0.000  8      0.964     0.635
clk_dn        dn1     85         1.545  1.770  1.568  0.226  7-8    0.988     0.659
clk_dn        dn2     35         1.587  1.590  1.589  0.003  8      0.990     0.654
clk_dn        dn3     1,060      1.583  1.617  1.602  0.035  7      1.009     0.670
clk_dn        all     1,183      1.542  1.770  1.599  0.229  7-8    1.006     0.669
clk_tst       port    8          0.340  0.343  0.341  0.003  2      0.214     0.140
============  ======  =========  =====  =====  =====  =====  =====  ========  ========

The clk_core skew is 0.256 ns at the typical corner and 0.196 ns at the fast
corner. The clk_tst row is the divider and its reset synchronizer.

Shift trees
-----------

Insertion delay in ns in shift mode, run rel, slow corner, with the mean at the
fast corner. Capture mode differs from shift mode only in tst_se, so its clock
arrivals are the same.

============  ======  =========  =====  =====  =====  =====  =====  =========
clock         tree    registers  min    max    mean   skew   depth  mean fast
============  ======  =========  =====  =====  =====  =====  =====  =========
shift_clk0    core0   2,566      3.425  3.684  3.603  0.260  7-11   1.410
shift_clk0    up0     3          2.297  2.297  2.297  0.000  4      0.830
shift_clk0    dn0     3          2.292  2.292  2.292  0.000  4      0.829
shift_clk0    all     2,572      2.292  3.684  3.600  1.392  4-11   1.408
shift_clk1    core1   2,452      3.439  3.679  3.599  0.241  13-14  1.451
shift_clk1    up1     37         2.125  2.156  2.148  0.031  4      0.813
shift_clk1    dn1     85         2.771  2.996  2.794  0.226  8-9    1.098
shift_clk1    all     2,574      2.125  3.679  3.552  1.555  4-14   1.431
shift_clk2    core2   2,462      2.747  3.020  2.887  0.274  10-11  1.166
shift_clk2    up2     76         2.320  2.353  2.327  0.033  6      0.894
shift_clk2    dn2     35         2.240  2.243  2.241  0.003  5      0.864
shift_clk2    all     2,573      2.240  3.020  2.862  0.780  5-11   1.154
shift_clk3    core3   564        3.110  3.443  3.275  0.334  13-14  1.361
shift_clk3    up3     1,060      2.316  2.357  2.339  0.041  7      0.924
shift_clk3    dn3     1,060      2.472  2.507  2.492  0.035  8      1.011
shift_clk3    all     2,684      2.316  3.443  2.596  1.127  7-14   1.050
============  ======  =========  =====  =====  =====  =====  =====  =========

The balancing of the tree builder holds only among the trees of one functional
clock. A shift clock drives trees of three functional clocks, so it inherits
their difference, up to 1.555 ns at the slow corner (shift_clk1, up1 against
core1) and 0.712 ns at the fast corner.

SRAM branch
-----------

The SRAM clock pins arrive ahead of the registers by the amounts below (ns,
run rel). The branch starts at the output of ``u_cmux_core3``, so in shift mode
it is clocked by shift_clk3.

=====  ===============  =================  ===================  ======================
mode   corner           SRAM pins min/max  SRAM mean            ahead of core3, of all
=====  ===============  =================  ===================  ======================
func   slow_1p08V_125C  1.901 / 2.143      1.991                0.509, 0.530
func   typ_1p20V_25C    1.189 / 1.350      1.253                0.325, 0.330
func   fast_1p32V_m40C  0.777 / 0.895      0.827                0.230, 0.227
shift  slow_1p08V_125C  2.676 / 2.919      2.766                0.509, -0.170
shift  fast_1p32V_m40C  1.081 / 1.199      1.131                0.230, -0.081
=====  ===============  =================  ===================  ======================

"Of all" compares the SRAM mean with the mean of every register of the same
clock. In shift mode the up3 and dn3 trees, which are shallower, pull that mean
below the SRAM arrival.

Where the latency comes from
----------------------------

The arrival splits as follows (ns, mean over the registers of the tree, slow
corner, run rel). In shift mode the buffer column includes the two buffers of
clk_tst ahead of the divider (0.25 ns) and the buffers that repair_design put
on the shift clock nets.

==========  ======  =====  =======  =====  =====  =======  =====  =====
clock       tree    port   divider  mux    gate   buffers  wire   total
==========  ======  =====  =======  =====  =====  =======  =====  =====
clk_core    core0   0.411  0        0.371  0.075  1.648    0.094  2.599
clk_core    core1   0.411  0        0.200  0      1.761    0.108  2.480
clk_core    core2   0.411  0        0.190  0      1.805    0.078  2.484
clk_core    core3   0.411  0        0.237  0      1.748    0.104  2.500
clk_up      up3     0.206  0        0.196  0      0.922    0.048  1.371
clk_dn      dn3     0.295  0        0.212  0      1.030    0.065  1.602
shift_clk0  core0   0.087  1.175    0.721  0.075  1.397    0.149  3.603
shift_clk1  core1   0.087  0.994    0.286  0      2.056    0.175  3.599
shift_clk2  core2   0.087  0.890    0.450  0      1.355    0.105  2.887
shift_clk3  core3   0.087  0.728    0.321  0      1.965    0.174  3.275
==========  ======  =====  =======  =====  =====  =======  =====  =====

Buffer depth is the largest part, 1.75 of the 2.52 ns of clk_core. Every
stage is an sg13g2_buf_16 with a light load and takes 0.11 to 0.15 ns at the
slow corner, and a core tree has 12 to 14 of them. Under the fanout limit of 8
of the Liberty, 2,566 registers need 4 levels (8\ :sup:`4` = 4,096), but the
tree builder makes a binary tree over clusters of at most 8 sinks within
50 um (133 to 480 clusters a tree), which gives the core trees 7 branching
levels and a leaf level. Repeaters every 200 um (CTS_BUF_DISTANCE) add up to
three more on the long upper branches, and 2 to 6 buffers sit ahead of the mux
(the root buffer, the first branch level and the delay buffers of the
balancer). A
capture clock path of the core1 tree from the sign-off setup report of run rel
(slow corner, derated) shows the levels and the repeaters ``_1`` and ``_2``::

   0.3905    9.0855 ^ clk_core (in)
   0.2651    9.3506 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
   0.1167    9.4673 ^ clkbuf_1_1__f_clk_core/X (sg13g2_buf_16)
   0.1956    9.6629 ^ u_clk_rst.u_cmux_core1.u_cell/X (sg13g2_mux2_2)
   0.1385    9.8014 ^ clkbuf_0_car[2].u_carrier_state.clk/X (sg13g2_buf_16)
   0.1254    9.9267 ^ clkbuf_1_0_0_car[2].u_carrier_state.clk/X (sg13g2_buf_16)
   0.1242   10.0509 ^ clkbuf_1_0_1_car[2].u_carrier_state.clk/X (sg13g2_buf_16)
   0.1310   10.1819 ^ clkbuf_1_0_2_car[2].u_carrier_state.clk/X (sg13g2_buf_16)
   0.1371   10.3190 ^ clkbuf_2_0_0_car[2].u_carrier_state.clk/X (sg13g2_buf_16)
   0.1205   10.4395 ^ clkbuf_2_0_1_car[2].u_carrier_state.clk/X (sg13g2_buf_16)
   ...
   0.1327   10.9497 ^ clkbuf_6_4__f_car[2].u_carrier_state.clk/X (sg13g2_buf_16)
   0.0009   10.9505 ^ u_dl_remap.carrier_data[7]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

The port net is the second part, 0.41 ns on clk_core (16%), 0.30 ns on clk_dn
and 0.21 ns on clk_up. No buffer sits at the clock pins, so the driving cell
that the constraints assume (sg13g2_buf_2) drives the whole wire from the pin
on the top edge to the root buffer near the middle of the sinks: 1,125 um on
clk_core, routed on Metal2 (881 um) and Metal3 (279 um), with 787 ohm and
0.15 pF in the SPEF. The wire's own RC is about 0.06 ns. The rest is the weak
drive, which also leaves the root buffer a 0.56 ns input slew.

The clock muxes (sg13g2_mux2_2) take 0.19 to 0.24 ns in functional mode.
``u_cmux_core0`` takes 0.37 ns, because it drives 283 um of wire and two root
buffers, while the other core muxes drive 11 to 29 um. In shift mode each
divider flop (sg13g2_dfrbp_1) drives a shift clock net of 600 to 950 um with up to 7
loads (three muxes, the divider's next-state logic and repair buffers). Its
clock-to-output delay is 0.73 to 1.18 ns and the slow edge that it gives the
muxes makes them take up to 0.72 ns, so a register sees 3.60 ns in shift mode
and 2.60 ns in functional mode on the same tree.

Wire delay after the port net is 0.01 to 0.18 ns a path. The slowest clock
nets after the port nets are tree nets that span 640 to 1,310 um and take
0.05 to 0.09 ns each (``clknet_5_15_0_car[6].u_carrier_state.clk``, 716 um,
0.086 ns). The repeaters keep the trunks short, so wire resistance matters only where no
buffer drives the wire, which is the port nets and the shift clock nets. The
clock gates replace a buffer level and add 0.2 ns each, which is why the gated
registers of core0 have a depth of 8.

Cost of the 5% derate
---------------------

The constraints derate late delays by 1.05 and early ones by 0.95. The clock
reconvergence pessimism removal gives back the shared part of the launch and
capture clock paths, so the cost falls on the clock delay after the last
shared pin. The worst func setup paths of the sign-off of run rel (slow corner,
group clk_core, read by ``tests/clock_trees_ocv.py``) split right after the
root buffer, because each scan group has its own mux behind it. Delays in ns
as the report gives them (derated).

=========================================================================  ======  ======  ======  =======  ======  =====
path                                                                       slack   shared  launch  capture  derate  CRPR
=========================================================================  ======  ======  ======  =======  ======  =====
``car[1].u_carrier_state.drain_count[5]`` to ``u_loc_dl.cur_left[4]``      -0.006  0.725   2.001   1.724    0.186   0.069
``car[1].u_carrier_state.drain_count[5]`` to ``u_loc_dl.cur_left[5]``      -0.003  0.725   2.001   1.725    0.186   0.069
``car[1].u_carrier_state.drain_count[5]`` to ``u_loc_dl.cur_left[6]``      +0.038  0.725   2.001   1.725    0.186   0.069
``u_up_deframer.frm_x[3]`` to ``u_tul1.u_macro``                           +0.064  0.854   1.775   1.036    0.139   0.081
``car[1].u_carrier_state.drain_count[5]`` to ``u_loc_dl.drop_rd_addr[4]``  +0.090  0.725   2.001   1.744    0.187   0.069
=========================================================================  ======  ======  ======  =======  ======  =====

The derate column is launch × (1 - 1/1.05) + capture × (1/0.95 - 1). On the
worst path it takes 0.186 ns, 31 times the 6 ps by which the path fails. Every
nanosecond of clock delay that is not shared costs about 0.1 ns of setup slack.
The SRAM path pays less, because the SRAM branch is short and the two paths
share the first branch level.

Shortening the latency
----------------------

The port and divider buffers were first inserted in a session on the final
database of run rel (placement parasitics, slow corner, derated), then added
together to a copy of ``flow/cts_post.tcl`` ahead of its repair_design and run
through the tree stage on the placement of run rel (run buf2). Run bd400 is the
tree stage with CTS_BUF_DISTANCE 400 instead of 200 um. The tree-stage figures
compare mean arrivals with those of the tree stage of run rel (placement
parasitics, slow corner).

====================================  =========================================  ===============================================
change                                session on the final database              tree stage
====================================  =========================================  ===============================================
sg13g2_buf_16 at each clock pin       root buffer output 0.234 ns (clk_core),    buf2, nominal: clk_core -0.231, clk_dn -0.198,
                                      0.204 ns (clk_dn) and 0.115 ns (clk_up)    clk_up -0.108 ns, SRAM pins still 0.53 ns ahead
                                      earlier
sg13g2_buf_16 at each divider output  clock mux outputs 0.44 to 0.79 ns earlier  buf2, nominal: shift_clk0 -0.663, shift_clk1
                                                                                 -0.744, shift_clk2 -0.397, shift_clk3 -0.382 ns
CTS_BUF_DISTANCE 400 um               not tried                                  bd400, derated: core trees 0.05 to 0.14 ns
                                                                                 shorter, up trees 0.10 to 0.22 ns and dn trees
                                                                                 up to 0.07 ns longer, SRAM pins 0.22 instead of
                                                                                 0.56 ns ahead of core3
====================================  =========================================  ===============================================

In buf2 the worst shift clock at the tree stage went from 3.90 ns
(shift_clk1) to 3.15 ns, and the worst functional clock from 2.72 to 2.49 ns.
The port buffers shorten only the part that every path of a clock shares, so
they change neither skew nor the derate cost. The divider buffers move the four
shift clocks by different amounts, and the skew within a shift clock changed by
up to 0.2 ns either way, so the paths between scan groups must be timed again.
The buffer at the flop moves part of the slow edge to the muxes (core1 mux 0.33
to 0.41 ns), so a second buffer next to the muxes could gain more. After all
repairs of the tree stage, buf2 had a func setup slack of +0.23 ns against
+0.38 ns for rel, 470 against 416 hold buffers in func, and a shift and capture
hold slack of +0.05 against +0.10 ns (flow session, placement parasitics).
Neither run was routed. CTS_BUF_DISTANCE 400 is not worth it, because it gives
back most of the SRAM branch's head start.

Other changes have less room. The root buffers are already sg13g2_buf_16, the
largest buffer of the kit. Wire is at most 0.18 ns a path, so a clock layer
rule (Metal4 and Metal5 for the clock nets) could save some tens of ps. A
buffer next to ``u_cmux_core0`` could bring its mux delay (0.37 ns) to that of
the other muxes, about 0.15 ns less on core0, which was not tried. Every path
crosses exactly one clock mux. Fewer stages would need a tree of fanout 8
instead of the binary one, which the tree builder does not make. Sharing more
of the tree between scan groups would cut the derate cost, but each group needs
its own shift clock, so the split stays at the root.

Bad input
---------

``tests/clock_trees_bad_input.sh`` requires the measurement to stop on a
database that does not exist, on the placed database of run rel (no tree yet)
and on a clock name that is not defined, and requires the run script to exit
non-zero on the missing database::

   clock_trees: FAIL cannot read /var/cache/pordenone-adm/clock_trees/bad/missing.odb: no such file
   clock_trees: FAIL clock clk_core has no buffer between its source and its sinks
   clock_trees: FAIL no clock clk_main in func (clocks: clk_core clk_dn clk_tst clk_up)
   clock_trees: 0 passed, 5 failed
   clock_trees_bad: 4 passed, 0 failed

On the placed database the unbuffered clk_core reaches its registers after
3.4 to 50 ns at the slow corner.

Not checked
-----------

* The sign-off of run rel reports a clock skew of 1.648 ns. The largest skew
  among the registers of one clock found here is 1.555 ns (shift_clk1, slow),
  and where the difference comes from was not traced.
* Shift mode at the typical corner and capture mode were not run.
* None of the changes above went through routing or sign-off, and their
  effect on hold was seen only in the repair summary of the tree stage.
