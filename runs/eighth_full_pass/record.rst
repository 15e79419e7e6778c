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
