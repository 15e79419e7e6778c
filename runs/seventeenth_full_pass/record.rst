==========================
Run seventeenth_full_pass
==========================

The whole flow from an empty build folder on a new machine (the build
folder of ``sixteenth_full_pass`` was gone), for the RTL with every repair
listed under RTL freeze in the README. Its layout inputs are those of
commit 14ec215: those of 1b9c9bd and the clock leaf repeaters of dfbc21e.
It ran in a worktree checked out at 14ec215, alone on the machine but for
the reading below, with one command:

.. code-block:: text

   make signoff FLOW_CORES=12 ROUTE_CORES=12

Stages
======

Times from each step's log (``Elapsed time``).

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Stage
     - Time (``sixteenth_full_pass``)
     - Figures from the stage's log
   * - Synthesis
     - 4 min 15 s (4 min 45 s)
     - as ``fourteenth_full_pass``: 104,540 cells, 19,030 flops
   * - Floorplan
     - 3 min 47 s (4 min 3 s)
     -
   * - Placement
     - 22 min 51 s without the placement report, global placement
       11 min 11 s (27 min 29 s, 13 min 32 s)
     - placement report WNS -236.7 ps, TNS -31,044.0 ps at SS (the
       figures of ``fourteenth_full_pass`` to ``sixteenth_full_pass``)
   * - Clock tree
     - 41 min 33 s (60 min 58 s; trial ``sixteenth_trial`` 70 min 25 s)
     - the figures of trial ``sixteenth_trial``: six leaf repeaters on
       ``clock_port_branch_2``, ``_9``, ``_10``, ``_12``, ``_13`` and
       ``_14``; 931 + 1 hold buffers; setup +24.7 ps after the setup
       repair, hold +6.8 ps at the end (RSZ-0064, under the 12 ps margin);
       ``clk_core`` - ``clk_axi`` mean insertion -53.0 ps SS, -5.1 ps FF
       (-24.0 and +14.5 ps expected after routing)
   * - Global route
     - 2 h 9 min 7 s (2 h 29 min 6 s): pin access 4 min 22 s, the route
       with its overflow iterations 56 min 18 s, design repair 10 min
       40 s, setup and hold repair 44 min 13 s, the project's post-route
       step 7 min 54 s
     - see below

Global route
============

* The route needed 57 overflow iterations (``fourteenth_full_pass``: 19)
  and took the non-default rule off one clock net
  (``clknet_0_u_pipeline.u_blend.g_lane_pixel[0].g_lane_slot[0].g_lane_channel[0].u_lane.input_clk_i_copy4``,
  GRT-0273) before it ended with no overflow: usage 56.2%, 1,623,265 um of
  wire (``fourteenth_full_pass``: 55.4%, 1,578,741 um); M3 77.0% used, M6
  35.2%, M7 18.4%. The overflow reports of the iterations place the
  overflowing cells at x = 60 to 80 um, y = 120 to 160 um, around the
  sensor (x = 62.6 to 76.6 um, y = 130 to 148 um) and the blend lanes'
  register strips beside it.
* Design repair: 493 slew and 10 capacitance violations, 971 buffers in
  480 nets, 91 cells resized.
* Setup repair: from -294.8 ps (TNS -85.1 ns, 2,363 endpoints, the worst at
  ``u_fill_evict.g_ring[7].chunk_q[16]``) to -87.5 ps (1,574 endpoints);
  the hold repair that follows it found 466 endpoints and inserted no
  buffer (RSZ-0064).
* Post-route step: 85 slew violations, 122 buffers; hold at divergence
  points 7 + 1 delay cells (8 paths held back by setup) and, for the SRAM
  inputs, 104 + 6.
* End of the stage: setup -89.0 ps (TNS -4.81 ns), hold +2.0 ps
  (``fourteenth_full_pass``: -47.7 ps, TNS -9.45 ns, hold -25.8 ps).

Reading of the global route database
====================================

``runs/seventeenth_full_pass/clock_net_read.tcl`` (on
``runs/sixteenth_trial/read_common.tcl``), in a session of its own that
saves nothing, on ``5_1_grt.odb`` with its own routes' parasitics; its
lines are in ``readings.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reading
     - this run
     - ``sixteenth_full_pass``
   * - Register clock pins over 55 ps (larger of SS and FF)
     - 23, worst 113.5 ps
       (``u_pipeline.g_stage[0].g_first.first_stage[749]``)
     - 149, worst 103.7 ps (``u_l2_req.skid_q[14]``)
   * - Port registers over 45.5 ps from their clock's mean
     - 69 of 2,151, farthest 88.3 ps (``u_frag_in.quad_o[294]``)
     - 88, farthest 100.3 ps (``u_frag_in.quad_o[294]``)

The 23 pins lie on five leaf nets. The global router put over half of their
wire on M2 and M3: of 517 um on the five nets, 67 um is on M2, 214 um on
M3, 167 um on M4, 35 um on M5 and 34 um on M6. The flow's estimates take
every clock wire as M5 (``flow/set_rc.tcl``: M3 has 1.9 times M5's
resistance per micron in the platform's values), and
``MIN_CLK_ROUTING_LAYER = M4`` does not hold leaf nets: the global router
applies the clock layer range only to clock nets that drive no register
(OpenROAD's ``GlobalRouter::getNetLayerRange``, read in its source; the
range ``set_routing_layers -clock`` comes from the platform's
``fastroute.tcl``). So the clock tree stage balances and sizes the leaves
on wires that are lighter than the ones that the router gives them. This
is one cause of the port skew and clock-pin slew that the clock tree stage
does not see; it is not mended, and how much of the difference it makes
was not measured.

* ``clknet_1_0__leaf_u_pipeline.g_stage[0].u_stage_gate.gclk_o_copy15``
  (113.5 ps): a BUFx12f at (63.6, 160.1) um drives two registers, one of
  them 35 um south at y = 125.3 um, across the sensor; the route goes
  round it in 153 um of wire.
* ``clock_port_branch_1`` (97.7 ps): the BUFx4 of a port register group at
  (97.5, 84.0) um, with 71.0 ps at its output, drives five registers 20 to
  30 um away over 109 um of wire. On placement parasitics it was under the
  55 ps at which ``flow/clock_leaf_slew.tcl`` sizes or repeats a leaf.
* The other three nets read 55.3 to 60.0 ps.

Detailed route
==============

Twelve threads, with a snapshot after every iteration
(``drt_snapshots/drt_iterN.odb`` in the build folder).

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Iteration
     - Violations after it (``fourteenth_full_pass``)
     - Time
     - Peak memory
   * - 0
     - 49,256 (46,490); 1,320,076 um of wire
     - 35 min 27 s (32 min 56 s)
     - 39.8 GB (39.7 GB)
   * - 1
     - 7,226 (6,700); 1,315,770 um of wire
     - 58 min 4 s (61 min 14 s)
     - 43.4 GB (43.5 GB)

Iteration 0 left mostly M2 end-of-line keep-out (12,183), rechecks on M2
and M3 (7,367 and 5,113), M3 spacing (2,840) and M2 shorts (2,639);
iteration 1 mostly M2 end-of-line keep-out (2,100), M3 spacing (1,217),
M2 rechecks (513) and M2 end-of-line (398).

End of the run
==============

Iteration 2 was running when the working session ended, about six hours
after the run's start, and the end of the session stopped it. The
snapshots of iterations 0 and 1 are in the build folder; ``make
resume-route-snapshot DRT_SNAPSHOT=1`` takes the route up from the last
one, where the folder is kept. Fill, the final stage, the ECO and
sign-off have not run on this layout.
