========================
Run sixteenth_full_pass
========================

The whole flow from an empty build folder on a new machine (the build
folder of ``fifteenth_full_pass`` was gone), for the RTL with every repair
listed under RTL freeze in the README. Its layout inputs are those of
commit 1b9c9bd, as for ``fourteenth_full_pass`` and
``fifteenth_full_pass``; it ran in a worktree checked out at a238d8f,
alone on the machine until its clock tree stage had ended, with one
command:

.. code-block:: text

   make signoff FLOW_CORES=12 ROUTE_CORES=12

Stages
======

Each stage that ended wrote the figures of ``fourteenth_full_pass`` and
``fifteenth_full_pass`` at the same thread count (placement report WNS
-236.7 ps, TNS -31,044.0 ps). Alone on the machine, the clock tree stage
took about twice as long as on the machine of ``fifteenth_full_pass`` and
the stages before it about as long; the global route ran beside the
readings and the trial recorded below (up to about 14 threads in all on
15 cores), so its time is not compared.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Time (``fifteenth_full_pass``)
     - Peak memory
   * - Synthesis
     - 4 min 45 s (4 min 25 s)
     - 0.7 GB
   * - Floorplan
     - 4 min 3 s (3 min 5 s)
     - 1.3 GB
   * - Placement
     - 27 min 29 s, global placement 13 min 32 s (27 min 15 s, 15 min 10 s)
     - 2.3 GB
   * - Clock tree
     - 60 min 58 s (31 min 34 s)
     - 3.1 GB
   * - Global route
     - 2 h 29 min 6 s (1 h 37 min 45 s): pin access 8 min, the route with
       its overflow iterations 27 min, design repair 10 min, setup repair
       75 min (52 min), the project's post-route step 17 min (11 min)
     - 5.2 GB

The global route ended with the figures of the two earlier runs: no
overflow, setup -47.7 ps (TNS -9,452.0 ps) and hold -25.8 ps (TNS
-85.7 ps) in the stage report, the hold repair at divergence points
adding 18 + 2 and 171 + 6 delay cells.

End of the run
==============

The run was stopped when its detailed route began (22:21, 4 h 20 min
after its start): from there it would have repeated the route of
``fourteenth_full_pass`` and ``fifteenth_full_pass``, which takes about
five hours on the machine of the latter, longer than was left of the
working session. Its databases through global route served the readings
and the trial below; none of them is kept beyond the machine.

Readings on its databases
=========================

Read by ``runs/sixteenth_trial/stage_read.tcl`` and ``grt_read.tcl``,
which share ``read_common.tcl`` (their printed lines in
``runs/sixteenth_trial/readings.txt``), in
sessions of their own, saving nothing (the clock tree database
``4_cts.odb`` on placement parasitics and on a trial global route with
the flow's layer adjustments and ``-allow_congestion``; the global route
database ``5_1_grt.odb`` on its own routes' parasitics). Clock-pin slew
is the larger of the slow and the fast corner, counted over register
clock pins (macros left out); port registers are those of
``flow/clock_port_skew.tcl``, against their clock's mean at either
corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reading
     - Clock tree database, placement / trial global route
     - Global route database (after its repair)
   * - Register clock pins over 55 ps
     - 102 / 149, worst 84.5 ps / 112.3 ps, all on ``u_l2_req``
       registers
     - 149, worst 103.7 ps (``u_l2_req.skid_q[14]``)
   * - Port registers over 45.5 ps from their clock's mean (sign-off's
       limit)
     - 0 / 83, farthest 41.5 ps / 74.9 ps
     - 88, farthest 100.3 ps (``u_frag_in.quad_o[294]``)
   * - Setup / hold
     - +20.1 / +11.9 ps on placement parasitics
     - -47.7 / -25.8 ps (the stage report's figures)

The cause of the clock-pin slew on placement parasitics was read on this
database and is recorded with the change that mends it (trial
``sixteenth_trial``, commit dfbc21e).

On the global route's parasitics the port registers lie much farther from
their clock's mean than the clock tree stage, which balances them on
placement parasitics, left them; the sign-off of the routed snapshot of
``thirteenth_full_pass`` had read 2 of 2,060 over 45.5 ps (49.9 ps) on
extracted wires. Which of the two estimates is nearer to the routed
extraction of this run is not known, since it has no routed database.
