Floorplan check on a bad input
==============================

The floorplan check was run once on a database that must fail. The good
database was the placed stub netlist (``3_place.odb`` of the ``stub`` flow
variant), on which the check passes all 1,529 checks. The bad copy was made
from it by ``tests/make_bad_floorplan.tcl``, which turns the table SRAM
``u_tdl0.u_macro`` to R180 and moves the pin ``clk_core`` onto the east edge
on Metal3, beside the keep-out::

   CHECK_ODB=.../stub/3_place.odb BAD_ODB=build/flow_stub/bad_place.odb \
     openroad -no_init -exit tests/make_bad_floorplan.tcl
   CHECK_ODB=build/flow_stub/bad_place.odb \
     openroad -no_init -exit tests/check_floorplan.tcl

The check exited with status 1 and reported both faults::

   FAIL: u_tdl0.u_macro is R180, only R0 and MX are allowed
   FAIL: pin clk_core on Metal3, planned Metal2
   FAIL: pin clk_core at (2094.68 1446.88) (2095.68 1447.08) is not on its stretch of the north edge
   check_floorplan: 3 of 1529 checks failed

A missing database (``CHECK_ODB`` unset or unreadable) also exits with
status 1. The keep-out checks were tried by hand on a further copy with a
TopMetal1 strap, a cell and ``u_cwd.u_macro`` inside the keep-out and the
Metal3 obstruction removed; each was reported. That copy is not kept.
