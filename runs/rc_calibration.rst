Wire model against the sign-off extraction (run rel)
=====================================================

The flow's repairs at placement, clock tree and global route time wires with
the platform's per-layer R and C and 2 ohms a via. Sign-off extracts the
routed database with the kit's OpenRCX rules and 20 ohms a via, and its slow
and fast SPEFs are the typical extraction with the capacitance scaled by 1.12
and 0.88 (``*C_UNIT``). The model was measured on the routed database of run
rel (``6_final.odb``) against the sign-off SPEF of the same database, and a
calibrated model was written as ``flow/rc.tcl``.

Method
------

Each net's routed length per layer and its via cuts were read from the wires
of rel (written as DEF). Net R and C were read from the typical sign-off SPEF.
For each layer from Metal2 to Metal5, C per um was fitted by least squares of
the net totals against the length per layer, without an intercept. R per um
was fitted in the same way after 20 ohms per via cut had been taken out of
each net's R. The fit uses the 28,952 signal nets longer than 20 um, and the
2,530 clock nets longer than 20 um were fitted on their own. The placement
figures (``set_wire_rc``) weight the layer figures by the length share of
each layer. Their resistance also carries Via2 to Via4 at the rate seen per
um of routed wire (0.058 for signal, 0.066 for clock nets), because the
placement estimate has a via at each pin and none between layers. Metal1
carries no routed wire in rel and was not measured. ``flow/rc_fit.py`` repeats
the fit from the DEF and the SPEF in about ten seconds.

The fitted figures of rel are stable within 2% when the length threshold
changes from 0 to 100 um. The fitted resistance agrees with the rules' own
value for Metal2 to Metal5 (0.44 ohm/um).

.. list-table:: Wire model per layer, run rel (R in ohm/um, C in fF/um)
   :header-rows: 1

   * - layer
     - platform R
     - platform C
     - sign-off R
     - sign-off C, typ
     - sign-off C, slow
     - signal share
     - clock share
   * - Metal2
     - 2.535
     - 0.169
     - 0.451
     - 0.146
     - 0.163
     - 0.231
     - 0.325
   * - Metal3
     - 1.543
     - 0.183
     - 0.445
     - 0.158
     - 0.177
     - 0.386
     - 0.446
   * - Metal4
     - 0.631
     - 0.166
     - 0.435
     - 0.146
     - 0.163
     - 0.199
     - 0.155
   * - Metal5
     - 0.684
     - 0.086
     - 0.442
     - 0.163
     - 0.183
     - 0.184
     - 0.074
   * - signal wire rc
     - 2.073
     - 0.173
     - 1.610
     - 0.154
     - 0.172
     - 
     - 
   * - clock wire rc
     - 2.486
     - 0.145
     - 1.763
     - 0.145
     - 0.163
     - 
     - 

The vias Via1 to Via4 are 2 ohms in the platform model and 20 ohms in
``flow/rc.tcl``, as sign-off extracts them. ``flow/rc.tcl`` holds the typical
figures and scales the capacitance for each scene as sign-off scales its
SPEFs (1.12 for slow, 0.88 for fast, 1.0 for typ). A scene of any other name,
such as the single scene of a one-corner session, gets the slow figures.

Findings
--------

The platform capacitance is close to the extraction on Metal2 to Metal4 and
half of it on Metal5. Long nets that run mostly on Metal5 were therefore
estimated at 0.62 of their sign-off capacitance at global route (1,073
signal nets of rel longer than 200 um with more than half their length on
Metal5), and at 1.02 with ``flow/rc.tcl``. The net behind the one capacitance
violation of sign-off (``_077274_``, driven by ``_156036_/Y``, 1,004 um of
its 1,180 um on Metal5) shows the change::

   sign-off SPEF, slow      wire C 317.4 fF
   platform, global route   wire C 118.7 fF
   flow/rc.tcl, global route wire C 218.0 fF

The platform resistance per um is 1.4 to 5.7 times the extraction's, and its
vias a tenth, so the two errors partly cancel on net totals.

.. list-table:: Estimate over sign-off SPEF (slow), sums of net wire C and R, run rel
   :header-rows: 1

   * - nets
     - count
     - C, global route, platform
     - C, global route, rc.tcl
     - C, placement, platform
     - C, placement, rc.tcl
     - R, global route, platform
     - R, global route, rc.tcl
     - R, placement, platform
     - R, placement, rc.tcl
   * - signal, under 50 um
     - 43,530
     - 1.58
     - 1.52
     - 0.93
     - 0.93
     - 0.69
     - 1.43
     - 0.36
     - 0.78
   * - signal, 50 to 200 um
     - 14,173
     - 1.13
     - 1.13
     - 0.95
     - 0.94
     - 0.79
     - 1.22
     - 0.66
     - 0.85
   * - signal, over 200 um
     - 3,904
     - 0.87
     - 1.03
     - 0.94
     - 0.93
     - 0.98
     - 1.13
     - 1.53
     - 1.37
   * - clock, all
     - 2,608
     - 1.18
     - 1.18
     - 0.93
     - 0.97
     - 0.84
     - 1.25
     - 0.80
     - 0.94

Length classes are by routed length. The global-route estimate takes its
length from the guides, which give the short nets about 1.5 times their
routed capacitance under either model, and with 20 ohm vias its resistance
is now 1.1 to 1.4 times the extraction's. The placement estimate uses the
Steiner length and gives 0.93 to 0.95 of the signal capacitance under either
model. Neither of these is a per-um error, and neither is corrected in
``flow/rc.tcl``.

Timing
------

The same database was timed in func mode with ``flow/report_modes.tcl``
(one corner a session), once with the sign-off SPEF and once with each
estimate. A copy of the script sourced the model under test and chose the
estimate. It read the Liberty files into a scene named after the corner, so
that ``flow/rc.tcl`` applies its corner scale. Slack and slew are in ns and
capacitance in pF.

.. list-table:: Func mode on the routed database of run rel
   :header-rows: 1

   * - figure
     - sign-off SPEF
     - global route, platform
     - global route, rc.tcl
     - placement, platform
     - placement, rc.tcl
   * - setup, slow, worst
     - -0.006
     - +0.014
     - -0.057
     - +0.525
     - +0.548
   * - setup, slow, total
     - -0.009
     - 0
     - -0.177
     - 0
     - 0
   * - hold, slow, worst
     - +0.189
     - +0.119
     - +0.070
     - +0.220
     - +0.232
   * - setup, fast, worst
     - +2.793
     - +2.554
     - +2.678
     - +2.717
     - +2.799
   * - hold, fast, worst
     - +0.048
     - +0.050
     - +0.022
     - +0.074
     - +0.070
   * - worst slew, slow (limit 0.595)
     - 0.685
     - 0.595
     - 0.616
     - 0.401
     - 0.397
   * - pins over slew, slow
     - 2
     - 1
     - 1
     - 0
     - 0
   * - pins over capacitance, slow
     - 1
     - 0
     - 0
     - 0
     - 0

No pin is over a limit at the fast corner with any of the parasitics. With
``flow/rc.tcl`` the global-route setup slack is 0.05 ns below sign-off where
the platform model was 0.02 ns above it. The worst hold at the slow corner
is at an SRAM input in every case (``u_cwu.u_macro`` with the SPEF,
``u_drop0.u_macro`` with the estimates) and reads lower than sign-off with
either model. The calibrated model does not show the capacitance violation
at ``_156036_/Y`` (0.323 pF against a limit of 0.300 pF). Its net has 1.5
times the average capacitance per um of its layers, and the fitted figures
give 214 fF for its routed wires. The placement estimate stays optimistic by
about 0.5 ns of setup with either model.

Wiring into the flow
--------------------

ORFS reads a per-layer model from ``LAYER_PARASITICS_FILE`` in every stage
that loads the design (``load.tcl`` and ``open.tcl``). ``SET_RC_TCL`` is
described in ``variables.yaml`` but no script reads it. The setting is::

   export LAYER_PARASITICS_FILE = $(project)/flow/rc.tcl

``flow/eco.tcl`` and ``flow/report_modes.tcl`` source ``flow/rc.tcl``
themselves. ``flow/rc.tcl`` must be sourced after the Liberty files are read,
because it sets each scene that exists then. The detail placement step of
ORFS sources the platform file after it loads the design, so its own
estimate still uses the platform model. This is harmless, because the clock
tree stage loads the design again and gets ``flow/rc.tcl``.

Not checked
-----------

The flow has not been run with ``flow/rc.tcl``, so its effect on the repairs
at placement, clock tree and global route is not measured. Every figure
above comes from the one routed database of rel. Sign-off's own func hold at
the fast corner is +0.017 ns on paths from the ``tst_si`` ports, which
``flow/report_modes.tcl`` does not report, so the table compares both
parasitics through the same script instead. Metal1 takes the rules'
resistance and the Metal2 capacitance, and TopMetal1 and TopMetal2 are
outside the routing layers and are not set.
