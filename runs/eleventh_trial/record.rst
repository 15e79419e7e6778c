====================
Trial eleventh_trial
====================

The clock tree stage of commit 34ec827 (an SRAM clock tap for the macros
that the level search leaves late) on the placed database of run
``ninth_full_pass`` (flow of commit b3f1fe6; the placement is the same as
on trial ``tenth_trial``: -143.4 ps, TNS -5.26 ns), three threads, then its
global route:

.. code-block:: text

   make ... NUM_CORES=3 FLOW_VARIANT=base do-cts        # 3_place.* copied from ninth_full_pass
   make ... NUM_CORES=3 FLOW_VARIANT=base do-5_1_grt

The tree builder's part of the stage is the same as in ``ninth_full_pass``
(the two logs agree line for line up to the SRAM clock step), so the
figures below differ only by what the step after the tree does.

What was wrong
==============

On ``tenth_trial`` and ``ninth_full_pass`` the three pointer macros and
``u_sram_dep[2]`` were clocked 96 to 106 ps after the registers that
launch their inputs (window -30 to +20 ps). Their clock pins lie 34 um up
the channels between the north macros. The feed search moves a macro's
driver at most three levels above its nearest leaf, because a driver fed
from higher up hangs its long input wire on the register tree, and from
three levels the wire up the channel is not made up.

Fix
===

A macro still late after the search gets a tap: a buffer placed beside the
buffer that drives a net higher up the tree, whose output runs to the
macro's driver. The tree's net sees only the tap's input pin. The tap
moves up one level a round until the macro's offset enters the window, and
the macro keeps the feed tried nearest the window's centre (the plan,
section SRAM clock offset).

The first version used a ``BUFx12f`` tap (2.26 fF input) and, in the same
run, fed late port registers from leaf buffers of their own hung on nets
up to four levels higher. Eight taps went to the root net and its first
level, and 74 port leaf buffers to the upper levels; on the database
before timing repair the registers' skew read 152.4 ps at SS (109.6 ps on
``ninth_full_pass``), the macros that had met the window before moved out
of it (+30 to +55 ps), and 671 port registers lay over 30 ps from their
clock's mean (171). That run was stopped. The tap is now a ``BUFx4``
(0.53 fF), and the port leaf buffers were left out.

Results
=======

The stage's log (``4_1_cts.log``): eight macros tapped, the pointer macros
and ``u_sram_dep[5]`` from the register tree's root net, ``u_sram_dep[1..4]``
from the delay buffers above it. Port registers: 381 over 30 ps before the
moves, 372 after, the farthest 50.4 ps from the mean (``ninth_full_pass``:
216, 171, 68.8 ps). Timing repair inserted 1,202 hold buffers, 86
endpoints left short (168 and 171 on ``ninth_full_pass``). Stage time 41 min
44 s at three threads (26 min 42 s at twelve on ``ninth_full_pass``).

The project's clock report on ``4_cts.odb`` (placement parasitics), against
``ninth_full_pass``'s ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ninth_full_pass`` SS
     - ``eleventh_trial`` SS
     - ``ninth_full_pass`` FF
     - ``eleventh_trial`` FF
   * - ``clk_core`` registers: mean, skew
     - 433.6 ps, 109.6 ps
     - 434.4 ps, 91.5 ps
     - 265.1 ps, 100.1 ps
     - 265.5 ps, 86.7 ps
   * - ``clk_core`` registers: latest
     - 504.1 ps
     - 485.9 ps
     - 330.3 ps
     - 317.0 ps
   * - SRAM clock pins: spread
     - 124.0 ps
     - 22.0 ps
     - 100.9 ps
     - 22.3 ps
   * - SRAM offset from launching registers: min, max
     - -13.9 ps, +106.2 ps
     - -18.2 ps, +11.4 ps
     - -0.2 ps, +98.7 ps
     - +1.8 ps, +22.1 ps
   * - ``clk_axi`` offset from ``clk_core`` (the chain is set for routed
       wires)
     - +37.3 ps (FAIL)
     - +36.5 ps (FAIL)
     - -3.4 ps
     - -3.8 ps

Every macro lies inside the window at SS; at FF ``u_sram_dep[2]`` reads
+22.1 ps, 2.1 ps past its late end, after the timing repair (the step's own
measure before the repair read +19.7 ps). The tree is the same in both
runs, so the lower register skew comes from the step: we read it as the
late macros' drivers leaving the north leaf nets, whose long input wires
they had loaded; the two effects were not measured apart.

Port registers: a second trial
==============================

On the same placement, the clock tree stage of commit 3b0784d with one more step
(not committed): late port registers still over 30 ps after the moves were
split off their leaf nets onto a ``BUFx4`` of their own at their centre,
fed from the net that feeds their leaf buffer, and a split that left its
group no nearer the mean was taken back. Its log: 38 groups split, 14
kept, 24 taken back, and then 534 port registers over 30 ps (372 before
the step), the farthest still 50.4 ps. The new buffers' input pins and
wires slow the leaves beside them as much as they speed up their own, so
the step was dropped; the run was stopped after the step.

Global route
============

Running when this record was written.
