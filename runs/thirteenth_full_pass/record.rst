=========================
Run thirteenth_full_pass
=========================

The first layout of the RTL with the four repairs of the design review's
section Faults found in the RTL, with the clock tree's port register groups
(``flow/clock_port_branch.tcl``). Its layout inputs (RTL, flow scripts and
flow constraints) are those of commit e02c428; it ran in a worktree of its
own at twelve threads, from an empty build folder:

.. code-block:: text

   make place FLOW_CORES=12          # synthesis, floorplan, placement, placement report
   make resume-cts FLOW_CORES=12     # clock tree, global route, detailed route, ...

The shift mode's constraints (``constraints/shift.sdc``) and the views'
scripts changed after the run had started; the flow reads neither.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Stage
     - Time
     - Figures from the stage's log
   * - Synthesis
     - 3 min 10 s
     - 104,316 cells, 19,030 flops (19,021 before the repairs), 44 clock
       gates, 17 SRAMs; LVT 20.0%, RVT 63.7%, SLVT 16.2%
   * - Floorplan
     - 2 min 29 s
     - the outline fixed at freeze, 17 SRAMs and the sensor placed by the
       project's script
   * - Placement
     - about 17 min
     - 53% utilization; 366 port buffers moved to their pins (the
       farthest by 133.2 um). Placement report: WNS -33.9 ps, TNS -0.69 ns
       at SS on placement parasitics with ideal clocks; -131.7 ps and
       -6.44 ns on the report's trial global route
   * - Clock tree
     - 31 min 9 s
     - see below
   * - Global route
     - 61 min 24 s (5.0 GB)
     - 0 overflow after 10 extra iterations, usage 51.9%, 1,470,934 um of
       wire; the setup repair began with 2,253 failing endpoints and ended
       at +9.5 ps; the hold repair began with 1,285 and inserted 7 buffers;
       after the post-route step (4 pins over the slew limit, 5 and 270
       delay cells at divergence points) setup +0.5 ps, TNS 0, hold
       +12.0 ps (the margin)

Global route is the best of any run so far: ``twelfth_trial`` ended it at
-52.2 ps (TNS -0.44 ns), ``tenth_full_pass`` at -26.7 ps (TNS -2.28 ns).

Clock tree
==========

The stage ran three times on the same placement:

#. It stopped in ``port_branch_repair`` (``invalid command name "NULL"``):
   the step looked up instances by OpenSTA's name, which odb stores with
   escaped brackets. Mended before the second run.
#. The step's first form, which placed a late group's buffer at the
   group, took the groups from 88 port registers over 30 ps (farthest
   55.0 ps, leaves 163 to 169 at the east edge and four early ring groups)
   to 64 (47.0 ps). The diagnosis on its saved database
   (``4_1_pre_repair.odb``): the west edge's fragment registers, below
   ``clkbuf_4_4__f`` (a BUFx12f with 16 leaf buffers), had moved from under
   30 ps to +40 ps, since the buffers' long stubs on the second- and
   third-level nets delayed every branch of those nets. A trial on the
   database saved before the step, with each late group's buffer 10 um
   from its feeding net's driver, gave 2 over 30 ps (30.7 ps). This run's
   global route was stopped and the stage run again with that form.
#. Third run (the one kept): ``port_skew`` moved 18 registers, 88 left
   over 30 ps (55.0 ps); ``port_branch`` kept 11 of 11 groups in its first
   pass and 1 of 1 in its second, and left 2 port registers over 30 ps,
   the farthest 30.7 ps from its clock's mean (placement parasitics).

Other figures of the kept tree: 36 of 44 clock gates split (565 copies);
every SRAM inside the clock offset window except ``u_sram_col[0]`` and
``u_sram_col[1]`` (+21.2 and +22.3 ps at SS, window -30 to +20 ps), the
nine north-row macros fed through taps; ``clk_axi`` 19 balance buffers,
-38.9 ps at SS and +1.6 ps at FF before routing (-9.9 and +21.2 ps expected
after it). The repair began with 1,864 endpoints failing setup and 4,807
failing hold; its two passes inserted 2,484 and 104 hold buffers and ended
at setup +17.2 ps and hold +12.0 ps (the margins are 30 and 12 ps) on
placement parasitics.

The flow constraints that the stage read include commit 2b59b9e
(``scan_en``'s hold at the ``clk_sens`` scan flops), which the stages
before it had not read: the clock tree stage sources the flow constraints
again after the tree.

Detailed route
==============

Twelve threads, alone on the machine, with a snapshot after every
iteration (``drt_snapshots/drt_iterN.odb`` in the build folder):

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Iteration
     - Violations after it (``tenth_full_pass``, ``eighth_full_pass``)
     - Time
     - Peak memory
   * - 0
     - 43,598 (45,252; 40,068)
     - 35 min 26 s
     - 38.7 GB
   * - 1
     - 6,451 (not reached; 5,609)
     - 55 min 13 s
     - 42.8 GB
   * - 2
     - 4,799 (not reached; 3,848)
     - 45 min 19 s
     - 43.0 GB

Iteration 3, the first repair-only iteration, was running when the
session that ran this route stopped; the snapshots of iterations 0 to 2
are in the build folder.

Continuation from iteration 1
-----------------------------

The next session found the build folder intact and ran ``make
continue-route DRT_SNAPSHOT=1 FLOW_CORES=12`` from a checkout of 052e38a,
whose layout inputs equal e02c428's. The script of that commit brought the
router's iteration count to 2 with two empty steps; iteration 2 then ran
in no time and reported 0 violations, and the script wrote the snapshot's
6,451 violations as ``5_2_route.odb``. The chain was stopped in its final
stage, before the ECO and before sign-off, and the databases that it wrote
were not used. The trial design showed the same from its own snapshot of
iteration 1 (10 violations written as clean). Commit 19790e1 brings the
count to 1 only and checks the routed design with ``drt::check_drc``
after the router (the plan, section Detailed route in parts).

A full detailed route from ``5_1_grt.odb`` (``make resume-route``) was
started meanwhile and stopped in its iteration 0, so that the continuation
of 19790e1 could have the machine.

The continuation of 19790e1 (``make continue-route DRT_SNAPSHOT=1
FLOW_CORES=12``, started 23:54 UTC), alone on the machine, pin access
4 min:

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Iteration (schedule row)
     - Violations after it
     - Time
     - Peak memory so far
   * - 2
     - 2,522 (4,799 in the first pass above)
     - 58.4 min
     - 41.7 GB
   * - 3
     - 410
     - 19.6 min
     -
   * - 4
     - 279
     - 10.4 min
     -
   * - 5
     - 232
     - 7.6 min
     -
   * - 6
     - 188
     - 6.8 min
     -
   * - 7
     - 154
     - 6.9 min
     -
   * - 8
     - 94
     - 6.3 min
     -
   * - 9
     - 65
     - 12.4 min
     -
   * - 10
     - 60
     - 9.8 min
     -
   * - 11
     - 59
     - 8.6 min
     -
   * - 12
     - 59
     - 8.6 min
     -

After row 12 the router began what its log calls its "12th stubborn tiles
iteration" (its own count, one behind the row), which had reached 20% of
its clips after 13.8 min. On ``eighth_full_pass`` the stock route had 10
violations after iteration 4 and none after iteration 26, its iterations
3 to 26 taking about 34 minutes; here iterations 9 to 12 took 8.6 to
12.4 minutes each, at about a third of the twelve threads in use (iteration
9: 41 min of processor time in 12.4 min).

In the stubborn tiles iteration the kernel stopped the router
for want of memory (``Out of memory: Killed process ... (openroad.bin)
... anon-rss:48998060kB``, 46.7 GiB of the machine's 47.2 GiB),
and the continuation wrote no database: in single-step mode the router
writes no snapshot (tried on the trial design), and its database is written only after its last step.

The route of this run thus ends at the snapshot of iteration 2 of its
first pass (4,799 violations); iterations 2 to 12 of the continuation
exist only as the log figures above.

Snapshot of iteration 2, finished and judged
=============================================

With no finished route, the first pass's snapshot of iteration 2 (4,799
violations) was finished to a GDS in its own flow variant, without the
ECO, and judged on the checks that need no clean route, all from a
checkout of 19790e1 (layout inputs equal to e02c428's):

.. code-block:: text

   make resume-snapshot DRT_SNAPSHOT=2 SNAPSHOT_VARIANT=snap2 FLOW_CORES=12   # about 10 min
   signoff run signoff/douai_rop.toml -D variant=snap2 --out build/signoff/snap2 -j 8 \
     --only placement,macros,grid,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,structure,crossings,antenna
   make -k checks CHECKS_ODB=.../snap2/6_final.odb CHECKS_SIGNOFF=build/signoff/snap2 ...
   make scan-flush SCAN_ODB=.../snap2/6_final.odb
   make -j 3 views VIEWS_ODB=.../snap2/6_final.odb VIEWS_GDS=.../snap2/6_final.gds \
     VIEWS_SIGNOFF=build/signoff/snap2 VIEWS_DIR=build/views_snap2

Sign-off (30 min; excerpt in ``signoff_snap2.txt``): SIGNOFF FAIL.
Pass: placement, structure, macros, grid, power (133.3 mW, 103.8 mW of it
in the macros), IR drop (1.06%, 7.4 mV), corners, parasitics, constrained,
exceptions; antenna not applicable. Open:

* setup at SS: ``func`` -53.4 ps on 99 endpoints (TNS -1.34 ns), worst
  ``u_pipeline.stage_valid[6]`` to ``u_sram_dep[1].u_macro/wdata_in[35]``;
  ``shift`` -1.007 ns on 2,587 endpoints, every one through ``scan_en``.
  The worst path runs from the pin through one hold buffer, a ``BUFx12``
  and 32 placement buffers in series (28 ``BUFx5``), each driving about 50
  scan enables and the next: 4.31 ns of insertion. TT and FF meet setup in
  both modes.
* hold at FF -1.4 ps on 2 endpoints in both modes
  (``u_pipeline.pixel_failed_q[8]`` to ``u_pipeline.samples_failed_o[6]``);
  SS +7.3 ps, TT +9.7 ps.
* port skew 49.9 ps at SS on 2 of 2,060 port registers
  (``u_core_reset_sync.pin_stages[1]`` at 487.1 ps, mean 437.3 ps);
  clock-pin slew 167.5 ps at TT on 46 of 19,030 pins
  (``u_l2_req.skid_q[263]``).
* slew over 0.32 ns on 8 pins at SS (0.345 ns); ``scan_in[15]`` drives the
  SI pin of ``u_sensor_if.held_code[6]`` with no buffer. Its port buffer
  ``input665`` is in ``3_place.odb`` and gone from ``4_cts.odb``:
  ``flow/scan_restitch.tcl`` joined each chain's new first flop to the
  port's net and removed the buffer with the other unloaded repeaters.
  Run on this run's ``3_place.odb`` in an OpenROAD session of its own, the
  script of 3e9dfd2 left all 16 ``scan_in`` ports driving a scan flop
  directly, the mended one none.
* ``sdc`` limits/shift (listed in ``signoff/pending``).
* crossings: 3,110 paths in ``shift`` from the reset ports, which
  ``test_mode`` 1 takes past the reset synchronizers and which ``scan_en``,
  no longer held at 1 there, no longer blocks at the scan flops. The
  configuration now lists them for that mode (scheme other); with it the
  check passes (``signoff run --only crossings``, 10 of 10 items).

The project's checks: utilization 56.96%, SLVT 12.68% of logic cells,
reserved tracks, sensor keep-out, blend ring, supplies and the sensor's
pin drop (0.108% on VDD, 0.107% on VSS) pass. The clock report fails at
both corners on the SRAM clock window: 15 of 34 SRAM clock pins outside
-30 to +20 ps at SS (-49.1 ps at ``u_sram_dep[1]``, +20.7 ps at
``u_sram_col[6]``), and at FF up to +31.1 ps; ``clk_axi``'s mean
register insertion is +6.0 ps (SS) and -25.1 ps (FF) from ``clk_core``'s
(passes); ``clk_core`` registers 381.6 to 533.9 ps at SS, mean 437.3 ps;
5,421 hold buffers.

Scan flush: PASS, 16 chains, 19,015 scan flops, 1,413 shift cycles.

Views: every view's check passes. The timing models and the minimum-delay
views lie within -0.64 to +0.14 ps of flat timing on all 700 output edges
at every corner; setup and hold within 0.00 ps. The earliest clock to
output lies up to 233.9 ps before the latest at SS, 184.0 ps at TT and
157.3 ps at FF, each on ``frag_ready``.

Shift constraints trial
=======================

The shift constraints of commit 2762670 (the three scan clocks in phase,
``scan_en`` against ``clk_core`` at every scan flop) were judged on the
snapshot (variant ``snap2``) with ``signoff run --only
sdc,constrained,exceptions,crossings,slack -j 2``
(``shift_constraints_trial.txt``): ``constrained``, ``exceptions`` and
``crossings`` pass, ``sdc`` passes but for the pending row of the old 5 ns
bound, no longer needed (largest set_max_delay 0.909 ns). Without the
commit's crossing exceptions the synchronizer paths from ``clk_sens`` into
``clk_core`` missed hold in ``shift`` by up to 255 ps at SS on 12
endpoints.

Not run
=======

Routing, DRC, LVS, the function and logic checks of sign-off and the ECO
have not run on this layout; there is no finished route of it.
