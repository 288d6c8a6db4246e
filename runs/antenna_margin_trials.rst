Antenna margin trials
=====================

Trials of the ECO stage after release 1.4's run c9 (``closure_c9.rst``), on
that run's start database of the ECO stage, and one clean run that was
stopped. The ECO stage holds every antenna diode in place while it legalizes
its own cells, and gives a diode to each gate within 10% of the antenna
ratio where ``check_antennas`` sees no diffusion (``flow/antenna_margin.tcl``).

The stages before the ECO stage have the same scripts as in run c9. Runs c10
and c11 (``closure_c11.rst``), from clean checkouts at 12 threads, gave the
same ECO-stage figures as run e1, which started from run c9's
``5_3_fillcell.odb``, up to its first antenna-margin round: the same hold
endpoint, 238 drivers resized, 1,863 nets routed again, antenna rounds of
40, 7 and 1 nets, and the same 38 gates over 180.

- Run e1, ``make eco`` of commit fdebe59 (12 threads, 107 minutes beside run
  c10). With the diodes held in place the legalization left all 2,300 pins
  with a diode within 58.64 um, and 1,863 nets were routed again. The
  stage's own antenna rounds found 40, 7, 1 and 1 nets over the rule. The
  margin step then found 38 gates over 180 of the 15,954 nets it checked and
  gave them 38 diodes on 34 nets, routing 34 nets that cross the diodes
  again; its second round found 4 gates, two of them on ``net26224`` (272.6
  and 273.3 at Metal4). That net was neither a diode's net nor one that
  crossed a diode: the detailed route of the first round changed it while it
  routed those. After the second round one gate was left over 180, and
  ``check_antennas`` found a break on the final database: ``_127414_/B1`` on
  ``net26224``, 260.9 at Metal3, after that net's new route.
- Run c10, ``make signoff`` of commit fdebe59 from a clean checkout, was
  stopped in its ECO stage once run e1 showed the break. Its first margin
  round named the same 38 gates as run e1.
- Run e2, the margin loop of commit d30d22f on run e1's final database (3
  threads): one gate (``_127414_/B1``) given a diode, 3 nets that cross it
  routed again, 0 of the 4 nets routed again over 180, then 0 of 15,954 nets,
  and ``check_antennas`` 0 violations.
