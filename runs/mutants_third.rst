Third mutant draws (mut_slip_s1, mut_slip_s2)
=============================================

The five mutations listed as survivors left in the second draws now each fail
a run of the bench. Each was planted by hand in a copy of release 1.0's RTL
(a source change, so it hits every instance of the line) and run with
``signoff run signoff/adm.toml -j 2 --only design,bench`` in that copy.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - mutation
     - new test
     - first error on the mutated copy
   * - ``clock_mux.v:8``, shift clock input of ``u_cmux_dn0`` stuck at 0
     - ``test=shift_random`` leaves test mode with the functional resets released inside it and ``clk_dn`` stopped, and checks when the downstream port syncs
     - ``downstream port not in sync one hyperframe after its first K28.5 word``
   * - ``clk_rst.v:36``, ``shift_next[3]`` term stuck at 0
     - ``test=shift_random`` runs traffic in capture mode and counts the changes of outputs driven from each scan group
     - ``loc_dl moves 0 times in the second half of capture with traffic``
   * - ``clock_flop.v:8``, ``u_sflop2.d`` stuck at 1
     - ``test=shift_random`` checks that every output changes only at an edge of its own group's shift clock
     - ``loc_ul_tready never rises in capture mode``
   * - ``carrier_state.v:100``, ``drop_count[7]`` of carrier 6 stuck at 0
     - ``test=carriers`` gives carrier 6 a region of 160 entries and 160 drops a period
     - ``loc_dl sample 39c1242b tdest 6 last 0, expected 2203d08f tdest 6 last 0``
   * - ``mbist.v:74``, ``wait_count[0]`` stuck at 0 in ``wait_end``
     - ``test=mbist`` checks the session length of 5,145 ``clk_core`` cycles (specification, section MBIST)
     - ``MBIST session of 5140 clk_core cycles from the start edge to tst_mbist_done, 5145 expected``
   * - ``port_fifo.v:73``, ``full`` of ``u_dn_rx_fifo`` stuck at 0
     - ``test=slip`` fills each port FIFO (specification, section Full FIFOs)
     - caught through ``STATUS``, ``lof`` and the uplink checks on a copy with the upstream TX restart of release 1.1; on release 1.0 the run fails without a mutant (design review, E5)

Tying each of the twelve mux shift inputs to 0 in turn, ``test=shift_random``
catches ten. The shift inputs of ``u_cmux_up3`` and ``u_cmux_dn3`` clock only
the storage rows of the RX FIFOs, whose data the capture-mode run does not
see at the ports, so a stuck input there is still not caught by the bench. The
scan capture simulation on the stitched netlist sees them.

The bench now has 12 runs. Their Verilator wall times add up to 18.9 s on
release 1.0 (sign-off bench of run ``r10_bench``) and 18.7 s on release 1.1
(``mut_slip_s1``), inside the 40 s budget.

Draws
-----

Run ``slip`` fails on release 1.0 because of its upstream TX restart (design
review, E5), and the mutant check needs every run to pass with no mutant on,
so the draws were made on release 1.1, the patched copy of RTL and bench::

   make eco_copy
   signoff run signoff/adm_slip.toml -j 3 --only lock,design,bench,coverage,mutants
   signoff run signoff/adm_slip.toml -j 3 --only lock,design,bench,mutants --seed 2

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - all modules
     - control logic
     - time
   * - ``mut_slip_s1``
     - 1
     - 28 of 30
     - 17 of 20
     - 450 s
   * - ``mut_slip_s2``
     - 2
     - 26 of 30
     - 19 of 20
     - 492 s

Every survivor of both draws is a mutation answered in the second draws as
changing no output (``mbist.v:67`` ``~second_op``, the inverted clock of
``u_cfg.u_rx_up.store[11]``, the unreset first stages of ``u_dn_tx_fifo``'s
fill and ``u_up_rx_fifo``'s read pointer synchronizers, ``dl_period_start`` in
``drain_pending`` and ``drain_base``, ``swap_late``, the ``start_rise`` match
of ``mem_hold``, ``u_cwd.macro_enable`` and ``cf_count_q[1]``). None of the
five survivors above came up again. Coverage in ``mut_slip_s1``: 11 of 11
items passed with the three exclusions of the configuration.
