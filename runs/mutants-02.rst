mutants-02: sharper bench checks pass the mutant bars
=====================================================

Run: ``signoff run signoff/nipissing_rpt.toml --only lock,design,bench,mutants``
on commit e8e04de, twelve bench runs in about 7 s.

The tool's own lines::

    PASS  bench        17 of 17 items passed, 131 s
    PASS  mutants      2 of 2 items passed, 340 s
    all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

What changed since mutants-01 (20 of 30, 13 of 20): the bench checks the
underflow count, the slot grid from the first ``ds`` word after a tx reset,
ring addresses with bits 6 and 7 set, the status capture cadence, the parser's
reject list (fill, eviction, verdict window), the lengthened and shortened
lines against the waits seen (new run ``line_length``), and a stream moved to
a lower-numbered buffer.

Survivors and why no port shows them:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``u_lb1_ram0.a_en`` stuck at 1
     - the idle write address is the next free row, which is written again before it is committed
   * - ``u_lb_tx_reset.stage1`` stuck at 1
     - the tx side of the buffer reset is released one cycle early, inside the uncertainty of the crossing
   * - ``~tx_alive_last`` stuck at 1 in the ring's transfer start
     - transfers repeat and reload the same settings
   * - ``candidate[0]`` stuck at 0 in the re-framer's first-candidate term
     - not reached by the bench in its time; a sharper slot-binding case is still to be written
   * - ``reject_valid[2]`` inverted in the parser's listed check
     - needs the third reject entry to match the open header in the verdict window; not reached
   * - three faults in the wait measurement (``arrival_age`` reset, saturation, reset value)
     - need waits above 4095 cycles or a wait known to within 32 cycles; the bench knows it to 40

The limit of two timed video packets per buffer (NF-3 in the design review)
keeps the bench from queueing three, so wait saturation stays untested.
