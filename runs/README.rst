==========
Run record
==========

Every flow run that decided something, in order. Slack is at the SS corner
with 25 ps of setup uncertainty, 5% derates (10% on the typical-only macros),
scan flops and clock gates in; after placement the clocks are ideal, from
the clock tree on they are propagated. Area is the instance area (cells and
macros).

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 10 8 10 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um²)
   * - ``first_placement``
     - 5a42a37
     - placement, global route
     - -228.7 (GR -249.5)
     - -47.7 (GR -79.7)
     - not run
     - 0
     - not run
     - 20,378 (cells and macros)
   * - ``second_placement``
     - d89c4ec
     - placement, global route
     - -130.7 (GR -163.7)
     - -26.8 (GR -91.4)
     - not run
     - 0
     - not run
     - 20,525 (cells and macros)

   * - ``first_route``
     - RTL a3cab4e, flow 2241ab3
     - clock tree, global route; detailed route stopped (DRT-0255)
     - -141.7 at global route, no repair
     - -48.4
     - -31.2 ps, 377 endpoints
     - 0
     - not reached
     - 22,287 (125,453 instances)
   * - ``third_placement``
     - 0ee46fb
     - placement, global route; clock tree and repair
     - -17.8 (GR -74.1); after the tree -1.1
     - -0.30 (GR -3.66)
     - after the tree -8.3 ps, 41 endpoints
     - 0
     - not run
     - 20,140 at synthesis
   * - ``fourth_placement``
     - d97bb61
     - placement, clock tree, global route; detailed route stopped
       (DRT-0255)
     - -26.3 (GR -63.4); after the tree +0.0; at global route, no repair,
       -96.2
     - -0.16 (GR -3.02); at global route -15.3
     - after the tree -10.7 ps, 40 endpoints; at global route -33.6 ps,
       134 endpoints
     - 0
     - not reached
     - 20,140 at synthesis (125,525 instances at global route)
   * - ``first_full_pass``
     - 6e8f4df
     - placement, clock tree, global and detailed route; final stage
       stopped before the GDS (VSS of the first row cut off)
     - -123.1 (twelve threads); after the tree -1.1; at global route,
       repaired, -33.3; routed (sign-off, SS) -79.7
     - -3.73; at global route -0.28; routed -4.71
     - after the tree met; routed -6.5 ps at FF, 34 endpoints
     - 0
     - 41 (M4, one SRAM pin edge)
     - 20,140 at synthesis (123,846 instances at global route)
   * - ``second_full_pass``
     - 68e6497
     - placement, clock tree, global route; detailed route stopped in its
       second iteration
     - -52.2 (GR -78.1); after the tree +0.2; at global route, repaired,
       -8.7
     - -0.55 (GR -3.06); at global route -0.02
     - after the tree and at global route met with 4 ps margin
     - 0
     - 48,759 after the first iteration
     - 20,140 at synthesis (117,760 placed cells at global route)
   * - ``third_full_pass``
     - 9e15ae7 to e09e269 (up to the tree: ``second_full_pass``)
     - global route with less capacity on M2 and M3; detailed route stopped
       after its second iteration, whose snapshot was finished to a GDS
       (variant ``drt1``); full sign-off (FAIL) on it and on the first
       iteration's (``drt0``)
     - at global route, repaired, -8.6; routed (sign-off, SS) -64.2
     - at global route -0.04; routed -2.13
     - routed -9.7 ps at FF (30 endpoints)
     - 0
     - 5,464 after the second iteration (38,872 after the first); sign-off
       DRC 86 markers on 79 sampled windows, LVS 217 shorts
     - 17,240 cells and 5,027 macros (sign-off); 117,977 placed cells
   * - ``fourth_full_pass``
     - f7187ed (global route's repair margins: 8ca0384)
     - new power grid, placement padding, clock leaf split, repair margins;
       placement to global route; detailed route's first iteration (39,863 violations), stopped
       in its second iteration at the end of the session (see its record)
     - placement -58.2; at global route, repaired, -41.5
     - placement -0.63; at global route -0.19
     - at global route -11.0 ps (12 ps margin not reached)
     - 0
     - see its record
     - 22,930 cells and macros at global route; 128,189 instances
   * - ``fifth_full_pass``
     - 9adf549 (RTL), 7a14508 (global-route layers)
     - RTL with the ring source decoded ahead; synthesis to global route,
       which did not converge with M2 / M3 reduced by 65% / 50% and was
       stopped (see its record)
     - placement -24.9
     - placement -0.57
     - clock-tree repair stopped at -168.7 ps on u_sensor/start
     - not converged
     - not routed
     - 106,533 cells at synthesis
   * - ``sixth_full_pass``
     - 0a9472b (RTL, ring-source change taken out), 80fd027 (sensor start
       delay line)
     - synthesis to global route with its repair; detailed route's first
       iteration (40,060 violations after 1 h 11 min), then stopped
     - placement -110.3; after the tree +8.5; at global route, repaired,
       +8.3
     - placement -7.14; at global route 0
     - sensor start fixed by the delay line (-250.9 to +37.9 ps); at global
       route -69.4 ps at FF, 116 endpoints, all SRAM data inputs
     - 0
     - 40,060 after the first iteration
     - 103,695 cells at synthesis, 52.15% of the core at the floorplan
   * - ``seventh_full_pass``
     - 95f0155 (hold repair at divergence points) on ``sixth_full_pass``'s
       global route; sign-off at 120390b
     - hold repair, detailed route iterations 0 and 1 (40,272 and 5,756
       violations), stopped; the iteration-1 snapshot finished to the GDS
       (variant ``drt1``) and signed off
     - at global route +8.3; final stage (flow's report) -32.2
     - at global route 0; final stage -0.41
     - at global route +12.0 ps after 436 delay cells (from -69.4 ps);
       final stage 2 misses
     - 0
     - 5,756 after the second iteration
     - 22,944 um² (59% by the flow's count), 127,329 instances without fill
   * - ``eighth_full_pass``
     - RTL 0a9472b, flow 165f20d
     - the whole flow from a clean build; detailed route complete (0
       violations after 26 iterations); full sign-off
     - placement -94.4; at global route -6.1; final stage -62.8
     - placement -4.76; final stage -0.46
     - at global route +9.8 ps after 550 delay cells; sign-off FF +5.0 ps
     - 0
     - 0 (sign-off, 79 windows)
     - 17,818 (cells, sign-off)
   * - ``ninth_full_pass``
     - b3f1fe6 (the ECO at 0195998 and 40cfb46)
     - the whole flow from a clean build to detailed-route iteration 3
       (233 violations), where the session ended; that snapshot finished
       to the GDS and signed off as it stood (variant ``base``), then the
       ECO on it
     - placement -143.4; at global route -7.2; sign-off -70.6; after the
       ECO -14.3 (the ECO's extraction)
     - placement -5.26; at global route -0.03; sign-off -3.41
     - at global route +9.9 ps; sign-off FF +4.0 ps
     - 0
     - 233 router violations; sign-off DRC 7, LVS 14 shorts
     - 17,266 (cells, sign-off)
   * - ``tenth_full_pass``
     - 473335b (checkout moved to 8e3a082 before any stage that the
       change reads)
     - the whole flow from a clean build to detailed-route iteration 0
       (45,252 violations), then stopped for ``twelfth_trial``
     - placement -143.4; at global route -26.7
     - placement -5.26; at global route -2.28
     - at global route +11.2 ps
     - 0
     - not reached
     - not measured
   * - ``thirteenth_full_pass``
     - e02c428 (layout inputs)
     - the RTL with the four repairs, from a clean build to detailed-route
       iteration 2 (4,799 violations); continued from iteration 1 to 59
       violations after iteration 12, then stopped for want of memory; the
       snapshot of iteration 2 finished without ECO (``snap2``) and judged
       in part (19790e1)
     - placement -33.9; after the tree +17.2; at global route +0.5;
       ``snap2`` -53.4 (``shift`` -1,006.9)
     - placement -0.69; at global route 0; ``snap2`` -1.34
     - after the tree +12.0 ps; at global route +12.0 ps; ``snap2`` -1.4 ps
       at FF
     - 0
     - not run
     - 17,017.1 cells, 5,027.2 macros (``snap2``)

The trial ``ninth_trial`` (commits c48ab7a to 2c77913) took the blend ring,
the mirrored north SRAM row and the new clock tree steps to global route:
placement -59.7 ps and -0.24 ns, 4,503 hold cells after the tree (12,450 on
``eighth_full_pass``), global route without overflow after 51 extra
iterations and its repair starting at -316 ps on the north row's read
paths, which made the north row upright again (`ninth_trial
<ninth_trial/record.rst>`_).

The trial ``tenth_trial`` (commit 0aec3cc, the north row upright again)
reached the clock tree: placement -143.4 ps and -5.26 ns, 5,918 hold cells
after the tree, the north macros clocked up to 106 ps after their
launching registers (`tenth_trial <tenth_trial/record.rst>`_).

The trial ``eco_trial`` (the ECO stage on ``eighth_full_pass``'s routed
database, threshold-voltage swaps only, commit 3726ed8) met setup at SS in
sign-off's functional timing (+11.0 ps, from -62.8 ps) and took the slew
pins at SS from 21 to 2; its database lost its wires' patch rectangles to
the extractor and is not signed off (`eco_trial <eco_trial/record.rst>`_).

The trial ``eleventh_trial`` (commit 34ec827, the clock tree stage on
``ninth_full_pass``'s placement) fed the late SRAM clock drivers through
taps near the root: every macro inside -30 to +20 ps at SS, register skew
109.6 to 91.5 ps at SS on placement parasitics; two ways of moving port
registers nearer their clock's mean made it worse and were dropped; its
global route was stopped for memory (`eleventh_trial
<eleventh_trial/record.rst>`_).

The trial ``views_trial`` built every hand-off view and ran its check on
``ninth_full_pass``'s placed database (`views_trial
<views_trial/record.rst>`_).

The trial ``twelfth_trial`` (commit 9e8cd05: port buffers at their pins,
SRAM clock drivers inside the macro rows, registers off the tree's upper
nets) ran placement and the clock tree beside ``tenth_full_pass``'s
detailed route: placement -145.4 ps and -5.51 ns (-143.4 ps, -5.26 ns
without the port buffers' move), ``u_sram_col[6]`` 1.3 ps past the SRAM
clock window at FF, port registers 266 over 30 ps after the moves with the
farthest at 63.2 ps (50.4 ps on ``tenth_full_pass``), all below one
fourth-level buffer; global route 0 overflow, setup -52.2 ps and TNS
-0.44 ns, hold +12.0 ps (-26.7 ps, -2.28 ns and +11.2 ps on
``tenth_full_pass``) (`twelfth_trial <twelfth_trial/record.rst>`_).

Run ``thirteenth_full_pass`` (the RTL with the four repairs of the design
review's section Faults found in the RTL, and the clock tree's port
register groups) placed at -33.9 ps and -0.69 ns, left 2 port registers
over 30 ps after the tree (30.7 ps; 88 and 55.0 ps before the groups), and
ended global route with no overflow, setup +0.5 ps, TNS 0 and hold
+12.0 ps. Its detailed route has not finished (the continuation from
iteration 1 was stopped by the kernel at 59 violations); the snapshot of
iteration 2, judged in part, missed setup by 53.4 ps in ``func`` and by
1.007 ns in ``shift`` through the ``scan_en`` buffer chain, with an IR drop
of 1.06% and every view's check passing
(`thirteenth_full_pass <thirteenth_full_pass/record.rst>`_).

Run ``fourteenth_full_pass`` (the RTL with the sensor interface's reset
gate, the ``scan_en`` tree and the restitch that keeps the port buffers;
layout inputs of 1b9c9bd) placed at -236.7 ps and -31.0 ns with 3.1% more
wire than ``thirteenth_full_pass``, and ended global route with no
overflow but with setup -47.7 ps (TNS -9.45 ns) and hold -25.8 ps. Its
detailed route reached 193 violations after iteration 3 and was stopped in
iteration 4 by the end of its working session; the machine that held its
build folder was then replaced
(`fourteenth_full_pass <fourteenth_full_pass/record.rst>`_).

Run ``fifteenth_full_pass`` laid out the layout inputs of 1b9c9bd again
from an empty build folder on a new machine, with ``make signoff`` at
twelve threads. Every stage through global route and the detailed route's
iterations 0 and 1 (46,490 and 6,700 violations) gave the figures of
``fourteenth_full_pass``; the end of its working session stopped it in
iteration 2 (`fifteenth_full_pass <fifteenth_full_pass/record.rst>`_).

Run ``sixteenth_full_pass`` did the same on the next new machine, which ran
the clock tree stage at half the speed. Every stage through global route
gave the same figures again; it was stopped where the detailed route began,
since the route could not end within the working session. Its clock tree
and global route databases were read for clock-pin slew and port skew
(`sixteenth_full_pass <sixteenth_full_pass/record.rst>`_).

Trial ``sixteenth_trial`` ran the clock tree stage alone on that run's
placement with the leaf repeaters of commit dfbc21e: no register clock pin
over 55 ps on placement parasitics (102 before), 70 on a trial global route
(149 before), and a hold repair that ended 5.2 ps under its margin
(`sixteenth_trial <sixteenth_trial/record.rst>`_).

Run ``seventeenth_full_pass`` laid out the layout inputs of 14ec215 (those
of 1b9c9bd and the leaf repeaters of dfbc21e) from an empty build folder on
a new machine, with ``make signoff`` at twelve threads. Synthesis to placement
gave the figures of the earlier runs, and the clock tree stage those of
``sixteenth_trial``; global route needed 57 overflow iterations and ended
with no overflow, setup -89.0 ps and hold +2.0 ps. On its global route
database 23 register clock pins read over 55 ps and 69 port registers lie
over 45.5 ps from their clock's mean; leaf clock nets are routed on M2 to
M7 while the estimates take clock wires as M5. Its detailed route had 49,256 violations after
iteration 0 and 7,226 after iteration 1, and was stopped in iteration 2 by
the end of its working session
(`seventeenth_full_pass <seventeenth_full_pass/record.rst>`_).

The trials ``grid_rebuild_drt1`` (the new grid on ``third_full_pass``'s
routed database, for sign-off's drop analysis) and ``eco_trial_drt1`` (the
ECO script on that database, stopped in its router's first iteration) are
described in the record of ``fourth_full_pass``.

The trial ``grid_trial`` (commit 7e26eff with a patch to the macro
placement, no clock tree) passed the point of the first detailed-route
iteration where both routes above stopped; it was stopped at 90% of that
iteration.

``runs/signoff.csv`` is generated: ``signoff run ... --record`` writes it
with the figures of the run; the committed one is from the full sign-off of
run ``third_full_pass``, variant ``drt1``, commit e09e269.

Records: `first_placement <first_placement/record.rst>`_,
`second_placement <second_placement/record.rst>`_,
`first_route <first_route/record.rst>`_,
`third_placement <third_placement/record.rst>`_,
`fourth_placement <fourth_placement/record.rst>`_,
`grid_trial <grid_trial/record.rst>`_,
`first_full_pass <first_full_pass/record.rst>`_,
`second_full_pass <second_full_pass/record.rst>`_,
`third_full_pass <third_full_pass/record.rst>`_,
`fourth_full_pass <fourth_full_pass/record.rst>`_,
`fifth_full_pass <fifth_full_pass/record.rst>`_,
`sixth_full_pass <sixth_full_pass/record.rst>`_,
`seventh_full_pass <seventh_full_pass/record.rst>`_,
`eighth_full_pass <eighth_full_pass/record.rst>`_,
`eco_trial <eco_trial/record.rst>`_,
`ninth_trial <ninth_trial/record.rst>`_,
`tenth_trial <tenth_trial/record.rst>`_,
`ninth_full_pass <ninth_full_pass/record.rst>`_,
`eleventh_trial <eleventh_trial/record.rst>`_,
`views_trial <views_trial/record.rst>`_,
`tenth_full_pass <tenth_full_pass/record.rst>`_,
`twelfth_trial <twelfth_trial/record.rst>`_,
`thirteenth_full_pass <thirteenth_full_pass/record.rst>`_,
`fourteenth_full_pass <fourteenth_full_pass/record.rst>`_,
`fifteenth_full_pass <fifteenth_full_pass/record.rst>`_,
`sixteenth_full_pass <sixteenth_full_pass/record.rst>`_,
`sixteenth_trial <sixteenth_trial/record.rst>`_,
`seventeenth_full_pass <seventeenth_full_pass/record.rst>`_.
