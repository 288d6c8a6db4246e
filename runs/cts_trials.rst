Clock tree and routing trials (runs f1 to f5)
=============================================

The trials ran on copies of the r1 placement with 6 threads, one change set
at a time, while the clock tree stage was written. Their figures come from
the flow's own sessions (the platform's wire model, one corner a session),
not from sign-off. What they decided went into the committed hooks.

f1: first tree with the SRAM branch (CTS and global route)
----------------------------------------------------------

Placement of r1 was copied into f1 and the clock tree stage was run with the new
hooks (SRAM clock pins detached before the tree and hung on a hand-built branch
after it, repair in func, shift and capture).

At the tree (slow corner, placement parasitics) func met setup (+0.08 ns) and hold
was repaired from -1.18 ns with 345 buffers. Shift and capture missed setup by
0.87 ns (TNS -34.4): every failing path runs from rst_tst_n through the reset muxes
into the RESET_B pins, a chain of 15 sg13g2_buf_1 left by placement, against the
8 ns max delay of the asynchronous inputs:

    rst_tst_n (in) -> input927 -> _117632_ -> _118434_ -> place22045 ... place21990
    -> u_dn_rx_fifo.g_row[31].word_q[3]$_DFFE_PN0P_/RESET_B   8.537 arrival, 7.671 required, -0.865

Global route found:

    [WARNING GRT-0281] Net tst_se has a large fanout of 10401 terminals.

tst_se and tst_mode are held by case analysis in all three constraint files, so
buffer_ports and repair_design at placement never buffered them (tst_se 10,401 loads,
tst_mode 21, beyond the fanout limit of 8), and the 16 tst_si ports drive their first
scan flop directly because they had no loads when the ports were buffered. The
router's antenna repair had not finished after 10 minutes with that net in place
(the same step on a trial of the previous RTL ran over 20 minutes), so the run was stopped.

Global route otherwise had no overflow (Metal2 49%, Metal3 47%). Setup before the
route repair was -0.78 ns at u_tul1.u_macro/A_ADDR[3] and +0.06 ns after it.

Clock-pin slew at the typical corner was over 150 ps on five pins (0.33 ns on three
flops of the clk_dn_tx_port tree far from their leaf buffer).

f2: test inputs buffered, reset tree repaired in shift mode
-----------------------------------------------------------

Three changes went into the tree stage. Before the tree, every input port that
has no port buffer gets one (tst_se, tst_mode, tst_si[15:0]), and the case analysis on
tst_se and tst_mode is lifted while repair_design builds the trees behind them
(1,845 buffers; the tst_se net keeps no more than 8 loads). After the tree, the five
clock pins whose slew was over 0.15 ns at the slow corner get a buffer of their
own. In shift mode, setup is repaired with a margin of 0.5 ns before hold repair,
which upsizes the reset tree behind the rst_tst_n mux (75 cells resized, 51
buffers). CTS_BUF_DISTANCE went from 100 to 200 um, which took the core trees from
3.15 to 2.85 ns of latency at the slow corner with the same spread.

::

   | item (slow setup, fast hold)        | f1 tree | f2 tree | f2 global route |
   |-------------------------------------|---------|---------|-----------------|
   | func WNS setup (ns)                 | +0.08   | +0.44   | +0.03           |
   | func hold (ns)                      | +0.03   | +0.03   | +0.03           |
   | shift / capture WNS setup (ns)      | -0.87   | +0.50   | +0.45           |
   | shift hold (ns)                     | +0.03   | +0.03   | +0.05           |
   | global route overflow               | 0       |         | 0               |
   | global_route runtime (s)            | 164     |         | 33              |
   | antenna violations after GRT repair | stopped |         | 0 (246 diodes, 99 jumpers) |


Global route of f2 took 267 s in all, with the antenna repair. Setup before the
route's repair was -0.196 ns (u_tul1.u_macro/A_MEN), +0.027 ns after it.

The global-route reports still showed three SRAM inputs over their slew limit at the
slow corner (u_ulr0.u_macro/A_DIN[30] 0.67 ns against 0.595), driven by an
sg13g2_o21ai_1 that has no larger size; repair_design does not mend them. The fast
views allow only 0.38 ns. The divider output u_clk_rst.u_sflop1.u_cell/Q was at
0.31 pF against 0.30 once an antenna diode was added. The fanout reports over 8 are
all antenna diodes, which sign-off leaves out.

Detailed route of f2 converged to 0 violations in 1,114 s (17,546 after the first
pass, 2,774, 55, 2, 2, 0), and found 15 antenna violations after it.

Routed f2, extracted by the flow's rules (nominal RC) in a session of one corner:

::

   | mode    | setup WNS slow | hold slow | hold fast |
   |---------|----------------|-----------|-----------|
   | func    | +0.43          | -0.03     | -0.05     |
   | shift   | +0.96          | +0.24     | +0.06     |
   | capture | +0.96          | +0.24     | +0.06     |


Setup came out 0.4 ns better than at global route. Hold moved the other way by up to
0.08 ns against the global-route estimate, past the 0.03 ns margin of the repair:

    tst_si[0] -> u_mbist.mismatch[6]$_DFF_PN0_/SCD                   -0.052 (fast)
    u_dn_framer.wr_wait_data_q[10] -> u_cwu.u_macro/A_DIN[10]        -0.040 (fast), -0.034 (slow)

On the second path the SRAM's clock (2.36 ns at the slow corner) came after the
launching register's (2.31 ns). The branch to u_cwu starts behind
u_clk_rst.u_cmux_core3, and the latency balancer had put two delay buffers
(0.2 ns) ahead of that mux, because the core3 tree has 564 registers against
about 2,500 in the other three. Clock-pin slew at the typical corner was 0.078 ns at
worst. Two BIST inputs of u_drop1 were over the fast views' 0.38 ns slew limit, and
u_cwu.u_macro/A_DOUT[15] at 0.07 pF against 0.06.

f3: SRAM inputs, margins of repair_design
-----------------------------------------

Every SRAM input above 0.4 ns of slew at the slow corner after the tree got a buffer
next to its pin (154 pins). SLEW_MARGIN and CAP_MARGIN of 20% make repair_design
leave room for the antenna diodes that come after it. The tree builder had moved
the clock muxes from beside the divider to the middle of their trees, which left the
divider outputs at 0.36 to 0.43 pF (limit 0.30). repair_design now runs again after
the tree and before the first sta::clear_sta; run after clear_sta it stopped with
ORD-2018.

At global route f3 had no overflow and no electrical violation apart from antenna
diodes counted as fanout, with setup -0.07 ns at the slow corner.
It was not routed, because f4 took its place.

f4: SRAM branch ahead of the balancing delay, hold margin 0.1 ns
----------------------------------------------------------------

Two changes on top of f3. The two delay buffers that the latency balancer puts
ahead of u_clk_rst.u_cmux_core3 move behind it, onto the register side of the tree,
so that the SRAM branch starts 0.2 ns earlier while the core3 registers keep their
latency. HOLD_SLACK_MARGIN went from 0.03 to 0.1 ns, to cover the 0.05 to 0.08 ns by
which hold moved from the global-route estimate to extraction in f2.

Clock latency after the tree (rising edge, ns, late at the slow corner, flow session):

::

   | tree                | registers | min   | mean  | max   |
   |---------------------|-----------|-------|-------|-------|
   | core0               | 2,566     | 2.670 | 2.832 | 2.946 |
   | core1               | 2,452     | 2.718 | 2.881 | 2.985 |
   | core2               | 2,462     | 2.697 | 2.830 | 3.105 |
   | core3               | 564       | 2.665 | 2.880 | 3.187 |
   | SRAM clock pins     | 28 pins   | 2.212 | 2.321 | 2.509 |
   | dn0 / dn1 / dn2 / dn3 | 3 / 85 / 35 / 1,060 | 1.944 / 1.982 / 1.973 / 1.865 | 1.945 / 2.016 / 1.977 / 1.997 | 1.946 / 2.431 / 1.980 / 2.011 |
   | up0 / up1 / up2 / up3 | 3 / 37 / 76 / 1,060 | 1.581 / 1.533 / 1.501 / 1.571 | 1.581 / 1.540 / 1.511 / 1.607 | 1.582 / 1.548 / 1.541 / 1.628 |


The SRAM pins come 0.56 ns ahead of the core3 registers on average at the slow
corner (f2: 0.36 ns) and 0.22 ns at the fast corner (1.10 against 1.32 ns).

Global route: no overflow, setup -0.324 ns before the route's repair
(u_tul1.u_macro/A_ADDR[7]) and +0.014 ns after it, 77 hold buffers. In sessions of
one corner: func setup -0.05 ns (slow), hold +0.26 ns (slow) and +0.09 ns (fast);
shift and capture setup +0.46 ns, hold +0.10 ns (fast). The only electrical reports
left are fanouts over 8 that count antenna diodes. Hold buffers: 508, 8,295 um2,
0.68% of the standard-cell area.

Detailed route of f4 converged to 0 violations in 1,238 s; one round of antenna
repair (16 diodes) and routing followed, and the check then found no antenna
violation. The GDS was streamed with no missing via or cell.

Routed f4 (6_final.spef, flow's extraction rules, one corner a session):

::

   | mode    | setup WNS slow (ns) | TNS | hold slow (ns) | hold fast (ns) |
   |---------|---------------------|-----|----------------|----------------|
   | func    | +0.487              | 0   | +0.159         | +0.029         |
   | shift   | +0.940              | 0   | +0.292         | +0.089         |
   | capture | +0.940              | 0   | +0.292         | +0.089         |


Worst paths:

    setup func  car[6].u_carrier_state.drain_count[4] -> u_loc_dl.cur_left[5]/D       +0.487
    setup func  u_cfg.u_regs.ul_offset_q[3] -> u_tul1.u_macro (address)               +0.532
    SRAM read   u_drop0.u_macro/A_DOUT[10] -> u_drop0.dout[10]/D                      +1.493
    hold func   tst_si[7] -> u_dn_tx_fifo.g_row[3].word_q[23]/SCD (fast)               +0.029
    hold func   u_dn_framer.wr_wait_data_q[1] -> u_cwu.u_macro/A_DIN (slow)            +0.159
    setup shift car[0].u_carrier_state.drain_count[6] -> u_loc_dl.cur_left[5]/D        +0.940

Clock latency at the slow corner after extraction: core trees 2.56 to 2.65 ns mean,
SRAM pins 1.93 / 2.02 / 2.17 ns (min / mean / max), up trees 1.32 to 1.43, dn trees
1.55 to 1.65. Clock-pin slew at the typical corner is 0.077 ns at worst.

::

   | figure                         | f4                                  |
   |--------------------------------|-------------------------------------|
   | standard cells                 | 65,003, 1,229,530 um2               |
   | macros                         | 849,245 um2                          |
   | utilization (cells and macros) | 53.6% of 3,874,842 um2               |
   | hold buffers                   | 508, 8,295 um2, 0.68%                |
   | antenna diodes                 | 275                                  |
   | router DRC / antenna           | 0 / 0                                |
   | overflow at global route       | 0                                    |


::

   | stage                   | runtime |
   |-------------------------|---------|
   | 4_1_cts                 | 5:32    |
   | 5_1_grt                 | 5:24    |
   | 5_2_route               | 29:28   |
   | 5_3_fillcell            | 0:04    |
   | 6_report                | 3:17    |
   | 6_1_merge (GDS)         | 0:10    |


What failed: nine SRAM inputs were over the slow views' slew limit of 0.595 ns
after extraction (up to 0.80 ns, u_drop1.u_macro/A_BIST_REN) and three over the
typical views' 0.476 ns, none over the fast 0.38 ns. All are driven from the far
side of the neighbouring SRAM row; global route had shown them at 0.5 ns at most,
below the limit. The fanout reports over 8 all count antenna diodes.

f5 (stopped): SRAM inputs buffered again after global route
-----------------------------------------------------------

A hook after global route (flow/route_sram_inputs.tcl) buffers every SRAM input
above 0.3 ns at the slow corner with the global-route parasitics, next to its pin.
The first version used insert_buffer, which legalizes the whole placement after
each buffer once the design is routed (17 buffers in 5 minutes, about 18 s each),
and the run was stopped. The hook now makes the buffers in the database and
legalizes them once. Run alone on f4's global route it took 36 s: 392 buffers, 6
antenna violations repaired, and the worst SRAM input fell from 0.50 to 0.40 ns
(12 pins above 0.3 ns, those whose buffer was legalized away from the pin). It has
not been through detailed routing, so the slew after extraction is not known.

The hook of f5 crashed the detailed placer (signal 11) when run rel took it
through the whole flow, so it was dropped; the ECO stage after routing buffers
those SRAM inputs instead (``runs/eco.rst``).
