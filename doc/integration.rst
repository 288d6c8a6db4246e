Integration notes
=================

``adm`` is delivered as one flat hard block in IHP SG13G2 with its own power
grid, clock trees and scan chains. The chip places it as a macro, supplies it
at ten TopMetal1 taps and drives its clocks, resets and test ports. Port
functions and registers are described in the interface manual, and frame
formats and timing rules in the specification.

Every measured figure here names the run that made it. The sections after
this one give release 1.4, from run ``c11`` (``make signoff`` of commit
d30d22f) and the sign-off of that run in both variants, unless they name
another run. The views are made again from the final database by ``make
handoff``.

Release 1.4
-----------

Release 1.4 keeps the RTL of release 1.3, which mended two faults at the
block's ports (design review, section Release 1.3 faults). The layout adds an
antenna diode beside every SRAM input pin and every cell input that an SRAM
output drives, so the routing and the views change. What a chip team has to
read again, and what stays:

- Outline, keep-out, pins and supply taps are those of the earlier releases,
  since the floorplan states them (sections below). The abstract reads back
  against them, and its 273 pins are those of release 1.2.
- No register, port or programming step changes. A frame whose K28.5 is the
  second miss in a row contributes no slot, and the uplink swap at an HFN
  step onto a commit's target takes the whole TX frame X = 0 (specification,
  sections Hyperframe synchronization and Table commit, swap and catch-up).
  An eighth downstream word seen in the cycle that starts the frame's read is
  not recorded in ``DN_RX_ARRIVAL`` (specification, section Downstream RX
  read pattern), which only a ``DN_RX_OFFSET`` outside its rule allows.
- The netlist, GDS, Liberty views, parasitics and port constraints are made
  from run ``c11``'s database, with the figures of the sections below. The
  database has 2,815 antenna diodes, 2,412 of them beside SRAM pins and 42
  beside gates that came within 10% of the antenna ratio.
- The chain definitions are unchanged: the placement repeats that of run
  ``c8``, and the chains are 668 to 701 flops in groups of 24.60 to 25.77%
  (section Scan).

Outline and keep-out
--------------------

The die is 2,397.60 by 1,712.34 um (4,105,506 um2), the die area of the run
``c11`` database. The origin is the southwest corner and the block is placed
unrotated.

The keep-out at the northeast corner is a quarter of the width by a third of
the height, snapped to the site and row grid: in run ``c11`` it runs from
(1,798.08, 1,141.56) to the northeast corner, 599.52 by 570.78 um. The block
has no cells, routing or supply shapes there on any layer, and the abstract
has no obstruction there. It is reserved for the chip's jitter-cleaning PLL,
and chip routing may use it on every layer.

Elsewhere the abstract obstructs Metal1 to TopMetal1 over the whole block,
except for a clearance of the layer's minimum spacing around each pin.
TopMetal2 is free over the whole block.

Pins
----

Every signal pin is a 0.2 by 1.0 um rectangle that touches the die edge. The
pins are spread over the middle of their stretch of edge.

.. list-table:: Signal pins of run c11
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - centres from (um)
     - centres to (um)
     - pitch (um)
   * - north
     - Metal2
     - ``clk_*``, ``rst_*``, ``tst_*``
     - 47
     - x 795.36
     - x 972.00
     - 3.84
   * - west
     - Metal3
     - ``up_*``
     - 72
     - y 929.88
     - y 1,168.44
     - 3.36
   * - east
     - Metal3
     - ``dn_*``
     - 72
     - y 724.92
     - y 963.48
     - 3.36
   * - south
     - Metal2
     - ``loc_*``
     - 80
     - x 1,047.36
     - x 1,350.72
     - 3.84

The north pins lie west of the keep-out, the east pins below it, and the south
pins in the gap of the southern SRAM row.

Power
-----

Each supply enters at five TopMetal1 taps of 36 by 6 um on the die edge,
three on the north edge west of the keep-out and two on the south edge. Each
``VSS`` tap lies 50 um east of a ``VDD`` tap. The chip's TopMetal2 must land a
via array on every tap. The block has no other supply pin and no ring.

The currents are those of the static IR analysis of the sign-off of run
``c11``: the func variant runs ``test=workload`` (92.7 mW) and the shift
variant ``test=shift_random`` (44.6 mW), at the slow corner (1.08 V, 125 C).

.. list-table:: Supply taps and their currents, run c11
   :header-rows: 1

   * - rail
     - edge
     - tap x (um)
     - func (mA)
     - shift (mA)
   * - ``VDD``
     - south
     - 526.6 to 562.6
     - 21.6
     - 9.4
   * - ``VDD``
     - south
     - 1,726.6 to 1,762.6
     - 23.4
     - 10.9
   * - ``VDD``
     - north
     - 226.6 to 262.6
     - 13.1
     - 6.6
   * - ``VDD``
     - north
     - 826.6 to 862.6
     - 13.8
     - 6.9
   * - ``VDD``
     - north
     - 1,426.6 to 1,462.6
     - 13.9
     - 7.5
   * - ``VSS``
     - south
     - 576.6 to 612.6
     - 21.0
     - 9.2
   * - ``VSS``
     - south
     - 1,776.6 to 1,812.6
     - 22.2
     - 10.3
   * - ``VSS``
     - north
     - 276.6 to 312.6
     - 14.6
     - 7.2
   * - ``VSS``
     - north
     - 876.6 to 912.6
     - 14.3
     - 7.2
   * - ``VSS``
     - north
     - 1,476.6 to 1,512.6
     - 13.7
     - 7.3

The chip's static IR budget is 2% of the supply (21.6 mV at the slow corner).
With every tap held at its nominal voltage, the block's own worst drop is the
share of that budget that it takes, and the chip's grid and package must stay
within the rest.

.. list-table:: Worst static drop inside the block, run c11, slow corner
   :header-rows: 1

   * - workload
     - rail
     - drop (mV)
     - of 1.08 V
     - share of the 2% budget
   * - func
     - ``VDD``
     - 9.69
     - 0.90%
     - 45%
   * - func
     - ``VSS``
     - 11.10
     - 1.03%
     - 51%
   * - shift
     - ``VDD``
     - 4.47
     - 0.41%
     - 21%
   * - shift
     - ``VSS``
     - 5.07
     - 0.47%
     - 23%

The specification limits the block's drop to 1.6% at the workload's power,
so that it stays within the 2% at 1.25 times that power. The worst drop of run
``c11`` (1.03% on ``VSS``) becomes 1.28% at 1.25 times the power, 64% of the
budget, which leaves 0.72% (7.8 mV) for the chip's grid and package.

Clocks and port budgets
-----------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
     - modes
   * - ``clk_core``
     - 8.695
     - 0.261
     - 0.05
     - func
   * - ``clk_up``
     - 16.276
     - 0.489
     - 0.05
     - func
   * - ``clk_dn``
     - 32.552
     - 0.977
     - 0.05
     - func
   * - ``clk_tst``
     - 10.0
     - 0.3
     - 0.05
     - func, shift, capture
   * - ``shift_clk0`` to ``shift_clk3``
     - 40.0
     - 1.2
     - 0.05
     - shift, capture

The functional clocks are asynchronous to each other and to ``clk_tst``. The
shift clocks are made inside the block by a divider on ``clk_tst`` and rise at
0, 10, 20 and 30 ns of the 40 ns divider cycle. Every input is assumed to be
driven by ``sg13g2_buf_2`` and every output to drive 20 fF. Inside the block
the sign-off derates cells and nets by 5% (0.95 early, 1.05 late).

The port budgets count from the mean arrival of the port's clock at the
block's registers, so that the clock tree of the block is part of the block's
share. The chip sees them as delays against the clock at the block's clock
port, with the block's mean clock arrival added.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - mode
     - clock
     - latest input or output delay (ns)
     - earliest (ns)
   * - ``up_rx_*``, ``up_tx_*``
     - func
     - ``clk_up``
     - 7.3
     - 0.0
   * - ``dn_rx_*``, ``dn_tx_*``
     - func
     - ``clk_dn``
     - 13.0
     - 0.0
   * - ``loc_*``
     - func
     - ``clk_core``
     - 4.35
     - 0.0
   * - ``tst_si[4g+i]``, ``tst_so[4g+i]``
     - shift, capture
     - ``shift_clk{g}``
     - 16.0
     - 0.0

The resets, ``tst_mbist_start`` and, in the test modes, the functional ports
have no budget of their own. They are bounded by a maximum delay of 8.0 ns
from the port to the first register or from the last register to the port,
clock latency not counted, and the resets and ``tst_mbist_start`` are not held.
``tst_mode`` and ``tst_se`` are static in every mode.

.. list-table:: Clock arrival at the reference register of each budget, run c11 (ns)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 1.88 to 2.07
     - 1.22 to 1.36
     - 0.85 to 0.95
   * - ``clk_up``
     - 1.10 to 1.21
     - 0.71 to 0.78
     - 0.49 to 0.54
   * - ``clk_dn``
     - 1.15 to 1.29
     - 0.74 to 0.83
     - 0.51 to 0.57

The constraints take as reference the register whose arrival lies nearest
the mean of the clock's registers, and each figure gives its early and late
arrival. The port constraints of the hand-off add them to the budgets, so the
chip's clock tree must allow for them. In the test modes the shift clocks
of run ``c3`` arrive 2.3 to 3.4 ns after their ``clk_tst`` edge at the slow
corner, the divider included.

Timing views
------------

The Liberty views are written from the routed database with the sign-off's
parasitics, one mode and one corner a session, from the constraints less the
driving cell and the port load. Every arc counts from the clock at the
block's port and contains the block's own clock tree. The chip must therefore
be timed with propagated clocks. With ideal clocks OpenSTA subtracts the
views' clock tree path (``min_clock_tree_path``, ``max_clock_tree_path``) once
more. On the views of run ``c3``, ``up_rx_data[0]`` then read 1.03 ns too
little setup slack at the slow corner (14.03 against 15.06 ns).

A Liberty arc holds one clock-to-output table. The block's earliest clock to
output comes sooner than its latest on the same cells, because the late and
the early analysis carry different slews out of the clock muxes: up to 18.1 ps
at the slow corner of run ``c3`` (``loc_dl_tdata[15]``), 4.3 ps at the fast
corner. Each view therefore comes as a pair of libraries of the same cell:
``adm_<mode>_<corner>.lib`` with the latest clock to output, for the maximum
(setup) analysis, and ``adm_<mode>_<corner>_early.lib`` with the earliest, for
the minimum (hold) analysis. In OpenSTA they are read with ``read_liberty
-max`` and ``read_liberty -min``. Setup and hold constraints at the inputs are
the same in both. Read alone, the late library gives output hold that much
too much slack at the slow corner.

The views are nominal and carry no on-chip derate. The sign-off's 5% derate
cost ``up_rx_data[0]`` 0.16 ns of setup slack at the slow corner of run
``c3`` (14.91 against 15.06 ns), so the chip must time the ports
with its own derate or a margin.

The func views cover every port in functional mode. The shift views hold the
scan ports' arcs for the shift mode. Their setup and hold count from the
``clk_tst`` rising edge that makes the shift edge of the port's group, and
their clock to output from that edge. A shift takes four ``clk_tst`` cycles,
so the chip times the scan ports with a multicycle path of 4 for setup and 3
for hold, counted from the edge of the port's group (0, 10, 20 or 30 ns in the
divider cycle). The port constraints give the same timing with the shift
clocks as virtual clocks.

Resets
------

``rst_core_n``, ``rst_up_n``, ``rst_dn_n`` and ``rst_tst_n`` are asynchronous
and active low. They can be asserted and released in any order, and each
domain can be reset alone. Each reset must be held for its minimum length with
every clock running at its nominal frequency, because the FIFO halves are
cleared through synchronizers in each other's clocks.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_core_n``
     - 300 ns
     - core logic, tables after release, both FIFOs' core halves and then their port halves
   * - ``rst_up_n``
     - 300 ns
     - upstream FIFO port halves and then their core halves; the core relocks after release
   * - ``rst_dn_n``
     - 300 ns
     - downstream FIFO port halves and then their core halves; the core relocks after release
   * - ``rst_tst_n``
     - 4 ``clk_tst`` cycles
     - shift-clock divider, and in the test modes every register

After ``rst_core_n`` is released, the tables are cleared for 256 ``clk_core``
cycles (``STATUS`` bit 4 high). The upstream port enters sync at its second
K28.5 word, 66.7 us after the first, and both TX ports start with the next
frame X = 0, 133 us after the first.

Scan
----

The block has 16 chains on ``tst_si[15:0]`` and ``tst_so[15:0]``. Chains 4g to
4g+3 form group g and shift on ``shift_clk{g}``. Run ``c11`` has 10,870 scan
flops and 39 lockup latches.

.. list-table:: Chains of run c11
   :header-rows: 1

   * - group
     - chains
     - shift clock
     - length (flops, lockup latches not counted)
   * - 0
     - 0 to 3
     - ``shift_clk0``
     - 678, 679, 679, 679
   * - 1
     - 4 to 7
     - ``shift_clk1``
     - 670, 670, 670, 670
   * - 2
     - 8 to 11
     - ``shift_clk2``
     - 700, 700, 700, 701
   * - 3
     - 12 to 15
     - ``shift_clk3``
     - 668, 668, 669, 669

Chain 2 and chains 4 to 15 each hold three lockup latches, and chains 0, 1
and 3 none. The chain definitions name every chain's group, shift clock,
scan-in and scan-out ports, length, and its flops and lockup latches in shift
order, both as JSON and as a DEF ``SCANCHAINS`` section.

The tester holds ``tst_mode`` at 1 and applies ``rst_tst_n`` while ``clk_tst``
is stopped. With ``tst_se`` at 1, every four ``clk_tst`` cycles shift one bit
into every chain, so a load of the longest chain of run ``c11`` takes 701
divider cycles (28.0 us at 100 MHz). The divider state is output on
``tst_phase``.

To capture, the tester stops ``clk_tst`` after the last ``shift_clk3`` edge,
sets ``tst_se`` to 0 and waits at least the slow-corner delay of the
``tst_se`` net plus 10 ns before the next edge. In run ``c11`` that delay is
6.75 ns (sign-off parasitics, driven by ``sg13g2_buf_2``), so the wait is
at least 16.8 ns. One divider cycle then gives each group its capture
edge in turn. The tester stops ``clk_tst`` again, sets ``tst_se`` to 1, waits
as before and unloads the chains while it loads the next pattern. The
functional inputs are applied ahead of the capture edges and held through
them. No STA mode times the change of ``tst_se``, so the wait must not be
shortened.

MBIST
-----

MBIST runs in func mode with ``clk_core`` at 115 MHz and ``rst_core_n``
released. A rising edge of ``tst_mbist_start`` starts a session, which holds
the functional side in reset and runs a March C- test on all 14 SRAMs at once.
``tst_mbist_done`` rises at the end and stays high until ``tst_mbist_start``
falls. ``tst_mbist_fail`` is then valid and holds until the next session. The
tables are cleared after the session, as after a core reset.

A session takes 5,145 ``clk_core`` cycles from the rising edge of
``tst_mbist_start`` to ``tst_mbist_done``, which is 44.74 us at 115 MHz. The
count was taken from the controller's state machine in the RTL, including the
register stage beside each SRAM:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - start synchronizer and edge detection
     - 3
   * - functional enables low before ``A_BIST_EN`` rises
     - 5
   * - settling after ``A_BIST_EN``
     - 3
   * - March C-, 10 operations for each of 512 addresses (the 256-word SRAMs wait through the second half of every sweep)
     - 5,120
   * - drain after the last read
     - 6
   * - functional enables low after ``A_BIST_EN`` falls
     - 3
   * - release of the functional side before ``tst_mbist_done``
     - 5
   * - total
     - 5,145

The register stage beside each SRAM adds one cycle of read latency, so every
read is compared three cycles after it is issued instead of two. The last
compare falls within the drain, and the session keeps its length.

Configuration
-------------

The registers are reached through configuration packets at hop 0 (interface
manual, section Registers). After the resets:

1. Wait for upstream sync (``STATUS`` bit 0) and for the end of the table
   clear (``STATUS`` bit 4 low).
2. Write ``UL_OFFSET``, the number of basic frames by which upstream TX
   numbering runs behind upstream RX. Upstream TX frame T then leaves the pins
   ``UL_OFFSET`` basic frames plus 32 ``clk_up`` cycles after RX frame T
   arrives. Write it once, since a write while the upstream TX port runs
   disturbs one uplink frame and the local samples of two periods
   (specification, section Derived timelines).
3. Once the downstream port is in sync (``STATUS`` bit 1), read
   ``DN_RX_ARRIVAL`` and write ``DN_RX_OFFSET`` from it: ``DN_RX_ARRIVAL + 4``
   to 15 for an arrival up to 11, else 0 to ``DN_RX_ARRIVAL - 4``
   (specification, section Downstream RX read pattern). Read
   ``DN_RX_ARRIVAL`` again after every downstream relock, and program
   ``DN_RX_OFFSET`` again when the arrival moved by more than one ``clk_dn``
   word.
4. Read ``DN_TX_FILL`` after every reset or relock of either port. The delay
   from the upstream RX pins to the downstream TX pins less ``DN_TX_FILL``
   ``clk_dn`` cycles is the same after every reset and relock, so the delay
   reported for this radio must be corrected by it.
5. Write ``DL_DELAY`` if the reset value of 4 does not suit. The framer takes
   it when it next starts, so a value written in sync applies after a pulse of
   ``rst_up_n`` (300 ns) and the relock, after which ``DN_TX_FILL`` is read
   again. Then write the carriers and the tables, and commit. The tables swap at the hyperframe named in the
   commit's acknowledgement.

Hand-off views
--------------

``make handoff FLOW_VARIANT=<run> HANDOFF_SIGNOFF=<func sign-off folder>
HANDOFF_SIGNOFF_SHIFT=<shift sign-off folder>`` writes the views into
``build/handoff``. It stops unless both sign-off folders judged the run's
final database. ``make check_handoff`` reads them back.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``adm.gds``
     - final layout
   * - ``adm.lef``
     - abstract: pins, supply taps, obstructions less the keep-out
   * - ``adm.v``
     - final netlist with scan
   * - ``lib/adm_func_{slow,typ,fast}.lib``
     - func mode at 1.08 V 125 C, 1.2 V 25 C and 1.32 V -40 C, latest clock to output (maximum library)
   * - ``lib/adm_func_{slow,typ,fast}_early.lib``
     - the same with the earliest clock to output (minimum library)
   * - ``lib/adm_shift_{slow,typ,fast}.lib``, ``lib/adm_shift_{slow,typ,fast}_early.lib``
     - shift mode, scan port arcs, latest and earliest
   * - ``spef/adm_<corner>.spef``
     - the sign-off's parasitics of each corner
   * - ``sdc/adm_<mode>_<corner>.sdc``
     - port constraints of func, shift and capture, with the block's clock arrival of the corner folded into the budgets and the shift clocks as virtual clocks
   * - ``scan/scan_chains.json``, ``scan/scan_chains.def``
     - chain and group definitions
   * - ``scan/tst_se_delay.tsv``
     - ``tst_se`` delay at each corner, for the tester's wait
   * - ``ir/drop.tsv``, ``ir/taps.tsv``, ``ir/func/*.png``, ``ir/shift/*.png``
     - worst drop a rail, current a tap and the drop maps of both workloads

The check reads the abstract back against the final database and the pin plan
of the floorplan, and times each port of the func and shift views in a
wrapper of one instance against the block's own timing at the slow and fast
corners, the late library for setup and the early one for hold. On the views
of run ``c11`` all 1,802 abstract checks pass and every port agrees within
0.3 ps (func slow corner; 0.2 ps at the fast corner, 0.1 ps for the scan
ports), against the check's 15 ps. With the late library
read for hold as well, as the views of run ``c2`` had to be, the slow corner
of run ``c2`` read up to 17.6 ps too much output hold slack on 40 func ports
and 8 scan outputs. The check's bad input moves every scan output of the
early slow shift view 30 ps later and must fail.

Not checked
-----------

- The figures are those of run ``c11`` (``runs/closure_c11.rst``). Its
  sign-off found no slack or electrical miss in either variant: the worst
  setup slack is +0.074 ns (func, slow corner), and the worst hold slack
  +0.034 ns in func and +0.074 ns in shift and capture (fast corner). Both
  variants gave SIGNOFF PASS, with DRC and LVS clean.
- The clock arrivals of the test modes, the ideal-clock error, the derate
  cost and the spread between the earliest and the latest clock to output
  (section Timing views) were measured on run ``c3`` and not again.
- The ideal-clock error and the cost of the derate were measured on one
  port, ``up_rx_data[0]``, with the views in a wrapper and the block with
  the sign-off's parasitics, not on every port.
- The abstract has no antenna figures, so the chip's antenna check does not
  see the block's gates behind its input pins.
- Every SRAM input of run ``c11`` passes the antenna ratio of 200 with the
  SRAMs' own part behind the pin counted, and the kit's antenna rule, read
  with a diffusion counted only where the metal made so far joins it, finds
  no gate over 200 (``runs/antenna_strict.rst``).
- The port check compares the views at an output load of 1 fF. The slope of
  the func views' load tables is the tool's and was not compared with the
  block's own timing. The shift views' tables were measured at each load.
- The shift views are measured the same way as the check times the block, so
  the check only shows that they read back as written. The capture mode has
  port constraints but no Liberty view.
- The views carry no power figures, and the IR analysis is static. Dynamic
  drop and the current density at the taps were not judged.
