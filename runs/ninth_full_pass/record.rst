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
