signoff-16 and signoff-17: release 1.0.1, the bench top with the settings check on rebuilt layouts
===================================================================================================

The layouts of 733ffc2 were built again in the main checkout (route-11 and
final-07, ``make final`` and ``make final-layout`` with ``NUM_THREADS=6``,
97 and 105 minutes side by side), since the machine that held route-10 and
final-06 had been replaced. No stage input changed since 733ffc2. Both
revisions then had a whole ``signoff run`` at 805c8fc, beside the locked
limits:

.. list-table::
   :header-rows: 1

   * - run
     - revision, layout
     - command
     - verdict
   * - signoff-16
     - base, route-11
     - ``signoff run signoff/nipissing_rpt.toml -j 8``, 06:25 to 06:52
     - SIGNOFF PASS nipissing_rpt: 30 passed, lock and record included
   * - signoff-17
     - final, final-07
     - ``signoff run signoff/nipissing_rpt_final.toml -j 6 -D build_dir=build``, 06:40 to 08:10
     - SIGNOFF PASS nipissing_rpt_final: 31 passed, lock, frozen and record included

The record check compares every main figure with ``runs/signoff.csv``
(signoff-12 and signoff-13) and passed for both: route-11 and final-07
repeat route-10 and final-06. The figures read from report.json equal
signoff-12's and signoff-13's to the last digit given in the README (base
setup +0.029 ns, hold +0.041 ns at fast, 63.933 mW, 930,277 um2, 50,324
placed cells; final +0.084 ns, +0.025 ns, 65.578 mW, 1,017,953 um2).
``runs/signoff.csv`` was not written again.

What the runs add is the bench of 17ab76d: the top ``nipissing_rpt_bench``
holds the locked testbench and the settings check of
``tb/rpt_settings_idle_check.sv``. The sign-off tool rejects a ``bind`` in
the design's bench (``bench/inside``), so the check sits beside the
testbench under a new top instead. Every bench-driven check passed with it:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-16 (base)
     - signoff-17 (final)
   * - bench
     - 17 of 17
     - 17 of 17
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - coverage, lines / branches
     - 99.82% / 98.19%
     - 99.84% / 98.42%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - power (workload on the final netlist)
     - 63.933 mW
     - 65.578 mW

Mutant 18 (``'~tx_alive_last' stuck at 1`` in ``rpt_cfg_source``) is now
caught by test=reset_tx (``mutants/mutants.csv``)::

    18,all,caught,test=reset_tx,"rtl/rpt_cfg_source.sv:40: '~tx_alive_last' stuck at 1, in the logic of u_ring.u_cfg_source.domain_up"

By hand, the bench built from a copy of the RTL with that one term changed
fails test=reset_tx with eight errors of the form::

    [38746111] ERROR first ds word 125.6 ns after a tx reset with no settings transfer in flight, before the transfer that the release starts could arrive (146.1 ns)
    BENCH FAIL: 8 errors

On the RTL the nine judged tx resets give their first ``ds`` word 282.1 to
317.8 ns after the release (bound 133.0 ns for the reset at twice the tx
rate, 146.1 ns otherwise).

Ready paths
-----------

DR-2 asked for the timing of ``lv_ready`` and ``bco_ready``, which drive
their output stages' load enables directly. The sign-off run's own timing
scripts were run again with ``report_checks -from`` each port added, on the
runs' SPEF and constraints (``timing/func/CORNER/sta.tcl``):

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - base setup, slow
     - base hold, fast
     - final setup, slow
     - final hold, fast
   * - ``lv_ready``
     - 4.3 ns
     - +0.507 ns (local FIFO entry gate)
     - +0.312 ns
     - +0.131 ns (local FIFO entry gate)
     - +0.211 ns
   * - ``bco_ready``
     - 3.5 ns
     - +1.046 ns (queue count)
     - +0.356 ns
     - +1.433 ns (queue count)
     - +0.183 ns

Base, slow corner::

    u_rx.u_local.g_entry[3].u_gate.u_cell_part2/GATE (sg13g2_slgcp_1)    9.680    9.173    0.507 (MET)
    u_backchannel.u_queue.count[4]_reg/D (sg13g2_sdfrbpq_1)   10.231    9.185    1.046 (MET)

Final revision, slow corner::

    u_rx.u_local.g_entry[5].u_gate.u_cell_part2/GATE (sg13g2_slgcp_1)    9.865    9.734    0.131 (MET)
    u_backchannel.u_queue.count[4]_reg/D (sg13g2_sdfrbpq_1)   10.114    8.681    1.433 (MET)

Other runs at the same commits
------------------------------

- ``signoff run --only design,bench`` at 17ab76d: design 14 of 14, bench
  17 of 17 (83 s).
- ``signoff run --only mutants -j 3`` at 17ab76d: 100% of both draws (332 s),
  mutant 18 caught by test=reset_tx.
- ``signoff run --only coverage -j 3`` at 922b502: lines 99.8%, branches
  98.2% (191 s).

Not run
-------

The release bars (``--release``) were not applied. The stricter antenna
deck was not run again on route-11 and final-07; the GDS of 733ffc2's
stages is the one that route-09.rst reports.
