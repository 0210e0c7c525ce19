route-09 and final-05: a diode beside every SRAM input that repair left without one
===================================================================================

Run: ``make signoff NUM_THREADS=6 SIGNOFF_FLAGS=--record`` at 733ffc2 in
the main checkout, whose build folder held route-08's and final-04's
databases. Only ``flow/eco_fix.tcl`` had changed, so make ran both
revisions again from the fix stage: fix, fill, final, views, the whole
sign-off runs (signoff-10 for the base, signoff-11 for the final revision)
and the own checks. It exited 0. The layout picture is ``route-09.png``.
The same commit was then built from an empty build folder in a clean clone
(route-10 and final-06, below).

Cause
-----

The kit's antenna deck, made stricter so that a diode counts only where the
layers built so far join it to the gate (``make antenna-strict``), marked
an SRAM input in each revision of route-08 and final-04: ``A_DIN`` of
``u_lb1_ram0`` at a cumulative ratio of 205.5 (base), ``A_ADDR[5]`` of
``u_lb1_ram2`` at 261.0 and ``A_DIN[15]`` of ``u_lb2_ram0`` at 211.9
(final). Sign-off's antenna check passed both, since it reads the SRAM
abstract, which gives no gate area.

The placement stage puts a diode beside every SRAM input that logic
drives, on the net of that time. The global-route stage and the ECO then
put wire buffers ahead of some of these pins (for example ``wire26175``,
which drives ``A_ADDR[5]`` of ``u_lb1_ram2`` from x = 2099 um over 260 um
of Metal3 and Metal4), and the new net between buffer and pin has no
diode. In route-08, 261 SRAM inputs were on such nets, and in final-04
179.

Fix
---

The fix stage (733ffc2), after its hold repair, gives every SRAM signal
input whose net holds neither a diode nor a tie cell an
``sg13g2_antennanp`` in the first row beside the macro, under its pin,
legalizes it with the repair's cells and routes its net with the nets that
the repair touched. It prints each diode and its distance from the pin
after legalization.

.. list-table::
   :header-rows: 1

   * - fix stage
     - base, round 1
     - base, round 2
     - final, round 1
     - final, round 2
   * - diodes added
     - 261
     - 0
     - 179
     - 0
   * - distance from pin after legalization (um)
     - 7.6 to 27.5, median 15.6
     -
     - 9.2 to 25.6, median 15.4
     -
   * - nets routed again
     - 305
     - 20
     - 255
     - 9
   * - setup / hold slack at the round's end (ns)
     - -0.140 / +0.041
     - +0.029 / +0.041
     - +0.084 / +0.025
     - +0.084 / +0.025

The router ended both rounds with 0 violations, and every signal net with
two or more pins has a wire.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-08 (signoff-08)
     - route-09 (signoff-10)
     - final-04 (signoff-09)
     - final-05 (signoff-11)
   * - stricter antenna deck: marked gates, largest ratio
     - 2 (SRAM input 205.5, cell input 200.3)
     - 1 (cell input 200.3)
     - 6 (SRAM inputs 261.0 and 211.9, four cell inputs 200.2 to 200.6)
     - 4 (cell inputs 200.2 to 200.6)
   * - sign-off antennas
     - 0
     - 0
     - 0
     - 0
   * - setup slack at slow (ns)
     - +0.173
     - +0.029
     - +0.079
     - +0.084
   * - hold slack at slow / typical / fast (ns)
     - +0.174 / +0.088 / +0.032
     - +0.191 / +0.099 / +0.041
     - +0.156 / +0.128 / +0.030
     - +0.153 / +0.114 / +0.025
   * - placed cells, cell area (um2)
     - 50,067, 928,853
     - 50,324, 930,277
     - 55,168, 1,016,944
     - 55,352, 1,017,953
   * - wire length (m), vias
     - 4.105, 343,173
     - 4.109, 343,527
     - 4.455, 379,457
     - 4.458, 379,592

The deck marks each gate twice, once for each of its two gate polygons; the
table counts gates. The cell inputs that stay marked are on Metal4 (rule
``Ant.b_Metal4``), at most 200.6 against the limit of 200, within the 220
that the sign-off command's help lets stand.

The base's setup slack fell from +0.173 to +0.029 ns. Its worst path in
signoff-10 runs from ``u_tx.u_reframer.stage_4[3]_reg`` to
``gather_crc_word[126]_reg`` in the tx gather, through a chain of
``sg13g2_buf_1`` fanout buffers of which one (``place20127``) drives 95 fF.
The stage moved cells to legalize the diodes and routed 325 nets again;
which of these changes slowed this chain was not traced. The slack is
positive at every corner, and it was not repaired further.

route-10 and final-06: the same commit from a clean clone
---------------------------------------------------------

Run: ``git clone`` of the repository at 733ffc2 into a new folder, with an
empty build folder, then ``make signoff NUM_THREADS=6 SIGNOFF_FLAGS=--record``
on a 15-core machine, from 14:55 to 18:14, exit 0. Its sign-off runs are
signoff-12 and signoff-13 (signoff-10.rst). Every fix-stage figure above
came out again, and the two runs wrote a ``runs/signoff.csv`` identical to
that of signoff-10 and signoff-11, so route-10 and final-06 repeat route-09
and final-05.

The base's fix stage, round 1 (``10_fix1.log``)::

    worst slack max -0.032                         (ECO's extraction)
    worst slack min 0.014
    [INFO RSZ-0038] Inserted 14 buffers in 15 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    fix: 261 SRAM inputs without a diode given one
    fix: diode fix1_sram_diode_1 legalized 12.90 um from its pin
    fix: 305 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    fix: every signal net with two or more pins has a wire
    worst slack max -0.140
    worst slack min 0.041

Round 2 (``10_fix.log``)::

    direct fix: place22276 sg13g2_buf_1 -> sg13g2_buf_4
    direct fix: 4 slew or capacitance drivers, 1 slow drivers
    [INFO RSZ-0038] Inserted 3 buffers in 10 nets.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    fix: 0 SRAM inputs without a diode given one
    fix: 20 nets to route again
    fix: every signal net with two or more pins has a wire
    worst slack max 0.029
    worst slack min 0.041

The final revision's round 1 (``10_fix1.log``)::

    worst slack max -0.510
    worst slack min 0.024
    fix: 179 SRAM inputs without a diode given one
    fix: 255 nets to route again
    fix: every signal net with two or more pins has a wire
    worst slack max 0.084
    worst slack min 0.025

The stricter deck on route-10's and final-06's GDS (``make antenna-strict``,
``make final-antenna-strict``)::

    base:   gate polygon at (709.41, 1310.04) um  cumulative ratio 200.3  first marked by Ant.b_Metal4
            ANTENNA REPORT: 2 gate polygons marked, largest cumulative ratio 200.3
    final:  gate polygon at (714.85, 503.34) um  cumulative ratio 200.6  first marked by Ant.b_Metal4
            (three more gates at 200.2, each marked by Ant.b_Metal4)
            ANTENNA REPORT: 8 gate polygons marked, largest cumulative ratio 200.6

The same marks as on route-09's and final-05's GDS.

Not run
-------

The in-place run's databases and logs were on a machine that was later
replaced; its figures above are those read from them at the time, and the
log lines quoted here are route-10's and final-06's. The base's setup
path was not repaired further (above).
