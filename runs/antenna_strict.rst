Antennas at the SRAM inputs
===========================

Found after run c4, on the final databases of run c3 (release 1.0) and run c4
(release 1.1): seven nets into SRAM address inputs break the kit's cumulative
antenna ratio of 200 once the part that the SRAM's own wiring takes is
counted. Sign-off's antenna check passed both databases with 0 nets
(``check_antennas`` on the final database), and the flow's antenna repair put
no diode on these nets. Not repaired in either release; ``signoff/pending``
lists the item with a ``tool:`` reason.

What was run
------------

``tests/antenna_strict/pins.sh DATABASE OUT`` on ``c3/6_final.odb`` and
``slip/6_final.odb`` of run c4's build (23 seconds each). For every net that
reaches a macro input, it runs ``check_antennas -net NET -verbose`` and adds,
at each pin of the 14 SRAMs, the cumulative ratio that the SRAM's abstract
gives for its own wiring behind the pin (``ANTENNAMAXAREACAR``) to the
cumulative ratio of the block's route; a pin fails where the sum is over the
ratio that ``check_antennas`` requires at that layer (200 until a diffusion is
joined). Run c4::

   antenna macro pins: u_ulr1.u_macro/A_ADDR[5] on net20622: 235.1 = route 164.9 + macro 70.2 (required 200)
   antenna macro pins: u_tul1.u_macro/A_ADDR[7] on net28684: 223.5 = route 160.8 + macro 62.7 (required 200)
   antenna macro pins: u_cwd.u_macro/A_ADDR[4] on net18667: 213.9 = route 152.2 + macro 61.6 (required 200)
   antenna macro pins: u_ulr1.u_macro/A_ADDR[3] on net20620: 211.7 = route 190.8 + macro 20.9 (required 200)
   antenna macro pins: u_dlr1.u_macro/A_ADDR[0] on net22811: 210.0 = route 164.8 + macro 45.2 (required 200)
   antenna macro pins: u_ulr1.u_macro/A_ADDR[4] on net20621: 207.6 = route 146.0 + macro 61.6 (required 200)
   antenna macro pins: u_dlr0.u_macro/A_ADDR[1] on net18711: 201.5 = route 161.8 + macro 39.7 (required 200)
   antenna macro pins: 1916 pins, 7 over the required ratio
   antenna macro pins: 0 passed, 1 failed

Run c3 gives the same seven lines: the ECO of release 1.1 did not touch these
nets. Each net is one buffer (``sg13g2_buf_1`` to ``sg13g2_buf_8``) driving one
SRAM pin, with no antenna diode; its route climbs to Metal4 or Metal5, and
its long Metal3 or Metal4 stretch reaches the pin before the driver's drain
is joined.

``tests/antenna_strict/run.sh GDS OUT`` reads the GDS instead, with the
kit's antenna deck changed in three places, written into ``OUT`` at each
run: the deck's exemption of a whole net that has any diode area on it is
dropped, and at each metal level a gate counts as protected only if a diode
over 0.16 um2 is joined to it by the metal made up to that level, as during
manufacture; the include files are read from the kit. It took 14 minutes a
GDS on one core. On both runs' GDS it gives the same 62 items on 14 gate
polygons (two a pin), all inside the SRAMs, 28 to 47 um from their pin rows.
Run c4::

   antenna strict: gate at (719.755, 502.550) um, first over at Ant.b_Metal4, cumulative ratio 235.5 (limit 200)
   antenna strict: gate at (1339.845, 1164.090) um, first over at Ant.b_Metal3, cumulative ratio 223.8 (limit 200)
   antenna strict: gate at (1554.475, 1590.870) um, first over at Ant.b_Metal2, cumulative ratio 214.2 (limit 200)
   antenna strict: gate at (2173.495, 515.610) um, first over at Ant.b_Metal4, cumulative ratio 210.4 (limit 200)
   antenna strict: gate at (719.755, 507.210) um, first over at Ant.b_Metal4, cumulative ratio 208.0 (limit 200)
   antenna strict: gate at (696.805, 510.950) um, first over at Ant.b_Metal4, cumulative ratio 205.0 (limit 200)
   antenna strict: gate at (1676.695, 517.750) um, first over at Ant.b_Metal4, cumulative ratio 201.8 (limit 200)
   antenna strict: 14 gate polygons over 200
   antenna strict: 0 passed, 1 failed

(each pin's second gate polygon, with the same ratio, left out here). The
two readings agree within 0.4 of a ratio on six pins. The seventh, 205.0 in
the GDS against 211.7 by ``pins.sh``, is ``u_ulr1``'s ``A_ADDR[3]``: both give
its Metal4 a ratio of 154.63, and they split the rest between the route's
lower metals and the macro differently. The worst gate's Metal4 ratio in the
GDS, 160.77, likewise equals that of ``check_antennas`` on ``net20622``.

Both scripts fail on these databases, which is their bad input seen to fail.
``pins.sh`` passes on the trial repair below; ``run.sh`` has not been seen to
pass. Neither is part of ``make signoff``.

The kit's antenna deck as shipped, run with KLayout on run c4's GDS (14
minutes), gives no item: it exempts any net with a diffusion on it, and each
of these nets has its driver's drain. Sign-off's DRC does not run the
antenna deck (none of the decks in its run names an antenna rule), and its
antenna group is ``check_antennas`` on the database.

Cause
-----

``check_antennas`` counts the block's route from the pin outwards and leaves
out ``ANTENNAMAXAREACAR``, so a route of up to 200 passes at a pin whose
macro already takes 20.9 to 70.2 of the ratio. The flow's antenna repair
judges by the same check, so these nets got no diode.

Trial repair
------------

``eco/antenna_pins.tcl`` (run ``antrial``) on a copy of run c4's final
database, with the list that ``pins.sh`` wrote, at 4 threads: a
``sg13g2_antennanp`` placed 3 um outside the macro's pin edge and legalized
with every other cell locked (it landed 13 to 40 um from its pin), the seven
nets and the 9 nets that cross the diodes routed again, 11 minutes in all
(detailed route 6 minutes 40 seconds)::

   antenna pins: 7 diodes, 7 nets of theirs and 9 nets that cross them routed again
   [INFO ANT-0002] Found 0 net violations.
   antenna macro pins: 1916 pins, 0 over the required ratio
   antenna macro pins: 1 passed, 0 failed

The router left no marker. ``eco/footprint.py`` against run c4
(``antenna_trial_footprint.txt``): 7 cells added, none moved, removed or
resized, 51 nets with other shapes, 123 um more wire.

Not done
--------

- The trial is not the release. Taken into a release, it changes both
  releases' databases and needs their whole sign-off again (timing, DRC and
  LVS of the trial's database were not run, nor ``run.sh`` on its GDS).
- ``run.sh`` was run on the GDS of runs c3 and c4, ``pins.sh`` on their
  databases and on the trial's, and on those of runs c6 and c7 (below).
  ``run.sh`` was not run on the GDS of runs c6 and c7, nor the trial repair
  on their databases.

Release 1.2
-----------

The databases of release 1.2 are routed anew, so other nets meet the ratio.
``pins.sh`` on the final database of run c7 (release 1.2)::

   antenna macro pins: u_cwu.u_macro/A_ADDR[5] on net22351: 233.1 = route 162.9 + macro 70.2 (required 200)
   antenna macro pins: u_ulr1.u_macro/A_ADDR[6] on net24475: 206.8 = route 151.4 + macro 55.4 (required 200)
   antenna macro pins: 1916 pins, 2 over the required ratio
   antenna macro pins: 0 passed, 1 failed

On run c6's database three pins were over (206.6 at ``u_cwd``'s
``A_ADDR[4]``, 205.7 at ``u_dlr1``'s ``A_ADDR[4]``, 201.4 at ``u_cwd``'s
``A_DIN[10]``). ``make signoff`` runs ``pins.sh`` as a step, which stood as a
listed miss of that release under the ``adm:antenna`` row of
``signoff/pending``.

Release 1.3
-----------

Run c8 lays out release 1.3 anew from RTL. Its sign-off passed the antenna
group in both variants again, and ``pins.sh`` on its final database finds two
address inputs of one SRAM over the ratio::

   antenna macro pins: u_tul1.u_macro/A_ADDR[5] on net32047: 249.8 = route 179.5 + macro 70.2 (required 200)
   antenna macro pins: u_tul1.u_macro/A_ADDR[4] on net32048: 227.3 = route 165.7 + macro 61.6 (required 200)
   antenna macro pins: 1916 pins, 2 over the required ratio
   antenna macro pins: 0 passed, 1 failed

``run.sh`` on the GDS of run c8 (26 minutes, after the run) finds the same
two inputs, two gate polygons each, at ratios that agree with ``pins.sh``
within 0.4::

   antenna strict: gate at (1362.795, 1164.090) um, first over at Ant.b_Metal3, cumulative ratio 250.1 (limit 200)
   antenna strict: gate at (1362.795, 1165.690) um, first over at Ant.b_Metal3, cumulative ratio 250.1 (limit 200)
   antenna strict: gate at (1362.795, 1170.350) um, first over at Ant.b_Metal3, cumulative ratio 227.7 (limit 200)
   antenna strict: gate at (1362.795, 1168.325) um, first over at Ant.b_Metal3, cumulative ratio 227.7 (limit 200)
   antenna strict: 4 gate polygons over 200
   antenna strict: 0 passed, 1 failed

The ``pins.sh`` step stood as the listed miss of that release's ``make
signoff`` under the ``adm:antenna`` row of ``signoff/pending``.

Release 1.4
-----------

Release 1.4 keeps the RTL of release 1.3 and puts an antenna diode beside
every SRAM input pin and beside every cell input that an SRAM output drives
(``flow/macro_diodes.tcl``). An SRAM output joins its drain only at its pin on
Metal2, so the gates that it drives are covered too. The flow adds the diodes
after the global route's last repair (``flow/grt_post.tcl``) and again in the
ECO stage for pins that its repairs move to a net of their own. Each diode
starts 3 um outside the pin edge, or at the driven cell, and the legalizer
takes it to a free site.

Run c9 added 1,905 diodes at SRAM inputs and 384 at driven cells after the
global route. Eleven SRAM inputs already had a diode of the flow's antenna
repair within reach. The ECO stage gave 121 SRAM inputs a buffer beside the
pin for slew, and added 121 diodes at those inputs and 2 at driven cells on
the nets that its repairs made. ``tests/macro_diodes.tcl`` checks that each of
the 2,300 pins has a diode on its net within 60 um::

   after the global route (5_1_grt.odb)
   macro diodes: 2300 pins, 0 without a diode, farthest diode 58.6 um from its pin
   final database (6_final.odb)
   macro diodes: 2300 pins, 34 without a diode, farthest diode 59.7 um from its pin

Every pin of the final database has a diode on its net, the farthest 93.3 um
away. The ECO stage legalized its new cells and its 238 larger drivers, among
them 121 slew buffers and 121 diodes beside SRAM pins, and pushed 34 of the
flow's diodes past 60 um, 30 of them along the pin edge of ``u_dlr0``; the
step stood as a listed miss of run c9 under the row ``macro_diodes`` of
``signoff/pending``.

``pins.sh`` on the final database of run c9 finds no SRAM input over the
ratio::

   antenna macro pins: 1916 pins, 0 over the required ratio
   antenna macro pins: 1 passed, 0 failed

``run.sh`` on the GDS of run c9 (run by ``make signoff`` beside the sign-off,
on one core, 17 minutes) finds no gate inside an SRAM over the ratio, and two
gates of logic cells just over it::

   antenna strict: gate at (1760.980, 253.850) um, first over at Ant.b_Metal4, cumulative ratio 201.1 (limit 200)
   antenna strict: gate at (1761.865, 255.320) um, first over at Ant.b_Metal4, cumulative ratio 201.1 (limit 200)
   antenna strict: gate at (540.820, 1280.090) um, first over at Ant.b_Metal3, cumulative ratio 200.4 (limit 200)
   antenna strict: gate at (541.705, 1278.360) um, first over at Ant.b_Metal3, cumulative ratio 200.4 (limit 200)
   antenna strict: 4 gate polygons over 200
   antenna strict: 0 passed, 1 failed

The first pair lies in the scan flop ``u_lul0.dout[19]`` (``sg13g2_sdfrbpq_1``),
21 um above ``u_lul0``, the second in the clock mux cell
``u_clk_rst.u_cmux_up1.u_cell`` (``sg13g2_mux2_2``). At those metal levels the
gates' nets reach them before a diffusion is joined. Sign-off's antenna group
and the flow's repair passed both nets. They stood as a listed miss of run
c9 under the ``adm:antenna`` row of ``signoff/pending``.

On the GDS of the first ECO of run c9 (c9a, ``closure_c9.rst``) the same
deck found one logic gate, the ``A`` input of a ``sg13g2_nor3_1`` at 200.3,
first over at Metal2. The second ECO routed 2,019 nets again, so other nets
meet the ratio, as the SRAM inputs did from release to release.

Release 1.4, run c11
--------------------

Run c11 (``closure_c11.rst``) is release 1.4's database. Its ECO stage holds
every antenna diode in place while it legalizes its own cells, so the final
database keeps every pin within reach::

   macro diodes: 2300 pins, 0 without a diode, farthest diode 58.6 um from its pin

The kit's deck read strictly puts a gate over 200 where ``check_antennas``
reads about 1% less and sees no diffusion at that level (run c9: 201.1
against 198.6, 200.4 against 198.2). The ECO stage's last step
(``flow/antenna_margin.tcl``) reads ``check_antennas -net NET -verbose`` for
every net of 60 um or more and gives a diode to each gate over 180 at a metal
level whose required ratio is 200, the rule without a diffusion; it checks
the nets that it routed again and then every net, until no new gate is over
180. On run c11 it placed 42 diodes in three rounds; one gate stays at 193.0
at Metal2 (``u_dl_remap.data0_q[22]``, ``D``), whose diode joined the net
above that level. On run c11's final database and GDS::

   antenna macro pins: 1916 pins, 0 over the required ratio
   antenna strict: 0 items, no gate over 200
   antenna strict: 1 passed, 0 failed

Sign-off's antenna group passed in both variants (0 nets break an antenna
rule).
