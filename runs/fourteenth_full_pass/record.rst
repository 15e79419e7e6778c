==========================
Run fourteenth_full_pass
==========================

The layout of the RTL with the sensor interface's reset gate (commit
7fe9216), the ``scan_en`` tree after detailed placement
(``flow/scan_enable_tree.tcl``) and the scan restitch that keeps the port
buffers (``flow/scan_restitch.tcl``). It ran in a worktree of its own, from
an empty build folder, at twelve threads with the detailed route at eight
(``ROUTE_CORES``):

.. code-block:: text

   make signoff FLOW_CORES=12 ROUTE_CORES=8           # checkout 23f0617: synthesis to the clock tree stage
   make resume-cts FLOW_CORES=12 ROUTE_CORES=8 && make signoff-only
                                                      # checkout 26a74cb, then 1b9c9bd: clock tree onwards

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
     - 
     - 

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
