route-01: first full pass to GDS
=================================

Run: the placement of 93bd930 (424 rows) with the clock tree stage of
f756355, the global-route stage of 8dee674, the detailed route of d05b5f7 and
fill and final of c679e68, ``NUM_THREADS`` 8 from the clock tree on (6 for the
tree). The stages were run one by one with the flow's scripts. Its layout is
the one that signoff-01 judged.

Global route
------------

The first version of the stage (93bd930) routed the stock tree's database
with 50 congestion iterations in 12 min 27 s and left 2 units of overflow, on
two write-address nets whose placer buffers stood just east of the columns::

    Metal4          462298        141751           30.66%             0 /  1 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

With up to 10 units allowed, its repair on the route's parasitics then
stopped in the incremental router::

    [INFO RSZ-0046] Found 923 endpoints with hold violations.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Hold at the route estimate was -0.71 ns. An SRAM input wants 1.07 ns of hold
at the slow corner (0.46 ns at fast), and the routed clock branch to
``A_CLK`` arrives up to 0.5 ns after the writer staging flops' clock. The
stage now takes a first route of 10 iterations for the parasitics, repairs
setup and hold on it, and routes the repaired design again in full (8dee674).
On the grouped clock tree (cts-03):

.. list-table::
   :header-rows: 1

   * - step
     - overflow
     - WNS (ns)
     - hold WNS (ns)
   * - first route, 10 iterations
     - 0
     - +0.116
     - -0.528
   * - after repair (10 buffers for slew, 244 hold endpoints)
     -
     - +0.106
     - -0.025
   * - second route, 50 iterations
     - 0
     -
     -

``RSZ-0064`` (unable to repair all hold checks within margin) left one
``A_DIN`` endpoint at -0.025 ns. Antenna repair added 490 diodes in four
rounds, and ``check_antennas`` then found nothing. The stage took 8 minutes.

Detailed route
--------------

The first start stopped at once::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

With the layers set by ``set_routing_layers``, the router reached 0
violations in 24 min 30 s (2 h 33 min of CPU)::

    [INFO DRT-0199]   Number of violations = 13198.     (0th optimization iteration)
    [INFO DRT-0199]   Number of violations = 111.       (5th)
    [INFO DRT-0199]   Number of violations = 0.         (11th, stubborn tiles)
    Total wire length = 4239896 um.
    Total number of vias = 333751.
    [INFO ANT-0002] Found 18 net violations.

The 18 antenna violations are write data and write address nets, long Metal4
segments that the detailed route made. Fill and the GDS took under a minute
together.

ECO on the routed database
--------------------------

A stage of our own (``flow/eco.tcl`` at d05b5f7 and c679e68) extracted the
routed database at both corners, as sign-off does, and repaired slew,
capacitance, setup and hold there with the global router in incremental mode.
Its extraction agreed with signoff-01 (setup -0.141 ns, hold -0.112 ns), and
its repair added 99 buffers for slew and capacitance, found no setup
violation after them, and added 86 hold buffers. The detailed route that was
to follow did not work:

- First run, the wires of the 1,067 changed nets removed: the router stopped
  while reading the routed database, on wires that it had written itself, at
  SRAM pin edges and block ports::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1420.08, 227.22) end=(1420.32, 229.32), layer Metal2 on net net483

- Second run, the wires of those 4,248 nets removed as well: the router read
  the database and reported 479,732 violations in its first optimization
  iteration and 470,000 in its second. The run was stopped.

Neither cause was found in the time of this pass. The stage is not in the
flow; the global-route stage instead repairs with margins from signoff-01
(0.3 ns setup, 20% slew, 40% capacitance, 40% antenna ratio; a 0.15 ns hold
margin overflowed the route in route-02 and was taken back), and the
placement stage buffers every port.
