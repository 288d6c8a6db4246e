Runs
====

Each row is one flow run that decided something. Timing is at the slow corner,
with ideal clocks before the clock tree and from the sign-off extraction
after routing; cell area is without the macros.
Hold is not reported before the tree. The records named in the last column
give the tool's lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``p16``
     - f462508, 16 carriers
     - detailed placement
     - -0.16 at global placement, -3.01 after scan stitching
     - -0.45, -61.38
     - not run
     - 0 (trial global route)
     - not run
     - 1,042,195
     - place_p16.rst
   * - ``int1``
     - 12 carriers, FIFO storage on its own tree
     - detailed placement
     - -0.01 at global placement, -2.94 after scan stitching
     - -0.01, -61.22
     - not run
     - not run
     - not run
     - 1,060,557
     - place_int1.rst
   * - ``int2``
     - eb5eeaa, groups rebalanced
     - detailed placement
     - -0.52 at global placement, -1.04 on functional paths after placement
     - -8.48
     - not run
     - not run
     - not run
     - 1,060,312
     - place_int2.rst
   * - ``r1``
     - c6f1bf8, divider flops, per-carrier read address
     - detailed placement
     - +0.31 on functional paths after placement; -0.81 in shift and capture
     - 0.00; -10.63 in shift and capture
     - not run
     - not run
     - not run
     - 1,066,858
     - place_r1.rst
   * - ``r2``
     - c6f1bf8, scan enable and test mode buffered before detailed placement
     - detailed placement
     - as r1
     - as r1
     - not run
     - not run
     - not run
     - not measured
     - commit a2c1c10
   * - ``base``
     - c6f1bf8, whole flow from a clean build folder
     - GDS, whole sign-off in both variants
     - func met at sign-off; shift and capture -0.099 (one path)
     - -0.099 in shift and capture
     - -0.277 (fast, 13 func endpoints)
     - 0
     - 0 router, DRC and LVS passed
     - 1,222,000
     - route_base.rst, signoff_base.rst
   * - ``e1``
     - ECO stage (first version) on base
     - GDS, partial sign-off
     - func +0.101; shift and capture -0.086
     - -0.086 in shift and capture
     - +0.001 (fast)
     - 0
     - 0 router; 1 antenna
     - 1,223,261
     - eco.rst
   * - ``e2``
     - ECO stage (committed version) on base
     - GDS, partial sign-off
     - +0.012 in every mode
     - 0
     - +0.003
     - 0
     - 0 router, 0 antenna
     - 1,227,300
     - eco.rst
   * - ``rel``
     - c6f1bf8, committed flow and ECO stage from a clean build folder
     - GDS, sign-off without DRC in both variants
     - -0.006 (func, two endpoints on the drain path)
     - -0.009
     - +0.017
     - 0
     - 0 router, 0 antenna; LVS passed; DRC not run
     - 1,231,584
     - eco.rst
   * - ``t1``
     - 5021976, F1 to F3
     - detailed route, stopped in its ECO stage once run c1 had started
     - +0.051 at global route after repair (-0.274 before)
     - not measured
     - not run
     - 0
     - not run
     - not measured
     - none; first run with the wire model of flow/rc.tcl and the test modes' hold lists in the ECO stage
   * - ``c1``
     - 160970c, fixed die, wire model of flow/rc.tcl, ECO on scaled parasitics
     - GDS, sign-off of the routed checks only (no DRC)
     - -0.094 (func, one endpoint of the ``cfg`` register read)
     - -0.094
     - +0.036 (fast)
     - 0
     - 0 router, 0 antenna; DRC not run
     - not measured
     - closure_c1.rst
   * - ``c1e``
     - ECO stage with setup sizing on the routed database of c1
     - routed database, sign-off of the routed checks only
     - +0.297
     - 0
     - +0.037 (fast)
     - 0
     - 0 router, 0 antenna; DRC not run
     - not measured
     - closure_c1.rst
   * - ``c2``
     - 6422b8b, BIST registers on groups 1 and 2; ``make signoff`` from a clean checkout of e9f700a
     - GDS, whole sign-off in both variants
     - +0.199 (func); +0.513 in shift and capture
     - 0
     - +0.037 (shift, fast)
     - 0
     - 0 router, 0 antenna; DRC and LVS in closure_c2.rst
     - 1,241,057
     - closure_c2.rst, worst_paths.rst
   * - ``c3``
     - 6422b8b; ``make signoff`` from a clean checkout of 77ef9f5 (ECO setup sizing, late and early hand-off libraries)
     - GDS, whole sign-off in both variants, own checks, hand-off
     - +0.186 (func); +0.483 in shift and capture
     - 0
     - +0.039 (shift, fast)
     - 0
     - 0 router, 0 antenna; DRC and LVS in closure_c3.rst
     - 1,241,057
     - closure_c3.rst, worst_paths.rst
   * - ``slip1``
     - release 1.1 ECO on the final database of c3, only the nets with changed pins routed again
     - stopped in detailed routing
     - not timed
     - not timed
     - not timed
     - 0 (incremental)
     - 2,904 router violations after five passes
     - not measured
     - eco_slip.rst
   * - ``slip2``
     - as slip1, with the nets that cross a new cell routed again too
     - routed clean, stopped in the antenna round
     - not timed
     - not timed
     - not timed
     - 0 (incremental)
     - 0 after 27 passes; 44 antenna nets, 296 violations ten passes after the diodes
     - not measured
     - eco_slip.rst
   * - ``slip3``
     - as slip2, with the nets that cross the antenna diodes routed again too
     - routed clean before the diodes, stopped in the antenna round
     - not timed
     - not timed
     - not timed
     - 0 (incremental)
     - 0 after 27 passes; 44 antenna nets, 64 violations eleven passes after the diodes
     - not measured
     - eco_slip.rst
   * - ``slip4``
     - as slip3, with the antennas repaired on the global routes before the one detailed route (98 diodes)
     - routed clean at pass 43, stopped in the antenna round
     - not timed
     - not timed
     - not timed
     - 0 (incremental)
     - 0 at pass 43; 3 violations 34 passes into the antenna round
     - not measured
     - eco_slip.rst
   * - ``slip5``
     - as slip4, router passes ending at 30, then rounds on the nets at and near the markers left
     - stopped in the first marker round
     - not timed
     - not timed
     - not timed
     - 0 (incremental)
     - 8 router markers at pass 30, all in one spot of new cells between two SRAMs
     - not measured
     - eco_slip.rst, eco_slip5_cluster.png
   * - ``slip6``
     - as slip5, new cells padded by two sites while legalized
     - routed clean; repair stage stopped (fill counted as new cells)
     - -6.75 func (make eco, sign-off extraction): 218 new cells left at the die centre by the patch's placement
     - -37.54 func
     - -0.270 shift (u_up_rx_fifo slip synchronizer first stage, before repair)
     - 0 (incremental)
     - 0 router violations after six passes, 0 antenna nets after three rounds
     - not measured
     - eco_slip.rst
   * - ``slip7``
     - as slip6, new cells placed by the patch's own connections; locked setup repair (sizing in place, buffers)
     - GDS; sign-off FAIL (equiv, gatesim, rtl: the patch was wrong)
     - +0.147 (func; sign-off)
     - 0
     - +0.038 (shift, fast; sign-off)
     - 0 (incremental)
     - 0 router, 0 antenna, DRC 0 and LVS clean in both variants
     - 1,249,040
     - eco_slip.rst, eco_slip7_layout.png, eco_slip7_mux.png
   * - ``slip8``
     - proved patch (eco/cones.py with Yosys); six locked repair passes, the first three in variant slip, the last three in slip9
     - GDS; sign-off without DRC FAIL (a net with a cell's name stopped every netlist check; rst_tst_n without port buffer)
     - +0.179 (func; sign-off after pass 6)
     - 0
     - +0.038 (shift, fast; sign-off after pass 6)
     - 0 (incremental)
     - 0 router, 0 antenna, LVS clean; DRC not run
     - 1,252,000
     - eco_slip.rst, eco_slip8_layout.png, eco_slip8_mux.png
   * - ``slip10``
     - ``make eco_slip`` of f1a27a8 on the project's checkout (the committed stage end to end: five locked repair passes)
     - GDS; sign-off without DRC, 28 of 28 groups passed in both variants (PARTIAL)
     - +0.157 (func)
     - 0
     - +0.039 (shift, fast)
     - 0 (incremental)
     - 0 router, 0 antenna, LVS clean; DRC not run
     - 1,251,900
     - eco_slip.rst, eco_slip10_layout.png, eco_slip10_mux.png
   * - ``c4``
     - ``make signoff`` from a clean checkout of f1a27a8: release 1.0 rebuilt (identical to c3), the ECO of release 1.1 applied (identical to slip10)
     - GDS, SIGNOFF PASS of adm_slip in both variants (30 checks each), own checks; 19 of 20 steps (the hand-off read-back's bad input not caught)
     - +0.157 (func); +0.405 in shift and capture
     - 0
     - +0.039 (shift, fast)
     - 0 (incremental)
     - 0 router, 0 antenna, DRC 0 of 862 rules, LVS clean
     - 1,251,930
     - eco_slip.rst, eco_footprint_c4.txt, ir/c4_*.png
   * - ``c5``
     - ``make signoff`` from a clean checkout of d70b8dc: release 1.0 rebuilt and the ECO applied, both databases equal to c4's
     - GDS, SIGNOFF PASS of adm_slip in both variants (30 checks each), own checks; 20 of 20 steps
     - +0.157 (func); +0.405 in shift and capture
     - 0
     - +0.039 (shift, fast)
     - 0 (incremental)
     - 0 router, 0 antenna, DRC 0 of 862 rules, LVS clean
     - 1,251,930
     - eco_slip.rst
   * - ``antrial``
     - c4's database; ``eco/antenna_pins.tcl`` on a copy: a diode beside each of the 7 SRAM address pins over the antenna ratio with the SRAMs' own part counted
     - detailed route of 16 nets (trial, no GDS)
     - not run
     - not run
     - not run
     - 0 (incremental)
     - 0 router, 0 antenna, 0 of 1,916 macro pins over (``pins.sh``); DRC and LVS not run
     - 1,251,968 (c4 and 7 diodes of 5.44 um2)
     - antenna_strict.rst, antenna_trial_footprint.txt
   * - ``c6``
     - release 1.2 RTL (07dd7dd, five port repairs); ``make route``, ``make eco`` and ``make gds`` of 0f18a19, sign-off of 49d6b69 (a first start of 26cc9cd stopped after the clock tree at -6.75 ns on unbounded FIFO head paths)
     - GDS; sign-off stopped after 27 groups: crossings (3 toggles unlisted) and electrical (one net at 2.691 ns slew) failed, scan group 1 at 27.11% and chains 13.9% apart
     - +0.204 (func); +0.414 in shift
     - 0
     - +0.051 (func, fast)
     - 0
     - 0 router, 0 antenna, LVS clean; DRC not finished
     - 1,308,587
     - closure_c7.rst
   * - ``c7``
     - b63d625, scan groups rebalanced; ``make signoff`` from a clean checkout, moved to 303fd28 (ECO slew repair, crossing list) during the clock tree
     - GDS, whole sign-off in both variants, own checks, hand-off
     - +0.378 (func); +0.574 in shift and capture
     - 0
     - +0.070 (shift, fast)
     - 0
     - 0 router, 0 antenna; DRC and LVS in closure_c7.rst
     - 1,305,780
     - closure_c7.rst, layout_c7.png, ir/c7_*.png
   * - ``c8``
     - f4f32f9, release 1.3 (H1 and H2); ``make signoff`` from a clean checkout of that commit
     - GDS, whole sign-off in both variants, own checks, hand-off
     - +0.128 (func); +0.348 in shift and capture
     - 0
     - +0.073 (func, fast)
     - 0
     - 0 router, 0 antenna; DRC and LVS in closure_c8.rst
     - 1,309,130
     - closure_c8.rst, layout_c8.png, ir/c8_*.png
   * - ``c9``
     - 4ebd5b9 to 1978c4b, diodes at the SRAM pins; ``make signoff`` of one checkout in three parts, not the release (closure_c9.rst)
     - GDS, whole sign-off in both variants, own checks, hand-off
     - +0.070 (func); +0.425 in shift and capture
     - 0
     - +0.027 (func, fast)
     - 0
     - 0 router, 0 antenna; DRC and LVS in closure_c9.rst
     - 1,313,867
     - closure_c9.rst, antenna_strict.rst, layout_c9.png, ir/c9_*.png
   * - ``c11``
     - d30d22f, release 1.4 (the ECO stage holds the diodes and repairs gates within 10% of the antenna ratio); ``make signoff`` from a clean checkout of that commit
     - GDS, whole sign-off in both variants, own checks, hand-off
     - +0.074 (func); +0.402 in shift and capture
     - 0
     - +0.034 (func, fast)
     - 0
     - 0 router, 0 antenna, strict antenna deck 0 gates over 200; DRC and LVS in closure_c11.rst
     - 1,313,867
     - closure_c11.rst, antenna_strict.rst, antenna_margin_trials.rst, layout_c11.png, ir/c11_*.png

Trials of the ECO stage's antenna margin on run c9's start database (e1, e2)
and the stopped clean run c10 are recorded in antenna_margin_trials.rst.

The clock tree and routing trials f1 to f5 on the r1 placement, which shaped
the hooks after placement, are recorded in cts_trials.rst.

Probes of finished databases that are not flow runs: antenna_strict.rst
(antenna ratios at the SRAM inputs with the SRAMs' own part counted, on the
databases and GDS of runs c3, c4, c7, c8 and c9). Bench runs on copies of
the RTL with a fault planted: mutants_third.rst and mutants_fourth.rst.
