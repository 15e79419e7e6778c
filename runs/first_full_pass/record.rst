=========================================
Run first_full_pass (commit 6e8f4df)
=========================================

What ran
========

``make eco`` with twelve threads (``FLOW_CORES=12``), in ``build/flow``
from an empty folder, on the flow of commit 6e8f4df: synthesis, floorplan,
placement, clock tree, global route with its repair, detailed route and the
flow's final stage. The line of ``flow/config.mk`` that sets
``LAYER_PARASITICS_FILE`` was added while placement ran; the flow reads
that file anew for each stage, so every stage from the clock tree on used
it. The RTL is the frozen RTL of commit 2602a2d; the synthesized netlist is
byte for byte that of run ``fourth_placement``. The final stage stopped
before the GDS (below), so the ECO stage did not run.

Two changes since ``fourth_placement`` decide this run:

* The SRAMs are placed with every signal pin centre on an M4 and an M5
  track (the patch tried in run ``grid_trial``). The floorplan check now
  tests this; on ``fourth_placement``'s floorplan it fails with 3,570 pins
  off the tracks, on this one it passes.
* The flow's stages read the project's wire RC file. OpenROAD-flow-scripts
  reads ``LAYER_PARASITICS_FILE`` when it loads a stage and never
  ``SET_RC_TCL``, so up to ``fourth_placement`` every stage from the clock
  tree on estimated clock wires with the platform's 0.051 ohm/um instead of
  M5's 0.019, and gave M8 and M9 no resistance. On ``fourth_placement``'s
  tree, a single-corner session with the platform's file gives a clk_core
  mean register insertion of 485.4 ps at SS, the same as the flow's balance
  stage, and one with the project's file 452.4 ps, the same as the clock
  report: this was the gap between the two in the clk_axi balance.

Placement
=========

Slow corner, ideal clocks, flow constraints (``3_place_report.log``): WNS
-123.1 ps, TNS -3.73 ns. The worst paths end at the write mask pins of
``u_sram_dep[1]`` (a scan flop's QN with 22 fF of load and a 287 ps slew at
the head of the path). ``fourth_placement``, on the same netlist at four
threads, had -26.3 ps; the global placer's result depends on the thread
count. ``make check-floorplan``, ``make early`` (5 checks pass) and ``make
simulation-checks`` (scan flush of all 16 chains, four-state simulation,
their 6 failing-input tests) pass on this placed database.

Clock tree
==========

After the tree and the repair in ``cts_post.tcl`` (placement parasitics,
both corners): setup -1.1 ps on one endpoint (``u_counters.values_o[95]``),
hold met with the 4 ps margin. The flow's balance stage put 18 BUFx2 in
front of the clk_axi tree and measured clk_core minus clk_axi at -18.9 ps
SS and +10.1 ps FF; the project's clock report (one corner a session, the
sign-off constraints) gives the same figures:

.. code-block:: text

   clock      sinks         pins    min ps   mean ps    max ps   skew ps
   clk_core   registers    18819     391.1     435.8     490.9      99.8    (SS)
   clk_core   macros          34     506.4     542.3     553.3      46.9
   clk_axi    registers      123     446.8     454.7     463.1      16.4
   clk_sens   registers       23     133.5     135.7     142.2       8.7
   PASS  mean clk_axi register insertion +18.9 ps from clk_core's, at most 30 ps (ss)
   clk_core   registers    18819     234.6     266.6     311.8      77.1    (FF)
   clk_core   macros          34     303.4     335.2     345.0      41.6
   clk_axi    registers      123     248.4     256.5     264.5      16.1
   PASS  mean clk_axi register insertion -10.1 ps from clk_core's, at most 30 ps (ff)
   INFO  hold buffers (instances hold<N>): 8364 (8361 HB4xp67_ASAP7_75t_R, ...)

The SRAM clock pins arrive about 100 ps after the registers' mean: each
SRAM's clock buffer hangs on the input net of a leaf buffer up to 92 um
away.

Global route
============

No overflow on any layer (M2 50.3%, M3 54.4%, M4 35.1%, M5 36.3%, M6
14.8%, M7 11.6% of the resources). The flow's repair at global route left
setup at -11.6 ps on 4 endpoints and hold met with its margin (136 hold
and 79 setup buffers added); its metrics after the antenna step read setup
WNS -33.3 ps, TNS -0.28 ns, hold +3.2 ps. 123,846 instances.

Detailed route
==============

The router passed the SRAM pins without DRT-0255. Violations after each
iteration: 47,848 (iteration 0, mostly M2 end-of-line keep-out and shorts),
7,968, 6,554, 334, 118, 97, then between 80 and 47 from iteration 6 to
iteration 52; iterations 0 to 2 took about 30 minutes each at twelve
threads, later ones between 10 seconds and 10 minutes.

After 64 iterations 41 violations were left, all on M4 (26 spacing, 15
shorts with VDD) at x = 54.44 to 54.54 um, y = 245 to 276 um: beside the pin
edge of one north-row SRAM, where an M5 VDD strap runs in the channel 0.1 um
from the pin edge and drops a via stack to each row rail. The strap cut at
SRAM pin edges (``flow/pdn_pin_edges.tcl``) removes only straps whose centre
lies over the macro; rounding the SRAM positions onto the tracks moved this
macro so that the strap now lies just outside it.

Final stage
===========

The flow's final report wrote ``6_final.odb``, its netlist and its SPEF,
then stopped in the drop analysis of VSS (``PSM-0069``, check connectivity
failed): the first row's VSS rail lies on the die's south edge, half
outside the die (``y = -0.009`` to ``0.009`` um), and has no via to the
straps; 87 instances of that row (fillers, edge cells, the buffers of the
south-edge ports and some hold buffers) are cut off from VSS. No GDS was
written and the ECO stage did not run.

A floorplan-only trial on the same netlist (not committed) moved the core's
south edge up by one row (``CORE_AREA`` from y = 0.144 um, which the flow
rounds to 0.27 um) and rounded the south SRAM row up onto the M4 grid
(y = 0.288 um): no supply shape or pin then lay outside the die, and every
SRAM pin was on its tracks.

Sign-off on the routed database
===============================

``signoff run --only corners,parasitics,slack,clocks,electrical`` and
``--only placement,macros,grid,routing,antenna``, with ``-D variant=base``,
on ``6_final.odb`` (flow of 6e8f4df, configuration of f52902a):

.. code-block:: text

   PASS  corners      11 of 11 items passed
   FAIL  parasitics   17 of 117618 loaded nets have no or partial parasitics: clock_sram_0 ... (17 SRAM clock nets)
   FAIL  slack        setup/func/SS: -79.7 ps, 261 of 40855 endpoints, TNS -4.707 ns
                      (u_pipeline.stage_valid[6] to u_pipeline.u_history_gate.u_icg_copy31/ENA)
                      hold/func/FF -6.5 ps (34 endpoints), hold/func/TT -1.3 ps (4); shift the same
   FAIL  electrical   slew at clock-gate copies' SE pins up to 0.391 ns at SS (limit 0.32), 55 pins
   FAIL  clocks       slew/func/TT and slew/shift/TT: 95.5 ps at register clock pins (limit 60 ps), 76 of 18,965 pins
   PASS  placement    4 of 4 items passed
   PASS  macros       11 of 11 items passed
   FAIL  grid         connected/VSS: 101 pins and shapes are cut off (the first row)
   FAIL  routing      rules/Metal_Spacing/M4 26, rules/Short/M4 15, shorts 15 (VDD to u_sram_ptr[0]
                      read data and their nets at x = 54.492 um); no opens
   N/A   antenna      the kit has no antenna rules

Figures: setup_slack_ns -0.0797, hold_slack_ns -0.0065, die_area_um2 38,753,
cell_area_um2 17,056, wire_length_um 1.044e6. The routing check finds the
same 41 markers as the router, at the pin edge of ``u_sram_ptr[0]``, and no
open net; the SRAM clock nets' missing parasitics are therefore not opens,
and their cause is not found.
