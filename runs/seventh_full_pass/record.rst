=====================
Run seventh_full_pass
=====================

Run ``sixth_full_pass``'s saved global route (RTL of commit 0a9472b, flow
of 80fd027), taken on with the hold repair at divergence points (commit
95f0155) and then routed and finished, at twelve threads:

.. code-block:: text

   make resume-grt-post FLOW_CORES=12   # its first part, the repair
   # then, without the ECO stage that resume-route chains:
   make --file=$FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... NUM_CORES=12 \
     FLOW_VARIANT=base do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

The ECO stage (``make eco-only``) was left out: its router reworks the
whole die on a routed database (run ``eco_trial_drt1``).

A detailed route of the unrepaired global route was started first and
stopped after 17 minutes, in its first iteration, when the repair below
was found.

Hold repair at divergence points
================================

On the global route as saved, 116 SRAM data inputs missed hold at FF by up
to 69.4 ps. ``runs/sixth_full_pass/record.rst`` took this for a delay
window too narrow for the paths into the north row. That reading came
from delay cells at the pin or beside the pin net's driver, where the word
select passes as well. The fastest path into one of these inputs, on the
tree's database (FF, placement parasitics):

.. code-block:: text

   216.4 ^ u_fill_evict.g_ring[2].chunk_q[22]$_DFF_P_/CLK
   269.4 v place20056/Y (BUFx2)
   278.7 ^ _108336_/Y (NAND2x1)         input A: setup slack through it 150.4 ps
   295.3 ^ _108338_/Y (OA211x2)         the word select joins here
   348.7 ^ place16530/Y (BUFx2)
   365.6 ^ u_sram_ptr[2].u_macro/wdata_in[22]   hold -41.4 ps

and its slowest path at SS starts at ``u_fill_evict.word_count_q[0]``,
goes through a select tree of 130 loads and joins the data at
``_108338_``. A delay cell on ``_108336_/A`` lengthens only data paths.

``flow/hold_divergence.tcl`` does this for every endpoint short of the
hold margin: up to eight of its fastest paths a round, a delay cell on the
input pin of each path with the most setup slack, if that slack keeps the
setup margin after the cell's delay at SS. Log ``5_1_grt_post.log``:

.. code-block:: text

   hold_divergence: round 1, 451 paths under 12.0 ps at fast, 279 delay cells added, 0 paths held back by setup
   hold_divergence: round 2, 136 paths under 12.0 ps at fast, 116 delay cells added, 0 paths held back by setup
   hold_divergence: round 3, 33 paths under 12.0 ps at fast, 33 delay cells added, 0 paths held back by setup
   hold_divergence: round 4, 7 paths under 12.0 ps at fast, 7 delay cells added, 0 paths held back by setup
   hold_divergence: round 5, 1 paths under 12.0 ps at fast, 1 delay cells added, 0 paths held back by setup
   hold_divergence: round 6, 0 paths under 12.0 ps at fast, 0 delay cells added, 0 paths held back by setup
   After the hold repair at the divergence points
   worst slack max 8.3
   worst slack min 12.0
   tns max 0.0
   tns min 0.0

436 cells: 188 ``HB1xp67``, 85 ``HB2xp67``, 62 ``HB3xp67``, 101
``HB4xp67``. Setup is as before the repair. The north row is still
clocked late (the macro clock nets are unchanged); the late clock now
costs only delay cells on the data paths.

Detailed route
==============

Twelve threads, from the repaired global route. Pin access and the first
iteration repeated ``sixth_full_pass``'s pace (within a minute at each
tenth).

.. list-table::
   :header-rows: 1
   :widths: 20 30 30

   * - Iteration
     - Violations after it
     - Time
   * - 0
     - 40,272
     - 1 h 9 min
   * - 1
     - 5,756
     - 1 h 48 min

After iteration 1, by type and layer (the router's table): M2 end-of-line
keep-out 1,965, M2 end-of-line 390, M2 recheck 434, M2 short 183; M3
spacing 956, M3 recheck 288, M3 keep-out 277, M3 short 197; M4 keep-out
281, M4 spacing 101, M4 short 75; V3 and V4 cut spacing 109 and 91; the
rest below 70 each. Wire 1,168,230 um.

The router's iterations 0 to 2 each rip up and reroute every net of the
die (in this OpenROAD, the first three rows of its iteration table are
rip-up-all; from the fourth on it works only around violations), so
iteration 2 would have taken about as long as iteration 1. It was stopped
at the start of iteration 2, so that the snapshot of iteration 1 could be
finished and signed off within the session:

.. code-block:: text

   make resume-snapshot DRT_SNAPSHOT=1 SNAPSHOT_VARIANT=drt1 FLOW_CORES=12

Fill, final stage and GDS took 17 minutes (variant ``drt1``).

Final stage of ``drt1``
=======================

The flow's final report (its own extraction, the SPEF read once for both
corners):

.. code-block:: text

   worst slack max -32.19
   tns max -406.76
   setup violation count 39
   hold violation count 2
   max slew violation count 159
   Design area 22944 um^2 59% utilization.

The worst setup path starts at ``u_fill_evict.plane_q[1]``, the ring's
plane select, and reaches ``g_ring[0].chunk_q[43]`` through three
placement buffers (a ``BUFx2`` with 206.8 ps of output slew, a ``BUFx5``
with 31 loads and a ``BUFx3`` with 40) and an ``AO22x1`` that drives
20.9 fF with 335.6 ps of slew: the plane select fanout that the open items
name. The slew misses are on such nets (worst 380.1 ps against 320 ps).
Hold, which missed by 69.4 ps at FF on the unrepaired global route, has 2
misses left in this report.

Sign-off of ``drt1``
====================

``signoff run signoff/douai_rop.toml -D variant=drt1 --record --out
build/signoff/full_seventh_drt1 -j 12`` at commit 120390b, 55 minutes. The
excerpt is in ``signoff_drt1.txt`` (``runs/signoff_excerpt.py``); its
figures replace those of ``third_full_pass`` in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL douai_rop (not signed off): 21 passed; failed: ir; open:
   routing, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

ir failed only on its pending row, under which nothing failed: the static
drop is VDD 1.86% (13.0 mV) and VSS 1.81%, limit 2%, at 132.8 mW (103.7
mW in the SRAMs). The row is removed. Against ``third_full_pass``, the
last routed database signed off:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``third_full_pass`` (``drt1``)
     - ``seventh_full_pass`` (``drt1``)
   * - Setup, SS, func
     - -64.2 ps, 164 endpoints, TNS -2.13 ns
     - -32.2 ps, 39 endpoints, TNS -0.41 ns
   * - Hold, FF
     - -9.7 ps, 30 endpoints
     - -3.8 ps, 1 endpoint (an SRAM write mask)
   * - Hold, TT / SS
     - -3.9 ps / -0.5 ps
     - +16.0 ps / +24.8 ps
   * - Static drop VDD / VSS
     - 6.16% / 7.94%
     - 1.86% / 1.81%
   * - Slew over 0.32 ns, SS / TT / FF
     - 170 / 125 / 143 pins
     - 159 / 81 / 105 pins
   * - Clock-pin slew at TT (limit 60 ps)
     - 116.3 ps on 4 pins (clk_sens)
     - 83.8 ps on 27 pins (clk_axi registers)
   * - Port skew at SS (limit 45.5 ps)
     - passed
     - 49.8 ps on 1 of 2,054 port registers
   * - Router violations left; LVS shorts
     - 5,464; 217
     - 5,756; 207
   * - DRC markers on 79 windows
     - 86
     - 130

Own checks on ``drt1``
======================

``make -k checks CHECKS_ODB=.../drt1/6_final.odb
CHECKS_SIGNOFF=build/signoff/full_seventh_drt1`` with sign-off's SS and FF
SPEF for the clock report, commit 120390b (the sensor-pin check run again
once the sign-off report existed):

.. code-block:: text

   PASS  utilization (standard cells and macros over the core): 58.91%, at most 62%, start 52%
   PASS  SLVT share of logic cells: 7.30%, at most 35%
   PASS  no shape on or beside a reserved M7 track: 0 found
   PASS  no instance within 3 um of u_sensor: 0 inside
   PASS  u_sensor/VDD on VDD: drop 0.756 mV = 0.108% of the supply, at most 1%
   PASS  u_sensor/VSS on VSS: drop 0.752 mV = 0.107% of the supply, at most 1%
   PASS  mean clk_axi register insertion -21.7 ps from clk_core's, at most 30 ps (ss)
   FAIL  mean clk_axi register insertion -32.0 ps from clk_core's, at most 30 ps (ff)

Clock report at SS: ``clk_core`` registers 18,875 pins, mean insertion
428.3 ps, skew 110.2 ps; the SRAM clock pins (34) mean 493.0 ps, up to
589.1 ps; 13,299 hold buffers (``hold<N>``, 13,229 of them ``HB4xp67``)
beside the 436 cells of the divergence repair.

Open after this run
===================

* Routing: iterations 2 onward. Iterations 0 to 2 each take over an hour
  at this size, and a database read from disk carries no violation
  markers, so the router cannot go on from a snapshot in its
  repair-only iterations. OpenROAD's ``detailed_route -single_step_dr``
  with ``drt::step_dr`` runs one row of the iteration table at a time;
  continuing a snapshot of iteration 1 with rows 2 to 64 would follow the
  stock schedule. Not tried.
* Setup and slew on the plane select of ``rop_fill_evict`` (the worst
  paths and most slew misses).
* One SRAM write-mask input 3.8 ps short of hold at FF.
* Clock-pin slew at TT on ``clk_axi`` registers, port skew on one input
  register, and the ``clk_axi`` balance at FF (32.0 ps).
