ci-01: CI targets one at a time, and the whole CI run
=====================================================

``make -j 3 ci`` had taken 85 to 125 minutes on shared machines, most of it
the final revision's coverage and mutant builds in Verilator. 922b502 takes
those two checks out of CI (they run in the final revision's whole sign-off
run, ``make signoff``), keeps its lock, design and bench checks, and runs
the checks six at a time with a fixed split: the base's sign-off checks
with ``signoff -j 8``, the flow with 4 OpenROAD threads, the final
revision's checks with ``signoff -j 2``.

Each target alone
-----------------

A clean clone at b20482f with an empty build folder and an empty HOME, on
an otherwise idle 15-core machine, each target started by itself with the
split that CI gives it (``NUM_THREADS=4 SIGNOFF_JOBS=8 FINAL_CI_JOBS=2``),
08:50 to 09:12. The checks on the placed database ran after ``flow``, so
their times leave the flow out.

.. list-table::
   :header-rows: 1

   * - target
     - time (s)
     - result
   * - ``signoff-ci`` (base: lock, design, bench, coverage, mutants)
     - 232
     - pass; lock not applicable in the clone
   * - ``final-signoff-ci`` (final: lock, design, bench)
     - 810
     - pass
   * - ``unit``
     - 22
     - pass
   * - ``final-unit``
     - 32
     - pass
   * - ``xcheck``, ``xcheck-bad``
     - 1, 0
     - pass
   * - ``flow`` (synthesis to scan stitching)
     - 109
     - pass
   * - ``check-constraints``, ``check-constraints-bad``
     - 47, 23
     - pass
   * - ``signoff-early``
     - 30
     - pass
   * - ``check-floorplan``, ``check-floorplan-bad``
     - 4, 4
     - pass

The base's own Verilator builds are short: its bench, coverage and 50
mutants together took 232 s. What limits CI is the final revision's bench
build. Its C++ is one large translation unit that a single compiler process
takes over seven minutes to build at the sign-off tool's ``-O1`` (seen as
one ``cc1plus`` at 100% of a core), and the tool's build flags are not the
project's to change. More threads do not shorten it.

The whole run
-------------

A second clean clone at b20482f, empty HOME, the same idle machine:
``sh .ci/run`` (apt-get, then ``make ci``) took 879 s, 14.7 minutes, and
exited 0. The final revision's bench build is its critical path (810 s
alone); everything else ran beside it.

Not measured: a CI machine other than this one, and a run with a warm
package cache.
