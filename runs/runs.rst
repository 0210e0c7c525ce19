Runs
====

One row per run that decided something. Slack is at the slow corner with 5%
derates and 0.26 ns setup uncertainty; before the clock tree the clocks are
ideal and parasitics are estimated from placement.

The commits that cts-04, route-03, route-04, signoff-02 and final-01 name
(8fc6661, 8697245, 388eb97, 0af9bc9, 14c0138, b09de41, efee52e, 24fa689)
are not in the history: their content is in four later commits. 01110d3
holds the RTL, bench and constraints of 14c0138 (0af9bc9 lacked its ring
status clear, NF-6 and NF-7); a2a382f the flow of b09de41 and 24fa689 (the
SRAM clock branches of 8fc6661 and 8697245 included); fb684b6 the final
revision's patch of efee52e and its later bench patch; 843a4ec these
records.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - mutants-01
     - 77218b0, 39a9d30
     - mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants-01.rst
   * - place-01
     - f9ccf7e
     - placement, scan stitched
     - -0.636 (tx_clk)
     - -12.887
     - -0.521
     - not run
     - not run
     - 780,174
     - place-01.rst
   * - mutants-02
     - e8e04de
     - mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants-02.rst
   * - cts-01
     - f9ccf7e
     - clock tree, global route trials
     - -1.974 (tx_clk)
     - -66.8
     - +0.043
     - 26,448 (0 iterations)
     - not run
     - 943,483
     - cts-01.rst
   * - synth-01
     - f9ccf7e, 144bfef
     - synthesis at depths 8, 16 and 32
     - 
     - 
     - 
     - 
     - 
     - 
     - synth-01.rst
   * - place-02
     - 144bfef
     - placement, scan stitched
     - +0.652 (rx_clk)
     - 0
     - -0.534
     - not run
     - not run
     - 781,698
     - place-02.rst
   * - grt-01
     - fe00b2b + channel bands
     - clock tree, global route trial
     - -0.311 (global route estimate)
     - -1.059
     - -0.153
     - 54,186 (0 iterations; 21,357 without bands)
     - not run
     - 911,359
     - grt-01.rst
   * - grt-02
     - fe00b2b + read bands
     - placement, global route trial
     - -16.925
     - -14,269
     - -0.477
     - 30,594 (0 iterations, placement; 12,130 without bands)
     - not run
     - 777,557
     - grt-02.rst
   * - dr11-01
     - fe00b2b, depth 8, 416 rows
     - clock tree, global route trial
     - -0.170
     - -0.638
     - +0.037
     - 22,791 (0 iterations)
     - not run
     - 876,773
     - dr11-01.rst
   * - grt-03
     - fe00b2b + guides (``CHANNEL_GUIDES=1``)
     - clock tree, global route trial
     - -1.525
     - -13.539
     - +0.049
     - 14,053 (0 iterations; 21,357 without guides)
     - not run
     - 908,901
     - grt-03.rst
   * - grt-04
     - fe00b2b, macro clusters of 2
     - clock tree, global route trial
     - -0.255
     - -1.611
     - +0.050
     - 21,702 (0 iterations)
     - not run
     - 908,568
     - grt-04.rst
   * - place-03
     - 83a5fbf to 93bd930
     - placement variants, global route trials
     - -0.737 (93bd930, ideal clocks)
     - -10.8
     - -0.378
     - 1,654 (0 iterations); 6 after 20 iterations (variant 5)
     - not run
     - 792,720
     - place-03.rst
   * - cts-02
     - 93bd930
     - clock tree trials
     - -0.455 (stock tree, after repair)
     - -0.455
     - +0.048
     -
     -
     -
     - cts-02.rst
   * - cts-03
     - f756355
     - clock tree, grouped
     - +0.092
     - 0
     - +0.050
     -
     -
     - 905,253
     - cts-03.rst
   * - route-01
     - 8dee674, d05b5f7, c679e68
     - GDS (424 rows)
     - +0.106 (global route estimate)
     - 0
     - -0.025
     - 0
     - 0 (router)
     - 912,211
     - route-01.rst
   * - signoff-01
     - c679e68
     - whole sign-off of route-01
     - -0.141
     - -0.407
     - -0.112
     - 0
     - 528 (NW.b1)
     - 912,211
     - signoff-01.rst
   * - place-04
     - this record's commit
     - placement at the frozen outline (420 rows)
     - -2.246 (ideal clocks)
     - -41.5
     - -0.311
     - not run
     - not run
     - 796,690
     - place-04.rst
   * - route-02
     - 1735599
     - clock tree, global route stopped on overflow
     - -0.364 (after the tree)
     - -0.455
     - +0.050
     - 123 (50 iterations, after hold repair)
     - not run
     -
     - route-02.rst
   * - cts-04
     - 8fc6661, 8697245
     - clock tree trials on place-04 (old RTL), SRAM clock branches
     - -0.084 (after the tree)
     - -0.084
     - +0.050
     - not run
     - not run
     -
     - cts-04.rst
   * - route-03
     - 388eb97 (RTL 0af9bc9)
     - ECO inside the route stage, stopped in its diode rounds
     - -0.594 (extracted, before the ECO's repair)
     - -0.781
     - -0.044
     - 0
     - 0 (router)
     - 919,615 (after the global route)
     - route-03.rst
   * - route-04
     - 14c0138, b09de41 (ECO), 24fa689 (fill, views)
     - GDS at the frozen outline, with the post-route ECO
     - +0.012 (own extraction after the ECO)
     - 0
     - +0.031
     - 0
     - 0 (router); minimum-area patches lost in the ECO's write-back
     - 927,830
     - route-04.rst
   * - signoff-02
     - as route-04
     - whole sign-off run of the base, SIGNOFF FAIL
     - -0.685
     - -6.535
     - -0.039 (shift removal); functional +0.030
     - 0
     - 45,082 (minimum area)
     - 927,830
     - signoff-02.rst
   * - final-01
     - 14c0138 with eco/final/rtl.patch (efee52e), b09de41 (ECO)
     - final revision routed in the frozen outline with its ECO; sign-off run stopped early
     - -0.316 (own extraction after the ECO)
     - -0.338
     - +0.008
     - 0
     - 0 (router)
     - 886,334 (placed)
     - final-01.rst
   * - route-05
     - df2f1dc (placement call unchanged by 940504d)
     - GDS at the frozen outline, ECO in a session of its own
     - +0.124 (signoff-03's extraction)
     - 0
     - +0.017
     - 0
     - 0 (router)
     - 923,439
     - route-05.rst
   * - signoff-03
     - 940504d, on route-05's build folder
     - whole sign-off run of the base, SIGNOFF FAIL on 2 slew and 1 capacitance pin and stale rows
     - +0.124
     - 0
     - +0.017
     - 0
     - 0
     - 923,439
     - signoff-03.rst
   * - final-02
     - df2f1dc
     - final revision's placement to overflow 0.10; stopped in its global route
     - -8.882 (placement)
     - -304
     - 
     - 
     - 
     - 
     - final-02.rst
   * - route-06
     - 97ff07e, fix stage 267e1ea
     - base rebuilt from an empty build folder to GDS; ECO and a two-round fix stage
     - +0.177 (own extraction after the fix stage)
     - 0
     - +0.042
     - 0
     - 0 (router)
     - 928,918
     - route-06.rst
   * - final-03
     - 97ff07e with ``eco/final/*.patch``, fix stage 267e1ea
     - final revision to GDS in the frozen outline, same flow
     - +0.079 (own extraction after the fix stage)
     - 0
     - +0.030
     - 0
     - 0 (router)
     - 1,016,944
     - final-03.rst
   * - signoff-04
     - 267e1ea, on route-06
     - whole sign-off run of the base, SIGNOFF FAIL only on two stale pending rows
     - +0.177
     - 0
     - +0.042
     - 0
     - 0
     - 928,918
     - signoff-05.rst
   * - signoff-05
     - 465b6d6, on route-06
     - whole sign-off run of the base, SIGNOFF PASS
     - +0.177
     - 0
     - +0.042
     - 0
     - 0
     - 928,918
     - signoff-05.rst
   * - signoff-06
     - 267e1ea, on final-03
     - whole sign-off run of the final revision, SIGNOFF PASS
     - +0.079
     - 0
     - +0.030
     - 0
     - 0
     - 1,016,944
     - signoff-06.rst
   * - route-07
     - d36d2c4 (fix stage) on route-06's ECO database
     - base: SRAM clock branches delayed by a buffer ahead of the mouth; own clock report passes at every corner
     - +0.244 (own extraction after the fix stage)
     - 0
     - +0.032
     - 0
     - 0 (router)
     - 
     - route-07.rst
   * - signoff-07
     - d36d2c4, on route-07
     - whole sign-off run of the base, SIGNOFF FAIL on one open net (the new net ahead of a mouth buffer, no wire)
     - 
     - 
     - 
     - 
     - 0
     - 
     - route-07.rst
   * - route-08
     - b7fd225, clean clone by ``make signoff``
     - base to GDS from an empty build folder; the fix stage slows three SRAM branches by a weaker mouth buffer
     - +0.173 (own extraction after the fix stage)
     - 0
     - +0.032
     - 0
     - 0 (router)
     - 928,853
     - route-08.rst
   * - final-04
     - b7fd225 with ``eco/final/*.patch``, clean clone by ``make signoff``
     - final revision to GDS; its databases are byte for byte final-03's
     - +0.079 (own extraction after the fix stage)
     - 0
     - +0.030
     - 0
     - 0 (router)
     - 1,016,944
     - route-08.rst
   * - signoff-08
     - b7fd225, on route-08, in ``make signoff``
     - whole sign-off run of the base, SIGNOFF PASS; own checks pass
     - +0.173
     - 0
     - +0.032
     - 0
     - 0
     - 928,853
     - signoff-08.rst
   * - signoff-09
     - b7fd225, on final-04, in ``make signoff``
     - whole sign-off run of the final revision, SIGNOFF PASS; own checks and the frozen-outline comparison pass
     - +0.079
     - 0
     - +0.030
     - 0
     - 0
     - 1,016,944
     - signoff-08.rst
   * - route-09
     - 733ffc2 (fix stage) on route-08's ECO database, in place
     - base to GDS again from the fix stage, which gives 261 SRAM inputs a diode beside the pin
     - +0.029 (own extraction after the fix stage)
     - 0
     - +0.041
     - 0
     - 0 (router)
     - 930,277
     - route-09.rst
   * - final-05
     - 733ffc2 with ``eco/final/*.patch``, on final-04's ECO database, in place
     - final revision to GDS again from the fix stage, 179 SRAM input diodes
     - +0.084 (own extraction after the fix stage)
     - 0
     - +0.025
     - 0
     - 0 (router)
     - 1,017,953
     - route-09.rst
   * - signoff-10
     - 733ffc2, on route-09, in ``make signoff``
     - whole sign-off run of the base, SIGNOFF PASS with the lock compared; own checks pass
     - +0.029
     - 0
     - +0.041
     - 0
     - 0
     - 930,277
     - signoff-10.rst
   * - signoff-11
     - 733ffc2, on final-05, in ``make signoff``
     - whole sign-off run of the final revision, SIGNOFF PASS with the lock compared; own checks and the frozen-outline comparison pass
     - +0.084
     - 0
     - +0.025
     - 0
     - 0
     - 1,017,953
     - signoff-10.rst
   * - route-10
     - 733ffc2, clean clone by ``make signoff``
     - base to GDS from an empty build folder; the same fix-stage lines and sign-off figures as route-09
     - +0.029 (own extraction after the fix stage)
     - 0
     - +0.041
     - 0
     - 0 (router)
     - 930,277
     - route-09.rst
   * - final-06
     - 733ffc2 with ``eco/final/*.patch``, clean clone by ``make signoff``
     - final revision to GDS from the base's power grid; the same figures as final-05
     - +0.084 (own extraction after the fix stage)
     - 0
     - +0.025
     - 0
     - 0 (router)
     - 1,017,953
     - route-09.rst
   * - signoff-12
     - 733ffc2, on route-10, in ``make signoff``
     - whole sign-off run of the base, SIGNOFF PASS (lock not applicable in the clone); own checks pass
     - +0.029
     - 0
     - +0.041
     - 0
     - 0
     - 930,277
     - signoff-10.rst
   * - signoff-13
     - 733ffc2, on final-06, in ``make signoff``
     - whole sign-off run of the final revision, SIGNOFF PASS (lock not applicable in the clone); own checks and the frozen-outline comparison pass
     - +0.084
     - 0
     - +0.025
     - 0
     - 0
     - 1,017,953
     - signoff-10.rst
   * - signoff-14
     - d3f6e5f, on route-10
     - bench, coverage, gate-level simulation and mutants of the base again with the reopening-edge check; mutants 29 of 30, 20 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff-10.rst
   * - signoff-15
     - d3f6e5f, on final-06
     - the same for the final revision; mutants 30 of 30, 20 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff-10.rst
   * - route-11
     - 733ffc2's stages, main checkout at 805c8fc
     - base to GDS again on a new machine; figures equal to route-10
     - +0.029
     - 0
     - +0.041
     - 0
     - 0 (router)
     - 930,277
     - signoff-16.rst
   * - final-07
     - 733ffc2's stages, main checkout at 805c8fc
     - final revision to GDS again; figures equal to final-06
     - +0.084
     - 0
     - +0.025
     - 0
     - 0 (router)
     - 1,017,953
     - signoff-16.rst
   * - signoff-16
     - 805c8fc, on route-11
     - whole sign-off of the base with the bench top and its settings check; SIGNOFF PASS, 30 passed; mutants 30 of 30, 20 of 20
     - +0.029
     - 0
     - +0.041
     - 
     - 0
     - 930,277
     - signoff-16.rst
   * - signoff-17
     - 805c8fc, on final-07
     - whole sign-off of the final revision; SIGNOFF PASS, 31 passed; mutants 30 of 30, 20 of 20
     - +0.084
     - 0
     - +0.025
     - 
     - 0
     - 1,017,953
     - signoff-16.rst
   * - a1 base
     - 7baf29c, 79ace40 and 0b14fdb
     - shared ties and clock leaves on sg13g2_buf_4; tree stage 54.1 mW against 64.0; clean global route; the ECO's incremental global route stopped on congestion (GRT-0232)
     - +0.292 (global route)
     - 0
     - -0.029
     - 0
     - 
     - 845,601 (global route)
     - power-01.rst
   * - a1 final
     - the same
     - the same on the final revision; clean global route and ECO; the first fix round exited with status 1
     - +0.140 (ECO, extracted)
     - 0
     - -0.012
     - 0
     - 
     - 931,280 (global route)
     - power-01.rst
   * - ci-01
     - b20482f
     - CI targets one at a time and the whole .ci/run from clean clones with an empty HOME: 879 s, exit 0
     - 
     - 
     - 
     - 
     - 
     - 
     - ci-01.rst
   * - route-12
     - bde83c2
     - base with a1's stages to the routed database; ECO with the full global route after three SRAM-edge units; GDS (runs/route-12.png); own clock report 0.713 ns rx skew at slow
     - +0.217 (fix stage)
     - 0
     - +0.024
     - 0
     - 0 (signoff-18)
     - 856,105 (signoff-18)
     - power-02.rst
   * - final-08
     - bde83c2, 9201b68 (identical databases)
     - final revision with a1's stages to the routed database; GDS (runs/final-08.png)
     - +0.164 (signoff-19)
     - 0
     - +0.028 (signoff-19)
     - 0
     - 0 (signoff-19)
     - 941,811 (signoff-19)
     - power-02.rst
   * - signoff-18, signoff-19
     - bde83c2
     - make signoff NUM_THREADS=6 SIGNOFF_FLAGS=--record: SIGNOFF PASS both with goals; base own clock report FAIL (0.713 ns)
     - +0.217 / +0.164
     - 0
     - +0.035 / +0.028
     - 0
     - 0
     - 856,105 / 941,811
     - power-02.rst
   * - route-13, signoff-20
     - 9201b68
     - base from the fix stage with clock-leaf sizing; SIGNOFF PASS with goals, every own check passes (rx skew 0.690 ns); release 1.1
     - +0.152
     - 0
     - +0.027
     - 0
     - 0
     - 856,270
     - power-02.rst
   * - short-reset-01
     - 1df879a
     - short reset matrix and bench runs on release 1.1's RTL, both revisions: 92 of 297 cases and the three reset runs fail (NF-9)
     - 
     - 
     - 
     - 
     - 
     - 
     - short-reset-01.rst
   * - route-14
     - 08a1004 (clean clone, see release-1.2.rst)
     - base: release 1.1's rebuilt 10_fix.odb (route-13's hashes) with the functional ECO for NF-9; GDS (runs/route-14.png)
     - +0.152 (signoff-21)
     - 0
     - +0.027 (signoff-21)
     - 0
     - 0 (signoff-21)
     - 856,482 (signoff-21)
     - release-1.2.rst
   * - final-09
     - 08a1004 (clean clone)
     - final revision rebuilt on release 1.2's RTL in the frozen outline; GDS
     - +0.198 (signoff-22)
     - 0
     - +0.057 (signoff-22)
     - 0
     - 0 (signoff-22)
     - 937,872 (signoff-22)
     - release-1.2.rst
   * - signoff-21, signoff-22
     - 08a1004 (clean clone, lock compared)
     - make signoff NUM_THREADS=6 SIGNOFF_FLAGS=--record: SIGNOFF PASS both with goals 9 of 9; own checks and FROZEN PASS pass; release 1.2
     - +0.152 / +0.198
     - 0
     - +0.027 / +0.057
     - 0
     - 0
     - 856,482 / 937,872
     - release-1.2.rst
   * - grade-01 a1
     - 1987a3c
     - final revision at 8.0 ns, release 1.2's RTL, to global route (stopped in detailed route)
     - +0.134 (global route, 125 MHz)
     - 
     - -0.088
     - 0
     - 
     - 
     - grade-01.rst
   * - grade-01 a2
     - 38c6aee's content
     - final revision at 8.0 ns with the CRC and writer RTL changes, to GDS; timed by sign-off at 115 and 125 MHz
     - +0.246 at 115 MHz, -0.449 at 125 MHz (sign-off timing)
     - -1.535 at 125 MHz
     - +0.048
     - 0
     - 
     - 
     - grade-01.rst
   * - grade-01 a3
     - 97dc747
     - a2 with SRAM clock branches 0.3 ns early, to global route
     - +0.041 (global route, 125 MHz)
     - 0
     - -0.230
     - 0
     - 
     - 
     - grade-01.rst
   * - final-09 at 125 MHz
     - 9d382e0 (rebuild), timed with 76ca73d's constraints
     - sign-off timing at 8.0 ns of release 1.2's final layout
     - -0.497
     - -8.239
     - +0.057
     - 
     - 
     - 
     - grade-01.rst
   * - ports-01
     - 7da4e8c (RTL before the mends: b60cf1c)
     - port cases of the seven defects, both revisions; top-level bench through sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - ports-01.rst
   * - mends-01
     - 121ad23, c740b3a
     - coverage and mutants of the base against the bench with the mends' expectations
     - 
     - 
     - 
     - 
     - 
     - 
     - ports-01.rst
   * - route-15
     - f3dd7f8 (stage inputs equal to this record's commit)
     - base, mended RTL, whole flow to the final database; whole sign-off started
     - +0.160 (fix stage)
     - 0
     - +0.023
     - 0
     - 0 (detailed route)
     - 916,495 (own count)
     - route-15.rst
   * - final-10
     - f3dd7f8 (stage inputs equal to this record's commit)
     - final revision, mended RTL, at 8.0 ns, through the fix stage
     - +0.187 (fix stage, 8.0 ns)
     - 0
     - +0.070
     - 0
     - 0 (detailed route)
     - 
     - route-15.rst
   * - route-16
     - a365035 (stages to the ECO kept from route-15)
     - base: fix stage with the SRAM input guard, whole sign-off (FAIL on the area goal and record)
     - +0.332
     - 0
     - +0.065
     - 0
     - 0
     - 917,230
     - route-16.rst
   * - final-11
     - a365035 (stages to the ECO kept from final-10)
     - final revision at 8.0 ns: whole sign-off at 115 MHz (FAIL on the area and power goals and record) and 125 MHz (slack passes)
     - +0.793 (115 MHz), +0.098 (125 MHz)
     - 0
     - +0.057
     - 0
     - 0
     - 1,000,152
     - route-16.rst
   * - mends-02
     - 8b74629
     - coverage and mutants of the base against the bench with the mends' expectations, 18 port cases
     - 
     - 
     - 
     - 
     - 
     - 
     - route-16.rst
   * - proofs-01
     - this record's commit
     - formal proof of the reset mutant survivors: ``slot_first`` proved in both revisions, ``suspect_valid`` undecided
     - 
     - 
     - 
     - 
     - 
     - 
     - proofs-01.rst
   * - route-17
     - a7b2c33, release run from an empty build
     - base: whole flow and whole sign-off (signoff-23, OPEN: bench, coverage, mutants, gatesim and the area goal, all listed)
     - +0.332
     - 0
     - +0.065
     - 0
     - 0
     - 917,230
     - release-1.3.rst
   * - final-12
     - a7b2c33, release run from an empty build
     - final revision at 8.0 ns: whole sign-off at 115 MHz (signoff-24, OPEN: as the base, and the area and power goals) and 125 MHz (signoff-25, OPEN: as the base, and power and IR)
     - +0.793 (115 MHz), +0.098 (125 MHz)
     - 0
     - +0.057
     - 0
     - 0
     - 1,000,152
     - release-1.3.rst
   * - ports-02
     - 4247b70, 8373351
     - port cases of the two mends (line_offset, reject_damaged, reject_alternate) and of their survivors, on 842a863's and the new RTL; the reject_alternate sweep; the locked bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ports-02.rst
   * - proofs-02
     - 4247b70
     - the slot_first mutant proof does not finish on the RTL with the drop levels
     - 
     - 
     - 
     - 
     - 
     - 
     - proofs-02.rst
   * - route-18
     - 58d663d, release run from an empty build
     - base: whole flow and whole sign-off (signoff-26, OPEN: bench, coverage, mutants, gatesim on the run crc_errors and the area goal, all listed); own checks and mends-signoff pass
     - +0.305
     - 0
     - +0.053
     - 0
     - 0
     - 917,103
     - release-1.4.rst
   * - final-13
     - 58d663d, the same release run
     - final revision: sign-off (signoff-27) reported FAIL crossings (scan chain 7 ended on a synchronizer's first stage) and was stopped with the 125 MHz run
     - 
     - 
     - 
     - 0
     - 
     - 
     - release-1.4.rst
   * - final-14
     - 861df51, working build with final-13's stages to placement
     - final revision: chains to GDS again, whole sign-off at 115 MHz (signoff-28, OPEN: as the base, and the area and power goals) and 125 MHz (signoff-29, OPEN: as the base, and power and IR); own checks pass; FROZEN PASS against route-18
     - +0.895 (115 MHz), +0.200 (125 MHz)
     - 0
     - +0.047
     - 0
     - 0
     - 1,002,512
     - release-1.4.rst
   * - ports-03
     - de2a725, da59817
     - the cut of false packets at the local output: reject-alternate sweep on 861df51's and the new RTL with the placement probe, reject_alternate_short, 26 port cases in both revisions, mends-signoff
     - 
     - 
     - 
     - 
     - 
     - 
     - ports-03.rst
   * - route-19
     - da59817, release run from an empty build
     - base: whole flow and whole sign-off (signoff-30, OPEN: bench, coverage, mutants, gatesim on the run crc_errors and the area goal, all listed); own checks and mends-signoff pass
     - +0.217
     - 0
     - +0.046
     - 0
     - 0
     - 918,765
     - release-1.5.rst
   * - final-15
     - da59817, the same release run
     - final revision: whole flow, sign-off at 115 MHz (signoff-31, OPEN: as the base, and the area and power goals) and 125 MHz (signoff-32, OPEN: as the base, and power and IR); own checks and final-mends-signoff pass; FROZEN PASS against route-19
     - +0.878 (115 MHz), +0.183 (125 MHz)
     - 0
     - +0.025
     - 0
     - 0
     - 1,007,834
     - release-1.5.rst
   * - ports-04
     - de29068, 95e938e
     - damaged lines back to back: the aligned packet's exemption from the reject list; reject_back_to_back, reject_back_to_back3 and reject_two_streams on ff401a5's and the new RTL, reject-alternate sweep, 29 port cases in both revisions; the locked bench's crc_errors and the base's coverage and mutants with the port cases as extra benches
     - 
     - 
     - 
     - 
     - 
     - 
     - ports-04.rst
   * - route-20
     - 95e938e, release run from an empty build
     - base: whole flow and whole sign-off (signoff-33, FAIL: the power goal, 57.677 mW against 57.5 mW, not listed, and the listed area goal); own checks pass; the same layout at bd7186c with the power goal listed: signoff-38, SIGNOFF OPEN, only the listed goals open
     - +0.201
     - 0
     - +0.053
     - 0
     - 0
     - 926,924
     - release-1.6.rst
   * - final-16
     - 95e938e, the same release run
     - final revision: whole flow, sign-off at 115 MHz (signoff-34, OPEN: the area and power goals) and 125 MHz (signoff-35, FAIL: one path at -0.398 ns after the fix stage's second round, and the setup goal); own checks pass; FROZEN PASS against route-20
     - +0.297 (115 MHz), -0.398 (125 MHz)
     - -0.398 (125 MHz)
     - +0.025
     - 0
     - 0
     - 1,006,194
     - release-1.6.rst
   * - final-17
     - bd7186c, working build seeded from the release run
     - final revision: the fix stage with a third round, fill, final, views, sign-off at 115 MHz (signoff-36, OPEN: the area and power goals) and 125 MHz (signoff-37, OPEN: power and IR); own checks pass; FROZEN PASS against route-20
     - +0.865 ns (115 MHz), +0.170 ns (125 MHz)
     - 0
     - +0.025 ns
     - 0
     - 0
     - 1,006,210
     - release-1.6.rst
   * - route-21
     - 37cd0fb, release run from an empty build
     - base: whole flow and whole sign-off (signoff-39, OPEN: only the listed goals), every figure equal to route-20's; own checks pass; the machine was shut down during the final revision's sign-off, and the build and logs were lost
     - +0.201
     - 0
     - +0.053
     - 0
     - 0
     - 926,924
     - release-1.6.rst
   * - final-18
     - 37cd0fb, the same release run
     - final revision: whole flow to the GDS; strict antenna deck 8 gate polygons, largest 201.9; its sign-off runs (signoff-40, signoff-41) did not finish
     - 
     - 
     - 
     - 
     - 
     - 
     - release-1.6.rst
   * - route-22
     - 37cd0fb, release run from an empty build on a new machine
     - base: whole flow and whole sign-off (signoff-42, OPEN: only the listed goals), every figure equal to route-20's; own checks pass; layout picture the same as route-20's
     - +0.201
     - 0
     - +0.053
     - 0
     - 0
     - 926,924
     - release-1.6.rst
   * - final-19
     - 37cd0fb, the same release run
     - final revision: whole flow, sign-off at 115 MHz (signoff-43, OPEN: the area and power goals) and 125 MHz (signoff-44, OPEN: power and IR); every figure equal to final-17's; own checks pass; FROZEN PASS against route-22
     - +0.865 (115 MHz), +0.170 (125 MHz)
     - 0
     - +0.025
     - 0
     - 0
     - 1,006,210
     - release-1.6.rst
   * - route-23
     - 407f1d4, release run from an empty build
     - base: whole flow and whole sign-off (signoff-45, OPEN: only the listed goals); own checks pass; strict antenna deck 6 gate polygons, largest 200.4
     - +0.264
     - 0
     - +0.034
     - 0
     - 0
     - 926,068
     - release-1.7.rst
   * - final-20
     - 407f1d4, the same release run
     - final revision: stopped in the ECO stage on one unit of global-route overflow after its repair (-2.930 ns at 8.0 ns); global-route stage -2.014 ns
     - -2.930 (8.0 ns)
     - 
     - 
     - 1
     - 
     - 
     - release-1.7.rst
   * - final-21
     - b8aad9a, working build seeded from final-20's clock-tree database
     - final revision: global route without overflow (-1.330 ns at 8.0 ns, one endpoint); ECO passed without overflow, -3.865 ns after its detailed route on one net to ``ds_data[64]_reg`` with 7.2 ns of slew; after the first fix round's route -0.120 ns, after the second 0.000 ns; not finished, no sign-off
     - 0.000 (8.0 ns, start of the third fix round)
     - 0
     - +0.026
     - 0
     - 
     - 
     - release-1.7.rst
