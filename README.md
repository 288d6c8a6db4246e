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

![routed layout of run base](runs/layout_routed.png)

The design is **not signed off**. The whole sign-off has run on both variants
of the routed run `base`; what it failed stands in `signoff/pending`. Run
`rel`, the committed flow with its ECO stage from a clean build folder, has
passed every check but DRC (not run on it), slack (6 ps) and electrical (3
pins). The table gives each target against the latest measured result and
the run that made it. Runs are described in `runs/README.rst`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| clock | 115 MHz (8.695 ns) | func setup slack at sign-off: base met (+0.09 ns slow), rel -0.006 ns on two endpoints of the drain path into `u_loc_dl.cur_left`, e2 +0.012 ns in every mode | `base`, `rel`, `e2` | met on base and e2, 6 ps short on rel |
| placed slow-corner WNS on `clk_core` | no worse than -0.43 ns | +0.31 ns (ideal clocks) | `r1` (RTL c6f1bf8) | met |
| hold in func, shift and capture | no miss at any corner | base: 13 func endpoints miss, worst -0.28 ns (fast, `tst_si` to scan data pins); after the ECO stage none (rel +0.017 ns, e2 +0.003 ns) | `base` whole sign-off, `rel` and `e2` partial | met after the ECO stage |
| setup in shift and capture | no miss | base -0.099 ns on one path between scan groups; rel and e2 met | `base`, `rel`, `e2` | met after the ECO stage |
| electrical (slew, capacitance) | Liberty and SDC limits | base: 76 pins over slew, 5 over capacitance; rel: 2 SRAM inputs over slew (0.685 ns against 0.595), 1 load of 323 fF against 300 | `base`, `rel` | open |
| hold buffers | under 10% of cell area | 392 buffers, 0.52% | `base`, `tests/hold_area.tcl` | met |
| static IR drop | 1.6% (the requirements' 2% at 1.25 times the workload's power) | 0.96% func (`test=workload`), 0.45% shift (`test=shift_random`) | `base` whole sign-off | met |
| routing, antennas, LVS | clean | router 0 violations, antennas 0, LVS 12 of 12 items | `base` whole sign-off | met |
| DRC (kit deck) | clean | 3 of 3 items passed in both variants (2 h 7 min a run); not run on `rel` | `base` whole sign-off | met on base |
| cells | about 31,000 (`NUM_CARRIERS` 12 to 24) | 99,973 after synthesis, 49,115 without buffers and ties (sign-off logic_cells), at 12 carriers | `base` | off the estimate, see the specification, section Size |
| utilization less the keep-out | 52% at the floorplan | 51.8% at the floorplan, 53.5% routed | `r1`, `e1` | met |
| scan groups and chains | 23 to 27% a group, chains within 5% | 24.71 to 25.78%, chains 640 to 668 flops, 39 lockup latches | `r1`, `base` | met |
| global-route overflow | 0 | 0 | `base` | met |
| throughput | 990 slots per 1,000 cycles | 1,000 | bench2 | met |
| testbench on the RTL and both netlists | every run passes | 11 of 11 runs on the RTL, the synthesized and the final netlist (gatesim, four starts each), `test=mbist` included | `base` whole sign-off | met |
| coverage | 90% of lines and branches | 99.8% and 99.6% | sign-off coverage, in CI | met |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 | sign-off mutants, in CI | met |
| forwarding latency | at most 11 cycles, identical after resets and relocks | at most 10, one value a path over 41 epochs | `runs/latency_first.rst` | met |

MBIST passing on the final netlist is judged by the sign-off's gate-level runs
of `test=mbist` (gatesim), not by a script of the project's own.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command (`.ci/run` calls it): sign-off lock, design, bench, coverage and mutants, the four-state reset and latency tests, the flow through placement, the placed-database checks, the early sign-off, the floorplan and scan checks and the scan shift and capture simulations |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each saving its database under `build/flow`; `make eco` repairs the routed database against the sign-off extraction |
| `make signoff` | rebuilds everything from a clean checkout to GDS (ECO stage included), runs both sign-off variants side by side with `--record`, then the project's own checks on the final database, and counts the steps (hours; outside CI) |
| `make handoff`, `make check_handoff` | the hand-off views of the final database in `build/handoff` (GDS, LEF abstract, Liberty of func at the slow, typical and fast corners and of shift for the scan ports, netlist with scan, SPEF a corner, port SDC a mode, chain definitions, IR maps), with parasitics and IR from the sign-off runs named by `HANDOFF_SIGNOFF` and `HANDOFF_SIGNOFF_SHIFT`; the check reads the views back against the final database |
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
| `tests/` | the project's own checks, their bad inputs and test inputs |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures, IR maps and report excerpts |
