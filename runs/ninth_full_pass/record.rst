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

The session that ran this route ended during iteration 4, which stopped
the ``make signoff``; fill, the final stage, the ECO, sign-off, the
project's checks, the scan flush and the views were not reached by it. The
iterations took 1.5 to 2.5 times as long as on ``eighth_full_pass``, which
ran alone; the router's run time is therefore not comparable between the
two runs, and a routed run should have the machine to itself.

The rest of the flow on the snapshot of iteration 3
===================================================

The build folder survived. A copy of it, with the scripts of commit
473335b (the flow's stages after detailed route are unchanged from
b3f1fe6 there), finished the snapshot of iteration 3 as it stood, with its
233 router violations, at three threads:

.. code-block:: text

   make resume-snapshot DRT_SNAPSHOT=3 FLOW_CORES=3   # fill, final stage, GDS (variant base)
   signoff run signoff/douai_rop.toml -D variant=base --out build/signoff/full -j 4
   make -k checks ...; make scan-flush ...; make -j 3 views ...   # as make signoff-only
   make eco-only FLOW_CORES=3                          # the ECO, variant eco, commits 0195998 and 40cfb46

This is not a sign-off of the design: the router had not finished. It is
the first time that sign-off, the project's checks, the scan flush, the
views and the ECO ran on a database routed by the current flow, and it
showed what each of them does there.

Sign-off (variant base, before the ECO)
---------------------------------------

``SIGNOFF FAIL douai_rop (not signed off): 20 passed; failed: routing,
ir, drc, lvs, record; open: slack, clocks, electrical`` (excerpt of the
report by ``runs/signoff_excerpt.py``: ``signoff_snapshot3.txt``). Design, bench,
coverage, mutants, equivalence, gate-level simulation, crossings,
structure, constraints, exceptions, SDC, corners, parasitics, macros,
power, placement, grid, size, RTL and goals passed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Sign-off's figure and its cause
   * - routing, drc, lvs
     - The 233 violations that the router's iteration 3 left: end-of-line
       and spacing rules on M2 to M5 and cut spacing on V3 and V4 in the
       routing check; M4.S.1 (4), M5.S.2 (2) and V4.S.1-2-3 (1) in DRC;
       14 shorts in LVS. A finished detailed route repairs these.
   * - ir
     - VDD 2.46% at ``clock_sram_buffer_5`` (115.56, 276.48 um), VSS 2.13%
       at ``clock_sram_buffer_3`` (limit 2%). Three SRAM clock drivers
       (BUFx16f and BUFx12f after the flow's repair) stand together at the
       east end of the north macro row, at the die's north edge, where the
       legalizer put drivers of macros whose pins face a channel without
       rows. By band of distance from the macro rows' edges, the worst
       drop was 2.05% (VSS) within 2 um, 1.19% from 2 to 4 um and at most
       0.38% further in (the macro rows and the core's middle aside).
   * - slack
     - Setup -70.6 ps at SS on 353 endpoints (TNS -3.41 ns), worst
       ``u_pipeline.stage_valid[6]`` to ``u_sram_col[1].u_macro/wdata_in[8]``;
       one output, ``frag_ready``, -0.002 ps. Hold +4.0 ps at FF.
   * - electrical
     - Slew over 0.32 ns on 97 pins at SS, 70 at TT, 85 at FF; worst
       ``_155991_/B2`` 0.517 ns.
   * - clocks
     - Port skew 77.9 ps at SS on ``u_frag_in.skid_q[248]`` (48 of 2,057
       port registers over 45.5 ps), 69.3 ps at TT, 65.0 ps at FF.
       Clock-pin slew 103.4 ps at TT on
       ``u_pipeline.u_fwd.second_depths_q[14]`` (limit 60 ps). The late
       registers share one branch: a fourth-level BUFx12f drives 11 loads
       on 63.8 fF (63.8 ps at SS), and its slope makes the BUFx8 leaf
       below it 94.6 ps.
   * - record
     - Cell area 17,266 um2 and wire length 1.254 m against the recorded
       figures of ``eighth_full_pass``.

The project's checks
--------------------

Utilization 57.61%, SLVT 8.62%, the reserved M7 tracks, the sensor
keep-out, the blend ring, the supplies (0 open) and the sensor's pin drop
(0.108%) passed. The clock report failed: the pointer macros and
``u_sram_dep[2]`` are clocked up to +98.7 ps after their launching
registers at FF (this run's tree has no SRAM taps), and the ``clk_axi``
mean is +37.3 ps from ``clk_core``'s at SS before the ECO's balance. That
report read placement estimates, since ``make signoff-only`` gave it no
SPEF; it reads sign-off's SPEF since 40cfb46. Hold cells: 6,659.

Scan flush: PASS (19,006 scan flops, the longest chain 1,348).

Views
-----

The abstract, GDS, netlist and SDC checks passed on the routed database.
Two failed:

* SPEF: 973 drivers unannotated. All 973 reach no load: 957 are the clock
  tree's dummy loads (``clkload*``) and 16 tie cells; their outputs have no
  wire. The check now requires every driver that reaches a load to be
  annotated and counts the others apart (40cfb46).
* Timing model, clock to output: the model gave up to 6.1 ps (fast), 5.4 ps
  (typical) and 4.9 ps (slow) less than flat timing on sign-off's netlist
  and SPEF, on 42 to 51 of 700 output edges, outside the plan's -1 to
  +15 ps. At the fast corner the 22 outputs of 350 more than 1 ps off all
  have their port buffer 15 um or more from the pin (the scan outputs 52
  to 110 um, a BUFx2 driving the whole wire); the 246 outputs whose buffer
  stands within 5 um of the pin are all within 0.55 ps. Setup and hold of
  every input matched flat timing to 0.01 ps.

The ECO on this database
------------------------

The first attempt stopped with a segmentation fault: three output ports
end setup paths under the target here, and the pin property ``is_clock``
crashes OpenROAD on a top-level port's pin (fixed by 0195998). Then,
ECO_ROUTE=0:

.. list-table::
   :header-rows: 1

   * - Figure (ECO's own extraction)
     - Before
     - After (0195998)
     - After (40cfb46, with the port-register step)
   * - Setup at SS
     - -70.6 ps, 355 endpoints
     - -23.8 ps, 11 endpoints
     - -14.3 ps, 4 endpoints
   * - Hold at FF
     - +4.0 ps
     - +4.0 ps
     - +4.9 ps
   * - Slew pins over the limit, SS / FF
     - 97 / 85
     - 83 / 80
     - 83 / 79
   * - Port registers over 40 ps after the mean, SS
     - 96 (farthest 77.9 ps)
     - not measured
     - 31 (farthest 66.3 ps)
   * - Swaps
     - 
     - 2,116
     - 1,350 (12 of them clock cells)

The port-register step swaps a leaf buffer and the levels above it only
where no SRAM clock driver hangs below; here the branch of
``u_frag_in.skid_q[248]`` feeds SRAM drivers from its fourth level, so its
registers came only as far as the leaf's swap took them (11.8 ps). Sign-off
was not run on the ECO's result.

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
