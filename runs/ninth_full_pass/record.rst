=====================
Run ninth_full_pass
=====================

``make signoff`` from a clean checkout of commit b3f1fe6 (build folder
empty, twelve threads), the first full run of the flow with the blend ring,
the SRAM clock drivers, the port register moves, the scan order by leaf
net, the leaf slew sizing and the ECO stage:

.. code-block:: text

   git worktree add ... b3f1fe6; ln -s <empty folder> build
   make signoff        # synthesis to GDS, ECO (ECO_ROUTE=0), signoff run, checks, scan flush, views

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Figures from the stage's log
   * - Synthesis
     - 3 min 17 s
     - 0.7 GB
     - 103,695 cells, 19,021 flops, 44 clock gates, 17 SRAMs
   * - Floorplan, placement
     - about 16 min
     - 2.3 GB
     - 109,253 cells after placement, 53% utilization; WNS -143.4 ps, TNS
       -5.26 ns at SS on placement parasitics with ideal clocks (as on
       ``tenth_trial``)
   * - Clock tree
     - 26 min 42 s
     - 3.0 GB
     - 8 of 17 SRAMs outside the offset window (pointer macros and
       ``u_sram_dep[2]`` up to +106 ps); port registers 171 over 30 ps, the
       farthest 68.8 ps; 168 hold buffers, 171 endpoints left short on the
       SRAM inputs kept from the repair
   * - Global route
     - 56 min 35 s
     - 5.1 GB
     - 0 overflow after 16 extra iterations, usage 53.2%; repair_design 646
       buffers; setup repair from -163 ps to +2.1 ps; hold repair 2 buffers,
       -31.1 ps left on the SRAM inputs kept from it; the divergence repair
       then 73 delay cells, and the step ended at setup -7.2 ps (TNS
       -30.3 ps) and hold +9.9 ps

Detailed route
==============

Twelve threads, with a snapshot after every iteration
(``drt_snapshots/drt_iterN.odb`` in the build folder). Unlike
``eighth_full_pass``, other work shared the machine during this route: the
clock tree and global route of trial ``eleventh_trial`` at three threads
(stopped 30 minutes in), a placement at two threads (stopped), the
mutation run at two jobs and the views' flat timing at one thread.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Iteration
     - Violations after it
     - Time (``eighth_full_pass``)
     - Memory at its end
   * - 0
     - 45,254 (40,068)
     - 40 min 40 s (26 min 39 s)
     - 37.0 GB
   * - 1
     - 6,651 (5,609)
     - 65 min 56 s (45 min)
     - 39.6 GB
   * - 2
     - 5,064 (3,848)
     - 73 min 24 s (29 min 21 s)
     - 38.6 GB
   * - 3 (the first repair-only iteration)
     - 233 (141)
     - about 35 min (16 min 24 s)
     - 41.4 GB

Iteration 4 had started when this record was written (03:50 UTC); the
router's peak so far is 42.1 GB. Fill, the final
stage, the ECO, sign-off, the project's checks, the scan flush and the
views follow in the same ``make signoff`` and were not reached. The
iterations took 1.5 to 2.5 times as long as on ``eighth_full_pass``, which
ran alone; the router's run time is therefore not comparable between the
two runs, and a routed run should have the machine to itself.

What this run showed before routing
===================================

* The north SRAMs' clock: as on ``tenth_trial``, the pointer macros and
  ``u_sram_dep[2]`` are clocked 96 to 106 ps after their launching
  registers (window -30 to +20 ps). Fixed by the SRAM clock taps
  (34ec827), judged at the clock tree on trial ``eleventh_trial``.
* Slew on the SRAM input nets: the global route step's database
  (``5_1_grt.odb``, global-route parasitics, a 256 ps limit in a session
  of its own) holds 223 pins over 256 ps at SS and 138 at FF, most of them
  SRAM inputs that the step's ``repair_design`` passed by because they are
  kept from the flow's repairs until the hold repair: the north write masks
  (a ``BUFx24`` driving 20 pins 34 um up a channel, 334 ps at SS, 316 ps at
  FF) and a write-data net of 119.6 um (394 ps at SS). Only 4 of the 223
  are delay-cell outputs; 6,586 of the 6,946 delay cells drive under 10 um
  of wire. Fixed by the design-rule repair after the nets are released
  (b699386), not yet run.
* The placed database had 17,722 supply pins open: the timing-driven
  placement's buffers are connected only at the clock tree stage. Fixed by
  a ``global_connect`` after detailed placement, with a check in CI.
