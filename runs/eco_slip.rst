ECO of release 1.1 (slip1 to slip3)
===================================

Release 1.1 adds the ``FIFO_SLIPS`` register and the upstream TX restart fix
(design review, E5) as a functional ECO on the final database of run ``c3``.
``make eco_slip`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy
under ``build/eco_slip``, synthesizes the patched RTL with the flow's settings
(variant ``slip_synth``) and runs ``eco/cones.py`` and ``eco/slip_patch.tcl``
on ``c3/6_final.odb``; ``make eco`` with ``ECO_LOCKED`` and the finishing
steps follow in variant ``slip``.

Patch
-----

``eco/cones.py`` simulates the netlist of ``c3`` and the patched one on the
same 65,536 random values of the ports and the register and SRAM outputs. On
a second synthesis of the unchanged RTL it finds no register or pin that
differs. On the patched RTL::

   registers added: 24
   register and macro pins rewired: 18
   gates added: 420

The rewired pins are ``u_cfg.read_data[3:0]``, ``u_cfg.state[6]`` and
``u_cfg.job_status[1]`` (the read mux and the address check of 0x016),
``u_up_framer.run_q`` and the read pointer registers of ``u_up_tx_fifo`` (the
restart). Synthesis rebuilt the whole read mux of those four bits, so its
cones end at registers rather than at gates of the old netlist, and most of
the 420 gates are that mux.

``eco/slip_patch.tcl`` then, on the frozen database with every start cell
locked:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - new cells at the mean of their connections, legalized into sites freed from filler
     - 462 cells (420 gates, 24 scan flops, 18 buffers), largest move 70 um
   * - nets past the fanout limit of 8
     - 18 nets keep 8 loads: a buffer takes the new pin and the nearest old load
   * - new flops on a leaf of their own clock tree with fewer than 8 loads
     - every flop found one, no new clock buffer
   * - new flops in a chain of their group, next to the nearest flop of the same tree, synchronizer stages in pairs
     - chains 644 to 674 flops (4.7% apart, limit 5%), groups 24.43 to 25.30%, 39 lockup latches as before
   * - gates of the old cones that now drive nothing
     - 173, left in place with their inputs connected, so that no start cell moves or goes
   * - nets routed again
     - 866 with changed pins, 416 that cross a new cell on Metal1 or Metal2

Routing
-------

Run ``slip1`` routed only the 866 nets with changed pins. The router started
at 9,157 violations, nearly all Metal2 shorts, and stood at 2,904 after five
passes (about 40 minutes), so it was stopped. The new cells sit in sites that
were filler, under Metal2 wires of nets that kept their routes, and a net
that keeps its wires and has no new guides is not moved by the router.

Run ``slip2`` also took the wires off the 416 nets that cross a new cell and
connected one pin of each again, which gives them new guides. The router went
from 7,632 violations to 0 in 27 passes (about 40 minutes)::

   7632 1463 1233 730 700 457 229 157 157 136 85 85 23 12 12 12 8 8 8 1 1 1 1 1 1 1 0

``check_antennas`` then found 44 nets, ``repair_antennas`` placed 86 diodes,
and the next route met the same blockage at the diodes: 2,547 violations,
still 296 after ten passes, when the run was stopped.

Run ``slip3`` makes the diodes make way as the new cells do: the 68 nets
whose wires cross one of the 86 diodes are routed again in an incremental
global route. Its first route gave the same 27 passes to 0 violations. After
the diodes the router went::

   2876 817 616 521 437 346 325 211 203 137 64

which is lower than slip2 at every pass, but the run was still routing when
the session ended, and it was stopped there.

Not run yet
-----------

No run has finished the ECO stage, so the repair stage on the sign-off
extraction, the finishing steps, the sign-off of ``adm_slip`` in both
variants, the frozen check and the project's own checks on the ECO's database
have not been run. No figure of timing, IR, DRC or LVS exists for release 1.1.
Each router pass over the whole die takes 2 to 10 minutes on 8 threads, so the
stage takes at least an hour and a half. The next step is to let the antenna
round finish, or to place the diodes during the first route so that one
route serves both.
