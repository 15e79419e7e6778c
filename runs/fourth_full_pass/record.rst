==================================================
Run fourth_full_pass (commits f7187ed to 8ca0384)
==================================================

What ran
========

``make eco FLOW_CORES=12`` on commit f7187ed, in ``build/flow`` (flow
variant ``base``), with the synthesized netlist of RTL freeze (commit
2602a2d, unchanged in content). Floorplan, placement, clock tree, global
route and detailed route ran on this commit's flow. The clock tree's repair
used the margins of f7187ed (setup 0 ps, hold 4 ps); global route's repair
used those of 8ca0384 (setup 30 ps, hold 12 ps), which changes only the
repair margins and was committed while the clock tree ran.

Changes against ``third_full_pass``:

* Power grid (plan, section Power grid): M6 straps of 0.576 um directly
  under each M8 strap of their net, M8 pairs every 8 um in place of 24 um,
  M7 minimum-width pairs every 5.376 um in place of 10.752 um, and seven M5
  pairs over each SRAM in a macro grid. ``third_full_pass`` read 6.16% (VDD)
  and 7.94% (VSS) of static drop at the SRAM rows.
* One site of placement padding either side of every cell in global and
  detailed placement (``PLACE_DENSITY`` 0.60): 11,031 of
  ``third_full_pass``'s 38,872 first-iteration violations were M2
  end-of-line keep-outs between abutting cells, over the whole core.
* After the tree, any clock leaf whose registers lie over 60 um apart gives
  its far group a buffer (``flow/clock_leaf_span.tcl``); on
  ``third_full_pass`` one ``clk_sens`` leaf clocked the sensor interface and
  the sensor reset synchronizer 100 um away (116 ps clock-pin slew at TT).
* Repair margins before routing (global route on this run), since the ECO's
  router does not serve at this size (run ``eco_trial_drt1`` below).

Grid experiment (run ``grid_rebuild_drt1``)
===========================================

Before this run reached its grid, the grid of f7187ed was built again on
``third_full_pass``'s routed database (variant ``drt1``) by
``runs/fourth_full_pass/grid_rebuild.tcl``, and sign-off's drop analysis
ran on it (``signoff run --only ir -D variant=irexp``; excerpt in
``grid_rebuild_ir.txt``): VDD 1.84% (12.9 mV at ``clock_sram_buffer_5``),
VSS 1.79% (12.6 mV at ``clock_sram_buffer_10``), limit 2%, both at SRAM
clock buffers in the macro channels; the SRAM rows themselves read 5 to 8
mV. The same analysis on the old grid read 43.1 and 55.6 mV.

ECO trial (run ``eco_trial_drt1``)
==================================

``flow/eco.tcl`` on ``third_full_pass``'s routed database (variant
``drt1``), 8 threads (excerpt in ``eco_trial_drt1.txt``): on the extracted
wires the repair added 294 hold buffers and took setup from -64.2 ps to
-36.2 ps; 1,409 nets changed. The router's pin access took 13 min 36 s, and
its first iteration reached 20% after 26 min 42 s with 39 GB resident; it
was stopped at 28 minutes. On a database that holds routing, the router's
first three iterations each cover the whole die (by its source), so an ECO
route at this size takes hours.

Continuing the router from a snapshot
=====================================

``detailed_route -single_step_dr`` on ``third_full_pass``'s iteration-1
snapshot, then one ``drt::step_dr`` in the repair mode that works only
around violations: pin access and track assignment ran again (about 25
minutes at 4 threads) and the step ended at once, since a database read
from disk carries no violation markers for that mode to work on. A
continuation therefore needs one full incremental pass first.

Placement and clock tree
========================

Placement with the padding (flow report after detailed placement, ideal
clocks): setup -58.2 ps, TNS -0.63 ns (``third_full_pass`` placement on
``second_full_pass``'s databases: -52.2 ps); instance area 20,460 um², 53%
of the core. ``make check-floorplan`` and ``make early`` pass on the placed
database.

The clock tree step split two leaves (``flow/clock_leaf_span.tcl``): the
``clk_sens`` leaf ``clknet_1_0_0_clk_sens_regs`` (sinks 135.3 um apart; 4
of its 10 sinks, the sensor reset synchronizer, moved to ``clock_span_1`` at
(72.0, 2.6) um) and the ``clk_core`` delay net ``delaynet_168_clk_core``
(two sinks 72.6 um apart). The ``clk_axi`` balance after the tree's repair:
clk_axi's mean register insertion 6.3 ps after clk_core's at SS and 18.2 ps
before it at FF (placement parasitics; the flow prints clk_core - clk_axi as
-6.3 and 18.2 ps). Sign-off's grid check passes on the clock-tree
database (``grid_cts.txt``): both supplies fed, nothing cut off; its drop
analysis needs routed nets and did not run there.

Global route
============

No overflow on any layer. Demand after the repair against
``third_full_pass``:

.. code-block:: text

   layer   third_full_pass   fourth_full_pass
   M2           297,110           300,995
   M3           611,839           624,253
   M4           355,251           370,334
   M5           491,451           514,373
   M6           168,133           197,367
   M7            48,810            49,566
   wire     1,358,760 um      1,413,833 um

Wire grew 4% with the padding. The repair with 30 ps of setup and 12 ps of
hold margin took 1 h 54 min (997 s on ``third_full_pass`` with 0 and 4 ps):
it found 2,173 endpoints short of the setup margin and repaired half of
them (484 buffers, 2,339 cells resized, 18 cloned), then 6,044 endpoints
short of the hold margin, of which it could not repair all (RSZ-0064; 86
hold buffers). The flow's report after it: setup -41.47 ps, TNS -0.19 ns,
hold -10.97 ps; five pins over the 320 ps slew limit. Against
``third_full_pass`` (-8.56 ps, hold met with 4 ps) the result is worse: the
worst path now starts at ``u_fill_evict.plane_q[1]``, which, like
``position_q`` on ``third_full_pass``, selects a whole beat in the fill and
evict ring through a chain of four placement buffers and a gate with 256 ps
of input wire delay. 128,189 instances (taps included), 22,930 um², 59.3% of
the core.

Detailed route
==============

Started at 04:28 from the global route above, 12 threads, with pin access
taken over from global route. The first iteration's progress against
``third_full_pass``'s (restart from its global route, same thread count):

.. code-block:: text

   part done   third_full_pass           fourth_full_pass
   10%         0 at 2 min 47 s           0 at 2 min 44 s
   20%         0 at 6 min 03 s           0 at 5 min 18 s
   30%         8,778 at 9 min 28 s       8,945 at 9 min 36 s
   40%         8,778 at 14 min 34 s      8,945 at 16 min 24 s
   50%         8,778 at 20 min 31 s      8,945 at 23 min 13 s
   60%         15,918 at 27 min 08 s     16,182 at 30 min 50 s
   70%         15,918 at 38 min 40 s     16,182 at 43 min 39 s
   80%         22,732 at 47 min 08 s     22,478 at 55 min 14 s
   90%         22,732 at 60 min 49 s     22,478 at 69 min 45 s

Synthesis of the RTL change after freeze (run ``synth_select``)
================================================================

The flow's synthesis alone (``synth`` target of the flow, in a separate
work folder) on commit a2a1e95, whose ``rop_fill_evict`` holds the request
beat's source in eight register copies: 103,695 standard cells and 19,021
flops (frozen RTL: 104,105 and 18,965); all 56 copy flops are kept. No
placement has run on it.

The violations counted along the way match ``third_full_pass``'s within 2%,
and the iteration runs 10 to 17% slower: one site of padding changed
neither, and the wire is 4% longer. The end-of-line keep-outs on M2 that
the padding addressed are thus not what sets the router's pace; what does
has not been found. The session ended in the second iteration; the router's
own log of the run is ``build/flow_fourth_cts.log`` (not committed).

The first iteration ended at 1 h 27 min (``third_full_pass``: 1 h 16 min)
with 39,863 violations (38,872), M2 end-of-line keep-outs 10,317 (11,031):

.. code-block:: text

   Viol/Layer     M1    M2   V2    M3   V3    M4   V4   M5  V5  M6  V6  M7
   CutSpcTbl       0     0    0     0  565     0  816    0  69   0  10   0
   EOL             0  1497    0   310    0   368    0   71   0   6   0   3
   Metal Spacing  79   676    0  2364    0  1185    0  683   0  42   0  18
   Recheck        29  6176    0  4109    0  1826    0  497   0  70   0   6
   Short           0  2142   99   862   37   771  138  656  13  89   2   0
   eolKeepOut      0 10317    0  1147    0  1667    0  417   0  21   0   9
