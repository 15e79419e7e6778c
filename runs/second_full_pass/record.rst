==========================================
Run second_full_pass (commit 68e6497)
==========================================

What ran
========

``make eco FLOW_CORES=12`` from an empty ``build/flow`` on commit 68e6497,
in the flow variant ``base``: synthesis, floorplan, placement, clock tree and
global route with its repair ran; detailed route was stopped in its second
iteration, so the final stage and the ECO did not run. The RTL is the frozen
RTL of commit 2602a2d. Stage times, from the flow's own ``Elapsed/s``, at
twelve threads:

.. code-block:: text

   synthesis (Yosys)            400 s    floorplan (four steps)     632 s
   global placement (timing)   1310 s    resize, detailed place     881 s
   clock tree and its repair   1839 s    global route and repair   1842 s
   detailed route, iteration 0 4682 s (about 78 minutes)

Changes since run ``first_full_pass`` that decide this run (commits a9bd874,
20266ea, 68e6497):

* The core starts one row above the die's south edge (``CORE_AREA`` from
  y = 0.144 um, which the flow rounds to 0.270 um), and the south SRAM row
  is rounded up onto the M4 grid (y = 0.288 um): no row rail lies on the
  die edge any more.
* The rows and tap cells inside the eight SRAM pin channels are removed
  (``flow/channel_rows.tcl``), so no strap drops a via stack to a row rail
  beside an SRAM pin edge.
* Clock-gate copies are also split by span (60 um half-perimeter), the
  tree's sink clusters are at most 30 um across, and the SRAM clock buffers
  are BUFx8 with nets named apart from their buffers.
* The ECO stage times on extracted SPEF and balances ``clk_axi`` from the
  extracted offset.

Floorplan and placement
=======================

``make check-floorplan`` passes all 52 checks (utilization at the floorplan
52.05% of the core, target 52%; every SRAM signal pin centre on its M4 and
M5 tracks; 725 of 725 reserved M7 tracks obstructed; 16 scan chains of
1,344 or fewer flops, each in one clock domain, over 18,950 scan flops).
``make early`` passes its 5 checks (sdc, constrained, exceptions and the
taps). ``make simulation-checks`` passes: the scan flush of all 16 chains on
the placed netlist with ``therm_alarm`` steady, the four-state simulation of
the synthesized netlist, and their 6 failing-input tests.

Placement report (slow corner, ideal clocks, ``3_place_report.log``): WNS
-52.2 ps, TNS -0.55 ns; on the trial global route's parasitics -78.1 ps,
TNS -3.06 ns. 109,503 cells (LVT 33,427, RVT 70,213, SLVT 5,863: 5.4%).

Clock tree
==========

``cts_post.tcl``: 16 balance buffers before the repair, 15 after it, and
clk_core minus clk_axi mean insertion -2.8 ps at SS and +21.4 ps at FF on
placement parasitics. The repair after the tree added 2,982 and 382 hold
buffers. SRAM clock buffers hang on leaf nets 12.7 to 88.2 um from the leaf
buffer. The project's clock report on ``4_cts.odb`` (placement parasitics,
one corner a session; ``clocks_cts_ss.txt``, ``clocks_cts_ff.txt``):

.. code-block:: text

   clock      sinks         pins    min ps   mean ps    max ps   skew ps
   clk_core   registers    18819     367.4     408.4     466.7      99.3   (SS)
   clk_core   macros          34     456.3     488.2     534.9      78.5
   clk_axi    registers      123     406.0     411.2     418.3      12.3
   clk_sens   registers       23     141.4     145.6     162.6      21.2
   PASS  mean clk_axi register insertion +2.8 ps from clk_core's, at most 30 ps (ss)
   clk_core   registers    18819     225.4     251.1     303.4      78.0   (FF)
   clk_core   macros          34     280.6     314.7     362.3      81.7
   clk_axi    registers      123     226.0     229.6     236.8      10.8
   PASS  mean clk_axi register insertion -21.4 ps from clk_core's, at most 30 ps (ff)
   INFO  hold buffers (instances hold<N>): 7949 (7930 HB4xp67_ASAP7_75t_R, 19 BUFx2_ASAP7_75t_R)

The SRAM clock pins arrive 80 ps (SS) and 64 ps (FF) after the registers'
mean, against about 100 ps on run ``first_full_pass``.

Global route
============

No overflow on any layer (M2 46.7%, M3 62.7%, M4 32.6%, M5 41.5%, M6
15.2%, M7 18.3% of the resources; 1,314,914 um of wire, 117,886 nets). The
repair at global route added 22 buffers for slew, 81 for setup and 553 for
hold, and left setup at -8.7 ps on 3 endpoints (TNS -24.8 ps), hold met
with its 4 ps margin. The antenna check after it found no violation.

Sign-off's layout groups on the global-routed database
======================================================

``signoff run --only grid,placement,macros -D variant=grt`` on a copy of
``5_1_grt.odb`` as ``results/asap7/douai_rop/grt/6_final.odb``
(``signoff_grt_layout.txt``): placement and macros pass; in grid, VDD and
VSS are each in one piece and fed (``connected/VSS`` failed on
``first_full_pass``), and the item ``pins`` fails on 1,328 supply pins of
cells that the repair at global route added, which the flow ties by
``global_connect`` in its later stages. A query of every supply shape on the
same database (not committed) found none of the 98,500 outside the die.

Picture: ``grt_units.png`` (``make picture`` on ``5_1_grt.odb``), cells
coloured by unit.

Detailed route
==============

The first iteration took 78 minutes at twelve threads (15 hours of CPU time,
37 GB peak) and left 48,759 violations, mostly M2 end-of-line keep-out
(13,896), then M2 and M3 shorts and spacing; ``first_full_pass`` had
47,848 after its first iteration, and its first iterations took about 30
minutes each at the same thread count. The second iteration had reached 40% after 54
minutes (37,147 violations counted at 30% and 40%) when the run was stopped
by hand; no routed database was written, so the final stage, the ECO, the
full sign-off and the views did not run.

Global-route trial
==================

``global_route`` alone on this run's ``4_cts.odb`` (commit 68e6497's
flow, no repair), with the global-route capacity lowered on M2 and M3 and
raised on M6 and M7 (adjustments M2 0.5, M3 0.4, M4-M5 0.25, M6-M7 0.15,
against the platform's 0.25 on every layer; ``flow/global_route_layers.tcl``
of commit 9e15ae7), beside this run's global route (after its repair):

.. code-block:: text

   layer   demand, 0.25 everywhere   demand, trial   change
   M2            380,669                294,247       -23%
   M3            732,252                612,052       -16%
   M4            291,256                358,288       +23%
   M5            378,920                490,307       +29%
   M6             95,299                166,709       +75%
   M7             38,302                 48,631       +27%
   wire       1,314,914 um           1,356,855 um     +3.2%
   overflow           0                      0

The trial took 8 minutes 25 seconds for global route (extra iterations to
remove overflow) against about 2 minutes 20 seconds. The setting is in the
flow from commit 9e15ae7; run ``third_full_pass`` takes it from this run's
clock-tree database.
