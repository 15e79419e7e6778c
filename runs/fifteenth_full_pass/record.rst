=========================
Run fifteenth_full_pass
=========================

The whole flow from an empty build folder on a new machine, for the RTL
with every repair listed under RTL freeze in the README. Its layout inputs
(RTL, flow scripts, flow and sign-off constraints) are those of commit
1b9c9bd, on which run ``fourteenth_full_pass`` was laid out; the commits
between 1b9c9bd and 3380708 change documents, run records and the default
of ``ROUTE_CORES`` only. It ran in a worktree of its own checked out at
3380708, alone on the machine, with one command:

.. code-block:: text

   make signoff FLOW_CORES=12 ROUTE_CORES=12

Stages
======

Each stage through global route wrote the figures that
``fourteenth_full_pass`` wrote at the same thread count: the placement
report's WNS -236.7 ps and TNS -31,044.0 ps, the clock tree repair's 728
and 80 hold buffers, and global route's 1,807 failing setup endpoints at
the start of its repair and its final -47.7 ps and -25.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Stage
     - Time
     - Figures from the stage's log
   * - Synthesis
     - 4 min 25 s
     - 104,540 cells, 19,030 flops
   * - Floorplan
     - 3 min 5 s
     - as ``fourteenth_full_pass``
   * - Placement
     - 27 min 15 s (global placement 15 min 10 s)
     - placement report WNS -236.7 ps, TNS -31,044.0 ps at SS, ideal
       clocks
   * - Clock tree
     - 31 min 34 s (3.1 GB)
     - 728 and 80 hold buffers in the repair's two passes
   * - Global route
     - 1 h 37 min 45 s (5.2 GB)
     - setup repair 52 min (1,807 failing endpoints at its start, 1 hold
       buffer); the project's post-route step 11 min. Stage report: setup
       -47.7 ps, TNS -9,452.0 ps; hold -25.8 ps, TNS -85.7 ps

The stage times are of the stage logs (``Elapsed time``); the flow's
metrics reports after each stage are counted in them.

Detailed route
==============

Twelve threads, with a snapshot after every iteration
(``drt_snapshots/drt_iterN.odb`` in the build folder). Each iteration
left the count of ``fourteenth_full_pass``; this machine took about 1.2 to
1.5 times as long.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Iteration
     - Violations after it (``fourteenth_full_pass``)
     - Time (``fourteenth_full_pass``)
     - Peak memory
   * - 0
     - 46,490 (46,490)
     - 49 min 23 s (32 min 56 s)
     - 39.4 GB
   * - 1
     - 6,700 (6,700)
     - 71 min 37 s (61 min 14 s)
     - 43.2 GB

After iteration 0 the router counted, by layer: M2 2,654 shorts, 1,804
end-of-line and 876 spacing violations; M3 2,717 spacing, 964 shorts and
412 end-of-line; 1,008 cut spacing violations on V4 and 578 on V3, and
14,137 areas to check again (``Recheck``), most on M2 and M3.

Iteration 2 was running when this record was written; the end of the working session
stops it and the ``make signoff`` with it. Fill, the final stage, the ECO,
sign-off, the project's checks, the scan flush and the views were not
reached. The snapshots of iterations 0 and 1 stay in the build folder;
``make resume-route-snapshot DRT_SNAPSHOT=1 ROUTE_CORES=12`` takes the
route up from the later one, then ``make signoff-only``.
