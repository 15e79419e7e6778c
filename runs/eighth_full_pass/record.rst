====================
Run eighth_full_pass
====================

The whole flow from a clean build folder, RTL of commit 0a9472b, flow of
commit 165f20d, at twelve threads:

.. code-block:: text

   make cts FLOW_CORES=12          # synthesis, floorplan, placement, first tree
   make resume-cts FLOW_CORES=12   # the tree again, global route, detailed route, ...

Synthesis and floorplan ran before the flow changes of this run, none of
which they read; placement was started again once the slew margin was set
(04e6a9b), and the clock tree stage once the leaf buffers were moved
(165f20d). The first tree, without the move, is the one that the move was
found on. This run is also the first whose global route step runs the hold
repair at divergence points inside it.

What changed against run ``seventh_full_pass``:

* the repairs from placement on aim 20% below the slew limit
  (``SLEW_MARGIN = 20``, 04e6a9b);
* the ``clk_axi`` balance chain is chosen for the offsets expected after
  routing (1dc10a0);
* leaf clock buffers over 20 um from their registers are moved to them
  (165f20d);
* the divergence repair after global route holds the SRAM inputs to
  20 ps at FF (fa04a5d).

This machine ran each stage about 2.8 times as fast as the one of the
earlier runs (detailed route iteration 0: 26 min 39 s against 69 min).

Placement
=========

Synthesis gave the netlist of ``sixth_full_pass`` (103,695 cells, 19,021
flops, SLVT 9.9%). The placement report (``3_place_report.log``, slow
corner, ideal clocks):

.. code-block:: text

   worst slack max -94.4       tns max -4758.2     (placement estimates)
   worst slack max -219.8      tns max -22059.8    (the report's trial global route)
   Design area 20515 um^2 53% utilization.

The resizer at placement found 70 slew violations with the 20% margin and
inserted 129 buffers in 65 nets. ``make check-floorplan`` passes on it.

Clock tree
==========

The first tree (log kept outside the repository) had every ``clk_axi``
leaf buffer beside the port's balance chain, 34 to 59 um from the
registers that it clocks (the AXI read-data registers at the west of the
south edge). On its placement estimates the clock pins of the 13 registers
of ``clknet_4_3__leaf_clk_axi`` (``u_axi_slave.s_axi_rdata[17]`` among
them, the worst pin of ``seventh_full_pass``'s clock-slew miss) saw 65 to
70 ps of slew at SS, from a ``BUFx12f`` whose own output had 22 ps. The
clock tree stage was changed to move such buffers (165f20d) and run again
on the same placement:

.. code-block:: text

   clock_leaf_span: clknet_1_1__leaf_clk_sens_regs spread 33.2 x 125.0 um; 2 of 13 sinks moved to clock_span_0 at (71.8, 1.9) um
   clock_leaf_span: clknet_1_0__leaf_clk_sens_regs spread 33.0 x 125.5 um; 2 of 10 sinks moved to clock_span_1 at (71.9, 1.6) um
   clock_leaf_span: clkbuf_4_5__f_clk_axi (BUFx12f_ASAP7_75t_L, 6 sinks, 0 dummy loads) moved 37.7 um ...
   clock_leaf_span: clkbuf_4_4__f_clk_axi (BUFx12f_ASAP7_75t_L, 5 sinks, 1 dummy loads) moved 33.8 um ...
   clock_leaf_span: clkbuf_4_3__f_clk_axi (BUFx12f_ASAP7_75t_L, 13 sinks, 0 dummy loads) moved 59.0 um ...
   clock_leaf_span: clkbuf_4_2__f_clk_axi (BUFx12f_ASAP7_75t_L, 9 sinks, 1 dummy loads) moved 54.3 um ...
   clock_leaf_span: clkbuf_4_1__f_clk_axi (BUFx12f_ASAP7_75t_L, 9 sinks, 0 dummy loads) moved 53.4 um ...
   clock_leaf_span: clkbuf_4_0__f_clk_axi (BUFx12f_ASAP7_75t_L, 7 sinks, 1 dummy loads) moved 51.9 um ...
   cts_post: clk_core - clk_axi mean insertion before balance: 285.4 ps SS, 174.0 ps FF
   cts_post: 17 balance buffers, clk_core - clk_axi mean insertion -45.7 ps SS, -7.7 ps FF
   sensor_start_delay: 8 delay cells, hold at FF 39.5 ps
   cts_post: after repair 17 balance buffers, clk_core - clk_axi mean insertion -46.6 ps SS, -8.1 ps FF
   cts_post: expected after routing -17.6 ps SS, 11.5 ps FF
   cts_post: WARNING clk_axi offset exceeds 30 ps

On the first tree's database, the same move took the worst ``clk_axi``
register clock-pin slew from 70.3 ps to 17.4 ps at SS (placement
estimates, a trial outside the flow). The warning is the offset on
placement estimates; the chain is set for the offset expected on routed
wires (plan, section Clock tree). On this run's global route, with
global-routing estimates, the offset read -29.0 ps at SS and +7.0 ps at
FF (-47.1 ps and -8.4 ps on placement estimates of the same database).

The repair after the tree: 182 buffers and 16 resizes for slew, setup
repaired to its 30 ps margin, 1,575 and then 85 hold buffers, hold at
its 12 ps margin; 120,909 cells. Stage time 19 min.

Global route
============

No overflow; 1,396,196 um of wire. The flow's repair at global route: 198
buffers in 112 nets and 26 resizes (design), setup +18.5 ps, then its hold
repair stopped (RSZ-0064) with 12 hold buffers and an SRAM data input at
-53.4 ps at FF. The repair at divergence points then ran, to the flow's
margin and again on the 2,448 SRAM input pins to 20 ps:

.. code-block:: text

   hold_divergence: round 1, 225 paths under 12.0 ps at fast, 157 delay cells added, 0 paths held back by setup
   hold_divergence: round 2, 53 paths under 12.0 ps at fast, 44 delay cells added, 0 paths held back by setup
   hold_divergence: round 3, 3 paths under 12.0 ps at fast, 3 delay cells added, 0 paths held back by setup
   hold_divergence: round 4, 0 paths under 12.0 ps at fast, 0 delay cells added, 0 paths held back by setup
   global_route_post: 2448 SRAM input pins repaired to 20 ps
   hold_divergence: round 1, 397 paths under 20.0 ps at fast, 329 delay cells added, 0 paths held back by setup
   hold_divergence: round 2, 16 paths under 20.0 ps at fast, 16 delay cells added, 0 paths held back by setup
   hold_divergence: round 3, 1 paths under 20.0 ps at fast, 1 delay cells added, 0 paths held back by setup
   hold_divergence: round 4, 0 paths under 20.0 ps at fast, 0 delay cells added, 0 paths held back by setup
   After the hold repair at the divergence points
   worst slack max -6.1
   worst slack min 9.8

Stage time 33 min. The one setup miss, -6.1 ps at SS, ends at
``u_sram_ptr[1].u_macro/wdata_in[24]``. Its data path carries four
``HB4xp67`` cells of the flow's own hold repairs (``hold23887``,
``hold36461`` to ``hold36463``, none of the divergence repair's), one of
them behind a ``BUFx2`` with 226 ps of output slew, which makes it 215 ps
slow. The capture clock reaches the SRAM's ``wclk`` with 260.8 ps of slew
through its ``BUFx8`` (64.2 fF), 87 ps after the launching register's
clock. Leaving the SRAM inputs to the divergence repair alone, and a
stronger SRAM clock buffer, have not been tried.

Detailed route
==============

Twelve threads, with a snapshot after every iteration.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30

   * - Iteration
     - Violations after it
     - Time
   * - 0
     - 40,068
     - 26 min 39 s
   * - 1
     - 5,609
     - 45 min
   * - 2
     - 3,848
     - 29 min 21 s
   * - 3 (the first repair-only iteration)
     - 141
     - 16 min 24 s
   * - 4 to 26
     - 10 after iteration 4, 3 after 20, 0 after 26
     - about 18 min in all

The router finished with no violation after iteration 26 and no antenna
violation (``5_2_route.log``: 2 h 20 min 31 s, peak 43.6 GB); this is the
first complete detailed route of the design. Fill, final stage and GDS
followed (``make resume-cts`` chains them). The ECO stage that the chain
starts next was stopped at its start, so that the routed database could be
signed off within the session; it has not run.

The flow's final report (its own extraction, the SPEF read once for both
corners):

.. code-block:: text

   worst slack max -62.83
   tns max -464.44
   setup violation count 28
   hold violation count 0
   max slew violation count 21

Sign-off
========

``signoff run signoff/douai_rop.toml -D variant=base --record --out
build/signoff/full_eighth -j 12``, flow of commit 165f20d, 20 minutes.
The excerpt is in ``signoff_base.txt`` (``runs/signoff_excerpt.py``); its
figures replace those of ``seventh_full_pass`` in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL douai_rop (not signed off): 22 passed; failed: routing,
   drc, lvs; open: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

routing, drc and lvs failed only on their pending rows, under which
nothing failed: the routed wires pass the routing check, the DRC deck
found no judged marker on its 79 windows, and the traced GDS matches the
netlist. The rows are removed. Against ``seventh_full_pass``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``seventh_full_pass`` (``drt1``)
     - ``eighth_full_pass`` (``base``)
   * - Router violations; LVS shorts; DRC markers
     - 5,756 (stopped after iteration 1); 207; 130
     - 0; 0; 0
   * - Setup, SS, func
     - -32.2 ps, 39 endpoints, TNS -0.41 ns
     - -62.8 ps, 28 endpoints, TNS -0.46 ns
   * - Hold, FF / TT / SS
     - -3.8 ps / +16.0 ps / +24.8 ps
     - +5.0 ps / +10.7 ps / +18.2 ps
   * - Slew over 0.32 ns, SS / FF
     - 159 / 105 pins
     - 21 / 25 pins
   * - Clock-pin slew at TT (limit 60 ps)
     - 83.8 ps on 27 pins (clk_axi registers)
     - 62.4 ps on 1 pin (u_pipeline.history_pointers_q[88])
   * - Port skew at SS (limit 45.5 ps)
     - 49.8 ps on u_frag_in.skid_q[263]
     - 59.9 ps on the same register
   * - Static drop VDD; power
     - 1.86%; 132.8 mW
     - 1.86% (13.0 mV); 132.8 mW

The worst setup path starts at ``u_fill_evict.word_count_q[0]``, the
ring's word select, runs through two ``BUFx10`` of 101 loads each to the
gate where it meets a data word, then through ``hold34628``, an
``HB4xp67`` of the flow's own hold repair (195 ps at SS), to
``u_sram_dep[1].u_macro/wdata_in[19]``. The select pays the delay that
the data word's hold needed, which is what the repair at divergence
points avoids; the flow's hold repairs after the tree and at global route
run before it and place such cells. The other misses end at SRAM
write-data inputs and at ``u_sensor_if.code_o``.

Own checks
==========

``make -k checks CHECKS_ODB=.../base/6_final.odb
CHECKS_SIGNOFF=build/signoff/full_eighth`` with sign-off's SS and FF SPEF,
commit 165f20d:

.. code-block:: text

   PASS  utilization (standard cells and macros over the core): 59.03%, at most 62%, start 52%
   PASS  SLVT share of logic cells: 7.38%, at most 35%
   PASS  no shape on or beside a reserved M7 track: 0 found
   PASS  no instance within 3 um of u_sensor: 0 inside
   PASS  u_sensor/VDD on VDD: ... drop 0.756 mV = 0.108% of the supply, at most 1%
   PASS  u_sensor/VSS on VSS: ... drop 0.752 mV = 0.107% of the supply, at most 1%
   PASS  mean clk_axi register insertion +17.1 ps from clk_core's, at most 30 ps (ss)
   PASS  mean clk_axi register insertion -10.2 ps from clk_core's, at most 30 ps (ff)

The balance chain was set after the tree for an expected routed offset
(clk_core minus clk_axi) of -17.6 ps at SS and +11.5 ps at FF; the routed
wires gave -17.1 ps and +10.2 ps. Clock report at SS:

.. code-block:: text

   clock      sinks         pins    min ps   mean ps    max ps   skew ps
   clk_core   registers    18875     376.0     420.8     484.0     108.1
   clk_core   macros          34     450.0     498.7     574.4     124.4
   clk_axi    registers      123     422.4     437.9     455.7      33.2
   clk_sens   registers       23     119.5     131.7     183.7      64.2
   INFO  hold buffers (instances hold<N>): 13604 (13441 HB4xp67_ASAP7_75t_R, ...)

Picture
=======

``final_units.png``: the routed database, cells coloured by unit (``make
picture PICTURE_ODB=.../base/6_final.odb``).

Open after this run
===================

* Setup at the SRAM write-data inputs, where the flow's hold cells sit
  after the join of select and data: leaving those inputs to the repair
  at divergence points alone has not been tried.
* Slew on 21 pins at SS, clock-pin slew on one register, port skew on
  ``u_frag_in.skid_q[263]``.
* The ECO stage on this routed database.
