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

RESULTS_TABLE

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command: sign-off lock, design and bench (with mutants), the flow through global placement, the early sign-off on the placed database, and the floorplan and scan checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each saving its database under `build/flow` |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs both sign-off variants and the project's own checks (hours; outside CI) |
| `make handoff` | collects GDS, LEF, Liberty, netlist, SPEF, SDC, chain and group definitions into `build/handoff` |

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
