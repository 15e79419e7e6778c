==========================
Run fourteenth_full_pass
==========================

The layout of the RTL with the sensor interface's reset gate (commit
7fe9216), the ``scan_en`` tree after detailed placement
(``flow/scan_enable_tree.tcl``) and the scan restitch that keeps the port
buffers (``flow/scan_restitch.tcl``). It ran in a worktree of its own, from
an empty build folder, at twelve threads:

.. code-block:: text

   make signoff FLOW_CORES=12 ROUTE_CORES=8           # checkout 23f0617: synthesis to the clock tree stage
   make resume-cts FLOW_CORES=12 ROUTE_CORES=8        # checkout 26a74cb, then 1b9c9bd: clock tree, global route
   make resume-route FLOW_CORES=12 ROUTE_CORES=12 && make signoff-only
                                                      # checkout 1b9c9bd: detailed route onwards

The detailed route first ran at eight threads and was stopped in its
iteration 0 after 5 min, once its memory was seen to follow the router's
progress and not its thread count (below); it was then started again at
twelve.

The first command stopped in the clock tree stage (below). The worktree was
then moved to 26a74cb, which mends that stage, and the stage run again
from the saved ``3_place.odb``; during the clock tree stage it was moved to
1b9c9bd. The commits between 23f0617 and 1b9c9bd change no input of
synthesis, floorplan or placement but for comments and the place of the
sensor alarm's two constraint lines (``constraints/sensor_alarm.sdc``,
sourced where they stood), and add ``make resume-route-snapshot``; the
flow read the same constraints throughout.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Stage
     - Time
     - Figures from the stage's log
   * - Synthesis
     - 2 min 50 s
     - 104,540 cells, 19,030 flops, 44 clock gates, 17 SRAMs
   * - Floorplan
     - 2 min 26 s
     - the outline fixed at freeze, 17 SRAMs and the sensor placed by the
       project's script
   * - Placement
     - 15 min 9 s
     - 53% utilization; 362 port buffers moved to their pins (the
       farthest by 128.9 um); ``scan_en`` rebuilt as a tree: 418
       repeaters removed, 548 buffers in four levels (512 ``BUFx4f``,
       32 ``BUFx12f``, 4 ``BUFx16f``) for 19,015 scan enables. Placement
       report: WNS -236.7 ps, TNS -31.0 ns at SS on placement parasitics
       with ideal clocks, worst at ``u_sram_dep[3]``'s write mask from
       ``u_pipeline.stage_valid[6]``
   * - Clock tree
     - 31 min 19 s
     - see below
   * - Global route
     - 66 min 31 s (5.2 GB)
     - 0 overflow after 19 extra iterations, usage 55.4%, 1,578,741 um
       of wire (``thirteenth_full_pass``: 10 iterations, 51.9%, 1,470,934
       um); the setup repair began with 1,807 failing endpoints; the hold
       repair found 950 and inserted 1 buffer (``Unable to repair all hold
       checks within margin``); after the post-route step (21 pins over the
       slew limit repaired; 20 and 177 delay cells at divergence points)
       setup -47.7 ps, TNS -9.45 ns, hold -25.8 ps, TNS -0.09 ns at the
       stage's own report

Clock tree
==========

The first run of the stage stopped after 13 min with ``[ERROR EST-0104]
inconsistent parasitics state`` at the ``clk_axi`` balance's
``insert_buffer``: the leaf slew repair's third round had resized one
buffer and ended with no new estimate (in ``thirteenth_full_pass`` that
round resized none). Commit 26a74cb estimates the parasitics again after
the last round; the stage was run again from ``3_place.odb``.

Figures of the kept tree: 36 of 44 clock gates split (585 copies); one
SRAM outside the clock offset window before routing (``u_sram_col[3]``,
+20.4 ps at SS, window -30 to +20 ps), nine macros fed through taps;
``port_skew`` moved 38 port registers and ``port_branch`` kept 17 of 17
groups, leaving 115 port registers over 30 ps, the farthest 35.1 ps from
its clock's mean (placement parasitics; sign-off's limit 45.5 ps);
``clk_axi`` 21 balance buffers, -53.1 ps at SS and -5.2 ps at FF before
routing (-24.1 and +14.4 ps expected after it); 8 delay cells on the
sensor start (hold at FF -258.0 to +37.3 ps). The scan restitch cut the
links between leaf nets from 14,930 to 3,099 and removed 21 repeaters. The
repair began with 4,945 endpoints failing hold; its two passes inserted
728 and 80 hold buffers (2,484 and 104 in ``thirteenth_full_pass``) and
ended at setup +24.7 ps (margin 30 ps, 15 endpoints within it) and hold
+12.0 ps on placement parasitics.

Global route
============

The stage ends far from the margins that ``thirteenth_full_pass`` reached
there (setup +0.5 ps, TNS 0, hold +12.0 ps). The flow's metrics after the
resizer's repair and its incremental route give setup -74.8 ps and TNS
-23.1 ns (``thirteenth_full_pass``: -27.5 ps and -0.12 ns); the post-route
step brings them to -47.7 ps and -9.45 ns. Read on the saved
``5_1_grt.odb`` with its own global-route parasitics:

* The placement already had more wire: the global placer ended at an HPWL
  of 917,266 um against 889,770 um in ``thirteenth_full_pass`` (+3.1%),
  from a netlist 224 cells larger (RTL change 7fe9216); the flow's
  wirelength estimate at global route is 1,070,940 um against 1,015,250
  um, and the placement report's WNS -236.7 ps against -33.9 ps.
* The worst setup path, ``u_pipeline.t_addr_q[2]`` to
  ``u_pipeline.rd_word_q[138]`` (-47.7 ps at SS), has 79 ps of clock
  skew against it: the launch register hangs 526.8 ps down the tree, below
  nine of the clock tree's delay buffers, the capture register at
  447.5 ps.
* The worst hold paths (-25.8 ps at FF) end at the 24 port registers of
  leaf ``clknet_leaf_93`` of the port registers' tree (``u_frag_in``,
  ``u_regs.queue``, ``u_tile_tags``, ``u_counters``), whose clock
  arrives 71 ps later at SS on global-route parasitics than on placement
  parasitics, where the clock tree stage balanced it. Their feeding net,
  ``clknet_4_12__leaf_clk_core_trunk_023586_regs``, joins 11 leaf
  buffers from x = 40.6 to 133.3 um and is routed in 318 um of wire. The
  hold repair did not add delay there, its setup margin (30 ps) standing
  in the way; 541 of 18,916 ``clk_core`` register clock pins moved more
  than 20 ps from the mean change between the two estimates.

The detailed route was started on this database all the same: a new
placement would cost this session's route, and the ECO and sign-off on the
routed database measure what the estimates only predict. The skew of the
port registers' tree on routed wires is the first item to read there.

Detailed route
==============

At eight threads the router held 13.3 and 22.3 GiB after 10% and 20% of
iteration 0's clips, against 13.8 and 22.8 GiB at twelve in
``thirteenth_full_pass``; it was stopped at 30% and started again at
twelve threads (``ROUTE_CORES=12``), with a snapshot after every iteration
(``drt_snapshots/drt_iterN.odb`` in the build folder).

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Iteration
     - Violations after it (``thirteenth_full_pass``)
     - Time
     - Peak memory
   * - 0
     - 46,490 (43,598)
     - 32 min 56 s
     - 39.7 GB
   * - 1
     - 6,700 (6,451)
     - 61 min 14 s
     - 43.5 GB
   * - 2
     - 5,313 (4,799)
     - 45 min 53 s
     - 43.5 GB (the route's peak so far)
   * - 3
     - 193 (410 in the continuation)
     - 29 min 27 s
     - 43.5 GB

Iteration 2 left mostly M2 end-of-line keep-out (1,773), M3 spacing (832)
and M2 and M3 shorts (198, 174); 1,299,822 um of wire. Iteration 3, the
first repair-only iteration, left 193. Iteration 4 had started when this
record was written; the chain (``make resume-route ... && make signoff-only``) was
left running, and the end of the working session stops it. The snapshots
of iterations 0 to 3 are in the build folder; ``make
resume-route-snapshot DRT_SNAPSHOT=N`` takes the route up from the last
one there.

End of the run
==============

The end of the working session stopped iteration 4. The machine that held
the build folder was replaced before the next session, so the snapshots
were lost and nothing after iteration 3 was run. The same layout inputs
were laid out again from an empty build folder in run
``fifteenth_full_pass``.
