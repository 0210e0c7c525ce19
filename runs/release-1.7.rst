release-1.7: a damaged line found by passing over lanes
=======================================================

Release 1.7 carries the mend of runs/ports-05.rst in both revisions: a
failed packet placed while hunting is kept off the reject list, when the
next lane starts a packet as the sender may, if it is aligned or its CRC lane
is neither a valid header nor a repeat of one of the three lanes before it.
The lane decode adds twelve 32-bit compares for the repeat (42,856 cells at
synthesis against route-22's 42,091). Both revisions were laid out anew in
the frozen outline.

Runs
----

- route-23 and final-20, signoff-45: the release run ``make release
  NUM_THREADS=6`` in a clean clone of 407f1d4 beside the locked limits, from
  an empty build folder, started at 07:11. It laid out both revisions side by
  side to the global route by 07:24 and the detailed route by 08:12, and the
  base's final database and views by 09:05.
- signoff-45, the base (route-23): ``SIGNOFF OPEN nipissing_rpt``, 28
  passed, only the listed goals open (power 58.160 mW against 57.5 mW, cell
  area 926,068 um2 against 884,000 um2), in 35 minutes. The own checks
  passed: four-state check, scan shift (8 chains, 7,880 flops), clock report
  at every corner, floorplan check on the routed layout, and each check's bad
  case.
- final-20 stopped in its ECO stage. Its global-route stage ended at -2.014
  ns at 8.0 ns (one ``o21ai_1`` driving 0.306 pF into ``ds_data[61]_reg/D``),
  where the same stage of release 1.6's final revision, built again from
  dcc9c0e for comparison, ended at -0.023 ns. After the detailed route and
  extraction the ECO found -4.160 ns and 7.2 ns of slew on that net, its
  repair left -2.930 ns, and its global route of the repaired nets kept one
  unit of overflow at the bottom edge of ``u_lb1_ram3``, where the stage
  stops (DRT-0352). The release run therefore compared no final databases
  and ended at 09:50 with ``release: 407f1d4... failed``; the base's part is
  complete and recorded (runs/signoff.csv from its ``--record``).
- ``make compare-frozen`` of route-23's final database against release
  1.6's base power-grid database, built again from dcc9c0e: ``FROZEN PASS``
  (die and core area, 780 rows, 565 pins, 12 macros, 44,606 wires). final-19
  itself was not at hand to compare.
- ``make antenna-strict`` on route-23's GDS: 6 gate polygons over 200, side by
  side near (548, 961) um and first marked on Metal5, the largest
  cumulative ratio 200.4, within the 220 that may stand.

Final revision's global route
-----------------------------

The first global route of final-20's repair kept 39 units of overflow after
its 10 congestion iterations (release 1.6's: 15). The repair then worked on
wires without the detours, and the full route after it removed the overflow
by detours of the nets from the tx CRC to the ``ds_data`` flops, whose flops
stand at their pins along 1.1 mm of the east edge. The net of
``ds_data[61]`` runs from (2373, 752) to (2375, 979) um, and its guides
spanned x 1468 to 2383 um and y 749 to 1202 um, around the ``u_lb1`` channel
where the SRAMs' capture and write-data nets leave the east strip. Three
changes were tried on final-20's clock-tree database, each judged at the
end of the global-route stage:

.. list-table::
   :header-rows: 1

   * - trial
     - first route, overflow
     - setup at 8.0 ns (WNS, TNS)
     - hold at the end of the stage
   * - final-20 as built
     - 39
     - -2.014 ns, -10.517 ns
     - -0.410 ns
   * - routability-driven placement
     - 69
     - -2.434 ns, -3.715 ns
     - -0.277 ns
   * - ``-critical_nets_percentage`` 5 and 20 in the route after the repair
     - 39
     - -1.254 ns, -58.916 ns; -1.746 ns, -125.454 ns
     - -0.760 ns; -1.375 ns
   * - 50 congestion iterations in the first route (b8aad9a)
     - 0
     - -1.330 ns, -1.330 ns (one endpoint, ``ds_data[64]``)
     - -0.102 ns

The repair now sees the detoured wires (-1.783 ns before it, against -0.034
ns on the unconverged route) and the stage ends with one violating endpoint.
b8aad9a gives the final revision's first route 50 iterations
(``GRT_REPAIR_ITERATIONS``); the base keeps 10, and its global-route stage
run again with b8aad9a's script on route-23's clock-tree database gave a
database byte for byte the same as the release run's.

final-21
--------

``make final-signoff PDN_READY=1 NUM_THREADS=6 SIGNOFF_FLAGS=--record`` at
b8aad9a, in a working build seeded from the release run's build (the base's
stages to ``5_pdn.odb`` and the final revision's to ``8_cts.odb``, reused by
their stamps), started at about 09:27 and ran the global route onwards. Its
global-route database was byte for byte trial 4's above.

- Global route: no overflow, setup -1.330 ns at 8.0 ns (one endpoint,
  ``ds_data[64]_reg/D``), hold -0.102 ns at the end of the stage.
- ECO: the extraction of the detailed route gave -2.285 ns (TNS -9.524
  ns); the repair left -1.166 ns on that one endpoint, the global route of
  the repaired nets had no overflow, and after the ECO's whole detailed
  route the extraction gave -3.865 ns (TNS -4.472 ns), hold +0.071 ns.
- The net from ``_43322_`` (``sg13g2_o21ai_1`` at (2358, 654) um) to
  ``ds_data[64]_reg`` at (2375, 987) um, 333 um apart, carried 7.16 ns of
  slew against the limit of 2.51 ns after the ECO's route. Neither repair
  buffered it (107 ``makeBufferedNet failed`` warnings in the ECO, on the
  drivers of the tx CRC's cone); the first fix round resized its driver and
  ended its repair at -3.625 ns on the estimate.
- The first fix round's route of the nets it touched took that net again,
  and the extraction at the start of the second round gave -0.120 ns (TNS
  -0.159 ns, ``u_backchannel.u_queue.port_data[26]_reg/D``) and hold -0.071
  ns. The second round's repair ended at +0.159 ns on the estimate, and the
  extraction at the start of the third round gave 0.000 ns with a TNS of 0
  and hold +0.026 ns.
- The run was in its third fix round when this record was written; its fill,
  views and sign-off were not reached, so the final revision of release 1.7
  has no finished layout. The build folder keeps its stages, so the run can
  go on from them at b8aad9a.


Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-22 (release 1.6)
     - route-23
   * - setup, slow (ns)
     - +0.201
     - +0.264
   * - hold, fast (ns)
     - +0.053
     - +0.034
   * - cells at synthesis
     - 42,091
     - 42,856
   * - placed cells
     - 51,110
     - 51,187
   * - cell area (um2)
     - 926,924
     - 926,068
   * - power, typical, bench workload (mW)
     - 57.677
     - 58.160 (clock 15.952, combinational 12.371, sequential 25.292, SRAM 4.545)
   * - static IR drop
     - 0.207%
     - 0.162%
   * - port skew (ns)
     - 0.176
     - 0.212
   * - wire length (um)
     - 4,290,410
     - 4,340,615
   * - clock insertion / skew, slow (ns)
     - rx 2.472 / 0.437, tx 2.363 / 0.548, ring 1.859 / 0.252
     - rx 2.260 / 0.462, tx 2.356 / 0.454, ring 1.770 / 0.211
   * - clock insertion / skew, fast (ns)
     - rx 1.089 / 0.180, tx 1.011 / 0.249
     - rx 1.013 / 0.221, tx 1.005 / 0.167
   * - coverage (lines, branches), mutants (all, control)
     - 99.8%, 98.8%, 30 of 30, 19 of 20
     - 99.8%, 98.8%, 30 of 30, 19 of 20

The mutant that sticks the CRC lane's mark at 0 survived the port cases
before ``reject_flat_lane0`` (CI of b8bc070) and is killed since 407f1d4
(``signoff run --only mutants``, 30 of 30 and 19 of 20, ``slot_first`` the one
survivor).

CI on clean clones with an empty HOME exited 0 for b8bc070 (20 minutes) and
for 407f1d4 (26 minutes, beside the release run).
