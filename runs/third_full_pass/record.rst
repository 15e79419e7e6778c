==========================================
Run third_full_pass (commit 9e15ae7)
==========================================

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

The run was stopped at 40% of its first iteration: 23% fewer violations at
the same point, at about the same speed. Whether the later iterations, which
decide the run time, are shorter is not yet known. ``make resume-route``
restarts detailed route from this run's ``5_1_grt.odb``.
