Integration notes
=================

``adm`` is delivered as one flat hard block in IHP SG13G2. This note gives
what the chip needs around it. Port functions and registers are in the
interface manual, and timing rules in the specification.

Outline and keep-out
--------------------

The die is a rectangle of aspect ratio 1.4, sized from the synthesized cell
area (2,392 by 1,709 um in the latest placed run). The northeast quarter of
the width and third of the height is kept free for the chip's
jitter-cleaning PLL: the block has no cells, routing or straps there, on
Metal1 to TopMetal1. Chip routing may use that area.

Pins
----

Signal pins are on Metal2 (north and south edges) and Metal3 (east and west
edges): upstream port west, downstream port east below the keep-out, local
streams south in the gap of the southern macro row, clocks, resets and test
north, west of the keep-out.

Power
-----

Each supply (``VDD``, ``VSS``) enters at five TopMetal1 tap pins, three on the
north edge west of the keep-out and two on the south edge. The chip's
TopMetal2 must land a via array on each tap. The block has no other supply
pins and no ring. The block's share of the static IR budget is the
specification's 1.6% at the full-load workload's power (2% at 1.25 times it);
the chip's own grid drop adds to it.

Clocks and test
---------------

``clk_up`` and ``clk_dn`` come from the PHYs, ``clk_dn`` from the
jitter-cleaning PLL locked to the upstream recovered clock. All three
functional clocks are asynchronous to each other in the block's constraints.
In the test modes ``tst_mode`` is 1 and every register is clocked by one of the
four shift clocks made from ``clk_tst``; ``tst_phase`` gives the tester the
divider state. Between shift and capture the tester stops ``clk_tst`` while
``tst_se`` changes, as the specification says.

Hand-off views
--------------

``make handoff`` collects GDS, LEF, Liberty, netlist, SPEF, the three
SDC files, and the chain and group definitions (``scan_chains.json`` and the
DEF ``SCANCHAINS`` section written by the stitching step). Only the placed
database exists so far, so the routed views are not yet available.
