mutants-01: unmutated netlist fails the workload
================================================

Run: ``signoff run signoff/nipissing_rpt.toml --only mutants`` on the RTL of
commit 77218b0, before the mutants could be drawn.

The tool's own lines::

    ERROR mutants      0 of 1 items passed, 97 s
            error run: with no mutant on, run test=workload of nipissing_rpt_tb does not pass on
            the RTL as Yosys reads it: BENCH FAIL: 13 errors, after: [19793191] ERROR unexpected
            ds packet of stream 1, header d6b595c6, 1480 lanes at tx cycle 1908

Diagnosis
---------

The RTL passed all eleven runs, so the difference lay in how the RTL is read
for mutants (read_slang, proc, flatten, written back as Verilog). We ran the
workload on both and compared the ``ds`` words. They were equal except the CRC
lane, which was zero in the Yosys netlist. The re-framer's CRC generator alone
showed it in a random comparison (21 differences in 200 cycles). The insertion
``word[32*in_crc_lane +: 32] = crc`` is written by Yosys as a part-select with
a negative offset, ``crc[-32*lane +: 128]``, which Verilator evaluates as zero.
The stream filter's per-stream destination write had the same form. Changing
the ring node's unpacked settings array to a packed one, tried first, made no
difference.

Fix
---

Commit 39a9d30 writes both as loops over constant lane indices with a compare,
which is the same logic. The random comparison of the CRC generator then gave
no difference, and the mutant run drew its mutants.

.. list-table::
   :header-rows: 1

   * - run
     - unmutated workload on the Yosys netlist
     - mutants caught (all, control)
   * - before (77218b0)
     - fails, 13 errors
     - not drawn
   * - after (39a9d30)
     - passes
     - 20 of 30, 13 of 20 (bars 26 and 14)

The survivors are listed in ``signoff/pending`` and need sharper bench checks.
