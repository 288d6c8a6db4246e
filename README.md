# pordenone-adm

`adm` is the CPRI add-drop multiplexer of one remote radio in a chain. It sits
between the upstream CPRI slave port (2457.6 Mb/s) and the downstream master
port (1228.8 Mb/s), drops downlink I/Q slots to the local radio and forwards
them to new downstream slots and frames, and builds every uplink slot from the
downstream port, the local radio or their saturating sum. It is one flat block
in IHP SG13G2 at 115 MHz with 14 SRAM macros, implemented with
OpenROAD-flow-scripts and the project's own floorplan, power-grid, clock, scan
and repair scripts. The RTL is frozen at commit 6422b8b (specification,
section RTL freeze): later RTL changes need a reason from a report, a review
or a failing test.

![routed layout of run c3](runs/layout_routed.png)

## Release 1.1

Release 1.1 makes port FIFO slips visible: a register `FIFO_SLIPS` at 0x016
(write 1 to clear; bit 0 upstream RX, 1 downstream RX, 2 upstream TX, 3
downstream TX) is set when a FIFO drops a word because it is full
(specification, section FIFO slips). It also corrects the upstream TX restart
after an underflow, a fault of release 1.0 that the bench run `test=slip`
found (design review, E5). The change is a functional ECO on the frozen
database of release 1.0: the RTL and bench changes stand as patches in
`eco/`, and `make eco_slip` applies them to a copy under `build/eco_slip`,
synthesizes that copy with the flow's settings, proves which register inputs
change (`eco/cones.py`, Yosys `equiv_simple` on both netlists cut at their
registers), takes those cones into the final database of run c3 with every
start cell locked, routes what changed and repairs hold, setup, slew and
fanout in up to six locked passes on the sign-off extraction
(`runs/eco_slip.rst`). Its sign-off configuration is `signoff/adm_slip.toml`,
with the locked limits, a `[frozen]` table on the database of run c3 and the
ECO's own goals (no start cell moved, at most 1,000 cells added, at most
3,500 nets routed again).

Release 1.1 is signed off on the database of run c5: `make signoff` from a
clean checkout of commit d70b8dc (build/ an empty link under `/var/cache`,
the locked limits beside the checkout) rebuilt release 1.0's database,
applied the ECO and gave SIGNOFF PASS for `adm_slip-func` and
`adm_slip-shift`, 30 checks passed each, DRC (862 rules of the kit's deck, 0
violations) and LVS clean, the lock compared and passed, the ECO's goals met
(0 start cells moved, 789 cells added, 2,758 nets routed again), with
`--record` (`runs/signoff.csv`). Every one of the project's own steps on its
database passed, the hand-off read-back and its bad input included: 20 of 20
steps, in 5 hours 35 minutes. Run c5's databases equal those of run c4 (commit f1a27a8)
cell for cell and wire for wire (`eco/footprint.py`), and so do its
figures; run c4 had failed only the bad input of the hand-off read-back,
which was too weak on these views and was changed before run c5
(`runs/eco_slip.rst`). The commits after d70b8dc add records, documents and
the antenna probes of `tests/antenna_strict` with a trial repair, none of
which `make signoff` runs, and the two antenna rows of `signoff/pending`
(sign-off's antenna check passes under them, and it says so in a note).

Before run c4, three sign-off attempts each failed on a different fault, and
each fault was fixed with its reason (`runs/eco_slip.rst`):

| attempt | database | what failed | cause, and what changed |
|---|---|---|---|
| 1 | slip7 | equiv (5 registers of `u_cfg`), gatesim (`test=config`, `test=slip`), rtl | the patch picked changed register inputs by random values and reused nets that matched only on random values; cones are now proved |
| 2 | slip8 after 3 repair passes | electrical: fanout over 8 at 5 drivers, one reset pin at 2.694 ns slew (2.507 ns) | copied gates kept all their loads, the repair stage read no slew on input pins; passes 4 to 6 split such nets and read every input pin of the ECO's nets |
| 3 | slip8 after 6 passes | every group but DRC, both variants: parasitics, electrical (`port_buffers`: `rst_tst_n`), and every check that reads the netlist | a new net took the name of a cell, and a copied gate met port `rst_tst_n` with no buffer between; both fixed in f1a27a8's scripts |
| 4 | c4 (`make signoff`, clean checkout of f1a27a8) | SIGNOFF PASS in both variants; of the project's steps, the hand-off read-back's bad input was not caught (an own check's test, fixed after the run) | every group passed; see above |
| 5 | c5 (`make signoff`, clean checkout of d70b8dc) | nothing: SIGNOFF PASS in both variants and 20 of 20 steps | the bad input of the hand-off read-back moves the scan outputs of the early view 30 ps |

Seen and left open: after an underflow in the middle of a frame (the core
stalling while the downstream port runs), the downstream TX port half restarts
as soon as it sees 2 words, mid-frame, and its frames stay shifted until a
reset or relock; no run checks it and neither release changes it. A stuck
shift input of the clock muxes `u_cmux_up3` and `u_cmux_dn3` is not seen by the
RTL bench, only by the scan capture simulation on the stitched netlist. The
bench cannot place a `FIFO_SLIPS` clear in the cycle of a slip, so that outcome
rests on the RTL and on the equivalence proof (design review, section
Release 1.1 review). The locked repair stage split two nets of release 1.0
(`mbist_hold`, `u_dn_framer.cw_step2_q`) whose drivers are cells of release
1.0's own ECO stage, since it knows ECO cells by name. The reset of the new
flops passes four buffers that successive repair passes put in one after the
other (a `buf_8`, a `buf_4`, a `buf_8` and a `buf_2`); it meets recovery by
5.29 ns, and fewer cells would have done.

Open in both releases, found after run c4 by a probe (`runs/antenna_strict.rst`):
seven SRAM address inputs break the kit's cumulative antenna ratio of 200 in
the GDS (201.5 to 235.1; the worst `u_ulr1`'s `A_ADDR[5]`), once the ratio
that each SRAM's own wiring behind the pin takes (its abstract's
`ANTENNAMAXAREACAR`, 20.9 to 70.2) is added to that of the block's route.
Sign-off's antenna check (`check_antennas`) leaves the macro's part out and
passes them, and so did the flow's antenna repair, which put no diode on
these nets. `signoff/pending` lists the item with a `tool:` reason;
`tests/antenna_strict/pins.sh` and `tests/antenna_strict/run.sh` (a stricter
reading of the kit's antenna deck on the GDS) stand in for it and fail on
both releases. The repair, a diode beside each of these pins and a new
route of their nets, was tried on a copy of run c4's database
(`eco/antenna_pins.tcl`, run antrial: 7 diodes, 16 nets routed again, no
router marker, `pins.sh` passes); it is in neither release, whose databases
it would change, and its timing, DRC and LVS were not run.

Release 1.0's RTL, constraints and flow scripts are unchanged, and runs c4
and c5 rebuilt the database of run c3 cell for cell and wire for wire on its way
(`eco/footprint.py` on both: nothing added, moved or routed again). With the
bench of release 1.1, release 1.0 fails run `test=slip` (its upstream TX
restart), so its bench, gate-level, coverage and mutant checks stand in
`signoff/pending`.

The table gives each target of release 1.1 against run c5 (`make signoff`
from a clean checkout of commit d70b8dc, sign-off of `adm_slip` in both
variants and the project's own checks on its final database), unless a row
names another run. Run c4 gave the same figures on the same databases.

| target | limit | measured (run c5) | state |
|---|---|---|---|
| clock | 115 MHz (8.695 ns) | func setup +0.157 ns at the slow corner (1.8% of the period; `u_cfg.u_regs.ul_offset_q[2]` to SRAM `u_tul1`), typical and fast corners met | met |
| setup in shift and capture | no miss | +0.405 ns at the slow corner | met |
| hold in func, shift and capture | no miss at any corner | +0.062 ns func, +0.039 ns shift and capture, at the fast corner | met |
| electrical | no slew, capacitance or fanout miss | none at any corner in either variant (28 of 28 items) | met |
| hold buffers | under 10% of cell area | 529 buffers, 0.69% (`tests/hold_area.tcl`) | met |
| static IR drop | 1.6% a rail (the requirements' 2% at 1.25 times the power) | 0.96% func (`VSS`, 11.5 mV, `test=workload`, 112.6 mW), 0.45% shift (`VSS`, 5.4 mV, `test=shift_random`, 52.7 mW) | met |
| routing, antennas, LVS | clean | router 0 violations, antennas 0 by sign-off's check, LVS 12 of 12 items; with the SRAMs' own antenna ratio added, 7 address inputs over 200 (201.5 to 235.1; `tests/antenna_strict/pins.sh` on run c4's database, equal to run c5's) | met by sign-off; antennas open (above) |
| DRC (kit deck) | clean | 862 rules of the kit's deck, 0 violations in both variants | met |
| ECO: start cells moved | 0 | 0 (frozen: pins, outline and placement unchanged) | met |
| ECO: cells added | at most 1,000 (estimate about 750; twice would allow 1,500) | 789 by the sign-off's count (880 with the 91 antenna diodes, `runs/eco_footprint_c4.txt`) | met |
| ECO: nets routed again | at most 3,500 | 2,758 by the sign-off's count (1,915 nets of release 1.0 with new routes and 789 new nets by `eco/footprint.py`) | met |
| die area | at most 4,110,000 um2 | 2,397.60 x 1,712.34 um, 4,105,506 um2, unchanged | met |
| cells | about 31,000; 62,000 planned in the locked limits, at most 93,000 in the sign-off size check | 48,800 logic cells, 10,599 registers | met against the limit, over the estimate (specification, section Size) |
| scan groups and chains | 23 to 27% a group, chains within 5% | 24.43 to 25.30%, chains of 644 to 672 flops, 39 lockup latches | met |
| hand-off views read back (`make check_handoff`) | ports within 15 ps of the block at the slow and fast corners, LEF pins on their edges | 1,802 abstract checks; port slacks within 0.3 ps (late library for setup, early library for hold); bad input caught | met |
| scan shift, load, capture and unload on the final netlist | every chain, every check | 16 of 16 chains, 103 of 103 checks | met |
| global-route overflow | 0 | 0 (incremental routes) | met |
| throughput | 990 slots per 1,000 cycles | 1,000 (sign-off bench) | met |
| testbench on the RTL and both netlists | every run passes | 18 of 18 items on the patched RTL, 24 of 24 gate-level items (`test=slip` and `test=config` included) | met |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | met |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 17 of 20 | met |
| forwarding latency | at most 11 cycles, identical after resets and relocks | at most 10, one value a path over 53 epochs (patched RTL) | met |
| four-state reset | no unknown after reset | passes on the patched RTL, bad input caught | met |

Runs are described in `runs/README.rst`; the ECO and runs c4 and c5 in
`runs/eco_slip.rst`, its footprint in `runs/eco_footprint_c4.txt`.

## Release 1.0

Release 1.0 is the routed database of run c3, built and signed off by `make
signoff` from a clean checkout of commit 77ef9f5: the flow to GDS with its
ECO stage, both sign-off variants side by side (func with `test=workload`,
shift with `test=shift_random`, DRC and LVS included), the project's own
checks and the hand-off views. All 19 steps passed, and `signoff` gave
SIGNOFF PASS on adm-func and adm-shift (`runs/closure_c3.rst`). On the same
database, `signoff run signoff/adm.toml --release -D flow_variant=c3` gave
SIGNOFF PASS in both variants (30 checks passed each, the lock and the
record of `runs/signoff.csv` included; run from the project's checkout at
commit 784904f). `signoff/pending` was empty then. The commits after 77ef9f5
up to e0c34be change only records and documents: `runs/signoff.csv` is the
record that run c3 wrote. The later bench of release 1.1 fails release 1.0 on
run `test=slip`, as the section above says.

Closed: every target of the table below, the hand-off views and their
read-back (`make handoff`, `make check_handoff`) and the integration notes
(`doc/integration.rst`). Open or left as is, with the reason:

- The block has 48,772 logic cells against the requirements' estimate of
  about 31,000; the specification's section Size explains it (the four port
  FIFOs are flop arrays). The locked limit of 62,000 is met.
- The hand-off views are nominal: they carry no on-chip derate, and they
  must be timed with propagated clocks (integration notes, section Timing
  views).
- Clock port buffers and divider output buffers would shorten the clock
  latency by 0.2 to 0.7 ns on the shared part of the paths
  (`runs/clock_trees.rst`); not applied, since no path misses.
- Mutants: 3 of 30 and 4 of 20 survive the sign-off draws; the same
  mutations are answered with a reason in `runs/mutants_second.rst`. MBIST on the final netlist is judged by the sign-off's
  gate-level runs of `test=mbist`, not by a script of the project's own.
- Seven SRAM address inputs break the antenna ratio once the SRAMs' own
  part is counted (201.5 to 235.1 against 200), in release 1.0 as in
  release 1.1; sign-off's check leaves that part out (section Release 1.1,
  `runs/antenna_strict.rst`). Not repaired.
- The lock check reads "not applicable" in a clean checkout that has no
  copy of the locked limits beside it; the release runs, started from the
  project's checkout, ran it and passed it.

The table gives each target against the sign-off of run c3.

| target | limit | measured (run c3 unless named) | state |
|---|---|---|---|
| clock | 115 MHz (8.695 ns) | func setup +0.186 ns at the slow corner (2.1% of the period), typical and fast corners met | met |
| setup in shift and capture | no miss | +0.483 ns at the slow corner | met |
| hold in func, shift and capture | no miss at any corner | +0.056 ns func, +0.039 ns shift and capture, at the fast corner | met |
| electrical | no slew, capacitance or fanout miss | none at any corner in either variant | met |
| hold buffers | under 10% of cell area | 529 buffers, 0.70% (`tests/hold_area.tcl`) | met |
| static IR drop | 1.6% a rail (the requirements' 2% at 1.25 times the power) | 0.95% func (`VSS`, 11.5 mV, `test=workload`, 112.3 mW), 0.45% shift (`VSS`, 5.4 mV, `test=shift_random`) | met |
| routing, antennas, LVS | clean | router 0 violations, antennas 0, LVS 12 of 12 items | met |
| DRC (kit deck) | clean | 862 rules of the kit's deck, 0 violations in both variants | met |
| die area | at most 4,110,000 um2 | 2,397.60 x 1,712.34 um, 4,105,506 um2, fixed in `flow/floorplan.tcl` | met |
| cells | about 31,000 (`NUM_CARRIERS` 12 to 24); 62,000 planned in the locked limits, at most 93,000 in the sign-off size check | 48,772 logic cells (sign-off size, buffers and ties aside), 99,875 after synthesis, 10,575 registers, at 12 carriers | met against the limit, over the estimate (specification, section Size) |
| utilization less the keep-out | 52% at the floorplan | 51.8% of the frozen netlist, 54.5% placed (run c2) | met |
| scan groups and chains | 23 to 27% a group, chains within 5% | 24.41 to 25.30%, chains of 644 to 669 flops, 39 lockup latches | met |
| hand-off views read back (`make check_handoff`) | ports within 15 ps of the block at the slow and fast corners, LEF pins on their edges | 1,802 abstract checks; port slacks within 0.3 ps (late library for setup, early library for hold) | met |
| scan shift, load, capture and unload on the final netlist | every chain, every check | 16 of 16 chains, 103 of 103 checks | met |
| global-route overflow | 0 | 0 | met |
| throughput | 990 slots per 1,000 cycles | 1,000 (sign-off bench) | met |
| testbench on the RTL and both netlists | every run passes | 11 of 11 runs on the RTL, the synthesized and the final netlist, `test=mbist` included | met |
| bench over seeds 1 to 32 | every run passes | 352 of 352 (`runs/seeds_first.rst`, run seeds1) | met |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | met |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20 | met |
| forwarding latency | at most 11 cycles, identical after resets and relocks | at most 10, one value a path over 53 epochs | met |

Runs are described in `runs/README.rst`; run c3 in `runs/closure_c3.rst`,
its worst paths in `runs/worst_paths.rst`, the clock trees as measured on run
rel in `runs/clock_trees.rst`, and the wire model in `runs/rc_calibration.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command (`.ci/run` calls it): sign-off lock, design and bench of release 1.0, lock, design, bench, coverage and mutants of release 1.1 (patched copy), the four-state reset and latency tests, the flow through placement, the placed-database checks, the early sign-off, the floorplan and scan checks and the scan shift and capture simulations |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saving its database under `build/flow`; `make eco` repairs the routed database against the sign-off extraction |
| `make signoff` | rebuilds release 1.0 from a clean checkout to GDS (its ECO stage included), applies the ECO of release 1.1 (`make eco_slip`), runs both sign-off variants of `adm_slip` side by side with `--record`, then the project's own checks on the ECO's database, and counts the steps (hours; outside CI) |
| `make eco_copy`, `make eco_synth`, `make eco_slip` | the patched copy of RTL and bench, its synthesis, and the ECO of release 1.1 on the final database of release 1.0 (variant `slip`) |
| `make handoff`, `make check_handoff` | the hand-off views of the final database in `build/handoff` (GDS, LEF abstract, Liberty of func at the slow, typical and fast corners and of shift for the scan ports, each as a late and an early library, netlist with scan, SPEF a corner, port SDC a mode, chain definitions, IR maps), with parasitics and IR from the sign-off runs named by `HANDOFF_SIGNOFF` and `HANDOFF_SIGNOFF_SHIFT`; the check reads the views back against the final database |
| `openroad -python -no_init eco/footprint.py BEFORE.odb AFTER.odb REPORT` | an ECO's footprint for its run record: cells added, removed, moved and resized, nets added and routed again, wire length a layer (`runs/eco_footprint_c4.txt`) |
| `bash tests/antenna_strict/pins.sh ODB OUT` | every macro input pin: the cumulative antenna ratio of the route (`check_antennas`) plus the macro's own from its abstract, against the required ratio; fails on both releases (`runs/antenna_strict.rst`) |
| `ANT_IN=ODB ANT_PINS=PINS_OUTPUT ANT_OUT=DIR openroad -no_init -exit -threads 4 eco/antenna_pins.tcl` | the trial antenna repair: a diode beside each macro pin that `pins.sh` listed, on a copy of a final database; not part of `make signoff` |
| `bash tests/antenna_strict/run.sh GDS OUT` | the kit's antenna deck with a diode counted only where the metal made so far joins it, on a final GDS (about 14 minutes); fails on both releases |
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
| `signoff/` | sign-off configuration of both releases, locked limits and open items |
| `eco/` | the patches of release 1.1 and its ECO scripts |
| `tests/` | the project's own checks, their bad inputs and test inputs |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures, IR maps and report excerpts |
