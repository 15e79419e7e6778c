==================================================
Run third_full_pass (commits 9e15ae7 to e09e269)
==================================================

What ran
========

``make resume-grt FLOW_CORES=12`` on commit 9e15ae7, in ``build/flow`` with
run ``second_full_pass``'s databases up to the clock tree (synthesis,
floorplan, placement and clock tree of commit 68e6497, unchanged in content
since: commit 9e15ae7 changes only the global route's capacity by layer, the
ECO script and make targets). Global route with its repair ran; detailed
route had started its first iteration when the run was stopped, so no routed
database was written.

The change against ``second_full_pass``: global route sees less capacity on
M2 and M3 and more on M6 and M7 (adjustments M2 0.5, M3 0.4, M4-M5 0.25,
M6-M7 0.15; ``flow/global_route_layers.tcl``), since M2 and M3 carried most
of ``second_full_pass``'s detailed-route violations and each of its
iterations took over an hour.

Global route
============

No overflow on any layer. Demand against ``second_full_pass``'s global
route, both after the repair:

.. code-block:: text

   layer   second_full_pass   third_full_pass
   M2           380,669           297,110
   M3           732,252           611,839
   M4           291,256           355,251
   M5           378,920           491,451
   M6            95,299           168,133
   M7            38,302            48,810
   wire     1,314,914 um      1,358,760 um

The repair added 33 buffers for slew, 111 for setup (with 368 resized and
5 cloned cells) and 737 for hold (553 on ``second_full_pass``). The flow's
report after it: setup -8.56 ps, TNS -43.1 ps (``second_full_pass``: -8.74
ps, -24.8 ps), hold met with its 4 ps margin; the antenna check found no
violation. The global route itself took longer: the first ``global_route``
needed more extra iterations to remove overflow.

Detailed route
==============

The first iteration's progress against ``second_full_pass``'s, at twelve
threads (the router counts violations at each tenth of the iteration):

.. code-block:: text

   part done   second_full_pass          third_full_pass
   10%         0 at 2 min 25 s           0 at 2 min 47 s
   20%         0 at 5 min 06 s           0 at 6 min 03 s
   30%         11,384 at 8 min 41 s      8,778 at 9 min 28 s
   40%         11,384 at 15 min 04 s     8,778 at 14 min 34 s

The run was stopped at 40% of its first iteration, and restarted in the
next session from the same ``5_1_grt.odb`` (below).

Detailed route, restarted
=========================

``make resume-route FLOW_CORES=12`` on the flow of commit 1a652b2, whose
only change against 9e15ae7 is the router's snapshot of each finished
iteration (``flow/detail_route_snapshots.tcl``; it changes no result). The
router repeated the first iteration exactly (8,778 violations at 30%). From
its log (12 threads):

.. code-block:: text

   iteration   violations after it   time
   0           38,872                1 h 16 min
   1            5,464                2 h 21 min
   2           stopped by hand at its start

Violations after iteration 0 lay on M2 (eolKeepOut 11,031, Recheck 6,062,
Short 2,452) and M3; after iteration 1, 5,464 remain (M2 eolKeepOut 1,932,
M3 spacing 807). ``second_full_pass`` had 48,759 after iteration 0, at
78 minutes. Iteration 1 ran while the sign-off of the first snapshot shared
the machine (up to 16 GB of swap in use), so its time is an upper bound.
Wire after iteration 1: 1,133,149 um (M2 157,189, M3 363,426, M4 215,488,
M5 273,549, M6 95,256, M7 28,238), 1,317,038 vias.

The router was stopped at the start of iteration 2 to free the machine.
Both snapshots were taken through fill, the final stage and the GDS with
``make resume-snapshot``, each in a flow variant of its own: ``drt0``
(iteration 0, at three threads while the router ran) and ``drt1``
(iteration 1, ten threads). No ECO ran on either.

A trial of ``make continue-route DRT_SNAPSHOT=1`` (commit e09e269, twelve
threads, alone on the machine) repeated pin access (10 minutes), then
started the router's iteration 0 on the snapshot's wires: 10% done after 6
minutes, against 2 minutes 15 seconds in the first run, with no violations
counted yet. So the router does not simply resume from a snapshot's
violations; whether its later iterations are shorter is not known. It was
stopped there at the end of the session.

Final stage of ``drt1``
=======================

The flow's final report (``6_report.log``, both corners loaded, its own
estimate of activity): setup -64.2 ps, TNS -2.32 ns at the slow corner.
117,977 cells other than fill and taps (17,625 timing-repair buffers, 3,240
clock buffers, 652 clock inverters, 626 clock gates, 18,965 flops), 143,281
fill cells, 5,023 taps; design area 22,414 um² (58% by the flow's count).
The flow's own drop analysis (slow corner, 320 mW) read 16.4% on VDD and
14.5% on VSS; sign-off's analysis is the judged one (below).

Sign-off of ``drt1``
====================

``signoff run signoff/douai_rop.toml -D variant=drt1 --record --out
build/signoff/full_drt1 -j 8`` at commit e09e269. The excerpt is in
``signoff_drt1.txt`` (``runs/signoff_excerpt.py``, long lines cut at 200
characters); its figures are in ``runs/signoff.csv``. In short:

.. code-block:: text

   SIGNOFF FAIL douai_rop (not signed off): 19 passed; failed: grid, ir,
   drc, lvs, parasitics; open: routing, slack, clocks, electrical; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

grid and parasitics failed only on their pending rows, under which nothing
failed any more (both rows are removed since). drc: 86 markers on 79 of the
die's 392 windows (M4 spacing 38, M4 bend 22, V4 spacing 19, M5 and V5
spacing 7), beside the router's remaining violations. lvs: 217 shorts, VDD
to VSS among them, which are the router's. routing: M2 end-of-line
keep-out 1,929, M3 236, M4 218, cut spacing V3 118 and V4 98, and more.
clocks: clock-pin slew 116.3 ps at TT on 4 pins of ``u_sens_reset_sync``
(limit 60 ps).

* Timing (flat, both modes, every corner): setup -64.2 ps at SS in func on
  164 endpoints (TNS -2.13 ns); the worst path runs from
  ``u_fill_evict.position_q[1]`` through a select net of 142 loads, buffered
  in three stages with 76 loads on the last, whose far sinks see about
  0.2 ns of wire delay, to the L2 request data. Hold -9.7 ps at FF on 30
  endpoints, the worst from ``s_axi_wdata`` inputs, -3.9 ps at TT (2) and
  -0.5 ps at SS (1); the same in shift. Setup in shift mode is met.
* Slew: 170 pins at SS over 0.32 ns, the worst on ``hold32073/Y``, a hold
  buffer that drives a net of many loads (0.373 ns), and on that net's
  loads; the clock-gate copies' SE pins are no longer the worst.
* IR drop (static, 132.6 mW at TT on the bench's workload, fed at the six
  M9 pin shapes of each net): VDD 6.16% (43.1 mV at ``u_sram_ptr[2]``), VSS
  7.94% (55.6 mV at ``u_sram_ptr[0]``), limit 2%. The SRAMs are the worst
  points; standard cells average 9.2 mV on VDD, at most 37 mV. Sign-off's
  current file shows why: each SRAM row lies between the last M8 strap pair
  inside the core (y = 33.4 and 249.4 um) and the die edge; the SRAM grid
  joins the SRAM pins to M5 only, so a row's current (about 78 mW for the
  nine north SRAMs) runs along M5 and M6 to the via stacks under that M8
  pair, through single minimum-width M7 straps: one M6 to M7 via carries
  5.0 mA, one M8 segment 6.7 mA. The M8 straps over the SRAM rows (y = 8
  and 272 um) have no path down to them.
* Power 132.6 mW (SRAMs 103.7 mW, 6.07 to 6.09 mW each).

Own checks and simulations on ``drt1``
======================================

``make -k checks`` items with ``CHECKS_ODB`` on ``drt1``'s ``6_final.odb``
and its flow SPEF for the clock report (``build/checks``):

.. code-block:: text

   PASS  utilization (standard cells and macros over the core): 57.54%, at most 62%, start 52%
   PASS  SLVT share of logic cells: 5.81%, at most 35%
   PASS  no shape on or beside a reserved M7 track: 0 found
   PASS  no instance within 3 um of u_sensor: 0 inside
   PASS  u_sensor/VDD on VDD: 699.24 mV, drop 0.756 mV = 0.108% of the supply, at most 1%
   PASS  u_sensor/VSS on VSS: 0.75 mV, drop 0.752 mV = 0.107% of the supply, at most 1%

Clock report on the routed wires (flow SPEF, one corner a session):

.. code-block:: text

   clock      sinks         pins    min ps   mean ps    max ps   skew ps
   clk_core   registers    18819     378.7     424.0     476.0      97.3   (SS)
   clk_core   macros          34     453.0     498.3     545.3      92.3
   clk_axi    registers      123     392.8     398.2     403.7      10.9
   clk_sens   registers       23     131.1     136.0     159.4      28.3
   PASS  mean clk_axi register insertion -25.8 ps from clk_core's, at most 30 ps (ss)
   INFO  hold buffers (instances hold<N>): 8668 (8640 HB4xp67_ASAP7_75t_R, 20 BUFx2, 8 BUFx4)
   clk_core   registers    18819     237.6     266.0     312.1      74.5   (FF)
   clk_core   macros          34     281.5     324.4     374.4      92.9
   clk_axi    registers      123     220.0     223.8     228.9       8.9
   clk_sens   registers       23      81.4      86.6     108.3      26.9
   FAIL  mean clk_axi register insertion -42.2 ps from clk_core's, at most 30 ps (ff)

On placement parasitics the same tree gave +2.8 ps at SS and -21.4 ps at
FF; on routed wires clk_axi is 25.8 ps (SS) and 42.2 ps (FF) early. The ECO
stage measures this offset on the extracted wires and sets the balance
chain's length from it; it has not run.

``make scan-flush`` on ``drt1``'s final netlist: 18,950 scan flops on the
16 chains, 1,408 shift cycles, PASS in 214 s.

``make views`` on ``drt1``'s final database and GDS (``build/views``):
the GDS, the netlist with and without supply pins, SPEF and a Liberty
timing model for the slow, typical and fast corner (each model in a
session of its own, from the functional mode's SDC without the clock
ports' driving cells), an SDC for func and shift, and the LEF abstract.
The abstract's own check passed all its items, among them: supply pins on
M9 alone; 725 reserved M7 tracks free of obstructions and pins; M7
obstructed between them; the sensor keep-out obstructed on M1 to M5; every
supply shape under an obstruction or its own pin. The views carry the
faults listed above (the routing left by the stopped router, timing before
any ECO).

Sign-off of ``drt0``
====================

``signoff run ... -D variant=drt0 --record --out build/signoff/full_drt0 -j
3`` at commit 92c85d0, while the router ran iteration 1 (its figures in
``runs/signoff.csv`` were replaced by those of ``drt1``'s run). Its
configuration gave ``macro_mw.fakeregfile_128x64 = 0``, which sign-off
rejects, so power and ir stopped with an error (the key was then left out,
commit e09e269). Verdict FAIL: failed grid and parasitics (pending rows
under which nothing failed any more), power and ir (the error), drc (599
markers on 79 of 392 windows), lvs (2,021 shorts); open routing (M2
end-of-line keep-out 10,929, M2 shorts 2,378 and more), slack (setup -68.7
ps on 158 endpoints, hold -9.8 ps at FF on 58), clocks (clock-pin slew
115.7 ps at TT on 4 pins of ``u_sens_reset_sync``, limit 60 ps) and
electrical (135 pins over the slew limit at SS). Gatesim, coverage,
mutants, bench, equiv, rtl, crossings and the rest passed. Excerpt:
``signoff_drt0.txt``.
