==================
Trial views_trial
==================

The hand-off views and each view's own check, run end to end on a database
that is not routed: ``3_place.odb`` of the full run of commit b3f1fe6,
copied once placement had ended (no clock tree, no routing), with the
views' scripts of this record's commit. Its GDS was streamed from that
database by the flow's own ``do-gds`` in a flow variant of the views' build
folder, from a DEF written by ``write_def``.

.. code-block:: text

   make views VIEWS_ODB=.../3_place.odb VIEWS_GDS=.../6_place.gds VIEWS_DIR=.../views \
     VIEWS_PARASITICS=estimated VIEWS_THREADS=1

A first run with ``-j3`` was stopped when the full run's detailed route
began, before it had written the models. Its flat timing sessions were
stopped too, so the flat timing files of the second run are those of three
earlier runs of ``flow/views/flat_timing.tcl`` on the same database with
the same scripts and libraries (one session a corner, one thread each: 21
to 22 minutes and 1.5 GB each). The second run wrote the rest of the views
and ran every check in 2 min 48 s.

A third ``make views`` followed a change of ``flow/views.mk`` and so wrote
every view again. Its SS flat timing, made by ``make`` this time (26 minutes
at one thread, during the full run's detailed route), gave the same
comparison as below to the hundredth of a picosecond. Its TT session was
terminated from outside after four minutes, and the FF session did not
start.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - abstract
     - pass: 139.200 x 278.400 um; pins 306 west, 549 east, 147 south;
       M1 to M6 and M8 obstructed but for the pin clearances; 725 of 2,175
       M7 tracks free, exactly the 725 that the database's grid leaves out
       (x = 0.016 + 0.192 k um), the other 1,450 obstructed over the full
       height; keep-out 20 x 24 um at the centre, equal to the database's
       hard blockage, on M1 to M5
   * - GDS
     - pass: one top cell; 17 ``fakeregfile_128x64`` and one
       ``therm_sensor``, empty, at the database's places and orientations
   * - netlists
     - fail: both hold the database's ports, instances, masters and signal
       connections, but 8,861 cells of the netlist with supplies have no
       supply connection. The database leaves 17,722 supply pins without a
       net: the cells that placement added. The clock tree stage's
       ``global_connect`` ties them; on the same run's ``4_cts.odb`` no
       supply pin is without a net.
   * - SDC, func and shift
     - pass: every name found, clocks on their ports (909, 1818 and
       10000 ps; 5000 ps in shift), every port constrained, the three
       resets by ``set_max_delay``
   * - timing model, SS / TT / FF
     - pass: 3,279 figures each way; setup (1,291) and hold (1,288) within
       0.01 ps; clock to output (700) later than flat timing by 0.08 to
       12.36 / 0.05 to 8.45 / 0.04 to 6.39 ps, never earlier
   * - sensor views
     - pass
   * - SPEF
     - not run: the database is not routed

The flat timing and the models here rest on placement estimates, and the
clock ports drive every register with no tree (clock to output up to
8.0 ns at SS), so their values say nothing about the block's timing; they
show that the model and the flat timing measure the same arcs. A model written
from the same constraints with the clock ports' driving cells kept (a copy
of ``write_timing_model.tcl`` that keeps them, SS) failed all three
comparisons, setup by up to -4,392 ps.

Not run
=======

The SPEF views and their check; the flat timing on sign-off's netlist,
SPEF and Liberty (no sign-off of this run exists yet); ``make views`` on a
routed database. The clock-to-output bound of 15 ps (the plan, section
Timing model check) rests on this trial's placement estimates.

The tests of every check (``make views-check``): 87 passed.
