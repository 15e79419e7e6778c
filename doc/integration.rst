===========================
Douai-ROP integration notes
===========================

Douai-ROP is delivered as one flat hard block, ``douai_rop``, placed 32 times
on the chip, one per render output slice. The block is a rectangle of
139.200 x 278.400 um, fixed at RTL freeze, with its origin at the lower left
corner. Each copy takes quads from the shader-export crossbar on its west
edge, exchanges tiles with its L2 slice on its east edge, and meets the
AXI4-Lite configuration bus, the power controller and the test controller in
a 12 um corridor at the centre of its south edge. The north edge has no
pins. Signals use M1 to M7, except every third M7 track, which is left free
for the chip's memory crossbar. M8 and M9 carry the block's power grid, and
its M9 straps are the block's supply pins. The analog team's thermal sensor
is placed at the block's centre and is part of the block.

Port behaviour is specified in the interface specification, and the block's
floorplan, clocking and power grid in the plan. These notes give what the
chip connects to and what it must provide.

The block is not signed off. Each measured figure below names the run that
made it. Most come from run ``eighth_full_pass``, the first complete routed
database and its full sign-off (RTL of commit 0a9472b, flow of commit
165f20d, variant ``base``, before any ECO), recorded in
``runs/eighth_full_pass/record.rst``. That sign-off failed on setup at SS
(-62.8 ps on 28 endpoints inside the block, SRAM write-data inputs and
``u_sensor_if.code_o``). It also left open slew on 21 pins at SS and 25 at
FF, the clock-pin slew of one register (62.4 ps at TT, limit 60 ps) and the
port skew of one input register (section `Port budgets`_). Hold was met at
every corner, worst +5.0 ps at FF. Timing through an SRAM rests on its
typical-only Liberty view, which the constraints derate by 10% in place of
5%, and power and drop rest on that view's power, taken without a derate.
Those figures are estimates and are marked where they appear.

Pins
====

Every signal port has one pin on the edge of its group. The table is derived
from the flow's pin placement rules (``flow/io_placement.tcl``, with the
SRAM rows of ``flow/macro_placement.tcl``) and the port list of the RTL top
(``rtl/douai_rop.sv``), not read from a database. The floorplan stage prints
the same counts (306 west, 549 east, 147 south), and the abstract's check
holds every pin of the database it is given to its edge (section `Abstract`_).

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 10 20

   * - Edge
     - Port
     - Dir
     - Bits
     - Clock
   * - west
     - ``frag_valid``
     - in
     - 1
     - ``clk_core``
   * - west
     - ``frag_ready``
     - out
     - 1
     - ``clk_core``
   * - west
     - ``frag_data[303:0]``
     - in
     - 304
     - ``clk_core``
   * - east
     - ``l2_req_valid``, ``l2_req_write``
     - out
     - 2
     - ``clk_core``
   * - east
     - ``l2_req_ready``
     - in
     - 1
     - ``clk_core``
   * - east
     - ``l2_req_addr[31:0]``
     - out
     - 32
     - ``clk_core``
   * - east
     - ``l2_req_data[255:0]``
     - out
     - 256
     - ``clk_core``
   * - east
     - ``l2_fill_valid``
     - in
     - 1
     - ``clk_core``
   * - east
     - ``l2_fill_ready``
     - out
     - 1
     - ``clk_core``
   * - east
     - ``l2_fill_data[255:0]``
     - in
     - 256
     - ``clk_core``
   * - south
     - ``clk_core``, ``clk_axi``, ``clk_sens``
     - in
     - 3
     -
   * - south
     - ``rst_core_n``, ``rst_axi_n``, ``rst_sens_n``
     - in
     - 3
     - asynchronous
   * - south
     - ``s_axi_awvalid``, ``s_axi_awaddr[11:0]``, ``s_axi_wvalid``,
       ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bready``,
       ``s_axi_arvalid``, ``s_axi_araddr[11:0]``, ``s_axi_rready``
     - in
     - 65
     - ``clk_axi``
   * - south
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_bresp[1:0]``, ``s_axi_arready``, ``s_axi_rvalid``,
       ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out
     - 41
     - ``clk_axi``
   * - south
     - ``therm_alarm``
     - out
     - 1
     - ``clk_axi``
   * - south
     - ``test_mode``
     - in
     - 1
     - static
   * - south
     - ``scan_en``
     - in
     - 1
     - ``clk_core`` and ``clk_sens`` in test mode
   * - south
     - ``scan_in[15:0]``
     - in
     - 16
     - the chain's
   * - south
     - ``scan_out[15:0]``
     - out
     - 16
     - the chain's

The west edge thus holds 306 pins, the east edge 549 and the south edge 147,
1,002 in all. The groups lie on these spans.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Edge
     - Layer
     - Span (block coordinates)
   * - west, east
     - M4
     - y = 35.888 to 242.752 um, between the two SRAM rows and 2 um clear
       of each. The south row covers y = 0.288 to 33.888 um and the north
       row y = 244.752 to 278.352 um.
   * - south
     - M5
     - x = 64.100 to 75.100 um, the 12 um corridor between the color SRAMs
       less 0.5 um at each end, and less the span of each M5 supply strap
       that reaches the south edge, widened by 0.036 um on either side.
       ``clk_core`` is placed first, on the corridor's centre track
       (x = 69.600 to 69.624 um, 0.192 um deep).
   * - north
     -
     - no pins

The pins sit on the routing tracks of their layer (M4 at y = 0.012 +
0.048 k um, M5 at x = 0.012 + 0.048 k um), at least one track apart. Within
its span the pin placer orders the pins by wire length, so the position of
each pin may change between runs. The position to connect to is the one in
the abstract (``douai_rop.lef``) of the database that is handed over.

The supply pins ``VDD`` and ``VSS`` are the M9 straps, 1.6 um wide, in
VSS/VDD pairs 1.6 um apart every 24 um. ``VSS`` lies at x = 7.2 + 24 k to
8.8 + 24 k um and ``VDD`` at x = 10.4 + 24 k to 12.0 + 24 k um, for
k = 0 to 5. The floorplan stage reports the two pairs beside the sensor
(``flow/pdn_finish.tcl``), and the 24 um pitch of ``flow/power_plan.tcl``
gives the rest. The chip's grid connects to these straps.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - Clock
     - Period
     - Relation at the pins
     - Logic
   * - ``clk_core``
     - 909 ps
     - reference
     - fragment input, tags, pipeline, SRAMs, engines, L2 requests,
       registers, counters, core side of the sensor interface
   * - ``clk_axi``
     - 1,818 ps
     - divided from ``clk_core``, rising edges on every second rising
       edge of ``clk_core``, high for 909 ps
     - AXI4-Lite channel logic, the alarm synchronizer and its output flop
   * - ``clk_sens``
     - 10 ns
     - asynchronous to both
     - sensor start and capture, the sensor's ``ref_clk``

The block's constraints create ``clk_core`` and ``clk_axi`` at their ports,
with no latency and no offset, and time every path between them as
synchronous. The block's sign-off therefore assumes that a rising edge of
``clk_axi`` arrives at its pin together with a rising edge of ``clk_core`` at
its pin. Which of the two ``clk_core`` edges it shares is free, since every
level sent from ``clk_core`` to ``clk_axi`` is held for two core cycles. The
AXI4-Lite ports and ``therm_alarm`` are timed against ``clk_axi`` at the
block's pins, so the chip's AXI master must be clocked by ``clk_axi`` or by
a clock in its phase. ``therm_alarm`` is a level that follows the sensor's
alarm within four ``clk_axi`` cycles, and the power controller must sample it
on ``clk_axi`` or through a synchronizer of its own.

``clk_sens`` must have a period of 10 ns or shorter, with ``clk_core`` at
909 ps or longer. After a core reset the sensor interface shows the sensor
busy (STATUS bit 3) for 63 ``clk_core`` cycles, 57 ns at 909 ps, to cover
the time that a request level from before the reset can take to reach the
sensor side and its busy level to come back. The 63 cycles are sized for
those periods. If that time were longer, STATUS bit 3 could read 0 before
the sensor side is idle, and a start written then could be lost (interface
specification, section Thermal sensor).

Inside the block, a chain of buffers before the ``clk_axi`` tree keeps the
mean insertion delay of the ``clk_axi`` registers within 30 ps of that of
the ``clk_core`` registers. On run ``eighth_full_pass`` the ``clk_axi``
registers were 17.1 ps later at SS and 10.2 ps earlier at FF (the project's
clock report on sign-off's extraction). Any offset between the two clock
pins adds to these figures. The block sets no allowance for it. The paths
between the two clocks were signed off with the pins in phase, and their
slack alone was not reported. The timing model cannot show such an offset
either, because these paths run from register to register inside the block
and the model keeps only the arcs at the ports. The chip must therefore hold
the offset between the two pins in its own clock budget.

The table gives the insertion delay from each clock pin on run
``eighth_full_pass``, on the routed wires with sign-off's extraction. The
port budgets count from the register means.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sinks
     - SS mean (skew)
     - TT mean
     - FF mean
   * - ``clk_core`` registers (18,875)
     - 420.8 ps (108.1 ps)
     - 318.8 ps
     - 261.8 ps
   * - ``clk_core`` SRAM clock pins (34)
     - 498.7 ps (124.4 ps)
     - not recorded
     - not recorded
   * - ``clk_axi`` registers (123)
     - 437.9 ps (33.2 ps)
     - not recorded
     - 10.2 ps before ``clk_core``'s
   * - ``clk_sens`` registers (23)
     - 131.7 ps (64.2 ps)
     - not recorded
     - not recorded

The SS column is the project's clock report. The TT and FF means of the
``clk_core`` registers are those of sign-off's port skew check. The timing
models give the insertion of each clock pin at their corner
(``min_clock_tree_path`` and ``max_clock_tree_path``), for the chip's own
clock tree.

Resets
======

The three resets are active low, one per clock domain, and each may be
asserted at any time alone, for any width: a pulse that holds no edge of the
domain's clock also resets the domain. Assertion is asynchronous. The
release passes through a reset synchronizer of the domain's clock inside the
block, so the chip needs no timing between a release and the clock. The
constraints bound every path from each reset port with ``set_max_delay``
909 ps (clock latency ignored) and no hold check, in place of a port budget.
The logic is reset on clock edges, so a domain's clock must run while its
reset is held and after the release. The edges at which the logic enters and
leaves reset, and the first edge at which a port takes a transfer again, are
in the interface specification (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 13 29 20 38

   * - Reset
     - Resets
     - Held low from the assertion through the fourth edge after the
       release
     - The chip must
   * - ``rst_core_n``
     - The tile cache (every tag invalid, contents lost without
       write-back), MODE, RECT, the surface descriptors, the command queue,
       the counters, STATUS, SENSOR_DATA, the pipeline and the engines.
     - ``frag_ready``, ``l2_req_valid``, ``l2_fill_ready``
     - Reset the L2 slice with it, which then drops the fill beats in
       flight. Expect SLVERR for an AXI access of which any part is taken
       while the core is in reset (the interface specification gives the
       free cases around the reset), and program the configuration again
       afterwards.
   * - ``rst_axi_n``
     - The AXI channel logic only. Configuration, queued commands, cache
       and counters are kept.
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``
     - Treat an AXI access in progress as lost: it gets no response, and a
       write in progress may or may not have been performed.
   * - ``rst_sens_n``
     - The sensor side of the sensor interface. A conversion in progress is
       abandoned, and the first valid code after the release is discarded.
     - none
     - Nothing at the ports. A start that waits for its code is served by a
       new conversion after the release.

No reset changes ``therm_alarm``. Its synchronizer and output flop have no
reset and are in no scan chain, and it is defined from the third ``clk_axi``
edge after power-up.

The bench's ``resets`` run asserts each reset alone between clock edges in
mid-traffic, with valid high on every channel, and makes an access in the
first cycle after each release. On run ``eighth_full_pass`` (RTL of commit
0a9472b) it passed under sign-off on the RTL, the synthesized netlist and the
final netlist.

L2 slice
========

The L2 slice on the east edge must:

* perform requests in the order it accepts them, so that an accepted write is
  seen by every later read (writes have no response, and software sees a
  FLUSH's writes accepted when STATUS bit 0 reads 0),
* return exactly one fill beat for each read request, in request order, at
  any time after the request has transferred,
* be reset together with the block's core, by ``rst_core_n``, and drop the
  fill beats that are in flight when the reset is asserted.

The block takes fill beats without waiting for its request channel, so the
L2 slice may hold ``l2_req_ready`` low until its pending fill beats have been
taken.

Port budgets
============

The budgets are the external delays that the block's constraints assume,
that is the time that the chip may take outside the block, given as
maximum input and output delays against the named clock. They count from
the mean arrival of that clock at the block's registers (420.8 ps after the
``clk_core`` pin at SS on run ``eighth_full_pass``), not from the clock pin,
so the chip's registers at the other end must be clocked with the block's
registers, as the timing model's clock tree paths give them. Minimum delays
are 0. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
drives 4 fF. The constraints derate cell and net delays by 5% (0.95 early,
1.05 late), and the SRAM's and the sensor's cell delays by 10%, since they
have typical views alone.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Ports
     - Clock
     - Budget
     - Edge
   * - ``frag_valid``, ``frag_data``, ``frag_ready``
     - ``clk_core``
     - 455 ps
     - west
   * - ``l2_*``
     - ``clk_core``
     - 410 ps
     - east
   * - ``s_axi_*``
     - ``clk_axi``
     - 730 ps
     - south
   * - ``therm_alarm``
     - ``clk_axi``
     - 730 ps
     - south
   * - ``test_mode``, ``scan_en``
     - ``clk_core``
     - 410 ps (not timed: held at 0)
     - south
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``clk_core``
     - 410 ps
     - south
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``clk_axi``
     - 410 ps
     - south
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_sens``
     - 410 ps
     - south
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_sens_n``
     - none
     - ``set_max_delay`` 909 ps inside the block
     - south
   * - every port but the resets, in ``shift``
     - its domain's clock at 5 ns
     - 1.5 ns
     -
   * - ``scan_en``, in ``shift``
     - ``clk_core`` and ``clk_sens`` at 5 ns
     - 1.5 ns
     - south

The fragment budget is the largest because the crossbar is far from the
slice in both directions. In ``func`` sign-off holds ``test_mode`` and
``scan_en`` at 0 by case analysis, so their ``func`` budget is not timed.
In ``shift`` only ``test_mode`` is held (at 1); ``scan_en`` is timed (section
`Scan`_).

Sign-off checks each port register's clock arrival against the mean, at
most 45.5 ps (5% of the period). On run ``eighth_full_pass`` one of the
2,054 port registers missed it. ``u_frag_in.skid_q[263]``, a register of the
fragment link's skid buffer, was clocked 59.9 ps at SS, 57.4 ps at TT and
55.0 ps at FF after the mean. The record names the 28 setup misses of that
run as SRAM write-data inputs and ``u_sensor_if.code_o``, and no output port
is among them. Slack per port group was not reported.

Placement and reserved M7 tracks
================================

The block must be placed in R0. Its abstract obstructs M1 to M6 and M8 over
the whole outline, except a clearance around each pin, and M7 on every track
but the reserved ones. M9 holds only the supply pins. The chip therefore
routes over the block only on the reserved M7 tracks.

The reserved tracks lie at x = 0.016 + 0.192 k um from the block's west
edge, for k = 0 to 724, so 725 tracks, over the full height of 278.400 um.
The block's router has no track there, no power shape uses them, and each
is obstructed in the database. The project's reserved-track check fails on
any shape of the block closer to a reserved track's centre than 0.048 um
(0.088 um for a wide shape), so that a 0.032 um wire on the track keeps the
M7 spacing. It found no such shape on run ``eighth_full_pass``. The
abstract's check found the same 725 tracks free in the abstract of trial
``views_trial``, and the other 1,450 obstructed over the full height.

The kit's M7 grid, which the chip shares, has a 0.064 um pitch and a
0.016 um offset. If the chip reserves every third of its tracks from its
first (x = 0.016 + 0.192 j um from the chip's origin), the block's tracks
meet the chip's when the block's origin lies on a multiple of 0.192 um in x.
For another of the three phases, the origin moves by 0.064 or 0.128 um.

The chip's memory crossbar uses the reserved tracks as follows:

* one minimum-width (0.032 um) wire a track, straight across the block from
  the south edge to the north edge. A wider wire would break the spacing to
  the obstructions on the tracks beside it.
* no via inside the outline, since M6 and M8 are obstructed over the whole
  block. The wires change layer outside the outline.
* the neighbouring tracks carry the block's M7 signals and its minimum-width
  M7 supply pairs (every 5.376 um), with the block's M6 signals and straps
  below and its M8 straps above.

The block's extraction, its SPEF and its timing model see the reserved tracks
empty. The coupling between the crossbar's wires and the block's wires
beside and below them has not been analysed, and the chip's timing and noise
analysis must add it.

Thermal sensor keep-out and supply straps
=========================================

The sensor ``u_sensor`` (``therm_sensor``, 14 x 18 um) is placed in R0 with
its origin at (62.600, 130.200) um, so that its centre is the block's centre,
as the analog team's thermal model requires. The analog team allows no cell
within 3 um of it and no signal routing over it below M6. Both are met
inside the block:

* a hard placement blockage of 20 x 24 um, from (59.600, 127.200) to
  (79.600, 151.200) um. The abstract carries it as one obstruction on each
  of M1 to M5.
* the sensor's own LEF obstructs M1 to M4 over the whole macro and M5 except
  at its pins. The block routes signals over it on M6 and M7 only.
* the cell rows are also cut from x = 55.188 to 84.024 um over the height of
  the keep-out, out to the outer edges of the M9 pairs on either side, so
  that no cell lies under the sensor's strap pair.

The sensor's M5 supply pins are fed by a dedicated M8 strap pair, each strap
1.6 um wide, that runs from the nearest M9 strap of its net west of the
sensor to the nearest one east of it, with the grid's own M8 to M9 vias at
both ends. Below the pair, the sensor's own grid (M6 straps 0.288 um wide, in
pairs 0.096 um apart every 2.7 um, and minimum-width M7 pairs every
1.344 um on free tracks) reaches the M5 pins. No regular M5 to M8 strap
crosses the sensor, and a placement blockage covers the pair's full length.
The table gives the pair as the floorplan stage reports it
(``flow/pdn_finish.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Strap
     - M8, x and y (um)
     - M9 straps joined (x, um)
   * - ``VSS``
     - x = 55.200 to 80.800, y = 136.800 to 138.400
     - 55.200 to 56.800 and 79.200 to 80.800
   * - ``VDD``
     - x = 58.400 to 84.000, y = 140.000 to 141.600
     - 58.400 to 60.000 and 82.400 to 84.000

The chip has nothing to do inside the outline. It feeds the four M9 straps
that the pair joins as it feeds every other M9 strap. Its crossbar wires on
the reserved M7 tracks pass over the sensor, which the analog team allows.

On run ``eighth_full_pass`` the project's checks found no instance within
3 um of the sensor and a drop of 0.108% on the sensor's ``VDD`` pins and
0.107% on its ``VSS`` pins (section `Static IR drop`_).

Static IR drop
==============

The requirement is 2% static drop per rail, and 1% at the sensor's supply
pins. The block's drop is measured inside the block, from its M9 pins taken
as ideal sources, at the typical corner (0.7 V) and at the power of the
bench's workload (section `Power`_). The chip's drop from its bumps to those
pins adds to it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Rail
     - Block's drop
     - Run
     - Left to the chip of 2%
   * - ``VDD``
     - 1.86% (13.0 mV)
     - ``eighth_full_pass``
     - 0.14% (about 1.0 mV)
   * - ``VSS``
     - 1.81%
     - ``seventh_full_pass``
     - 0.19% (about 1.3 mV)
   * - ``VDD`` at the sensor's pins
     - 0.108% (0.756 mV)
     - ``eighth_full_pass``
     - limit 1%
   * - ``VSS`` at the sensor's pins
     - 0.107% (0.752 mV)
     - ``eighth_full_pass``
     - limit 1%

The block's sign-off holds it to the whole 2% at its own level. No share has
been set between the chip and the block, so as built the block takes 1.86%
of the chip's 2% on ``VDD`` and 1.81% on ``VSS``, and the chip's grid must
bring the M9 straps within the remainder in the last column to keep the sum
within 2%. At the sensor's pins the block's own drop leaves the chip 0.89%.
Sign-off's drop check passed on both rails on run ``eighth_full_pass``, but
the record of that run gives only the ``VDD`` figure. The ``VSS`` figure is
that of run ``seventh_full_pass``, whose power grid scripts were the same
(those of commit f7187ed).

These figures are estimates. Of the power that they rest on, 78% is the
SRAMs' and the sensor's, from the SRAM's typical-only Liberty taken without
a derate and from the sensor's assumed 0.3 mW. Each SRAM counts at least
4 mW in the analysis, and each one's own Liberty already gives more (6.068
to 6.093 mW on run ``third_full_pass``, the last run whose power was read
per instance), so nothing is added. The drop at SS and FF, dynamic drop and
current density were not analysed.

Power
=====

Sign-off measured the power of run ``eighth_full_pass`` on the final
netlist with its extracted parasitics, at the typical corner
(0.7 V, 25 C), in ``func``, with the activity of the bench's ``workload``
run on that netlist at the ``clk_core`` period of 909 ps. The workload is a
sustained mix of opaque and blended quads over more tiles than the cache holds,
with misses, evictions, a CLEAR and a RESOLVE, at the full link rate
(verification plan). The activity comes from a simulation without cell
delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Power
     - Run
   * - Total
     - 132.8 mW (estimate)
     - ``eighth_full_pass``
   * - Macros: the 17 SRAMs by their typical Liberty, and the sensor's
       assumed 0.3 mW
     - 103.7 mW (estimate)
     - ``eighth_full_pass``
   * - Clock network
     - 12.5 mW
     - ``eighth_full_pass``
   * - Sequential cells
     - 10.5 mW
     - ``eighth_full_pass``
   * - Combinational cells
     - 6.1 mW
     - ``eighth_full_pass``
   * - Internal, switching and leakage power
     - 118.8, 11.4 and 2.4 mW
     - ``eighth_full_pass``

The total and the macros' part are estimates, because the SRAM's Liberty has
a typical view alone, used as it is with no derate, and the sensor's Liberty
carries no power. Power at SS and FF, leakage at high temperature, idle
power, power in scan shift and peak power over short windows were not
measured.

Scan
====

The block has 16 scan chains, ``scan_in[n]`` to ``scan_out[n]``, stitched by
location after placement and ordered by leaf clock net at the clock tree
stage. Chains 0 to 13 shift on ``clk_core``, chain 14 on ``clk_axi`` and
chain 15 on ``clk_sens``. Each chain lies in one clock domain and passes
through inverting scan flops. ``make scan-flush`` prints the domain, length
and inversion of each chain of a database.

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
ports control the reset of every domain directly. The chip holds
``rst_core_n``, ``rst_axi_n`` and ``rst_sens_n`` steady while the scan clocks
run in shift and capture: a reset port that changes then reaches its
domain's registers with no synchronizer. Sign-off's crossings check takes
these paths in the ``shift`` mode on that written reason, without checking
their structure. The reset synchronizers
and the alarm path are not scanned, and ``therm_alarm`` follows the sensor
during scan too.

In shift and in capture the tester drives ``clk_core``, ``clk_axi`` and
``clk_sens`` in phase from one 5 ns source; the ``shift`` constraints
require it and time the three clocks as one relation. ``scan_en`` drives
the scan enable of every scan flop (about 19,000 pins) and changes between
shift and capture while the clocks run, so the ``shift`` constraints hold
only ``test_mode`` (at 1) and leave ``scan_en`` free: that mode times
shift, capture and the change of ``scan_en`` at the 5 ns clocks.
``scan_en`` has the shift budget, 1.5 ns maximum and 0 minimum, against
``clk_core``, counted from that clock's mean arrival at the block's
registers, at the scan flops of all three domains. No multicycle path and
no crossing bound apply to it. The chip must therefore hold ``scan_en``
until ``clk_core``'s mean arrival and settle it within 1.5 ns after it.

The synchronizers between ``clk_sens`` and the other two clocks keep the
functional crossing bound of 909 ps in ``shift`` and have no hold check
there; the bound and the cut start at ``clk_sens`` or at the registers of
``clk_core`` and ``clk_axi``, not at the ports. With the three clocks in
phase their hold would not be met: timed as synchronous paths, with no such
exception, on the routed snapshot of run ``thirteenth_full_pass`` (variant
``snap2``, ``signoff run --only slack``), the paths from
``u_sensor_if.sens_busy``, ``u_sensor_if.acknowledge`` and
``u_sensor_if.held_code`` into ``clk_core`` missed hold by up to 255 ps at
SS on 12 endpoints, since ``clk_sens`` reaches its registers that much
earlier. A capture in which ``clk_sens`` and ``clk_core`` both pulse
therefore gives no defined value in the first stages of
``u_sensor_if.u_acknowledge_sync`` and ``u_sensor_if.u_sens_busy_sync`` and
in ``u_sensor_if.code_o``: the test program masks those flops or pulses the
two clocks in separate capture cycles.

The flow builds the ``scan_en`` tree for slew and fanout, and its
constraints time the tree's hold, so that the flow repairs it: against
``clk_core`` at the ``clk_core`` and ``clk_axi`` scan flops (the check that
``shift`` makes) and against ``clk_sens`` at the ``clk_sens`` scan flops,
a harder check there than ``shift``'s against ``clk_core``, since
``clk_sens`` reaches its registers earlier. It does not time its setup, for which ``shift``
leaves 3.5 ns less the setup time and uncertainty. On the routed snapshot of run
``thirteenth_full_pass`` (iteration 2 of its detailed route, signed off as
it stood) the ``scan_en`` net is a chain, not a tree: from the pin through
one hold buffer, a ``BUFx12`` and 32 buffers in series (28 of them
``BUFx5``), each driving about 50 scan enables and the next buffer; the
32 are the placement stage's buffers (instances ``place*``). Its insertion delay from the pin to the
farthest scan enable is 4.31 ns at SS, and the ``shift`` mode misses setup
at SS by up to 1.007 ns on 2,587 of 60,114 endpoints, against the 1.5 ns
budget. The block does not meet its ``scan_en`` budget in ``shift``: a
miss on the latest layout. The flow now builds ``scan_en`` as a balanced
tree of four levels after detailed placement
(``flow/scan_enable_tree.tcl``); tried on the same run's placed database,
that gave a latest arrival of 0.60 ns after the pin at SS on placement
parasitics, against 3.64 ns there with the chain. No routed layout has it
yet.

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
     - Timing model for ``slow``, ``typical`` and ``fast``, with the latest
       clock to output, for maximum-delay (setup) analysis.
     - ``check_timing_model.py``: every setup, hold and clock-to-output arc
       against flat timing at the same corner (below).
   * - ``douai_rop.CORNER.min.lib``
     - Minimum-delay view of each corner's model: the earliest clock to
       output, for minimum-delay (hold) analysis.
     - ``check_timing_model.py``: every clock-to-output arc against the
       earliest arrival in flat timing; the other arcs are the model's.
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
block), so the chip must time the block with propagated clocks. The SRAM
has a typical view alone, so its delays in the slow and fast models are
typical ones.

``write_timing_model`` gives each output one clock-to-output arc for each
launching clock edge, from the latest arrival at the output. An output whose
registers lie apart, or that several registers reach through different
logic, arrives earlier on its fastest path, and a hold check at the chip's
first register after the output needs that earliest arrival. The same
session therefore writes a second file for the corner,
``douai_rop.CORNER.min.lib`` (``flow/views/min_timing_model.tcl``): the model
with each clock-to-output table moved by the earliest less the latest
arrival of that output, clock edge and output edge, measured in the session
in the conditions in which ``write_timing_model`` measures them. Its setup
and hold arcs, clock tree paths, output slews and pin capacitances are the
model's. The chip reads the model for its maximum-delay analysis and the
view for its minimum-delay analysis, in OpenSTA ``read_liberty -max`` and
``read_liberty -min`` of the same corner. On the small test block so read
(``tests/test_check_timing_model.py``), a chip register after ``frag_ready`` saw the latest arrival
that the model alone gives, 344.3 ps at SS, and an earliest arrival of
261.1 ps in place of 348.8 ps. The two cannot be one file: OpenSTA kept one
arc where a file gave two clock-to-output arcs of the same pins and edges
(tried on the same block), and it does not read Liberty's
``min_delay_flag``. A chip that reads the model alone times its
hold checks after the block's outputs with the latest clock to output,
which is optimistic by the spread between the two. On the routed snapshot of run ``thirteenth_full_pass`` (iteration 2 of
its detailed route, views of ``make views`` on it) the earliest clock to
output lies up to 233.9 ps before the latest at SS, 184.0 ps at TT and
157.3 ps at FF, each on ``frag_ready``; the model's latest and the view's
earliest clock to output lie within -0.64 to +0.14 ps of flat timing on
all 700 output edges at every corner. On the small test block, one of
whose outputs is launched by two registers, one of them two buffers
further, the spread is 90.4 ps at SS and 41.4 ps at FF.

``check_timing_model.py`` compares each model and its minimum-delay view with
flat timing of the block at the same corner (``flat_timing.tcl``, in
OpenSTA), on sign-off's netlist, SPEF and Liberty of that corner, in the
conditions in which the model is written. The tolerance and its reasons are
in the plan (section Timing model check): setup and hold within 1 ps, and
clock to output, the model's against the latest arrival and the view's
against the earliest, no more than 1 ps earlier and 15 ps later than flat
timing. For the earliest clock to output, later is the optimistic side of a
hold check: the chip's hold margin must cover what the check allows there.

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

Sources
-------

Each view is built from these inputs alone.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Input
     - Taken from
   * - database and GDS
     - the flow's final database and GDS of the variant that ``make
       signoff`` signs off (``eco``),
       ``build/flow/results/asap7/douai_rop/eco/6_final.odb`` and
       ``6_final.gds``
   * - constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` as committed
   * - standard cells
     - the platform's slow, typical and fast NLDM Liberty, as the flow's
       configuration names them
   * - SRAM
     - the platform's ``fakeregfile_128x64`` LEF and Liberty. The Liberty
       has a typical view alone, which serves all three corners.
   * - sensor
     - the LEF and the slow, typical and fast Liberty in
       ``macros/therm_sensor/``
   * - parasitics
     - the platform's OpenRCX rules (one set) with the platform's via
       resistances
   * - the model check's flat timing
     - the netlist, SPEF and Liberty in sign-off's folder of the same run
       (``build/signoff/full``)

There are no views of record yet, since no view has been built from a routed
database. The only set built so far is that of trial ``views_trial``, from
the placed database of the full run of commit b3f1fe6 on placement estimates,
which shows that the scripts and checks work and is not for integration.

Sensor figures for the analog team
==================================

We wrote the sensor's views (``macros/therm_sensor/``) from the figures that
the analog team gave, and chose the rest ourselves. The table lists every
figure that the views carry, and the figures of the block around the sensor,
so that the analog team can check each one against their design. The last
column says whether a figure was given or is ours, to be confirmed.
``tests/check_sensor_views.py`` holds the LEF, the three Liberty files, the
simulation model and the RTL stub to the given figures (``make
views-check``, part of the test command). Coordinates are in um, in the
sensor's own frame unless the block's is named.

.. list-table::
   :header-rows: 1
   :widths: 18 50 14 18

   * - Figure
     - Value
     - Where
     - Given or ours
   * - macro
     - ``therm_sensor``, CLASS BLOCK, 14.000 x 18.000, origin (0, 0),
       SYMMETRY X Y
     - LEF
     - size given
   * - place
     - R0, origin at (62.600, 130.200) in the block, centre at the block's
       centre
     - block floorplan
     - centre given
   * - signal pins
     - all on M5, 0.024 x 0.288, on the south edge (y = 0 to 0.288). Left
       edges: ``ref_clk`` 6.000, ``start`` 6.288, ``valid`` 6.432,
       ``code[n]`` 6.576 + 0.144 n, ``alarm`` 8.016
     - LEF
     - ours
   * - supply pins
     - M5, 0.312 wide, y = 0.576 to 17.424. ``VDD`` at x = 1.056, 5.664 and
       10.272, ``VSS`` at x = 3.360, 7.968 and 12.576 (left edges)
     - LEF
     - layer given, shapes ours
   * - obstructions
     - M1 to M4 over the whole macro. M5 over the whole macro except the
       pin row (x = 5.928 to 8.112, below y = 0.336, less one shape between
       ``ref_clk`` and ``start``) and 0.048 around each supply pin. None on
       M6 and above.
     - LEF
     - no signal below M6 given, shapes ours
   * - corners
     - SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C. Every delay, setup
       and hold is the same at all three.
     - Liberty
     - ours
   * - ``ref_clk``
     - clock input, 2.0 fF, at most 320 ps of transition. Driven by
       ``clk_sens``, 10 ns.
     - Liberty, constraints
     - 100 MHz given, capacitance ours
   * - ``start`` setup and hold
     - 1,000 ps setup and 300 ps hold to the rising ``ref_clk``, rise and
       fall, at every transition from 5 to 320 ps. Input 1.5 fF.
     - Liberty
     - setup and hold given, capacitance ours
   * - ``code[9:0]`` and ``valid`` delay
     - 1,500 ps after the rising ``ref_clk``, rise and fall, for input
       transitions of 5 to 320 ps and loads of 2.88 to 46.08 fF; at most
       46.08 fF of load
     - Liberty
     - delay given, load range ours
   * - output transition
     - for ``code`` and ``valid``, 21 ps at 2.88 fF to 172 ps at 46.08 fF (SS),
       14 to 108 ps (TT), 10 to 74 ps (FF), those of a x4 buffer
     - Liberty
     - ours
   * - ``alarm``
     - output level with no timing arc, at most 46.08 fF. The block takes
       it through a two-flop synchronizer and one more flop in ``clk_axi``
       to ``therm_alarm``.
     - Liberty, RTL
     - alarm given, its view ours
   * - area and power
     - 252 um², no leakage and no internal power, ``dont_touch`` and
       ``dont_use``
     - Liberty
     - ours
   * - conversion
     - 16 ``ref_clk`` cycles from the edge that samples ``start`` high with
       no conversion running, then ``valid`` high for one cycle with the
       code. A start during a conversion is ignored. No reset. The interface
       specification gives its bound on STATUS bit 3 in conversion times,
       640 ns with this one.
     - simulation model (``therm_sensor_model.sv``)
     - ours
   * - derate in the block's timing
     - 10% on the sensor's delays (``code`` and ``valid`` at 1,350 to
       1,650 ps). Setup and hold are used as given.
     - constraints
     - ours
   * - ``start`` as the block drives it
     - eight delay cells before the pin, put in at the clock tree stage
       until hold at FF read at least 30 ps. They gave +39.5 ps on
       placement estimates, run ``eighth_full_pass``. On that run's routed wires
       every hold check was met (worst in the block +5.0 ps at FF), but the
       slack at ``start`` alone was not recorded.
     - block flow
     - ours
   * - keep-out
     - no cell within 3 um, by a hard placement blockage of 20 x 24 um from
       (59.600, 127.200) to (79.600, 151.200) in the block, carried in the
       block's abstract on M1 to M5. The project's check found no instance
       inside it on run ``eighth_full_pass``.
     - block floorplan, abstract
     - given
   * - strap pair
     - M8, 1.6 wide and 1.6 apart, ``VSS`` at y = 6.600 to 8.200 and
       ``VDD`` at y = 9.800 to 11.400 (136.800 to 138.400 and 140.000 to
       141.600 in the block), each between the nearest M9 straps of its net
       on either side of the sensor. M6 straps (0.288 wide, in pairs every
       2.7) and minimum-width M7 pairs (every 1.344) carry them down to the
       M5 pins. No cell lies beneath the pair.
     - block power grid
     - pair from M8 with no cells beneath given, shapes ours
   * - assumed power
     - 0.3 mW, added to the sensor in sign-off's power and drop analysis
     - sign-off limits
     - given
   * - drop at the supply pins
     - 0.108% on ``VDD`` (0.756 mV) and 0.107% on ``VSS`` (0.752 mV) at the
       typical corner, with the block's M9 pins ideal, run
       ``eighth_full_pass``
     - measured
     - limit of 1% given

Not measured
============

* The views have been built only from routed snapshots that still hold
  router violations (``ninth_full_pass`` after iteration 3,
  ``thirteenth_full_pass`` after iteration 2), not from a route with none.
* The slack of the paths between ``clk_core`` and ``clk_axi`` alone, and any
  allowance for an offset between the two clock pins.
* The insertion delay of the ``clk_axi``, ``clk_sens`` and SRAM clock pins
  at TT and FF.
* The coupling between the crossbar's wires on the reserved M7 tracks and
  the block's wires.
* Slack per port group.
* The ``VSS`` drop of run ``eighth_full_pass`` (passed, figure not
  recorded), the drop at SS and FF, dynamic drop and current density.
* Power at SS and FF, leakage at high temperature, idle power, power in
  scan shift and peak power.
* The slack at the sensor's ``start`` pin on routed wires.
