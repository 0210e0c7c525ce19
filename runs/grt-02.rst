grt-02: read-side bands only, and the east seed
================================================

Run: commit fe00b2b, 424 rows, ``NUM_THREADS=4``, with two variants of
``flow/guides.tcl`` that grt-01 led to. Judged at placement by a global route
with no congestion iterations, as in grt-01.

Read-side bands
---------------

The bands of grt-01 held only the capture and held registers (744 in 12
bands), and the write staging was left free. Tool lines::

    channel bands: 744 registers in 12 bands of 6 rows
    cells: 29956 logic (7236 flops), 4823 buffers, 7791 ties, 12 macros
    standard cell area: 777557 um2, row area: 1937547 um2, utilization: 40.1%
    worst setup slack -16.925 ns, total negative slack -14268.966 ns, worst hold slack -0.477 ns

    overflow        macro    channel       west       east        all
    Metal2           6703        124          1         13       6841
    Metal3              4        278         22          1        305
    Metal4          21945        559          2         15      22521
    Metal5            731        156         36          4        927

.. list-table::
   :header-rows: 1

   * - placement, 0 iterations
     - no guides
     - all bands (grt-01)
     - read-side bands
   * - overflow
     - 12,130
     - 48,377
     - 30,594
   * - Metal2 and Metal4 over macros
     - 11,665
     - 42,015
     - 28,648
   * - WNS (ns)
     - +0.652
     - -9.035
     - -16.925

With the read side fixed, the placer put most of the write staging entries
into the east region, next to the re-framer, far from the write data in the
west region. The nets over the macros were again the held and captured data
(6,225 and 4,642 gcells). The worst setup path runs from ``lb_open_rx`` to a
staging entry of buffer 2 through weak gates driving 0.33 pF, so the write
control now spans the die. The variant was not taken to the clock tree.

East seed
---------

The readers' other registers, the re-framer and the downstream output
registers (1,681) were fenced into the east region for a first placement
pass. The fence was then removed and the placement refined incrementally, so
that it acted as a start rather than a constraint.

- With a timing-driven first pass, the placer stopped in its buffering:
  ``[CRITICAL RSZ-2008] buffering pin wire12827/X: wire step options empty``.
- With a plain first pass, the incremental pass and legalization ran for
  13 minutes. The detailed placer was still in its diamond search
  (``dpl::Opendp::diamondSearch`` under ``ripUpAndReplace``, seen with gdb),
  and the run was stopped. There is no result.

Neither variant stayed in ``flow/guides.tcl``. Run grt-03 keeps the read
bands and adds fences for the write staging and the gather's first cells.

Not checked
-----------

- The clock tree and the global route after it for the read-side bands.
- Any congestion iterations.
