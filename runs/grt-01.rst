grt-01: SRAM-facing registers held in channel bands
====================================================

Run: commit fe00b2b with a first version of ``flow/guides.tcl`` (bands only),
424 rows, ``NUM_THREADS=4``. The reference is the same
commit without guides, through placement, the clock tree at a buffer distance
of 250 um and repair. Both are judged by a global route with no congestion
iterations (``make grt-trial``), with the adjustments of the regular stage, on
the placed database and on the clock-tree database.

What was tried
--------------

Every SRAM got a fence of six rows along its pin edge in the channel of its
buffer. Each band held that lane's 32 capture registers
(``u_tx.capture_data[128b+32l+k]``), its held registers
(``u_tx.g_reader[b].u_reader.held_data[32l+k]``) and both write staging
entries (``u_rx.g_writer[b].u_writer.g_stage[*].data[32l+k]``), 1,512
registers in 12 bands. All other cells were left free, and the middle rows of
each channel stayed open for clock and repair buffers. The placer has no soft
region. A fence also keeps every other cell out of its area (the top-level
region reports the bands as dummy instances).

Tool lines::

    channel bands: 1512 registers in 12 bands of 6 rows
    [INFO GPL-0014] Region name: channel0_lane0.
    [INFO GPL-0015] Region area:                 15546.913 um^2
    [INFO GPL-0018] Movable instances area:       6875.568 um^2

Overflow by area, clock-tree database, no congestion iterations::

    overflow        macro    channel       west       east        all
    Metal2           2404         72         21          5       2502
    Metal3              9       4230        329          0       4568
    Metal4          41930       1005         21         14      42970
    Metal5            788       2962        376          0       4126

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - no guides
     - channel bands
   * - placement: WNS / TNS / hold (ns)
     - +0.652 / 0 / -0.534
     - -9.035 / -2313.5 / -0.514
   * - placement: overflow, of it Metal2 and Metal4 over macros
     - 12,130, 11,665
     - 48,377, 42,015
   * - clock tree and repair: WNS / TNS / hold (ns)
     - -0.199 / -1.039 / +0.050
     - not kept (log lost)
   * - same, estimated from global route (ns)
     - -0.017 / -0.027 / -0.505
     - -0.311 / -1.059 / -0.153
   * - clock tree: overflow, of it over macros
     - 21,357, 18,938
     - 54,186, 44,334
   * - cell area after the tree (um2) / utilization
     - 906,068 / 46.8%
     - 911,359 / 47.0%
   * - clock tree stage
     - 2 min 55 s
     - 5 min 35 s

.. image:: grt-01.png
   :width: 640

Red is capture, orange held, blue write staging, magenta the rest of the
readers, green the re-framer, cyan the rest of the writers, black the
downstream outputs, brown clock buffers.

Diagnosis
---------

The bands did what they were meant to do, and the overflow over the macros
still rose about threefold. The nets in the overflowing gcells over the macros
are now the held and captured data (``u_tx.g_reader[*].u_reader.held_data``
3,851 gcells, ``u_tx.capture_data`` 3,629) and the write data fanned out from
the west region to the staging entries of all three channels (11,992 gcells
on buffered nets, traced back to ``o21ai`` and ``inv`` drivers after
``u_rx.u_filter.word_data``). Without guides, the placer kept the write staging
partly in the west region and the held rows in the middle channel and the east
region, so fewer nets had pins in two channels.

Read data from channels 0 and 2 must reach the gather in the east region at
mid-height, 500 um away, and the write data must reach all three channels from
the west. With no congestion iterations, FastRoute keeps each net's Steiner
tree as FLUTE builds it, and a tree whose trunk stands over a macro crosses
the column on Metal2 and Metal4, where the macros leave no track. The
0-iteration overflow therefore counts trunks that a rip-up would move into the
regions. It is still the fastest measure we have, and it is worse here in every
layer.

The placement slack of -9 ns is not the tree's doing. The readers' control moved
to the west region, and unbuffered gates drive the re-framer 1.5 mm away. Repair
after the tree brings it back to -0.3 ns at the cost of 5,300 um2.

Not checked
-----------

- Global route with congestion iterations. A run with ten iterations on the
  reference clock-tree database was stopped after 27 minutes without a result.
- The clock-tree stage's own slack lines for the banded run. Its log was
  overwritten by a second start of the same stage, and the figures above come
  from the trial route.
