==============================
Douai-ROP verification plan
==============================

Douai-ROP is verified at its ports by one self-checking SystemVerilog
testbench around the whole block, against a Python reference model. Both are
written from the interface specification by engineers other than the RTL's
authors. The model generates the input and the expected traffic of every
testbench run, and the testbench drives the ports, checks every L2 request
and every checked AXI response, and measures the throughput and latency
figures in simulation. Sign-off (``signoff run signoff/douai_rop.toml``) then
runs the testbench on the RTL and on the netlists, and measures coverage and
mutants. The project's own scripts check what sign-off does not.

What has run so far: the model tests, the testbench runs, coverage and
mutants under sign-off, the Murphi models, the sensor-view check, the
floorplan check on the placed design, sign-off's gate-level simulation of
the synthesized netlist, the scan chain flush and the four-state simulation
on netlists of the flow, and the project's checks of a database (the clock
report on the clock tree, and utilization, SLVT share, reserved tracks and
keep-out on placed databases). No routed database exists yet, so the full
sign-off, gate-level simulation of a final netlist and the IR check at the
sensor pins have not run. The README names the runs and their results.

Testbench runs
==============

The testbench has at most twelve runs, each selected by ``+test=<run>`` and
reading ``tests/cases/<run>.case`` (format in the interface specification,
section Test case files). A run passes when its last line is
``BENCH PASS``. The testbench has a watchdog, overrides no parameter, does
not reach inside the design, and writes no file. All runs together must stay
under 40 seconds, since gate-level simulation and the mutant analysis repeat
them many times.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - Covers
     - Review items
   * - ``workload``
     - A sustained mix of opaque and blended quads over more tiles than the
       cache holds, with misses, evictions, a CLEAR and a RESOLVE, at the
       full link rate. It checks all L2 traffic and gives the activity for
       the power analysis.
     -
   * - ``streams``
     - Unbroken opaque tile-hit streams (distinct addresses, every quad to
       the address before it, same-address spacings 1 to 12), a steady
       blended stream, and single quads of every kind into an idle pipeline.
       Prints the four goal figures.
     - DR-12
   * - ``same_address``
     - Pairs and runs of quads to one address at spacings 1 to 12: opaque,
       blended, partial color masks and depth-only, every ``z_func`` in both
       depth orders, with results read back by FLUSH.
     - DR-1, DR-2, DR-3, second review 3
   * - ``pointer_cases``
     - The worked examples of the interface specification, the no-free-slot
       cases in both modes, depth-only quads, coplanar EQUAL after a split,
       a partial color mask across two slots, ``z_write`` off, both MODE
       bits, and pointer codes 5 to 7 from a fill.
     - DR-4, DR-5, second review 1
   * - ``misses``
     - Victim choice (invalid slots, then LRU), clean and dirty victims,
       eviction and fill order, a victim with quads in flight, fill beats
       against pipeline writes, with ``l2_req_ready`` below 100% and gaps
       between fill beats.
     -
   * - ``commands``
     - CLEAR of resident and non-resident tiles and of an empty rectangle,
       FLUSH, RESOLVE of non-resident tiles and of all-unknown pixels, every
       reciprocal, a full queue, register writes between queued commands,
       commands against quads before and after, a quad presented on each
       edge of a CMD write, and a descriptor change after FLUSH. Three
       sections write BASE or PITCH after FLUSH while a quad accepted before
       the write still waits behind another quad's miss, with
       ``l2_req_ready`` high in 30% of cycles and up to 40 idle cycles
       between fill beats. That quad's tile must be filled from and flushed
       to its address under the old value, with no request at the new one,
       and quads sent after the write's response must use the new value.
     - DR-7, second review 2
   * - ``axi``
     - Every register's reset value (STATUS once bit 3 has settled after the
       power-up reset) and access, WSTRB, unmapped addresses,
       AW and W in either order and together, a write and a read of one
       register in the same cycle, counter reads during traffic and
       COUNTER_CLEAR against increments.
     -
   * - ``resets``
     - Each reset alone, asserted between edges in mid-traffic with valid
       high on every channel, an access in the first cycle after each
       release, counters and STATUS after each reset (STATUS once bit 3 has
       settled), ``rst_axi_n`` alone
       with dirty tiles and with the alarm high, AXI accesses during a core
       reset.
     - DR-6, DR-7, DR-8, DR-9, second review 4
   * - ``sensor``
     - Conversions and their codes, a start during a conversion, the first
       valid after a sensor reset, a sensor reset during a conversion, and
       the alarm in both directions. A core reset that cuts a start short
       (``RPULSE``): 1 or 2 cycles long, 0 to 19 cycles after the start's
       response; and 2 to 8 cycles long, 170 to 330 cycles after a start
       that follows a sensor reset, in steps of 2, around the end of the
       first conversion, whose code is discarded. After each, STATUS is read
       back to back until bit 3 reads 0 (``SIDLE``); then either 12 more
       reads must show it 0, or a start written at once must store its code
       (SENSOR_DATA bit 16 and STATUS bit 4). With about 11 ``clk_core``
       cycles to a ``clk_sens`` cycle, steps of one or two cycles place the
       reset at every phase of ``clk_sens``. A sensor reset held 30
       ``clk_sens`` cycles, falling in each ``clk_sens`` cycle of a
       conversion, the two before the sensor side samples its valid
       included: the code of the conversion in progress is never stored, and
       the pending start stores the code set right after the release.
     -
   * - ``short_resets``
     - Reset pulses that hold no edge of their clock, falling 110 to 210 ps
       after a rising edge and 100 to 300 ps wide (``PULSE`` lines). On
       ``rst_axi_n`` with AW and W of a RECT_MIN write held through the
       pulse, which must not transfer on edges 1 to 4 after the release and
       is then performed and answered OKAY. On ``rst_core_n`` with a quad
       held through the pulse, which is accepted after the fourth edge and
       carried out on the reset state, the dirty tiles being lost. On
       ``rst_sens_n`` during a conversion, whose code is never stored, and
       while idle. AXI writes of CMD (CLEAR), MODE and RECT_MIN that a core
       reset meets before the core performs them (``CUT`` lines): AR and AW
       in one ``clk_axi`` cycle and W in the next, then ``rst_core_n`` low
       across 1 to 6 ``clk_core`` edges; AW taken, ``rst_core_n`` low across
       1 to 60 edges, and W on the first, second or fourth ``clk_axi`` edge
       after the release; AW, W and AR together with a MODE or RECT_MIN
       write, and ``rst_core_n`` falling before the write's response and low
       across 1 to 5 edges. Every write must leave no L2 traffic
       and MODE and RECT_MIN at their reset values. In the first two kinds
       the write must be answered SLVERR; in the third its response is free,
       and the read held behind it must be answered SLVERR with data 0.
     - DR-6

On every release of ``rst_core_n`` and ``rst_axi_n``, whether the reset was
held across edges or pulsed between two, the testbench checks that every
ready and outgoing valid of the domain stays low through the fourth edge
after the release. ``clk_sens`` has no port to check.

Two runs are left free for cases that coverage or the mutant analysis
shows to be missing.

In every run the testbench also checks that STATUS bit 3, once a read
answered OKAY has shown it 0, reads 1 again only after a SENSOR_CTRL write
with bit 0 = 1 has been answered OKAY. A core reset clears what it has seen,
and an access that a core reset met is not counted. STATUS bit 3 reads 1 for
a time after the release of every core reset, the power-up reset included,
so the generator reads STATUS and starts a conversion after a core reset
only once the reference model can show from ``WAIT`` lines, and from the
quads and L2 requests taken before an ``IDLE`` or ``WAITQ``, that 1,000
``clk_core`` cycles have passed, or after a ``SIDLE`` line.

On the RTL of commit 33c9547, before the repair of the sensor status after a
core reset, the ``sensor`` run fails at the third core reset pulse (``BENCH
FAIL STATUS 00000008: bit 3 reads 1 after it read 0, with no start written
since``). Each of its four parts, written alone into a case file of its own
and run on that RTL, fails as well: the reads after the short pulses and
after the late pulses on the bit 3 check, the starts after them on
SENSOR_DATA reading 0. On the RTL of commit 1933f53
the run passes.

Figures
=======

``streams`` prints the four figures that the specification's goals judge.
No other run prints them, so sign-off takes them from this run. Every figure
is measured in simulation, at the ports or through the SRAM model, and never
computed from the stage count.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Measured as
     - Goal
   * - ``FIGURE opaque_quads_per_kcycle``
     - The fewest fragment-link transfers in any 1,000-cycle window that lies
       inside one unbroken opaque tile-hit stream, over all streams of the
       run, including the one with every quad to the address before it and
       the ones with same-address spacings of 1 to 12.
     - at least 1,000
   * - ``FIGURE blend_cycles_per_kquad``
     - In a steady stream of blended tile-hit quads, the cycles from one
       accepted blended quad to the next, per 1,000 quads.
     - times lanes at most 64,000
   * - ``FIGURE blend_lanes``
     - ``BLEND_LANES`` from the RTL package, the parameter the design was
       built with.
     - 8 to 32
   * - ``FIGURE hit_latency_cycles``
     - The largest number of ``clk_core`` cycles from the edge that accepts a
       tile-hit quad entering an idle pipeline to its last SRAM write, over
       opaque, blended, partial-mask and depth-only quads. The write edge is
       taken from the SRAM model's write count and time
       (``rop_sram_probe_pkg``). Each probe quad changes its pixels, so that
       it writes.
     - at most 13

At commit d89c4ec the bench prints 1,000, 4,000, 16 and 11 (``make bench``).

Reference model
===============

The model is a Python package, ``ropmodel``, under ``model/``. It works at
the functional level and is bit-exact at the ports: the sequence of L2
requests with write flag, address and data, the AXI responses and read data
wherever the specification fixes them, and the counters at idle. Its
generator writes every ``tests/cases/<run>.case``, from a seed, with the
generator named on the first line. The model's own tests reproduce the
worked examples and the arithmetic examples of the interface specification.

Each model test is shown once to fail on a wrong result, and the testbench
once to fail on a wrong expected value. A missing or unreadable case file
fails the run.

Model checking
==============

The read-modify-write pipeline, with its merge, the lane forwarding and the
issue rules, is model-checked in Murphi with rumur, cycle by cycle at the
smallest size at which quads collide (``formal/rmw_pipeline.m``). The model
runs outside CI. What it checks and what it leaves out is recorded with its
run, and every counterexample it gives becomes a case of ``same_address``.

Coverage and mutants
====================

Sign-off judges these over all runs together:

* coverage of 90% of the RTL's lines and of its branches, from RTL freeze
  on,
* 26 of 30 mutants caught over all modules, and 14 of 20 in control logic
  (state machines, counters, enables, resets and one-bit outputs), from the
  first landing whose testbench passes.

A surviving mutant is answered with a better test, in one of the free runs
if needed. At commits d89c4ec, 522ef49 and 2602a2d coverage passes and the
mutants pass both bars (``make bench-quality``). Four earlier survivors were
answered with new case sections (a pitch with bit 15 set, snooped writes to a
word whose old colour waits for the lanes, a core reset during a sensor
conversion, and a quad accepted during a CMD write, below). A clock gate's
test enable stuck at 1 (RD-stage gate), a survivor at d89c4ec, is no longer
drawn.

Sign-off simulates each mutant in a netlist of the whole block flattened by
Yosys, in which the block's internal signals keep no names, and a run
catches a mutant only by failing or hanging. The testbench may not reach
inside the design, so only a test at the ports can catch a mutant there.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Commit
     - Command
     - Mutants caught (all / control)
     - Survivors
   * - b699386
     - ``signoff run signoff/douai_rop.toml --only
       lock,design,bench,coverage,mutants -j 2``
     - 30 of 30 (3 more proved equivalent) / 17 of 20
     - the three below
   * - ecf38e6 (the same RTL)
     - the same
     - 30 of 30 (3 more proved equivalent) / 18 of 20
     - ``perform`` and ``|stage_valid_q`` below
   * - e36c0ec (the RTL with the four repairs of the design review's
       section Faults found in the RTL)
     - ``signoff run signoff/douai_rop.toml --only coverage,mutants -j 4``
     - 30 of 30 (3 more proved equivalent) / 19 of 20
     - ``perform`` below

The survivor caught at ecf38e6, ``u_tile_tags.command_armed_q``
loading 1 in place of ``command_valid_o``, lets a command start in the
cycle after its CMD write is performed, while the fragment link's registered
ready still takes one quad. That quad is then looked up against the
command's tile, not its own. The ``commands`` run now presents a quad to a
resident tile on each ``clk_core`` edge 1 to 12 after AWVALID of a CMD write
of op 0 (``QW`` lines, interface specification, section Test case files),
once with the command's tile resident and once not. The specification leaves
the order of such a quad and the command free, and op 0 changes no tile, so
the quad must reach its own tile with no L2 traffic in either order. With
the mutant, the quad on edge 6 is written into the command's tile, or misses
and fills its own tile a second time; the run fails.

Sign-off draws its mutants from the RTL, so the set changes with it: at
e36c0ec ``|stage_valid_q`` was not drawn, and ``perform`` survived again.
The two survivors seen so far, neither of which changes the block's ports:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no test at the ports sees it
   * - ``perform`` stuck at 1 in the logic of ``u_regs.ack_resp_o``
     - Equivalent at the ports, not inside. The response register loads
       in every core cycle from the registered request address instead of
       only on the edge that performs the access, so between accesses it can
       hold another value. The AXI slave takes the response only together
       with the acknowledge, and it changes the address only for its next
       access, which it issues once the acknowledge is low (or in its own
       reset, when it takes no response), so on every edge on which the slave
       takes the response both designs give the same value.
       The specification and the plan fix the response only with the
       acknowledge; the enable saves toggles and nothing else.
   * - ``|stage_valid_q`` stuck at 0 in the resolve datapath's gate enable
     - Equivalent in every reachable state, inside the design too. A stage
       is valid only after a read, which needs ``active_q``; ``active_q``
       falls only on the handshake of the eighth beat, which follows the
       last pixel leaving the last stage, and a core reset clears both. The
       gate's enable therefore has the same value in every reachable cycle.
       Sign-off stops the proof after about a minute, before it ends.

Gate-level simulation
=====================

Sign-off runs every testbench run on the synthesized netlist and on the final
netlist, from three random starts and from all ones, with the project's own
model of the SRAM macro and of the sensor. No output is judged before reset
has acted. Besides this, a short four-state simulation in Icarus checks that
no control output (every valid and ready, the AXI responses, and
``therm_alarm`` after its third ``clk_axi`` edge) is unknown after reset.

Unit bench of the tile cache
============================

``make unit`` (part of ``make test``) runs a Verilator bench of the tile
cache units as ``douai_rop`` connects them (``rop_frag_in``,
``rop_tile_tags``, ``rop_fill_evict``, ``rop_resolve``, ``rop_l2_req``)
with a stub pipeline, a tile memory of 128 words, and an in-order L2 slice
with random ready and fill gaps. A reference of tags, recency, tile images
and L2 contents, kept in acceptance order, checks every L2 request and its
data, every fill and every eviction. Eight runs vary the seed, L2 ready
rate, fill gaps, grant rate, command rate, tile pool and a reset in the
middle of traffic. On the RTL of commit 9adf549 and on that of 0a9472b all
eight pass; with the
dirty mark of an issued write removed (``tag_dirty_q[issued_slot_q]`` set to
0 in a copy of the RTL) all eight fail on missing or wrong L2 writes.

Netlist simulations of our own
==============================

Two simulations in Icarus cover what sign-off does not, on netlists written by
the flow. In CI the scan flush runs after placement and the four-state
simulation after synthesis (``make scan-flush-checks``, ``make
four-state-checks``; ``make simulation-checks`` runs both), and their own
tests show each failing on a broken netlist and when it cannot run. They use
the kit's cell models, with 10 ps on flop outputs so that gated and ungated
flops do not race in a zero-delay simulation.

* ``make scan-flush`` writes the netlist from a database, traces the 16
  chains from ``scan_in[n]`` to ``scan_out[n]`` (polarity counted from the
  inverting SDFH stages), and shifts a pattern through every chain in
  ``shift`` conditions (``test_mode`` and ``scan_en`` at 1, all clocks at
  5 ns), comparing each ``scan_out`` bit by bit. ``therm_alarm`` must stay
  steady while the chains shift (DR-9). The capture cycle is not simulated.
* ``make four-state`` runs the synthesized netlist from all flops and SRAM
  words at X through all three resets, idle cycles and one AXI read, and
  fails when a control output is X or Z from the release on.

The chains on the placed netlist of the frozen RTL (run
``fourth_placement``, commit d97bb61; 18,950 scan flops), where both
simulations pass:

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 30

   * - Chains
     - Clock
     - Length
     - Polarity at ``scan_out``
   * - 0 to 12
     - ``clk_core``
     - 1,344 each
     - not inverted
   * - 13
     - ``clk_core``
     - 1,343
     - inverted
   * - 14
     - ``clk_axi``
     - 116
     - not inverted
   * - 15
     - ``clk_sens``
     - 19
     - inverted

Project checks
==============

Sign-off judges placement, routing, timing and the drop on each rail. Six
short scripts of our own measure the targets that it does not, on the final
database or on sign-off's own output. Each prints one line per figure, ends
with ``PASS`` or ``FAIL``, and exits with 1 when a figure misses its limit.
It exits with 2 when it cannot run: a missing file, tool or report field, a
line it cannot parse, or a cell it cannot classify. Make fails on both.

.. list-table::
   :header-rows: 1
   :widths: 18 34 20 28

   * - Check
     - Measures
     - Limit
     - Source
   * - utilization
     - Standard cells and macros over the core area, and the cell density of
       the core less macros and hard blockages
     - at most 62%
     - plan, section Outline (52% at the start)
   * - SLVT share
     - SLVT cells among the logic cells
     - at most 35%
     - the block's targets, Vt mix
   * - reserved M7 tracks
     - Every M7 shape against the tracks at x = 0.016 + 0.192 k um
     - none within spacing
     - plan, section Reserved M7 tracks
   * - sensor keep-out
     - Placed instances within 3 um of ``u_sensor``
     - none
     - plan, section Sensor
   * - blend ring
     - Blend lane registers against the keep-out grown by 16 um, and the
       side of the keep-out that each lane's centroid faces
     - every register in the ring, at least 3 of the 16 lanes on each side
     - plan, section Sensor
   * - sensor pin IR drop
     - Static drop at the ``VDD`` and ``VSS`` pins of ``u_sensor``, from
       sign-off's voltage files
     - at most 1% of the supply
     - plan, section Power grid
   * - clock report
     - Insertion delay and skew per clock at the registers and at the macro
       clock pins, the offset of mean ``clk_axi`` insertion from mean
       ``clk_core`` insertion, the offset of each SRAM clock pin from the
       registers that launch the SRAM's inputs, and the hold buffer count,
       at SS and at FF
     - ``clk_axi`` offset within 30 ps; SRAM offsets from -30 to +20 ps
     - plan, section Clock structure; design review DR-11

Utilization follows the plan's definition: the area of the logic cells (scan
flops and tie cells included), the 17 SRAMs and the sensor over the core
area. Taps, fill and decap cells are left out, as at the floorplan. The plan
sizes the outline at 52% from the synthesized scan netlist, and gives no
bound for the routed design. Timing repair, the clock tree and hold buffers
add standard-cell area after that, and we allow a quarter more. For the
netlist of commit d89c4ec that is (5,027 + 1.25 x 14,879) / 38,303 um² =
61.7%, so the limit is 62%. Beyond it the floorplan is redone. The cell
density (logic cells and taps over the core less the macros and the hard
blockages) is printed for information. Soft blockages over the macro channels
are not subtracted, since cells may enter them after global placement.

The SLVT share counts masters ending in ``_SL`` among the logic cells. Taps,
fill and decap cells (LEF class CORE SPACER in this kit) have no function and
are not counted, and tie cells are. A logic master without an ``_L``, ``_R``
or ``_SL`` suffix stops the check.

The reserved-track check collects every M7 shape: routed signal wires with
their via enclosures, special wires and special vias of the supply nets,
block pins, pins and obstructions of placed masters, and metal fill. A shape
fails when it comes closer to a reserved track's centre than half the
minimum M7 width plus the M7 spacing that its own width and run length ask
for in the technology's spacing table. A 0.032 um wire must therefore keep
0.048 um from the centre, and a wider one 0.088 um. The chip's wire on the
track then has its spacing. The track obstructions themselves are not shapes.

The keep-out check grows the sensor's placed box by 3 um on every side and
fails on any other placed instance that overlaps it, fill and taps included.
A cell that abuts the grown box lies exactly 3 um away and passes.

The blend ring check takes the plan's definition (section Sensor). It
finds the registers of each blend lane by name, under
``u_pipeline.u_blend.g_lane_pixel[p].g_lane_slot[s].g_lane_channel[c].u_lane``,
and prints for each lane its side, the centroid of its registers' centres and
the distance of its farthest register, that is how far the keep-out box must
grow to hold the register's box. A centroid on a diagonal of the keep-out
box counts as north or south. It fails when a register lies inside the
keep-out or beyond 16 um, when a side holds fewer than 3 lanes, or when
other than 16 lanes are found. It cannot run without a placed sensor,
without a lane register or with an unplaced one.

The IR check reads the folder of a full sign-off run
(``build/signoff/NAME``). Sign-off's ir check writes the voltage of every
instance's supply pin to ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``,
with the columns ``Instance,Terminal,Layer,X location,Y location,Voltage``.
The check takes the rows of ``u_sensor`` in each file, and the supply voltage
from the worst drop that ``report.json`` gives for the ir check
(``ir_drop_mv`` over ``ir_drop_pct``), so the share is against the same
supply as sign-off's own. The drop is the supply less the pin voltage on
``VDD`` and the pin voltage on ``VSS``. An ir check that could not run, a
missing file, a changed header or a value that is not a number fails it.

The clock report runs in one OpenROAD session per corner, since with several
corners loaded a divided clock gets the slow corner's latency at the fast
one too. It reads the flow's Liberty files of that corner (standard cells,
SRAM and sensor), the database and the functional constraints with
``clock_tree_built`` set, and estimates parasitics from placement with the
flow's own wire settings unless a SPEF is given. It first requires a built tree: the port net of each clock
may drive only buffers or inverters, and a database with ideal clocks is
refused. Insertion delay is the mean of the early and late clock arrival at
each pin, as the constraints' mean clock arrival takes it. Register pins and
macro clock pins (``rclk``, ``wclk``, ``ref_clk``) are reported apart, and
skew is the spread of insertion delay over a group. The offset compares the
register means of ``clk_axi`` and ``clk_core``. Hold buffers are the
instances named ``hold<N>``, as the repair names the buffers it inserts.

For each SRAM (``fakeregfile_128x64``) the report takes the rising arrival
at ``rclk`` and at ``wclk``, and the registers that launch the SRAM's
inputs: the register clock pins among the startpoints of the timing fan-in
of all its non-clock input pins (``get_fanin -startpoints_only -flat``, one
search per SRAM). The search runs through buffers and logic and stops at
registers. As the command's default, it does not pass disabled timing arcs
or pins that the mode's case analysis holds constant. The offset of a pin is
its arrival less the mean arrival of those registers' clock pins in the
pin's clock, and it must lie between ``sram_offset_min_ps`` (-30 ps) and
``sram_offset_max_ps`` (+20 ps), set at the top of the script. The same
registers count for both pins. A pin without a rising clock arrival, or an
SRAM whose inputs no register of that clock launches, fails. Other
startpoints (ports, macro outputs) are counted beside the pin and left out
of the mean. A summary line gives the mean, smallest and largest offset over
all SRAM clock pins.

Running the checks
------------------

``make -k checks`` runs all of them and leaves each log and the clock
reports in ``build/checks``. The variables and their defaults:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Variable
     - Default
   * - ``CHECKS_ODB``
     - ``build/flow/results/asap7/douai_rop/base/6_final.odb``
   * - ``CHECKS_CLOCK_ODB``
     - ``CHECKS_ODB`` (the clock-tree database ``4_cts.odb`` may be given)
   * - ``CHECKS_SDC``
     - ``constraints/func.sdc``
   * - ``CHECKS_SIGNOFF``
     - ``build/signoff/full``
   * - ``CHECKS_SPEF_SS``, ``CHECKS_SPEF_FF``
     - empty: parasitics estimated from placement

Each check has its own target (``checks-utilization``, ``checks-slvt``,
``checks-reserved-tracks``, ``checks-keepout``, ``checks-blend-ring``,
``checks-sensor-ir``,
``checks-clocks-ss``, ``checks-clocks-ff``).

``make checks-test`` shows each check failing on a bad input and when it
cannot run. The tests build small databases with one fault each
(``tests/cases/check_db.py``) from the kit's LEF files: a crowded core,
seven of eleven logic cells in SLVT, a signal wire on and one 0.040 um
beside a reserved track, a supply strap on a track, a 0.048 um strap that
meets the wide-wire spacing only, a via and a fill shape on a track, a
filler and a tap inside the keep-out, blend lanes with one register 19.87 um
beyond the ring, one inside the keep-out, all lanes south of it, 15 lanes
and an unplaced lane register, ideal clocks, ``clk_axi`` 95 ps ahead of
``clk_core``, the SRAM clock pins 82 ps after the registers that launch the
SRAM's inputs at SS, and an SRAM whose inputs no register launches. The IR
tests write sign-off folders with the sensor's pins 1.1% down on ``VDD`` and
on ``VSS``. Passing cases include a tap exactly 3 um from the sensor, four
blend lanes on each side of the keep-out, SLVT fill and taps that are not
counted, and trees balanced within 30 ps at SS and FF with the SRAM clock
pins 11.9 ps (SS) and 14.2 ps (FF) ahead of their launching registers.

Continuous integration
======================

CI runs ``make ci`` on every landing: the model tests, the case check, the
sensor-view check, ``signoff run signoff/douai_rop.toml --only
lock,design,bench``, coverage and mutants, the flow through placement,
``signoff run signoff/douai_rop.toml --early`` on the placed design, the
placed-design check and the blend ring check, and the scan flush and
four-state simulations with their own tests, and also the tile cache unit
bench and the detailed-route continuation trial. The parts run side by side,
each after the parts that it reads from. CI leaves out the placement report
and the flow stages' metrics reports, which check nothing. ``make signoff``
runs the whole flow to the ECO's GDS with those reports, the full sign-off,
the checks above, the scan flush on the final database and the hand-off
views, and runs outside CI.
