signoff-03: the whole sign-off run of the base revision on route-05's layout
============================================================================

Run: ``signoff run signoff/nipissing_rpt.toml -j 4`` in a clone at 940504d
holding a copy of route-05's build folder (layout, GDS and views at
df2f1dc), while the next layout runs went on in the main build folder. The
clone has no locked copy beside it, so the lock check was not applicable
there. It took about 50 minutes on a machine shared with two 6-thread layout runs.

Verdict and items
-----------------

::

    PASS  design, size, structure, equiv, grid, antenna, lvs, crossings,
          placement, macros, coverage, parasitics, corners, bench, clocks,
          exceptions, constrained, sdc, power, rtl, gatesim, ir, mutants, goals
    FAIL  electrical   15 of 20 items passed
          slew/func/slow_1p08V_125C: 2 pins over; worst u_lb0_ram0.u_macro/A_DIN[11]
            0.6075 ns (at most 0.5952), u_lb0_ram2.u_macro/A_DIN[16] 0.6022 ns
          capacitance/func/slow_1p08V_125C: 1 pins over; worst place23961/X 313.5 fF (at most 300)
          (the same in shift mode), and the stale port_buffers row
    FAIL  slack        42 of 45 items passed: only the stale pending rows
          (setup at slow, removal in shift mode) failed, for being stale
    FAIL  routing      6 of 7 items passed: only the stale pending row failed
    FAIL  drc          3 of 4 items passed: only the stale pending row failed
    FAIL  record       18 of 20 items passed
          setup_slack_ns: 0.12437, recorded as -0.68482
          wire_length_um: 4.0876e+06, recorded as 4.4851e+06
    SIGNOFF FAIL nipissing_rpt (not signed off): 24 passed; failed: routing, drc,
          slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

So every class that signoff-02 failed is met on this layout except three
electrical pins: setup, shift-mode removal, minimum area (routing rules and
DRC, 0 markers), port buffers. The stale rows are removed from
``signoff/pending``; the three pins stay there. The figures were not
recorded (no ``--record``): this layout is not the one handed over.

Figures
-------

::

    setup slack        +0.124 ns at slow (func); typical +1.910, fast +2.712; shift +6.354
    hold slack         +0.168 / +0.092 / +0.017 ns at slow / typical / fast (func);
                       +0.168 / +0.102 / +0.049 ns (shift)
    clock              latency 2.402 ns, register skew 0.556 ns, port skew 0.308 ns, pin slew 51.6 ps
    DRC                0 markers; router rule markers 0
    IR drop            0.242% (2.904 mV)
    power              63.9 mW at typical, bench workload
    cells              49,699 placed, 923,439 um2 (49.5% of the rows), 30,716 logic at synthesis
    wire length        4.088 m, 339,708 vias
    mutants            29 of 30, 19 of 20 (survivors 18 and 90, as before)

Cause of the three electrical pins
----------------------------------

The ECO repairs slew and capacitance with 20% in hand on the wires of the
route before it, then removes every signal wire and routes the design again.
The three pins were over their limits after that route. They are SRAM
write-data inputs and one placement buffer; the ECO's own report after its
route did not show them because its capacitance was 12% low (route-05).
The fix is a stage after the ECO that repairs only what the ECO's route
left, on a fresh extraction of ``10_eco.odb``, and routes only the nets that
it touches (``flow/eco_fix.tcl``).
