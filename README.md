# pordenone-adm

`adm` is the CPRI add-drop multiplexer of one remote radio in a chain. It sits
between the upstream CPRI slave port (2457.6 Mb/s) and the downstream master
port (1228.8 Mb/s), drops downlink I/Q slots to the local radio and forwards
them to new downstream slots and frames, and builds every uplink slot from the
downstream port, the local radio or their saturating sum. It is one flat block
in IHP SG13G2 at 115 MHz with 14 SRAM macros, implemented with
OpenROAD-flow-scripts and the project's own floorplan, power-grid, clock, scan
and repair scripts. RTL changes need a reason from a report, a review or a
failing test, and the design review records each (specification, section RTL
freeze).

![routed layout of run c11](runs/layout_c11.png)

## Release 1.4

Release 1.4 keeps the RTL of release 1.3 and changes the layout and the
bench. On release 1.3's GDS the kit's antenna rule, read with a diffusion
counted only where the metal made so far joins it, found two address inputs
of `u_tul1` over the ratio of 200 (250.1 and 227.7), because each SRAM's own
wiring behind an input takes up to 70 of it and sign-off's check leaves that
part out (`runs/antenna_strict.rst`). Every SRAM input pin and every cell
input that an SRAM output drives now has an antenna diode beside it
(`flow/macro_diodes.tcl`). The flow adds them after the global route's last
repair and again in the ECO stage for pins that its repairs move to nets of
their own. The ECO stage holds every diode in its place while it legalizes
its own cells, so that none is pushed away from its pin. It makes every
buffer or inverter that drives an SRAM input over 0.3 ns at the slow corner a
size 8, since the diodes slow those nets more at sign-off than in the stage's
own extraction. Last, it gives a diode to each gate whose cumulative antenna
ratio comes within 10% of 200 at a metal level where `check_antennas` sees no
diffusion (`flow/antenna_margin.tcl`), since the kit's rule read strictly
gives about 1% more there, and checks every net again until none is left.

The bench now checks `DN_RX_ARRIVAL` to the exact core-frame cycle and the
restart of the TX frames after a loss of upstream hyperframe sync to the
hyperframe. Each check fails on a one-line fault of a deframer that every run
of release 1.3's bench passed (`runs/mutants_fourth.rst`).

Release 1.3 mended two faults at the block's ports that simulation of
release 1.2 found (design review, section Release 1.3 faults). The five
repairs of release 1.2 (G1 to G5) and release 1.1's `FIFO_SLIPS` register
stay as they were.

| fault | repair | bench check |
|---|---|---|
| H1: a frame whose K28.5 was the second miss in a row still dropped its slot 0, which `loc_dl` sent after the relock | the upstream deframer presents no slot of a frame that returns it to hunt at word 0 | `test=relock` |
| H2: with `UL_OFFSET` 65, an HFN step onto a pending commit's target sent slots 0 to 2 of the TX frame X = 0 from the old table | the uplink engine takes the next TX frame number from the upstream deframer, so the swap is decided before slot 0 is read | `test=stale` |

Release 1.4 is commit d30d22f, signed off by run c11: `make signoff` from a
clean checkout of that commit in one piece (build/ an empty link under
`/var/cache`, the locked limits beside the checkout, 12 flow threads), with
nothing in the checkout changed while it ran (`runs/closure_c11.rst`). It
gave SIGNOFF PASS for `adm-func` and `adm-shift`, 29 checks passed each, with
DRC (862 rules of the kit's deck, 0 violations) and LVS clean and the lock
compared and passed, with `--record` (`runs/signoff.csv`), and all 23 steps
of `make signoff` (the flow's three and the 20 after it) passed, none of them
a listed miss, in 5 h 35 min. The commits after d30d22f
change only records and documents. Run c9 (`runs/closure_c9.rst`), an
earlier layout of the release made in three parts on one checkout, is not
the release.

The table gives each target against run c11 (sign-off in both variants and
the project's own checks on its final database).

| target | limit | measured (run c11) | state |
|---|---|---|---|
| clock | 115 MHz (8.695 ns) | func setup +0.074 ns at the slow corner (0.8% of the period; `u_up_deframer.frm_x[0]` to `u_tul1.u_macro/A_MEN`), typical and fast corners met | met |
| setup in shift and capture | no miss | +0.402 ns at the slow corner | met |
| hold in func, shift and capture | no miss at any corner | +0.034 ns func (`u_dn_framer.wr_wait_x_q[4]` to `u_cwu.u_macro/A_ADDR[4]`), +0.074 ns shift and capture, at the fast corner | met |
| electrical | no slew, capacitance or fanout miss | none at any corner in either variant (28 of 28 items); worst SRAM input 0.499 ns against 0.595 ns | met |
| hold buffers | under 10% of cell area | 609 hold cells, 607 of the flow's stages and 2 of the ECO stage, 0.76% (`tests/hold_area.tcl`) | met |
| static IR drop at the slow corner (1.08 V, 125 C) | 1.6% a rail (the requirements' 2% at 1.25 times the power) | 1.03% func (`VSS`, 11.1 mV, `test=workload`, 92.7 mW), 0.47% shift (`VSS`, 5.1 mV, `test=shift_random`, 44.6 mW) | met |
| routing, antennas, LVS | clean | router 0 violations, antennas 0 by sign-off's check, LVS 12 of 12 items; SRAM inputs with their own antenna ratio added 0 of 1,916 over 200 (`tests/antenna_strict/pins.sh`); the kit's antenna deck read strictly, no gate over 200 (`tests/antenna_strict/run.sh`) | met |
| antenna diodes at the SRAMs | a diode within 60 um of every SRAM input and of every cell input that an SRAM output drives | 2,300 of 2,300 pins, the farthest diode 58.6 um away (`tests/macro_diodes.tcl`) | met |
| DRC (kit deck) | clean | 862 rules of the kit's deck, 0 violations in both variants | met |
| die area | at most 4,110,000 um2 | 2,397.60 x 1,712.34 um, 4,105,506 um2, fixed in `flow/floorplan.tcl` | met |
| cells | about 31,000; 62,000 planned in the locked limits, at most 93,000 in the sign-off size check | 50,632 logic cells, 10,878 registers (sign-off size check, antenna diodes not counted), 103,169 after synthesis | met against the limit, over the estimate (specification, section Size) |
| scan groups and chains | 23 to 27% a group, chains within 5% | 24.60 to 25.77%, chains of 668 to 701 flops (4.9% apart), 39 lockup latches | met |
| hand-off views read back (`make check_handoff`) | ports within 15 ps of the block at the slow and fast corners, LEF pins on their edges | 1,802 abstract checks; port slacks within 0.3 ps (late library for setup, early library for hold); bad input caught | met |
| scan shift, load, capture and unload on the final netlist | every chain, every check | 16 of 16 chains, 103 of 103 checks, bad inputs caught | met |
| global-route overflow | 0 | 0 | met |
| throughput | 990 slots per 1,000 cycles | 1,000 (sign-off bench) | met |
| testbench on the RTL and both netlists | every run passes | 12 of 12 runs on the RTL (47.3 s of simulation in the func variant), 24 of 24 gate-level items | met |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | met |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 17 of 20 | met |
| forwarding latency | at most 11 cycles, identical after resets and relocks | at most 10, one value a path over 80 epochs | met |
| four-state reset | no unknown after reset | passes, bad input caught | met |

Seen and left open:

- The ECO stage's antenna margin leaves one gate over 180 on run c11, the
  `D` input of `u_dl_remap.data0_q[22]` at 193.0 on Metal2 by
  `check_antennas`, whose diode joined its net above that level; the strict
  deck passes it. The step reads only nets whose pins span 60 um or more (on
  run c9 no gate of a shorter net came over 100), and its ratio of 180 rests
  on the two gates of run c9 that the strict deck read about 1% higher.
- `test=mbist` at seed 32 with `+verilator+rand+reset+2` fails on the RTL and
  bench of release 1.3 as on those of release 1.4: `loc_dl` changes while
  `loc_dl_tvalid` is high and `loc_dl_tready` low (300,456 ns). The seed is
  not among the sign-off runs, and the cause was not looked into
  (`runs/mutants_fourth.rst`).
- The capture run of `test=shift_random` no longer sees `dn_tx` move: with
  every clock at the shift rate the downstream TX port half runs empty and
  waits for a K28.5 word, which comes once a hyperframe. The output is
  reported, not judged, so a fault of `shift_clk1`'s outputs would show only
  at `up_tx`, `loc_ul_tready` and the other groups' outputs.
- The downstream Z.64.0 of the frame that loads a changed HFN is not judged
  by the bench; the upstream one is.
- A commit whose target an HFN step skips keeps the tables busy until the
  HFN comes round to it (up to 150 hyperframes).
- A frame with a mispredicted X (after a relock or a `UL_OFFSET` write) sends
  uplink slots 0 and 1 as 0, and a `src_loc` entry there still takes the
  carrier's sample, which is lost.
- The FIFO rows take no reset. A reset of the writing side lets the running
  reader take up to 3 more rows before its own clear arrives; these hold
  earlier words of the port, except in the first 32 words after power-up, when
  a row not yet written holds an unknown value. No run places a reset there.
- A stuck shift input of the clock muxes `u_cmux_up3` and `u_cmux_dn3` is not
  seen by the RTL bench, only by the scan capture simulation on the stitched
  netlist. The bench cannot place a `FIFO_SLIPS` clear in the cycle of a slip,
  so that outcome rests on the RTL (design review, section Release 1.1
  review).

## Earlier releases

Release 1.3 (run c8, `runs/closure_c8.rst`) is commit 4ebd5b9, and release
1.2 (run c7, `runs/closure_c7.rst`) is commit 42110a3. Release 1.1
(run c5) was a functional ECO on the database of release 1.0 (run c3), which
added `FIFO_SLIPS` and corrected the upstream TX restart; later releases
carry both in their RTL. Releases 1.0 and 1.1 are rebuilt and signed off by
`make signoff` at commit 191822d, where the README gives their targets, and
their records stay in `runs/closure_c3.rst` and `runs/eco_slip.rst`. The
scripts and patches of that ECO (`eco/rtl.patch`, `eco/tb.patch`,
`eco/cones.py`, `eco/slip_patch.tcl`, `eco/slip_route.tcl`,
`eco/design_json.py`) and its sign-off configuration
(`signoff/adm_slip.toml`) stay in the tree outside the build and CI. They run
at that commit, since the patches no longer apply to `rtl/`. Their routing
procedures, `eco/make_way.tcl`, are also part of the ECO stage of the flow.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command (`.ci/run` calls it): sign-off lock, design, bench, coverage and mutants, the four-state reset and latency tests, the flow through placement, the placed-database checks, the early sign-off, the floorplan and scan checks, the SRAM diode check and script on the placed database, and the scan shift and capture simulations |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saving its database under `build/flow`; `make eco` repairs the routed database against the sign-off extraction |
| `make signoff` | the flow from a clean checkout to GDS, both sign-off variants side by side with `--record`, then the project's own checks on the final database, and a count of the steps (hours; outside CI); `SIGNOFF_FROM=signoff` starts at the sign-off on the flow results in `build/` |
| `make handoff`, `make check_handoff` | the hand-off views of the final database in `build/handoff` (GDS, LEF abstract, Liberty of func at the slow, typical and fast corners and of shift for the scan ports, each as a late and an early library, netlist with scan, SPEF a corner, port SDC a mode, chain definitions, IR maps), with parasitics and IR from the sign-off runs named by `HANDOFF_SIGNOFF` and `HANDOFF_SIGNOFF_SHIFT`; the check reads the views back against the final database |
| `openroad -python -no_init eco/footprint.py BEFORE.odb AFTER.odb REPORT` | a change's footprint between two databases: cells added, removed, moved and resized, nets added and routed again, wire length a layer (`runs/eco_footprint_c4.txt`) |
| `make check_diodes` | every SRAM input and every cell input that an SRAM output drives has an antenna diode on its net within 60 um, on the final database, and the check fails with one diode taken away (`tests/macro_diodes.tcl`) |
| `bash tests/antenna_strict/pins.sh ODB OUT` | every macro input pin: the cumulative antenna ratio of the route (`check_antennas`) plus the macro's own from its abstract, against the required ratio (`runs/antenna_strict.rst`) |
| `ANT_IN=ODB ANT_PINS=PINS_OUTPUT ANT_OUT=DIR openroad -no_init -exit -threads 4 eco/antenna_pins.tcl` | the trial antenna repair: a diode beside each macro pin that `pins.sh` listed, on a copy of a final database; not part of `make signoff` |
| `bash tests/antenna_strict/run.sh GDS OUT` | the kit's antenna deck with a diode counted only where the metal made so far joins it, on a final GDS (about 20 minutes; a step of `make signoff`) |
| `bash tests/clock_trees.sh ODB SPEF_DIR OUT` | insertion delay, skew, SRAM lead and delay split of every clock tree (`runs/clock_trees.rst`) |
| `make picture PICTURE_ODB=...`, `make congestion` | layout pictures of a database (800 and 3,000 pixels wide), and the global-route usage per gcell of `5_1_grt.odb` |

Required tools, as installed on the build machine: `signoff` (the project's
sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator 5, Icarus Verilog, KLayout and the IHP
SG13G2 kit under `$PDK_ROOT`. `build/` is local and never committed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/` | ORFS configuration, the project's hooks and the ECO stage |
| `signoff/` | sign-off configuration, locked limits and open items |
| `eco/` | the patches and scripts of release 1.1's ECO (run at commit 191822d), the trial antenna repair, and the routing procedures that the ECO stage uses too |
| `tests/` | the project's own checks, their bad inputs and test inputs |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures, IR maps and report excerpts |
