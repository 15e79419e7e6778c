===========================
Douai-ROP integration notes
===========================

Douai-ROP is delivered as one flat hard block, ``douai_rop``, placed 32 times
on the chip, one per render output slice. Each copy connects to the
shader-export crossbar on its west edge, to its L2 slice on its east edge, and
to the AXI4-Lite configuration bus, the power controller and the test
controller on its south edge. These notes list what the chip must provide and
what it receives. Port behaviour is specified in the interface specification
and the block's layout in the plan.

L2 slice
========

The L2 slice on the east edge must:

* perform requests in the order it accepts them, so that an accepted write is
  seen by every later read (a FLUSH is complete when its last write beat is
  accepted, with no write response),
* return exactly one fill beat for each read request, in request order, at
  any time after the request has transferred,
* be reset together with the block's core, by ``rst_core_n``, and drop the
  fill beats that are in flight when the reset is asserted.

The block takes fill beats without waiting for its request channel, so the
L2 slice may hold ``l2_req_ready`` low until its pending fill beats have been
taken.

Clocks and resets
=================

``clk_core`` (0.909 ns) and ``clk_axi`` (1.818 ns) come from one source.
``clk_axi`` is divided from the core clock, and its rising edges coincide
with every second rising edge of ``clk_core`` at the block's pins. The block
times the paths between them as synchronous and balances the insertion delay
of its ``clk_axi`` registers to that of its ``clk_core`` registers within
30 ps, so the chip must deliver the two clocks in phase at the pins, within
its own skew budget. The AXI4-Lite ports and ``therm_alarm`` are timed
against ``clk_axi`` at the block boundary. ``clk_sens`` (10 ns, the sensor's
100 MHz reference) is asynchronous to both.

The three resets are active low and may be asserted at any time, each alone.
Each clock must run while its reset is held and after it is released. The
AXI master must treat an access in progress when ``rst_axi_n`` is asserted as
lost: it gets no response. ``therm_alarm`` is not reset by any reset and is
defined from the third ``clk_axi`` edge after power-up.

Port budgets
============

The budgets are the external delays that the block's constraints assume, as
maximum input and output delays against the named clock, counted from the
mean arrival of that clock at the block's registers. Minimum delays are 0.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
4 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 12 22

   * - Group
     - Ports
     - Clock
     - Budget
     - Edge
   * - fragment link
     - ``frag_*``
     - ``clk_core``
     - 455 ps
     - west
   * - L2 port
     - ``l2_*``
     - ``clk_core``
     - 410 ps
     - east
   * - AXI4-Lite
     - ``s_axi_*``
     - ``clk_axi``
     - 730 ps
     - south
   * - alarm
     - ``therm_alarm``
     - ``clk_axi``
     - 730 ps
     - south
   * - others
     - resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - own domain
     - 410 ps
     - south
   * - every port in ``shift``
     - all
     - 5 ns clocks
     - 1.5 ns
     -

The fragment budget is the largest because the crossbar is far from the
slice in both directions.

Placement and routing
=====================

The outline is a rectangle twice as tall as wide, about 114 x 228 um by the
plan's first estimate, and is fixed at RTL freeze. The block must be placed
in R0, with its origin on a multiple of 0.192 um in x. The block leaves every
third M7 track free for the chip's memory crossbar, at x = 0.016 + 0.192 k um
from its west edge, and with the kit's M7 grid (pitch 0.064 um, offset
0.016 um) the origin rule puts those tracks on the chip's reserved tracks.
The abstract obstructs M1 to M8 over the block, and M7 everywhere but these
tracks, so the chip routes over the block only there.

M8 and M9 carry power. The block's supply pins (``VDD``, ``VSS``) are its M9
straps, to which the chip's grid connects.

The thermal sensor sits at the block's centre. The analog team allows no cell
within 3 um of it and no signal routing over it below M6. Both are met inside
the block (a 20 x 24 um hard placement blockage, and the sensor's own
obstruction of M1 to M5), and the chip, which routes over the block only on
reserved M7 tracks, cannot break them.

IR drop
=======

The block's static drop limits are 2% of the supply per rail and 1% at the
sensor's supply pins, measured inside the block from its M9 pins taken as
ideal sources. The chip's drop from its bumps to those pins adds to the
block's, so the chip's own budget for the path to the block is its total
limit less the block's share. The block's analysis assumes at least 4 mW per
SRAM macro and 0.3 mW for the sensor.

Scan
====

The block has 16 scan chains, ``scan_in[n]`` to ``scan_out[n]``, stitched by
location. Each chain lies in one clock domain and passes through inverting
scan flops, and the hand-off lists the domain, length and inversion of each
chain.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Use
     - ``test_mode``
     - ``scan_en``
     - Notes
   * - functional
     - 0
     - 0
     - ``scan_out`` has no function
   * - shift
     - 1
     - 1
     - every clock at 5 ns (200 MHz), clock gates open
   * - capture
     - 1
     - 0
     - clock gates open through their test enable

With ``test_mode`` at 1 the reset synchronizers are bypassed, so the reset
ports control the reset of every domain directly. The reset synchronizers
and the alarm path are not scanned, and ``therm_alarm`` follows the sensor
during scan too.

Hand-off views
==============

``make views`` writes the views of the routed block into ``build/views/``
from the committed files and the routed database, then runs each view's own
check and fails when any of them fails. ``make signoff`` calls it on the
ECO's database and GDS, with sign-off's folder of the same run
(``build/signoff/full``) for the timing model's check. Each view but the GDS
and the sensor views names its generator and database in its first line.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - File
     - Content
     - Check (``flow/views/``)
   * - ``douai_rop.gds``
     - The flow's final GDS. The ``fakeregfile_128x64`` SRAMs and the
       ``therm_sensor`` are empty cells of those names, to be filled at the
       chip with their owners' layouts.
     - ``check_gds.py``: one top cell ``douai_rop``; each SRAM and the
       sensor a reference to the cell of its LEF macro's name, at the
       database's place and orientation, once; those cells empty; every
       shape inside the die.
   * - ``douai_rop.v``
     - Every cell with a signal pin, as the SPEF names them. Taps, fill
       and decap cells are left out.
     - ``check_netlist.py``: the database's ports, instances, masters and
       signal connections; no supply connection.
   * - ``douai_rop.pg.v``
     - Every cell, fill and taps included, with its supply connections, for
       LVS and power analysis.
     - ``check_netlist.py``: as above, and every supply pin on the
       database's supply net.
   * - ``douai_rop.CORNER.spef``
     - Parasitics for ``slow``, ``typical`` and ``fast``.
     - ``check_reading.tcl``: read in OpenSTA on ``douai_rop.v`` linked with
       the corner's Liberty, without a warning, every driver annotated.
   * - ``douai_rop.MODE.sdc``
     - Constraints for ``func`` and ``shift``, each in one file.
     - ``check_reading.tcl``: read on ``douai_rop.v`` with every name found,
       each clock on a port, a ``-max`` and a ``-min`` delay on every other
       port or, for the resets, a ``set_max_delay`` from it.
   * - ``douai_rop.CORNER.lib``
     - Timing model for ``slow``, ``typical`` and ``fast``.
     - ``check_timing_model.py``: every setup, hold and clock-to-output arc
       against flat timing at the same corner (below).
   * - ``douai_rop.lef``
     - Abstract: outline, pins, obstructions.
     - ``check_abstract.py`` (below).
   * - ``therm_sensor/``
     - The sensor's LEF and its slow, typical and fast Liberty, as committed
       in ``macros/therm_sensor/``, for the analog team.
     - ``tests/check_sensor_views.py``: the LEF, the Liberty, the model and
       the RTL stub agree, with the sensor's figures.

Each check is seen to fail on damaged copies in ``tests/test_check_*.py``
(``make views-check``, part of the test command), on small cases that need
no layout: ``tests/cases/views_db.py`` builds a database of the block's
outline with the sensor, an SRAM and one pin of each edge group, whose
abstract, netlists and GDS are written by the views' own scripts and the
flow's streamer; ``tests/cases/timing_model/`` holds a small netlist with its
SPEF and constraints.

Parasitics
----------

The parasitics are extracted from the routed database with the platform's
OpenRCX rules, as the flow's final report does. The vias get the platform's
resistance per cut, which the rules do not hold. ASAP7 has one set of rules,
so the three corner files hold the same extraction.

Constraints
-----------

Each mode's SDC (``constraints/func.sdc``, ``constraints/shift.sdc``) is read
on the routed block with the slow and fast corners loaded and the clocks
propagated, and written out again in one file. Port delays stay counted from
the mean clock arrival at the block's registers: each is given against the
clock pin of the register nearest that mean at both corners
(``-reference_pin``). Library cells are named without their library, so the
file serves every corner. The constraints keep a ``set_max_delay`` from the
sensor's ``alarm`` pin, which OpenSTA reports as no valid start point when it
reads them.

Timing models
-------------

Each corner's model is written by ``write_timing_model`` in an OpenROAD
session of its own, with that corner alone loaded. With several corners
loaded, every model gets the slow corner's clock-to-output, which would hide
hold misses at the chip. The models are characterized in the ``func`` mode,
with propagated clocks and no source latency, so each clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` give the block's insertion
delay for the chip's clock tree. The driving cells of the clock ports are
removed from the constraints first, since ``write_timing_model`` would add the
port driver's delay to every arc.

``write_timing_model`` sets the constraints' derates aside while it writes:
on a small block the model came out the same with and without the 5% derates.
The arcs therefore carry no on-chip variation, and the chip must derate the
block's arcs, checks included, as it derates its own cells. The
clock-to-output arcs include the block's clock insertion delay; with ideal
clocks OpenSTA takes that insertion out again (seen on the small test
block), so the chip must time the block with propagated clocks. Each output has one
clock-to-output, the latest, which the chip's hold checks on that output use
too. The SRAM has a typical view alone, so its delays in the slow and fast
models are typical ones.

``check_timing_model.py`` compares each model with flat timing of the block
at the same corner (``flat_timing.tcl``, in OpenSTA), on sign-off's netlist,
SPEF and Liberty of that corner, in the conditions in which the model is
written. The tolerance and its reasons are in the plan (section Timing model
check): setup and hold within 1 ps, and clock to output no more than 1 ps
earlier and 15 ps later than flat timing.

Abstract
--------

``write_abstract_lef`` gives the pins as placed, and its obstructions are
rewritten from the database:

* The signal pins are on M4 (west and east edges) and M5 (south edge). The
  supply pins ``VDD`` and ``VSS`` are the M9 straps.
* M1 to M6 and M8 are obstructed over the whole block, less a clearance
  around each pin of the layer's widest spacing (0.072 um on M4 and M5), open
  to the outside of the block, so that the chip's wire can reach the pin.
* M7 is obstructed by one minimum-width (0.032 um) rectangle over the full
  height on each track of the block's routing grid, which holds two of every
  three tracks. The tracks reserved for the chip, at x = 0.016 + 0.192 k um
  from the west edge, stay free with their spacing. One obstruction across
  the two tracks between reserved ones would be 0.096 um wide, and since the
  kit's LEF sets ``USEMINSPACING OBS OFF``, it would need 0.072 um of spacing
  and leave no room for a wire on the reserved track.
* M9 holds only the supply pins and is not obstructed.
* The sensor keep-out, the sensor grown by 3 um on each side (20 x 24 um at
  the centre), is obstructed as one rectangle on M1 to M5, the layers that
  the sensor's own LEF obstructs.

Where the block's power grid reaches past the outline, the obstructions
follow it, so that the abstract still covers the grid, and the check below
fails.

``check_abstract.py`` holds the abstract to the plan and to the database:

* the size is exactly 139.200 x 278.400 um and equals the die, whose origin
  is the macro's origin, and every obstruction and pin lies inside it,
* every port has a pin with a shape, of the port's direction and use, placed
  as in the database; the supply pins are on M9 alone,
* every signal pin reaches its edge: the fragment link west, the L2 port
  east, AXI4-Lite, ``therm_alarm``, the test ports, clocks and resets south,
* M1 to M6 and M8 are obstructed over the outline, open only within the
  layer's clearance of a pin of that layer, and no obstruction lies on a pin,
* the free M7 tracks of the abstract, on which a minimum-width wire over the
  full height keeps the spacing of every M7 shape, are exactly the tracks
  that the database's M7 routing grid leaves out, and those are exactly
  x = 0.016 + 0.192 k um; every other M7 track is obstructed over the full
  height,
* the keep-out is 20 x 24 um at the centre of the outline, equals the
  database's hard placement blockage, and is one obstruction on each of M1 to
  M5,
* every shape of the power grid lies under an obstruction or a pin of its
  own net.

Building
--------

.. code-block:: sh

   make views
   make views VIEWS_ODB=other/6_final.odb VIEWS_GDS=other/6_final.gds VIEWS_SIGNOFF=build/signoff/other

Each OpenROAD or OpenSTA session uses ``VIEWS_THREADS`` threads (2). The
sessions run one after the other unless make is given ``-j``. ``views-gds``,
``views-netlist``, ``views-spef``, ``views-sdc``, ``views-lib``,
``views-lef`` and ``views-sensor`` build one kind each, and each check has a
target of its own (``views-check-abstract``, ``views-check-model-slow`` and
so on). Logs go to ``build/views/logs/``. The flat timing takes about 21
minutes a corner with one thread on the placed database, against about half
a minute for the model itself.

A database that is not routed yet has no parasitics to extract. With
``VIEWS_PARASITICS=estimated``, the constraints and models are written from
placement estimates, no SPEF is written or checked, the flat timing of the
model's check runs on the views' own database with the same estimates, and
the clocks have no tree, so the models' clock arcs are not meaningful.

These checks have run on one database so far, the placed database of the
full run of commit b3f1fe6 with ``VIEWS_PARASITICS=estimated`` (trial
``views_trial``, ``runs/views_trial/record.rst``): every check but the
SPEF's ran, and all passed but the netlist with supplies, since the cells
that placement adds get their supply connections only at the clock tree
stage. No routed database, SPEF or sign-off folder has been through them.

The sensor's own views, written by us from its figures (100 MHz reference
clock, ``start`` setup 1.0 ns and hold 0.3 ns, ``code`` and ``valid``
launched 1.5 ns after the clock), are in ``macros/therm_sensor/`` for the
analog team: its LEF and its Liberty at the slow, typical and fast corners.
The README records which views have been built and from which run.
