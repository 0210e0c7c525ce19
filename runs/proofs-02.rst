proofs-02: the slot_first mutant proof on the mended line-length control
=======================================================================

``make mutant-proofs`` (SymbiYosys, ``smtbmc yices``, k-induction of depth
3, time-out 1800 s) proves that the mutant ``slot_first`` never reset equals
the RTL at the ports of ``rpt_tx_datapath`` (runs/proofs-01.rst). At
4247b70, whose line-length control adds the drop levels and the kept waits
(18 flops in ``rpt_line_timing``: 9 outputs and 233 registers compared), the
base case passed within seconds and the induction step had not finished
when the time-out stopped it after 1800 s. The same target on release 1.3's
RTL (842a863), run at the same time on the same machine, passed in 3.5
minutes. Neither depth 1 nor depth 2 with Yices, nor the ``abc pdr`` engine,
nor depth 1 with Z3 finished within the time recorded in the table.

.. list-table::
   :header-rows: 1

   * - RTL
     - engine
     - result
   * - 842a863
     - ``smtbmc yices``, depth 3
     - PASS in 3.5 minutes
   * - 4247b70
     - ``smtbmc yices``, depth 3
     - not finished in 30 minutes (time-out)
   * - 4247b70
     - ``smtbmc yices``, depth 2
     - not finished in 15 minutes (stopped)
   * - 4247b70
     - ``smtbmc yices``, depth 1
     - not finished in 30 minutes (time-out)
   * - 4247b70
     - ``abc pdr``
     - not finished in 30 minutes (time-out)
   * - 4247b70
     - ``smtbmc z3``, depth 1
     - not finished in 40 minutes (time-out)

``mutant-proofs`` and ``final-mutant-proofs`` therefore fail and left CI;
``mutant-proofs-bad`` (the mutant ``underflow`` never reset, found different
at step 3 in 7 seconds) stays. ``slot_first`` never reset stays a survivor
of the benches, equivalent by reading and proved only on release 1.3's RTL.
