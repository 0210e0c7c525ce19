short-reset-01: short resets of rx, tx and the ring on release 1.1
==================================================================

NF-9 was found with 0.5 ns ``tx_rst_n`` pulses: tx clears its own settings,
but the ring's synchronizer of tx's reset synchronizer can miss a release
that is low for only one or two ``tx_clk`` cycles, so no transfer starts and
``ds_valid`` stays low. We widened the check to all three resets and put the
failing cases into the sign-off bench. Both runs are on release 1.1's RTL
(the base) and on the final revision (the base with ``eco/final`` applied).

Short reset matrix
------------------

``tests/cases/short_reset_tb.sv`` resets one domain at a time in
mid-traffic. Every stream sends a packet of 30 payload lanes every 100
``rx_clk`` cycles, and a frame is two packets. The settings in use make
stream 1 local, send streams 0, 2 and 3 to buffers 0, 1 and 2, and give lines
of exactly 200 cycles with four slots of 44 words. The cases are:

- pulses of 0.5 ns and of one and two periods of the domain's own clock
  (8.695 ns for rx, 8.694 ns for tx, 40 ns for the ring), at 16 phases: every
  2.5 ns after a ``ring_clk`` edge for rx and tx, every 0.54 ns after a
  ``tx_clk`` edge for the ring (``rx_clk`` drifts against ``tx_clk``, so its
  phase is printed with each case);
- resets of each domain with a settings transfer in flight, after a write
  whose request rises at the third ``ring_clk`` edge after its seventh byte:
  3 ns after the request rose (not yet acknowledged), and at 16 points from
  42.5 to 117.5 ns after it (acknowledged, until the ring lowers it at the
  sixth edge), each with the three lengths.

Each reset is followed by an access in the first cycle after it ends: for
rx a start of frame of the local stream whose header is in the first word
that the parser takes, for tx the first line on ``ds``, and for the ring a
write of ``LAT_WINDOW`` whose first byte is sampled at the third ``ring_clk``
edge after the release. A case fails on any of three kinds of error:

- settings: the domain must have its settings again within a bound. A
  release reaches the ring through the domain's own synchronizer (two of its
  cycles) and the ring's (three ``ring_clk`` edges, as for the status
  clearing), and the transfer that follows is loaded within the 32
  ``ring_clk`` cycles given to a write. This is 1417 ns for rx and, with two
  more ``tx_clk`` cycles for the first line, 1435 ns for tx. The first start
  of frame of each stream after the bound must then reach its destination (rx
  and tx), ``ds_valid`` must be high by the bound and every later packet must
  lie in its slot of a line grid counted from the first word (tx), and after a
  ring reset the reset values must be in use by 32 ``ring_clk`` cycles after
  the write (stream 0 on ``lv``, stream 1 off it);
- status: ``RX_STATUS`` (rx) or ``TX_STATUS`` (tx), read from the first
  ``ring_clk`` cycle after the reset ends, must read zero. The bench first
  makes the register non-zero (a packet with a bad CRC, or stream 3 paused for
  three lines);
- ports: the reset table and the port rules, such as ``lv_valid``,
  ``bco_valid``, ``lc_ready``, ``ds_valid``, ``bci_ready`` and
  ``ring_out_valid`` low at once and through the reset, ``lc_ready`` high four
  cycles and ``bci_ready`` 26 cycles after the release, no ``lv`` packet
  before a start of frame, the first-cycle packet dropped when no transfer was
  in flight, every packet whole and unchanged, and the ring's responses.

A failed case is followed by a 200 ns reset of the same domain, so that the
next case starts clean. The run was::

    make short-reset                # base, build/short_reset/run.log
    make final-short-reset          # final, build/final/short_reset/run.log

Verilator builds the bench once (8 s) and runs the three domains side by
side (9, 12 and 8 s of 1.1, 1.5 and 1.2 ms simulated). Both revisions give
``SHORT RESET FAIL: 92 of 297 cases``, with the same case lines. Typical
lines::

    ERROR tx 0.500 ns, ring +2.0 ns: register 12 reads 00000005 in the first ring_clk cycle after the reset, expected zero
    ERROR tx 0.500 ns, ring +2.0 ns: ds_valid still low 1435 ns after the release
    ERROR rx 0.500 ns, ring +2.0 ns: start of frame 98 of the local stream not on lv: rx is without settings

Failing cases, the same on both revisions (phases in ns after a ``ring_clk``
edge, or in ns after the request rose):

.. list-table::
   :header-rows: 1

   * - domain
     - reset
     - failed
     - settings
     - status
     - phases
   * - rx
     - 0.5 ns
     - 10 of 16
     - 10
     - 10
     - 2.0 to 22.0, 27.0
   * - rx
     - 8.695 ns
     - 8 of 16
     - 8
     - 8
     - 2.0 to 12.0, 17.0 to 22.0
   * - rx
     - 17.39 ns
     - 4 of 16
     - 4
     - 4
     - 2.0, 4.5, 9.5, 12.0
   * - rx
     - in flight
     - 25 of 51
     - 5
     - 25
     - settings: 102.5 and 107.5 (0.5 ns), 92.5 and 97.5 (8.695 ns), 87.5 (17.39 ns)
   * - tx
     - 0.5 ns
     - 10 of 16
     - 10
     - 10
     - 2.0 to 24.5
   * - tx
     - 8.694 ns
     - 8 of 16
     - 8
     - 8
     - 2.0 to 19.5
   * - tx
     - 17.39 ns
     - 4 of 16
     - 4
     - 4
     - 2.0 to 9.5
   * - tx
     - in flight
     - 23 of 51
     - 4
     - 23
     - settings: 102.5 (0.5 ns), 87.5 and 97.5 (8.694 ns), 82.5 (17.39 ns)
   * - ring
     - all
     - 0 of 99
     - 0
     - 0
     -

A case fails where the domain's reset synchronizer is low across no
``ring_clk`` edge: the pulse starts after an edge and its release, two own
cycles after the pulse ends, comes before the next. rx behaves as tx. In the
matrix every settings failure also fails the status read, because the ring
clears its copy of a domain's status through the same synchronizer. With a
transfer in flight, a reset before the acknowledge is harmless, since the
sink loads the request level after its release. A reset after the
acknowledge fails the settings check only in the last 12 to 33 ns before the
request falls, where the sink's synchronizer cannot see the request again
before it falls. The status read fails in every in-flight case whose reset
the ring does not see. No port rule failed, and the ring's own resets of
any length and phase recover.

Sign-off bench
--------------

``tb/rpt_short_resets.sv`` adds six resets that end before the next
``ring_clk`` edge at any phase of their own clock, placed after the
testbench's own resets and driven through its reset tasks (``+short_resets``
on the ``reset_rx``, ``reset_tx`` and ``reset_ring`` runs):

.. list-table::
   :header-rows: 1

   * - run
     - after
     - reset
     - judged by
   * - reset_rx
     - rounds 0 and 1, 1.5 us after the release
     - rx 0.5 ns at +2.0 ns, rx 17.39 ns at +4.5 ns
     - no local packet after the reset
   * - reset_tx
     - rounds 0 and 1, 1.5 us after the release
     - tx 0.5 ns at +2.0 ns, tx 8.694 ns at +9.5 ns
     - no ds packet after the tx reset
   * - reset_ring
     - rounds 0 and 1, 2.4 us after the ring's release
     - rx 8.695 ns at +9.5 ns, tx 17.39 ns at +4.5 ns
     - no local packet after the reset; packets never sent at the end

``signoff run signoff/nipissing_rpt.toml --only design,bench --out
build/so-bench`` on release 1.1's RTL::

    fail run/test=reset_rx,short_resets: BENCH FAIL: 213 errors, after: [203725540] ERROR no local packet after the reset
    fail run/test=reset_tx,short_resets: BENCH FAIL: 3 errors (ERROR no ds packet after the tx reset, twice; ERROR TX_STATUS still zero before the tx reset)
    fail run/test=reset_ring,short_resets: BENCH FAIL: 657 errors, after: [204621228] ERROR no local packet after the reset

The other nine runs pass. ``signoff run signoff/nipissing_rpt_final.toml
-D build_dir=build --only design,bench`` gives the same three failures with
the same first error lines, and its other nine runs pass. The three runs
stand in ``signoff/pending`` for both revisions until the RTL is changed;
the base's run with the pending rows reads OPEN, and the final revision's
run was made before the rows were added. Simulated time and Verilator wall
time of the three runs (the wall time varies with the machine's load):

.. list-table::
   :header-rows: 1

   * - run
     - before
     - 1.1 with short resets
   * - reset_rx
     - 510 us, 0.84 s
     - 513 us, 0.57 s
   * - reset_tx
     - 550 us, 0.82 s
     - 568 us, 0.58 s
   * - reset_ring
     - 226 us, 0.37 s
     - 532 us, 0.58 s

On 1.1 the ``reset_ring`` run is longer because the final drain waits for
packets that tx never sends. All twelve runs took 3.9 s of simulation.

Candidate change
----------------

A candidate change to ``rpt_cfg_source`` was tried on a scratch copy of the
RTL and not committed: the ring also synchronizes each sink's settings-valid
level, and starts a transfer while either copy is low and none is in flight.
With it every settings check of the matrix passes (``SHORT RESET FAIL: 92 of
297``, all of them status only), and the short resets of the sign-off bench
recover (``reset_rx`` and ``reset_ring`` pass). It leaves two faults:

- the status read still fails in the same 92 cases, because the ring's
  status copy is still cleared only through the reset synchronizer that
  misses the pulse;
- ``line_length`` and ``reset_tx`` fail the bench's existing check that tx
  waits for the transfer that its release starts, on every long tx reset::

    ERROR first ds word 125.6 ns after a tx reset with no settings transfer in flight, before the transfer that the release starts could arrive (146.1 ns)

  The ring sees tx's settings-valid fall while tx is still in reset and
  starts a transfer then, which the specification rules out ("at no other
  time", and the request stays low through a reset of rx or tx). Either the
  fix or that paragraph has to change.

After the fix (release 1.2's RTL)
---------------------------------

The specification was changed after the review of the settings transfer
(ST-1 to ST-8 in ``doc/design_review.rst``), and the RTL with it (73da751).
The candidate above was reworked: a side that the ring sees in reset no
longer starts a transfer, so the idle-transfer check of NF-8 holds again,
and it no longer holds up the request. ST-3 leaves the ring's status copy
as it was, and the specification now allows the last capture from before a
reset shorter than a ``ring_clk`` period until the first capture after the
release. The matrix's status rule follows it: the first read must be zero,
or, after such a short reset, a second read 2 us after the release must
differ from the first (e159731).

.. list-table::
   :header-rows: 1

   * - RTL
     - base
     - final revision
     - sign-off bench (17 items)
   * - release 1.1, status rule before ST-3
     - 92 of 297 fail
     - 92 of 297 fail
     - 3 runs fail
   * - release 1.1, status rule after ST-3
     - 53 of 297 fail (settings only: rx 25, tx 28)
     - not run
     - not run again
   * - release 1.2 (e159731)
     - 297 pass
     - 297 pass
     - 17 of 17 pass (``--only lock,design,bench``)

The 53 failures on release 1.1 with the new status rule are::

    summary rx      0.5 ns 10 of 16 failed: settings 10, status  0, ports  0
    summary rx    1 period  8 of 16 failed: settings  8, status  0, ports  0
    summary rx   2 periods  4 of 16 failed: settings  4, status  0, ports  0
    summary rx   in flight  3 of 51 failed: settings  3, status  0, ports  0
    summary tx      0.5 ns 10 of 16 failed: settings 10, status  0, ports  0
    summary tx    1 period  8 of 16 failed: settings  8, status  0, ports  0
    summary tx   2 periods  4 of 16 failed: settings  4, status  0, ports  0
    summary tx   in flight  6 of 51 failed: settings  6, status  0, ports  0

These runs were made on the working build with ``make short-reset``
(``BUILD=build/r11 DESIGN_JSON=build/r11/src/design.json`` for release
1.1's RTL) and ``make final-short-reset``. The second status read was never
seen to fail: release 1.1 and 1.2 both bring a new capture within 2 us.
``signoff/pending`` is empty again.

Not tried
---------

- Back-channel traffic (``lc``, ``bci``, ``bco``) during the short resets;
  the matrix keeps them idle.
- Gate-level and mutant runs of the new bench runs; only the RTL bench ran.
- Each sign-off pulse on its own: on 1.1 the first failure in a run makes
  the later errors follow-on errors, so only the first pulse of
  ``reset_rx`` and ``reset_ring`` and both pulses of ``reset_tx`` were seen
  to fail by themselves.
- The ring cases judge rx's settings after a ring reset, not tx's, because
  the reset line length of 1500 cycles would need a 13 us line per case.
- The port rules were never seen to fail, since no RTL at hand breaks them.
