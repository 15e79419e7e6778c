=====================
Trial sixteenth_trial
=====================

The clock tree stage alone, with the leaf repeaters of commit dfbc21e
(``flow/clock_leaf_slew.tcl``), on the placed database of run
``sixteenth_full_pass`` (a copy of its build folder through placement;
layout inputs otherwise of 1b9c9bd), at twelve threads beside that run's
global route:

.. code-block:: text

   make --file=$FLOW_HOME/Makefile ... NUM_CORES=12 FLOW_VARIANT=base do-cts

(the stage command of ``flow/flow.mk``'s ``ORFS_LAYOUT`` with the target
``do-cts``). Global route and the later stages were not run.

Why
===

Sign-off of the routed snapshot of ``thirteenth_full_pass`` read
167.5 ps of clock slew at TT on ``u_l2_req.skid_q[263]``, 46 of 19,030
register clock pins over the 60 ps limit, with the cause not looked into.
On ``sixteenth_full_pass``'s clock tree database (placement parasitics,
the larger of the two corners):

* 102 register clock pins read over 55 ps (the flow's own limit for the
  leaf buffers), the worst 84.5 ps on ``u_l2_req.skid_q[14]``, all on six
  nets ``clock_port_branch_2``, ``_9``, ``_10``, ``_12``, ``_13`` and
  ``_14``: the port register groups that ``flow/clock_port_branch.tcl``
  gives a leaf buffer of their own.
* Each such buffer stands 10 um from the driver of the upper net that
  feeds it (the placement chosen in ``thirteenth_full_pass``, since a
  buffer at the group put long stubs on the upper nets). Its registers lie
  up to 40 um away: ``clock_port_branch_buffer_13`` at (99.5, 82.4) um,
  its 24 registers between x = 115.8 and 119.7 um and y = 98.7 and
  111.1 um. The buffer, a BUFx16f after the sizing rounds of
  ``flow/clock_leaf_slew.tcl``, has 21.7 ps of slew at its output and
  the registers 84.5 ps, 26.8 ps of wire delay later.
* The sizing rounds cannot mend that: the drivers are already the largest
  clock buffer.

The change puts a BUFx12f at the centre of the loads of each leaf net
still over the limit after sizing (nets that clock a macro are left out).
The long wire then charges one buffer input in place of the registers.

Stage
=====

The stage took 70 min 25 s (3.1 GB) beside the global route of
``sixteenth_full_pass``. Its steps up to the leaf buffer sizing wrote the
figures of that run's clock tree stage (port register moves and groups,
the sizing rounds' 25, 6 and 1 resized drivers). The new step then found
the six ``clock_port_branch`` nets over 55 ps and put a repeater on each
(4 to 24 loads). The repair after it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock tree repair (flow log)
     - ``sixteenth_full_pass``
     - this trial
   * - Hold buffers, first and second pass
     - 728, 80
     - 931, 1
   * - Setup after the setup repair (placement parasitics)
     - +24.7 ps
     - +24.7 ps
   * - Hold at the end of the stage
     - +12.0 ps
     - +6.8 ps on ``u_l2_req.skid_q[287]``, under the 12 ps margin
       (RSZ-0064)
   * - ``clk_core`` - ``clk_axi`` mean insertion after repair, SS / FF
     - -53.1 / -5.2 ps
     - -53.0 / -5.1 ps

Readings
========

Both clock tree databases read the same way (``sixteenth_full_pass``'s
record, section Readings on its databases), in sessions that save
nothing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reading
     - ``sixteenth_full_pass``
     - this trial
   * - Register clock pins over 55 ps, placement parasitics
     - 102, worst 84.5 ps (``u_l2_req.skid_q[14]``)
     - 0, worst 53.8 ps (``u_frag_in.skid_q[116]``)
   * - Port registers over 30 / over 45.5 ps from the mean, placement
       parasitics
     - 116 / 0, farthest 41.5 ps
     - 116 / 0, farthest 41.3 ps
   * - Setup / hold, placement parasitics
     - +20.1 / +11.9 ps
     - +21.0 / +7.2 ps
   * - Register clock pins over 55 ps, trial global route
     - 149, worst 112.3 ps (``u_l2_req.skid_q[64]``)
     - 70, worst 107.6 ps
       (``u_pipeline.g_stage[0].g_first.first_stage[749]``)
   * - Port registers over 45.5 ps, trial global route
     - 83, farthest 74.9 ps (``u_frag_in.quad_o[294]``)
     - 67, farthest 77.0 ps (``u_frag_in.quad_o[294]``)

The trial global route's setup and hold before any repair (-478.0 and
-33.1 ps against -799.7 and -36.2 ps) are not compared: each worst path
runs through one net that the trial route took far round (68.8 fF on an
SRAM address net in ``sixteenth_full_pass``, 86.4 fF on the output of
``u_fill_evict.g_ring[8].chunk_q[34]`` in the trial), neither of them a
clock net, and the flow's global route stage repairs such nets.

What it shows and what it does not
==================================

* The repeaters take the clock slew of the port register groups under
  the flow's 55 ps on placement parasitics, and leave the port registers'
  distances from their clock's mean as they were.
* The hold repair of the stage needed 124 more buffers and ended 5.2 ps
  under its margin, on a register of one of the repeated groups.
* On the trial global route 70 register clock pins still read over 55 ps
  at the larger corner; the worst of them are on leaf nets that placement
  parasitics put under the limit. The worst,
  ``u_pipeline.g_stage[0].g_first.first_stage[749]`` (107.6 ps), is one of
  the two sinks of ``clknet_1_0__leaf_u_pipeline.g_stage[0].u_stage_gate.gclk_o_copy15``,
  a net of a clock gate copy's tree that a BUFx12f drives over 40 um, and
  reads 19.2 ps on placement parasitics. Why the trial route's parasitics
  give it so much more was not read.
* Nothing after the clock tree was run with the change: the global route
  stage, the detailed route and sign-off on routed wires, which is where
  the limit of 60 ps at TT is judged.
