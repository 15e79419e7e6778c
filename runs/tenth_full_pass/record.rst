=====================
Run tenth_full_pass
=====================

``make signoff`` from a clean checkout of commit 473335b (build folder
empty, twelve threads): the flow of ``ninth_full_pass`` with the SRAM clock
taps, the design-rule repair of the SRAM input nets after global route and
the supply connection after detailed placement.

.. code-block:: text

   git worktree add ... 473335b; ln -s <empty folder> build
   make signoff

While the clock tree stage ran, the snapshot of ``ninth_full_pass`` showed
that the ECO stage crashed on a routed database; the checkout was moved to
the fix (0195998) and then to 40cfb46 and 8e3a082, which change only the
ECO scripts, the views' SPEF check and the ``signoff-only`` recipe, read
by no stage that this run reached. The run was stopped at the start of the
router's iteration 1, to give the machine to trial ``twelfth_trial``'s
clock tree and global route: the snapshot of ``ninth_full_pass`` had shown
that this flow's SRAM clock drivers fail sign-off's IR drop and that its
port buffers spoil the timing model, both fixed in 9e8cd05, which needs a
new placement, so this run could not be the one to sign off.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures from the stage's log
   * - Synthesis
     - 3 min 43 s
     - 103,695 cells, 19,021 flops, 44 clock gates, 17 SRAMs (as
       ``ninth_full_pass``)
   * - Floorplan, placement
     - about 25 min (other work beside it)
     - WNS -143.4 ps, TNS -5.26 ns at SS, ideal clocks (as
       ``ninth_full_pass``)
   * - Clock tree
     - 39 min 12 s (other work beside it)
     - SRAM clock offsets -20.0 to +13.4 ps at SS and +2.8 to +19.7 ps at
       FF (the step's own measure, placement parasitics), every macro
       inside -30 to +20 ps; eight macros fed through taps; port registers
       372 over 30 ps after the moves, the farthest 50.4 ps; 1,202 hold
       buffers in the stage's repair; ``clk_axi`` balance -36.5 ps at SS
       and +3.8 ps at FF
   * - Global route
     - 70 min 33 s
     - 0 overflow after 17 extra iterations, usage 53.1%; repair_design 642
       buffers; setup repair on 2,541 endpoints (31 min); the post-route
       step's repair_design on the released SRAM input nets left 3 pins
       over the limit (8 before it), and its divergence repair added 12
       delay cells at the 12 ps margin and 216 on the SRAM inputs at 20 ps.
       The step ended at setup -26.7 ps (TNS -2.28 ns), hold +11.2 ps
   * - Detailed route, iteration 0
     - 41 min 4 s (the clock tree of ``twelfth_trial`` at two threads
       beside it)
     - 45,252 violations (45,254 on ``ninth_full_pass``), 36.7 GB

Against ``ninth_full_pass`` (-7.2 ps, TNS -30.3 ps, hold +9.9 ps at the end
of global route), setup at the end of global route is 19.5 ps worse and its
TNS 2.25 ns worse. On the saved global-route database, timed on placement
estimates (the global route's own parasitics are not saved with it), all
446 endpoints under 0 at SS are ``u_pipeline.rd_word_q`` registers; the
worst (-60 ps there) runs from ``u_pipeline.stage_valid[0]`` through an
OR5 and two repair buffers on long wires (a BUFx16f of 116 ps and a BUFx12f
of 106 ps) into the read word's select. The same paths were not read on
``ninth_full_pass``, so the cause of the difference is not known.
