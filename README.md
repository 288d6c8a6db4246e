# pordenone-adm

`adm` is the CPRI add-drop multiplexer of one remote radio in a chain. It sits
between the upstream CPRI slave port (2457.6 Mb/s) and the downstream master
port (1228.8 Mb/s), drops downlink I/Q slots to the local radio and forwards
them to new downstream slots and frames, and builds every uplink slot from the
downstream port, the local radio or their saturating sum. It is one flat block
in IHP SG13G2 at 115 MHz with 14 SRAM macros, implemented with
OpenROAD-flow-scripts and the project's own floorplan, power-grid, clock, scan
and repair scripts.

![placed layout](runs/layout.png)

The design is **not signed off**. The table below gives each target against
the latest measured result, the run that made it and its state.

| target | limit | measured | run | state |
|---|---|---|---|---|
| clock | 115 MHz (8.695 ns) | WNS -1.04 ns at placement (functional paths, ideal clocks, `constraints/func.sdc`); -0.01 ns in run `int1` | `int2` (RTL of eb5eeaa) | open: the local-uplink address path in `ul_remap` |
| placed slow-corner WNS on `clk_core` | no worse than -0.43 ns | -1.04 ns | `int2` | open |
| cells | about 31,000 (`NUM_CARRIERS` 12 to 24) | 97,773 after synthesis, about 47,800 without buffers and ties, at 12 carriers | `int2` | off the estimate, see the specification, section Size |
| utilization less the keep-out | 52% at the floorplan | 51.9% at the floorplan, 53.9% placed | `int2` | met |
| keep-out, pin sides, macro orientation and spacing | as planned | 1,529 of 1,529 floorplan checks | `int2` | met |
| scan groups and chains | 23 to 27% a group, chains within 5% | 24.65 to 25.83%, chains 637 to 668 flops | `int2` | met at placement |
| global-route overflow | 0 | 0 (trial global route) | `base` | met once; not repeated |
| throughput | 990 slots per 1,000 cycles | 1,000 | sign-off bench, `runs/bench_first.rst` | met |
| testbench on the RTL | every run passes | 9 of 11 runs pass; `shift_random` and `resets` fail on listed RTL faults | sign-off bench | open |
| forwarding latency | at most 11 cycles, identical after relock | not measured: no latency test yet | | open |
| hold in func and shift, hold buffers under 10% of cell area | clean, under 10% | not run: no clock tree yet | | open |
| static IR drop at 1.25x full-load and 1.25x shift power | 2% (1.6% at the workload's power) | not run with sign-off; a pre-tree estimate of the flow gave 11.8 mV (1.0%) on VSS | `base` | open |
| DRC, LVS, antennas, sign-off timing | clean | not run: no routed database yet | | open |
| MBIST on the final netlist | passes | not run | | open |

Figures come from the runs recorded in `runs/`. The whole sign-off has not
been run, because the design has not yet been routed; `signoff/pending` lists
every miss that the runs made so far have shown.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command (`.ci/run` calls it): sign-off lock, design and bench (with mutants), the flow through global placement, the early sign-off on the placed database, and the floorplan and scan checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each saving its database under `build/flow` |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs both sign-off variants and the project's own checks (hours; outside CI; not run yet) |
| `make handoff` | collects GDS, LEF, Liberty, netlist, SPEF, SDC, chain and group definitions into `build/handoff` (not run yet: no routed database) |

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
| `flow/` | ORFS configuration and the project's hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tests/` | the project's own checks and their test inputs |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
