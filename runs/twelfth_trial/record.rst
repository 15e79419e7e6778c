=====================
Trial twelfth_trial
=====================

Commit 9e8cd05 (port buffers at their pins after detailed placement, the
SRAM clock drivers 5.4 um inside the macro rows, registers moved off the
clock tree's upper nets), synthesis to the clock tree, in a worktree of its
own at two and three threads beside the detailed route of
``tenth_full_pass``:

.. code-block:: text

   make place-stage FLOW_CORES=3 FLOW_METRICS=0; make check-floorplan
   make ... run RUN_SCRIPT=flow/report_place.tcl          # placement report
   make ... NUM_CORES=2 do-cts                              # clock tree stage

Its aim was to see that the three changes run and what they cost before a
routed run; none of them can show its effect (IR drop, the timing model's
clock to output, clock-pin slew) before routing and sign-off.

Placement
=========

* ``detail_place_post: 337 port buffers moved to their pins, the farthest
  by 110.0 um``; the legalizer moved cells up to 7.2 um (481.8 um in all),
  and HPWL rose 1% (902,761 to 911,357 um).
* The placement report: WNS -145.4 ps, TNS -5.51 ns at SS on placement
  parasitics with ideal clocks, against -143.4 ps and -5.26 ns for the same
  flow without the move (``tenth_full_pass``).
* ``make check-floorplan``: every floorplan, blend ring and supply check
  passes.

Clock tree
==========

* Registers on upper nets: ``u_pipeline.u_blend.g_copy[3].read_index_q[1]``
  and ``u_pipeline.u_fwd.second_depths_q[14]`` got a BUFx4 of their own (no
  leaf driver of their tree within 20 um), and the port register
  ``u_l2_req.l2_req_data_o[240]`` moved to a leaf net 7.1 um away.
* SRAM clock offsets (the step's own measure, placement parasitics): 16 of
  17 macros inside -30 to +20 ps at both corners; ``u_sram_col[6]`` at
  +16.8 ps (SS) and +21.3 ps (FF), 1.3 ps past the window's end. On
  ``tenth_full_pass``, with the drivers at the pins, every macro was inside
  (-20.0 to +19.7 ps).
* Port registers: 368 over 30 ps before the moves, 266 after them, the
  farthest 63.2 ps, against 372 and 50.4 ps on ``tenth_full_pass``. On the
  saved ``4_cts.odb`` (placement parasitics, after the stage's repair) the
  ten farthest are all ``u_l2_req`` registers at the east edge
  (``l2_req_addr_o``, ``skid_q``), +63.1 to +63.5 ps at SS and +49 to
  +50 ps at FF, on leaves 157 and 162 below one fourth-level BUFx12f,
  ``clkbuf_4_5__f``; the earliest port registers lie at -31.5 ps. It is the
  same form as the late branch of ``ninth_full_pass`` (one fourth-level
  buffer over a far group of leaves), on another branch: the tree changed
  with the placement, and which branch is late follows it.
* Leaf slew: 17 leaf drivers over 55 ps resized in the first round, 9 left
  over 55 ps (10 and 9 on ``tenth_full_pass``).
* ``clk_axi`` balance: 20 buffers, -36.5 ps at SS and +3.7 ps at FF before
  routing (as on ``tenth_full_pass``).

The first attempt at the stage, at two threads beside the detailed route
of ``tenth_full_pass``, was stopped by the memory guard during its setup
repair. It was run again at twelve threads once that route had been
stopped (31 min 12 s, 3.0 GB), with the same tree and moves. Its repair
began with 4,526 endpoints failing setup (3,351 on ``tenth_full_pass``)
and 4,694 failing hold (4,782), and inserted 61 hold buffers in its two
passes (1,202 in the first pass on ``tenth_full_pass``). Why so few hold buffers,
and why more setup misses after the tree, was not found in this session.

Global route
============

At twelve threads after the clock tree (1 h 8 min 39 s, 5.1 GB): 0
overflow after 17 extra iterations, usage 53.3%; the setup repair began
with 2,820 failing endpoints and the hold repair with 1,014; the post-route
step's repair_design on the SRAM input nets left 1 pin over the slew limit
(16 before it), and its divergence repair added 121 delay cells at the
12 ps margin and 257 on the SRAM inputs at 20 ps. The step ended at setup
-52.2 ps (TNS -0.44 ns) and hold +12.0 ps, against -26.7 ps (TNS -2.28 ns)
and +11.2 ps on ``tenth_full_pass``: a worse worst path and a far smaller
total. Its paths were not read in this session.
