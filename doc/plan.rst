=================
Douai-ROP plan
=================

Douai-ROP is the coverage-sample antialiasing and tile-cache slice of the
GPU's render output unit. The chip has 32 of these slices, and at one quad
per slice per cycle at 1.1 GHz they meet the chip's fill rate of
140.8 Gpixel/s. The slice is one flat ASAP7 block, ``douai_rop``, of about
50,000 standard cells (an estimate until the first synthesis), 17 SRAM
macros and one black-box thermal sensor from the analog team.

A quad (2x2 pixels) arrives on the fragment link with its tile position, one
RGBA8 color per pixel, a depth plane and a 16-bit coverage mask per pixel.
Each pixel keeps 16 coverage samples but stores only four colors (slots) and
four depths. A coverage sample holds a 3-bit pointer to a slot, or the
unknown code. The block tests the quad's depth plane against the stored
depths, repoints the covered samples that pass, blends the surviving colors
with source-over, and writes the result back into a cache of eight 8x8-pixel
tiles. Tiles are filled from and written back to the L2 slice over one
256-bit port, and a resolve engine writes the antialiased pixels of a tile
out through the same port. Modes, clear values, commands, counters and the
sensor readings are reached through a 32-bit AXI4-Lite slave at half the
core clock.

This document is the plan of the block: units, pipeline, memories, clocks,
modes, floorplan and the latency budget. Everything seen at the ports and
registers is specified in the interface specification. What the chip must
provide is in the integration notes.

Units
=====

Every unit below is one module in one file. SRAMs, clock gates and
synchronizers are reached only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 20

   * - Unit
     - Clock
     - Function
     - Place
   * - ``rop_frag_in``
     - core
     - Input register and two-entry skid buffer of the fragment link, so
       that ``frag_ready`` comes from a register at full rate. Unpacks the
       fields of the fragment word.
     - west edge, middle
   * - ``rop_tile_tags``
     - core
     - Eight fully associative tags {surface, tile_y, tile_x} with valid
       and dirty bits, the tile's L2 address taken at fill, and LRU order.
       Issues quads, counts quads in flight per tile, and runs misses and
       commands by starting the engines. In order and blocking.
     - west of centre
   * - ``rop_pipeline``
     - core
     - The quad pipeline: 16 depth lanes (``rop_depth_lane``), the
       forwarding merge (``rop_fwd``), pointer update (``rop_ptr_update``
       with four ``rop_ptr_pixel``) and the blend lanes (``rop_blend`` with
       ``BLEND_LANES`` of ``rop_blend_lane``).
     - centre, around the sensor
   * - ``rop_writeback``
     - core
     - SRAM ports. Pipeline reads and writes take priority over engine
       reads and writes. Builds the per-slot, per-depth and per-pixel write
       masks.
     - centre
   * - ``rop_fill_evict``
     - core
     - Fills from L2 into a tile slot, evictions from a slot to L2, clear
       of a resident tile, and clear writes of a tile that is not resident.
     - east edge, middle
   * - ``rop_resolve``
     - core
     - Resolves one pixel a cycle and sends eight beats per tile.
     - east edge, middle
   * - ``rop_l2_req``
     - core
     - Registered request channel to L2, shared by the two engines.
     - east edge
   * - ``rop_axi_slave``
     - AXI
     - AXI4-Lite channels only. Passes one complete access at a time to
       ``rop_regs``.
     - south edge, centre
   * - ``rop_regs``
     - core
     - Modes, the eight surface descriptors, the command queue, status and
       sensor readings.
     - south of centre
   * - ``rop_counters``
     - core
     - Eight 32-bit event counters.
     - south of centre
   * - ``rop_sensor_if``
     - core, sensor, AXI
     - Sensor start and capture in the sensor clock domain, the code
       handshake to the core, and the alarm synchronizer to ``therm_alarm``.
     - between the sensor and the south edge centre
   * - ``rop_sram_128x64``
     - core
     - Wrapper of the ``fakeregfile_128x64`` macro (1R1W, 128 words of 64
       bits, per-bit write mask).
     - macro rows
   * - ``rop_clock_gate``, ``rop_sync``, ``rop_reset_sync``
     - any
     - Wrappers of the ASAP7 ICG cell with test enable, the two-flop
       synchronizer and the reset synchronizer.
     - where used

``BLEND_LANES`` is a parameter of the RTL package. We plan 16 lanes, and 32
is the alternative. The choice is made at the first synthesis: whichever
brings the synthesized cell count nearest 50,000. Eight lanes would meet the
throughput requirement but not the latency bound (section `Latency and
throughput budget`_).

Pipeline and data flow
======================

The pipeline runs in ``clk_core``. Edges are counted from the edge that
accepts the quad on the fragment link (edge 0). The table is for a tile hit
entering an idle pipeline.

.. list-table::
   :header-rows: 1
   :widths: 8 10 57 25

   * - Stage
     - Edge
     - Work
     - Place
   * - F
     - 0
     - Fragment input register (skid buffer of two).
     - west edge
   * - L
     - 1
     - Lookup register. The quad is compared with the eight tags on its way
       in, and the register keeps the match.
     - west of centre
   * - T
     - 2
     - Issue from the lookup register. All 17 macros sample the read
       address, driven from flops, at edge 2.
     - west of centre
   * - R
     - 3
     - Macro read data (1,088 bits) travels to the centre and is registered.
     - macro rows to centre
   * - M
     - 4
     - Forwarding merge of pointers and depths from older quads still in
       flight, 16 depth compares against the merged depth and against the
       previous quad's plane values.
     - centre
   * - P
     - 5
     - Pointer update and slot choice, one cycle, with the previous quad's
       result fed back when it is to the same address.
     - centre
   * - B
     - 6 to 11
     - Blend. With 16 lanes, pixel p enters the lanes at edge 6 + p and its
       result is registered at edge 8 + p (two-stage lanes). Older quads'
       blend results to the same slot are forwarded to the lane inputs.
       Quads that do not blend pass through.
     - around the sensor
   * - W
     - 12
     - The macros sample write data, address and mask, driven from registers
       loaded at edge 11.
     - macro rows

The depth plane is evaluated at the 16 color-sample positions during T and
R, so that the compares in M only wait for the read data. Every issued quad
writes exactly 12 edges after it entered an idle pipeline. The only stalls
are at T, before the read: a tile miss, a command, and a quad that keeps part
of the old color issuing less than ``64 / BLEND_LANES`` cycles after the
previous such quad. Nothing stalls between the read and the write, so the
write history that the merge needs has a fixed depth.

A quad reading at edge r must see every older quad that writes at edge r or
later, because the macro's behaviour for a read and a write of one address on
one edge is not relied on. With reads at acceptance + 2 and writes at
acceptance + 12, that is every older quad 1 to 10 quads ahead. At M
(acceptance + 4) quads 1 to 8 ahead are still in the pipeline and quads 9
and 10 ahead have just written, so a merge done entirely at M would need the
last two written words. Gathering the candidates during R, while the macros
read, and registering them for M needs only the last written word. Pointers
and depths are merged this way. Colors that a keep-mode quad blends are
merged per slot at the lane inputs, from the older quads' lane results and
written words. Every register stage added later between read and merge adds
one word to the write history.

The data flow sets the floorplan. Each quad reads 1,088 bits from all 17
macros (192 pointer, 512 color and 384 depth bits) into lanes at the centre,
and writes up to 1,088 bits back with per-slot masks ten edges later. The
fragment word (304 bits) comes in on the west edge, L2 beats (256 bits each
way) on the east edge, and the slow AXI and alarm pins sit on the south
edge.

Memories
========

The tile cache holds eight tiles of 16 quads. One macro word holds one quad,
so each macro has 8 x 16 = 128 words, and the word address is
{tile slot[2:0], qy[1:0], qx[1:0]}. A quad word has three planes, which the
interface specification defines bit by bit (section Stored quad word): the
pointer plane (192 bits), the color plane (512 bits) and the depth plane
(384 bits). In the 1,088-bit word the pointer plane is bits [191:0], the
color plane bits [703:192] and the depth plane bits [1087:704]. Macro m of a
plane holds bits [64m+63:64m] of that plane.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Instance
     - Plane bits
     - Content
   * - ``u_sram_ptr[0]``
     - pointer [63:0]
     - pixel 0 samples 0-15, pixel 1 samples 0-4, bit 0 of pixel 1
       sample 5
   * - ``u_sram_ptr[1]``
     - pointer [127:64]
     - bits 2:1 of pixel 1 sample 5, pixel 1 samples 6-15, pixel 2 samples
       0-9, bits 1:0 of pixel 2 sample 10
   * - ``u_sram_ptr[2]``
     - pointer [191:128]
     - bit 2 of pixel 2 sample 10, pixel 2 samples 11-15, pixel 3 samples
       0-15
   * - ``u_sram_col[2p]``
     - color [128p+63:128p]
     - pixel p, slots 0 and 1 (p = 0 to 3)
   * - ``u_sram_col[2p+1]``
     - color [128p+127:128p+64]
     - pixel p, slots 2 and 3
   * - ``u_sram_dep[0]``
     - depth [63:0]
     - pixel 0 depths 0 and 1, bits 15:0 of pixel 0 depth 2
   * - ``u_sram_dep[1]``
     - depth [127:64]
     - bits 23:16 of pixel 0 depth 2, pixel 0 depth 3, pixel 1 depth 0,
       bits 7:0 of pixel 1 depth 1
   * - ``u_sram_dep[2]``
     - depth [191:128]
     - bits 23:8 of pixel 1 depth 1, pixel 1 depths 2 and 3
   * - ``u_sram_dep[3]``
     - depth [255:192]
     - pixel 2 depths 0 and 1, bits 15:0 of pixel 2 depth 2
   * - ``u_sram_dep[4]``
     - depth [319:256]
     - bits 23:16 of pixel 2 depth 2, pixel 2 depth 3, pixel 3 depth 0,
       bits 7:0 of pixel 3 depth 1
   * - ``u_sram_dep[5]``
     - depth [383:320]
     - bits 23:8 of pixel 3 depth 1, pixel 3 depths 2 and 3

Each color lane therefore reads two macros, and a pixel's depths come from
two depth macros. Every macro gets the same read and write address. The write
mask is driven per plane and per 32-bit slot (24-bit depth), and per pixel
for the pointers, so a write changes only what the quad changes. The macro's
read data appears 218 ps after ``rclk`` in its Liberty, which has only a
typical corner, so that figure is an estimate. Our own simulation model of
the macro returns the old word when a read and a write of one address fall on
one edge.

Clocks and resets
=================

The block has three clock domains, each with its own active-low reset.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Clock
     - Period
     - Reset
     - Logic
   * - ``clk_core``
     - 0.909 ns
     - ``rst_core_n``
     - fragment input, tags, pipeline, SRAMs, engines, L2 requests,
       registers, counters, the core side of the sensor interface
   * - ``clk_axi``
     - 1.818 ns
     - ``rst_axi_n``
     - AXI4-Lite channel logic, the alarm synchronizer and output flop
   * - ``clk_sens``
     - 10 ns
     - ``rst_sens_n``
     - sensor start and capture, the sensor's ``ref_clk``

``clk_axi`` is divided from the core clock upstream and is synchronous to
it: its rising edges coincide with every second rising edge of ``clk_core``.
Only the AXI request and its acknowledge (with read data and response) cross
between the two, as timed single-cycle paths with no synchronizer, so we keep
that interface narrow. A level sent from ``clk_core`` to ``clk_axi`` is held
for at least two core cycles, because the logic does not know which core edge
the AXI clock shares. ``clk_sens`` is asynchronous to both. Only ``rop_sync``
instances and the four-phase code handshake cross into and out of it, bounded
by ``set_max_delay`` of at most 0.909 ns.

Each reset is asserted asynchronously and released through
``rop_reset_sync``: two flops cleared asynchronously by the reset input,
followed by two flops with no reset. It has two outputs:

* The synchronous output is the output of the last of the four flops, so it
  is both asserted and released on clock edges: asserted on the second edge
  after the reset input falls and released on the fourth edge after it
  rises. All logic uses it as a synchronous reset (ASAP7 scan flops have no
  asynchronous reset). An asynchronous assertion that reached the D inputs of
  one transfer's flops through different delays could reset some of them and
  not others, which is why the logic never sees the asynchronous edge.
* The pin output is the AND of the second and the fourth flop. It falls with
  the reset input and rises on the fourth edge after the reset input rises,
  once the synchronous output has been asserted and released, also for a
  pulse that holds no clock edge. It is used at the block's pins, where
  it is ANDed into every ready and every outgoing valid, so that no transfer
  completes on the edge at which a reset is asserted, and none before the
  logic behind the port has been reset and released. The sensor domain's
  pin output also keeps the sensor interface from taking a code once
  ``rst_sens_n`` has fallen, before its logic reset arrives.

With ``test_mode`` at 1 both outputs follow the reset pin directly, so scan
controls the reset. The synchronizer's flops are in no scan chain.

Clock gating is done in the RTL with ``rop_clock_gate``, one gate per
register group with a common enable: pipeline stage banks by their valid
bit, the blend lanes, the resolve engine, the fill and eviction buffers, and
the counters. Every enable is ORed with the domain's synchronous reset, so
gated registers still see the reset. The gate's test enable is ``test_mode``,
which opens every gate during scan.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Mode
     - ``test_mode``, ``scan_en``
     - Clocks and ports
   * - ``func``
     - 0, 0
     - ``clk_core`` 0.909 ns, ``clk_axi`` 1.818 ns, ``clk_sens`` 10 ns.
       Port budgets as in the integration notes.
   * - ``shift``
     - 1, free
     - Scan shift and capture at 200 MHz: every clock 5.0 ns, the three in
       phase, every port 1.5 ns, ``scan_en`` against ``clk_core`` at the
       scan flops of all three domains.

Full scan uses the inverting scan flop of the kit (SDFH, QN output only), in
16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, stitched by location
on the netlist. Each chain stays inside one clock domain, and none ends on a
synchronizer's first stage. The reset synchronizers and the alarm path are
not scanned. The chains end on ungated flops near the south edge, so that
``scan_out`` meets the 410 ps budget in ``func`` too. The flow's constraints
leave ``scan_en`` and ``test_mode`` free, so that shift paths get hold
repair. ``func`` holds both at 0 by case analysis; ``shift`` holds
``test_mode`` at 1 and times ``scan_en`` (integration notes, section Scan).
After detailed placement ``scan_en`` is rebuilt as a balanced tree of four
buffer levels, split by the loads' positions
(``flow/scan_enable_tree.tcl``): the placement's design repair had
buffered it as a chain of 32 buffers, 4.31 ns deep at SS on the routed
snapshot of run ``thirteenth_full_pass``.

Floorplan
=========

This is the first floorplan. We confirm it at trial placement, and the
outline is fixed at RTL freeze.

Outline
-------

The outline is a rectangle twice as tall as wide, sized for a starting
utilization of 52%. Utilization is the area of all instances (standard cells
including scan flops, the 17 SRAMs and the sensor) over the core area, as the
flow computes it at the floorplan. With ``A_inst`` the instance area and
``U`` = 0.52:

.. code-block:: text

   W x H = A_inst / U,  H = 2 W,  so  W = sqrt(A_inst / (2 U))

The first estimate takes the standard cells at about 8,500 um², that is
50,000 cells at an average of 0.17 um² each. This figure is an estimate until
the first synthesis with scan flops.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - standard cells (estimate)
     - 8,500 um²
   * - 17 SRAMs, 8.36 x 33.6 um = 280.9 um² each
     - 4,775 um²
   * - sensor, 14.0 x 18.0 um
     - 252 um²
   * - ``A_inst``
     - 13,527 um²
   * - core at 52%, 13,527 / 0.52
     - 26,014 um²
   * - W = sqrt(26,014 / 2), H = 2 W
     - about 114 x 228 um

The outline is rounded up to the placement site (0.054 x 0.270 um). At RTL
freeze it is recomputed from the synthesized scan netlist and then stays
fixed.

The first full synthesis (run ``first_placement``, commit 5a42a37) gave
104,182 standard cells with 17,900 flops, about twice the estimate, and the
floorplan script computed from it:

.. code-block:: text

   / 0.52 utilization -> core   38046.57 um2
   width = sqrt(core / 2)        137.925 um
   width on the 0.192 um grid     137.856 um
   height = 2 x width            275.712 um
   utilization of the outline      52.05 %

Both macro rows fit the 137.856 um width.

The outline is fixed at RTL freeze (commit 2602a2d) from the frozen netlist
after scan replacement (run ``third_placement``, commit 0ee46fb):

.. code-block:: text

   standard cells     104105    15112.99 um2
   macros                 18     5027.23 um2
   all instances                20140.22 um2
   / 0.52 utilization -> core   38731.19 um2
   width = sqrt(core / 2)        139.160 um
   width on the 0.192 um grid     139.200 um
   height = 2 x width            278.400 um
   utilization of the outline      51.97 %

The die is 139.200 x 278.400 um. The core is the die less one row height
(0.270 um) at the south edge, so that the first row's ground rail lies inside
the die: with the core as large as the die, that rail lay half outside it
and had no via to the straps (run ``first_full_pass``). The flow reports the
core as (0.000, 0.270) to (139.158, 278.370) um, 38,699.84 um², on the
site grid. The outline stays as fixed at freeze: the instances fill
20,140.22 / 38,699.84 = 52.04% of the core. Both macro rows fit (north
100.24 um, south 98.88 um).

``BLEND_LANES`` is 16. With 8 lanes a blended quad would spend 8 cycles in
the lanes and write at edge 16, beyond the bound of 13 cycles; with 32 lanes
the count would move further from the 50,000-cell estimate. 16 lanes is the
setting nearest the estimate that meets the bound.

Macros
------

The macros stand upright, with their M4 pins along the long (33.6 um) edge,
in two rows flush with the short edges of the outline. The north row holds
the 9 pointer and depth macros (3 pointer, 6 depth), and the south row the 8
color macros, four either side of a 12 um corridor for the south-edge pins.
Macros are paired with their back edges abutting, and the pin edges of two
rows face each other across 5 um channels under soft blockages. Halos are set
per side, not by the platform's default.

Both rows stand upright (R0 with the pins west, MY with the pins east). The
pin edge holds, from the macro's base, the read data (0 to 9.1 um), the
write data, the addresses, the write mask, the enables and last the clock
pins (31.7 um), so the read data face the core in both rows and the north
row's clock pins sit 34 um up the channels, away from the cell rows. On
commit 2c77913 the north row was mirrored about the x axis (MX, R180) so
that its clock pins would face the core: its read data pins then lay 24 to
33 um up the channels, and at the start of global route's repair the read
paths into ``u_pipeline.rd_word_q`` read -316 ps at SS, where the clock
tree's repair had left -0.1 ps on placement parasitics (trial
``ninth_trial``). The north row stands upright again; its clock pins are
reached by their drivers from the channels' mouths.

* North row: 4 pairs and one single macro give five channels,
  9 x 8.36 + 5 x 5 = 100.24 um (about 100.2 um), which leaves 13.76 um of
  the 114 um width.
* South row: two pairs on each side of the corridor,
  2 x (4 x 8.36 + 2 x 5) + 12 = 98.88 um, which leaves 15.12 um.

The floorplan script stops if a row does not fit the outline. The macros
obstruct M1 to M4 only, so M5 and M7 carry signals over the macros to the
centre. Each north macro exchanges 128 data bits with the centre (64 read,
64 write), 1,152 for the row, against about 2,080 M5 tracks across the 100 um
row at the 0.048 um pitch (an estimate that ignores the power straps).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 48

   * - Edge
     - Ports
     - Pins
     - Room
   * - west
     - fragment link
     - 306
     - M4, two tracks a pin (0.096 um) take 29.4 um of the 160.8 um between
       the macro rows
   * - east
     - L2 port
     - 549
     - M4, two tracks a pin take 52.7 um of the same 160.8 um
   * - south
     - AXI4-Lite (106), ``therm_alarm``, DFT (34), 3 clocks, 3 resets
     - 147
     - M5, one pin a track (0.048 um) takes 7.06 um of the 12 um corridor

At two tracks a pin the south pins would need 14.1 um, more than the
corridor. They go on adjacent M5 tracks, or spread onto M5 over the
neighbouring color macros, which leave M5 free. Trial placement decides.

Sensor
------

The sensor is placed at the exact centre of the outline, in orientation R0,
as the analog team's thermal model requires. No cell may lie within 3 um of
it, so a hard placement blockage of (14 + 2 x 3) x (18 + 2 x 3) = 20 x 24 um
surrounds it. For the 114 x 228 um estimate the sensor's origin is at
(50.0, 105.0) um and the blockage spans (47.0, 102.0) to (67.0, 126.0) um.
The sensor's LEF obstructs M1 to M5 over the whole macro, so no signal
crosses it below M6. The blend lanes ring the keep-out, with depth lanes,
forwarding and pointer update just north of it.

"Ring" is measured on the 16 blend lanes, the instances
``u_pipeline.u_blend.g_lane_pixel[p].g_lane_slot[s].g_lane_channel[c].u_lane``
of ``rop_blend``. A lane is identified by (p, s, c), and its registers are
the instances whose flat names lie under its ``u_lane`` (for example
``...g_lane_channel[2].u_lane.high_q[3]$_DFF_P_``). The lanes ring the
sensor when both of these hold:

* Every lane register lies outside the keep-out and within 16 um of it, so
  its box lies inside the keep-out box grown by a further 16 um.
* Each side of the keep-out holds at least 3 of the 16 lanes. A lane's side
  is the side of the keep-out box that the centroid of its registers faces,
  with the sides split by the diagonals through the box's corners.

The lanes are put there before the first global placement
(``flow/blend_ring.tcl``). Each slot's four lanes (its four channels) take
one side: slot 0 north, 1 east, 2 south, 3 west. Each side has a strip 12 um
wide along the keep-out and as long as that side, and each lane a quarter
of it. A lane's registers are placed in its quarter in name order, from the
keep-out outward, every other register width along every other row (every
row beside the west and east sides, whose rows begin 4.4 um from the
keep-out, where the sensor's supply straps end). They stay fixed through
both global placements, so that the lanes' logic, which has no names in the
flat netlist, is placed beside them, and are released for the resizer and
the detailed placer (``flow/blend_ring_release.tcl``). The global placer's
own regions were tried first: with one region a side it computed a negative
target density for each (GPL-0302) and stopped on divergence (GPL-0307).

``tests/check_blend_ring.py`` measures this on a placed database. It runs in
``make check-floorplan`` on ``3_place.odb`` and in ``make checks``. On run
``eighth_full_pass`` (RTL of commit 0a9472b, flow of commit 165f20d) it
fails on ``3_place.odb``: 15 lanes face the south side and one the west
side, and 414 of the 464 lane registers lie more than 16 um from the
keep-out, the farthest 106.1 um.

Reserved M7 tracks
------------------

The chip reserves one M7 track in three across the block for its memory
crossbar. M7 runs vertically at a 0.064 um pitch with a 0.016 um offset, so
the reserved tracks lie at x = 0.016 + 0.192 k um, counted from the die's west
edge. Each is removed from the router's grid and obstructed over the full
height, and no power shape uses it. Across 114 um that is about 594 of 1,781
M7 tracks. The abstract leaves these tracks free, and the integration notes
require the block's origin on a multiple of 0.192 um so they meet the
chip's tracks.

Power grid
----------

* M1 and M2 rails along the cell rows.
* M5 and M6 straps. The M5 straps cross the SRAMs' M4 supply pins.
* M7 only as minimum-width straps on free (not reserved) tracks, where M8
  joins M6.
* M8 and M9 straps, with M9 as the block's power pins.
* The sensor's M5 supply pins are fed by a dedicated M8 strap pair that runs
  only to the nearest M9 straps on either side. A placement blockage lies
  under the pair's full length, and no regular M5 to M8 strap crosses the
  sensor.

Dimensions (``flow/pdn.tcl``, ``flow/power_plan.tcl``):

========  =========================================  ==========================
Layer     Straps                                      Pitch
========  =========================================  ==========================
M1, M2    0.018 um rails on the row edges             0.54 um (two rows)
M5        0.12 um pairs, 0.072 um apart               5.4 um; 1.08 um over the
                                                      SRAMs (seven pairs each)
M6        0.576 um, VSS under each M8 VSS strap and   8 um
          VDD under each M8 VDD strap
M7        0.032 um pairs on the two free tracks of    5.376 um
          one 0.192 um track group
M8        1.6 um pairs, 1.6 um apart                  8 um
M9        1.6 um pairs, 1.6 um apart (the pins)       24 um
========  =========================================  ==========================

Run third_full_pass had M6 at 5.4 um, M7 at 10.752 um and M8 at 24 um. Its
drop analysis read 6.16% on VDD and 7.94% on VSS at the SRAM rows, and up
to 4.5% in the cell rows beside them: the SRAMs draw about three quarters of
the block's current, each row lay between the die edge and the last M8 pair
inside the core, and a row's current reached M8 through M5 and M6 and single
minimum-width M7 straps. M7 is the costly layer: a minimum-width strap has
about 12.5 ohm per um, and the reserved tracks allow no wider one. So each M6
strap now lies directly under an M8 strap of its net, M7 only joins the two
in a stack of vias at each crossing, the M8 pairs come every 8 um (M8 carries
no signals, so the pitch costs no routing), and each SRAM gets its own M5
pairs over its M4 supply pins. The M8 pitch is a third of the M9 pitch, so
the pairs either side of the sensor keep their places.

The limits are 2% static drop per rail and 1% at the sensor's pins. The drop
analysis counts 0.3 mW for the sensor, whose Liberty carries no power, and at
least 4 mW for each SRAM: the SRAM Liberty's own power, topped up to 4 mW in
the project's sign-off configuration where it is less.

Clock structure
---------------

``clk_core`` enters at the centre of the south edge. A trunk runs north to a
root placed beside the sensor keep-out, not inside it, and a balanced tree
spreads from there. The SRAM clock pins (``rclk``, ``wclk``) join the
register tree and get no separate macro tree, so the macros are clocked with
the flops that launch and capture their data. Insertion delay was first
estimated at about 300 ps.

Each SRAM clock pin must arrive from 40 ps before to 0 ps after the mean
clock arrival of the registers that launch the macro's inputs. The clock
report measures this per SRAM and pin at SS and at FF. On the routed
database of run ``eighth_full_pass`` (flow of commit 165f20d), with
sign-off's extracted parasitics, every one of the 34 pins arrives after
that mean, by 22.0 to 153.2 ps at SS (75.8 ps on average) and by 13.1 to
142.4 ps at FF (62.1 ps on average), the pointer SRAMs latest.

``clk_axi`` and ``clk_sens`` enter at the south edge. The ``clk_axi``
registers sit at the south edge centre, and a scripted stage after the tree
balances their mean insertion delay to that of the ``clk_core`` registers
within 30 ps, at SS and at FF. Without it every AXI-to-core path would need
hold buffering of the order of the difference in insertion delay. ``clk_sens``
clocks only the sensor interface's sensor side and the sensor's ``ref_clk``.

The clock tree stage is built as follows (``flow/cts_pre.tcl``,
``flow/clock_gate_split.tcl``, ``flow/cts_post.tcl``):

#. Every clock gate with more than 40 registers is copied, and its registers
   are split by location into groups of 20 to 40, each on its own copy of
   the gate placed at the group's centre. The RTL has a gate per register
   bank, and a bank such as a pipeline stage spreads over the whole die: a
   single gate then needs a deep tree below it, its enable loses that tree's
   delay, and its registers are balanced against the rest only coarsely.
   The first clock tree, without the copies, had 11,702 hold violations at
   FF before repair; with them it had 5,639, and the mean ``clk_core``
   insertion fell by 85 ps at SS.
#. The trunk is a chain of ``BUFx16f`` repeaters at most 64 um apart, from
   the port to a root 4 um south of the keep-out. Its nets get a routing
   rule with double spacing on M4 to M7. The layers' width tables allow only
   minimum-width or much wider wires, so the rule keeps the width. The
   repeater cell is not in the tree builder's buffer list, since the builder
   skips a net that one of its own buffers drives.
#. The SRAM clock pins are taken off the net before the tree is built.
   Afterwards each macro gets a driver of its own (``flow/sram_clock.tcl``),
   described below under SRAM clock offset.
#. The tree builder clusters up to 24 sinks within 30 um under a leaf
   buffer (``BUFx4``, ``BUFx8`` or ``BUFx12f``). Clock wires are estimated
   with M5's resistance and routed on M4 to M7.
#. A leaf whose registers lie over 60 um apart (twice the cluster
   diameter) is split at the widest gap between them, and the far group
   gets a ``BUFx4`` at its centre (``flow/clock_leaf_span.tcl``). The
   builder clusters by count as well as by distance, so a small tree can
   put registers in two places on one leaf: on run ``third_full_pass`` one
   ``clk_sens`` leaf clocked the sensor interface and, 100 um away, the
   sensor reset synchronizer, whose clock pins saw 116 ps of slew at TT.
   On run ``fourth_full_pass`` the step split that leaf and one ``clk_core``
   delay net with two sinks 73 um apart.
#. A leaf buffer over 20 um from the centre of its registers, and feeding
   no working buffer, is moved to that centre together with the tree
   builder's dummy loads on its net (``flow/clock_leaf_span.tcl``). The
   builder left every ``clk_axi`` leaf buffer beside the port, up to 59 um
   from the AXI read-data registers at the west of the south edge; their
   clock pins saw up to 70 ps of slew at SS on placement estimates, and
   27 of them 83.8 ps at TT after routing on run ``seventh_full_pass``
   (limit 60 ps). Moved, the worst read 17.4 ps at SS on the same tree.
#. Port registers (on a path from a data input or to an output) whose
   clock arrival lies more than 30 ps from their clock's mean register
   arrival at either corner move to the leaf net within 30 um, below the
   same clock gate, whose registers arrive nearest the mean; a leaf net
   takes at most two such registers (``flow/clock_port_skew.tcl``).
   Sign-off holds them to 45.5 ps (5% of the period); on run
   ``eighth_full_pass`` ``u_frag_in.skid_q[263]`` read 59.9 ps at SS.
#. Port registers still over 30 ps after those moves, in groups of one
   leaf net and one side of the mean, get a leaf buffer of their own
   (``flow/clock_port_branch.tcl``). A late group's buffer is fed from the
   net above its leaf buffer's driver, which takes one buffer stage out of
   its path, and one level higher again if the group is still late; it
   stands 10 um from that net's driver toward the group, so that the long
   wire lies on its own net and not on the upper net, whose other branches
   it would delay. An early group's buffer is fed from its own leaf net,
   which adds a stage. A move that leaves a group farther from the mean is
   undone. On run ``thirteenth_full_pass``'s tree (placement parasitics)
   the port registers over 30 ps went from 88 (farthest 55.0 ps, a late
   branch at the east edge) to 2 (30.7 ps), in a trial on the database
   saved before the step.
#. The scan chains are ordered by leaf clock net
   (``flow/scan_restitch.tcl``). The chains were stitched by location
   before the tree existed, and on run ``eighth_full_pass`` the project's
   hold cell report (``make report-hold-cells``) found 10,182 of the
   14,162 hold cells on scan-in links, 9,763 of the links that needed them
   between two leaf nets and 17 within one. Each chain keeps its flops and
   its last flop (ungated, no synchronizer's first stage), so lengths,
   domains and the scan-out registers stay; the other flops are grouped by
   leaf net, groups in the order the chain first reached them. Each SI pin
   joins the QN net of the flop before it, and buffers left without a load
   are removed. The scan flush test follows the chains in the netlist.
#. A leaf buffer whose register clock pins see more than 55 ps of slew at
   SS on placement parasitics gets the next larger buffer, up to
   ``BUFx16f`` (``flow/clock_leaf_slew.tcl``): sign-off's limit is 60 ps at
   TT, and on run ``eighth_full_pass`` one pin read 62.4 ps.
#. A chain of ``BUFx2`` between the ``clk_axi`` port and its tree's root
   balances the mean insertion. A buffer adds less delay from FF to SS than
   the core tree, so the length is chosen for the smallest larger offset of
   the two corners. The offsets counted are those that routing is expected
   to leave: the routed wires add more delay to the core tree than to the
   small AXI tree, and on run ``seventh_full_pass`` the offset ``clk_core``
   minus ``clk_axi`` moved from -7.3 ps (SS) and +12.4 ps (FF) after the
   tree to +21.7 ps and +32.0 ps on the routed database, outside the 30 ps
   at FF. The chain is therefore chosen for the offsets after the tree plus
   29.0 ps at SS and 19.6 ps at FF (``flow/clock_balance.tcl``).
#. The sensor's ``start`` input must hold 300 ps after ``ref_clk`` (its
   Liberty view), more than its launching flop gives at FF. A chain of
   ``HB4xp67`` delay cells is put in front of the pin, one at a time, until
   hold at FF reads at least 30 ps (``flow/sensor_start_delay.tcl``). On
   run ``sixth_full_pass`` the flow's hold repair alone stopped at -157.8 ps
   there, with two delay cells; eight took the tree's -250.9 ps to
   +37.9 ps in a trial on the same database.
#. The constraints are read again with the tree built, so that the port
   budgets count from the mean register arrival, and timing is repaired.
   From here on the HB delay cells, which the platform bars, are allowed for
   hold repair: one gives the delay of three or four ``BUFx2`` at FF.

SRAM clock offset
-----------------

Each macro captures its write inputs at ``wclk`` (setup and hold 50 ps in
its Liberty view, at every corner) and launches its read data at ``rclk``
(218 ps). The registers that launch its inputs lie all over the die: 221 for
each color macro, 253 or 254 for each depth macro and 380 for each pointer
macro (run ``eighth_full_pass``). The target: the rising edge at ``wclk``
and ``rclk`` of every macro arrives -30 to +20 ps from the mean arrival at
the clock pins of the registers that launch its inputs, at SS and at FF.

* The early end keeps the write inputs' setup. The worst write path of run
  ``eighth_full_pass`` (word select of the fill and evict engine to a depth
  macro's write data) takes about 830 ps from its register's clock pin to
  the macro's pin without the flow's hold cell on it: an estimate from
  sign-off's arrival at SS, less the hold cell's 195 ps and the registers'
  mean clock arrival (420.8 ps). That leaves about 29 ps with the macro
  clocked with its registers and about -1 ps with it 30 ps early.
* The late end bounds the data delay that hold needs: with the macro's 50 ps
  of hold, a clock 20 ps after the launching registers asks 70 ps of
  clock-to-output and path at FF, which most inputs have and the shortest
  get from the repair at divergence points, never on the join of select and
  data. On run ``eighth_full_pass`` the macros were clocked 22 to 153 ps
  after their launching registers at SS and 13 to 142 ps at FF (the
  project's clock report on sign-off's extraction), and the flow's hold
  repair put its cells after that join.
* Wire delay does not scale between corners as cell delay does, so the
  window is as wide as the difference seen between SS and FF (about 16 ps)
  plus one clock buffer level.

Each macro's two clock pins get one ``BUFx12f`` on a net with the trunk's
double-spacing rule. It stands in the core's rows 5.4 um (one M5 strap
pitch) inside the macro row's inner edge, at the pins' x, and its net runs up
the channel to the pins. Until the commit after 40cfb46 it stood at the pin
edge, and the legalizer put the drivers of macros whose pins face a channel
without rows at the ends of the macro row: on the routed database of run
``ninth_full_pass`` (detailed-route iteration 3) three of them stood
together at the die's north edge, and sign-off's static IR drop read 2.46%
on VDD there (limit 2%); the drivers at the channel mouths, in the first row
beside the macros, read up to 2.05% on VSS, while cells 4 um or more from
the macro rows read at most 0.38%. The new position has not yet been
through a routed run. Its input is joined first to the input
net of the leaf buffer nearest to it. The offset is then measured on
placement parasitics at both corners; a macro outside the window moves its
feed one tree level earlier (late) or later (early), and a move that lands
farther from the window's centre than the feed before it is taken back.
A feed is searched at most three levels above the nearest leaf, because the
driver's input wire then hangs on the register tree: fed from the root's
first levels without a tap, up to 100 um of that wire slowed the registers
below them.

A macro still late after that search gets a tap: a ``BUFx4`` placed beside
the buffer that drives a net higher up the tree, whose output wire runs to
the macro's driver. The tree's net then sees one input pin of 0.53 fF and
no wire. The tap starts one level above the macro's feed and moves up one
level a round, to the root and into the trunk if needed, until the offset
enters the window or passes its early end, and the macro keeps the feed
nearest the window's centre, with or without the tap. A ``BUFx12f`` tap
(2.26 fF) was tried first: eight of them on the root net and its first
level moved the registers' skew from 109.6 to 152.4 ps at SS on placement
parasitics.

The project's clock report (``tests/check_clocks.tcl``) measures the same
offsets on the final database with sign-off's extraction.

Measured so far, on placement parasitics after the tree (the project's
clock report): with the north row mirrored (trial ``ninth_trial``) the
offsets lay from -20.6 to +24.6 ps at SS and -4.9 to +40.2 ps at FF; with
both rows upright (trial ``tenth_trial``, the current floorplan) from -13.9
to +106.2 ps at SS and -0.2 to +98.7 ps at FF, the pointer macros and
``u_sram_dep[2]`` at the late end: their pins lie 34 um up the channels,
and three tree levels above the nearest leaf do not make up that wire.
With the taps (trial ``eleventh_trial``, same placement), eight macros
tapped from the root net or the trunk's delay buffers, the offsets lay from
-20.0 to +10.7 ps at SS, and the step's own measure put every macro inside
the window at FF too (+2.8 to +19.7 ps). The registers' skew at SS fell
from 109.6 to 90.7 ps and their latest arrival from 504.1 to 485.1 ps.
The tree was the same in both, so we read this as the drivers' input wires
leaving the north leaf nets; the two effects were not measured apart.

Until the repair at divergence points after global route, the nets at the
macros' inputs are kept from the flow's own repairs (``dont_touch`` from the
clock tree stage's repair to the end of global route's repair), so that no
hold cell is put after the join of select and data.

Hold repair after global route
------------------------------

Each SRAM write-data input is reached by two kinds of path: the data word,
a few gates from its ring or history register, and the word select, a
fanout tree of several hundred picoseconds that meets the data in the last
gates before the pin. The flow's hold repair puts its delay cells on the
net at the pin, where both pass, so each cell also lengthens the select
path. On run ``sixth_full_pass`` it stopped at the setup margin (RSZ-0064)
with 116 SRAM data inputs at -69.4 ps at FF after global route.

The global route step therefore ends with a repair of its own
(``flow/hold_divergence.tcl``, from ``flow/global_route_post.tcl``). Each
endpoint short of the hold margin has up to eight of its fastest paths
walked back, and a delay cell (``HB1xp67`` to ``HB4xp67``, by the delay
missing) goes on the input pin of the path with the most setup slack, that
is a pin which only short paths pass, if that slack keeps the setup margin
after the cell's slow-corner delay. The cells of a round are legalized and
routed globally before the next round times them. On the saved global
route of run ``sixth_full_pass`` (commit 95f0155) it took six rounds and
436 cells: hold at FF +12.0 ps, setup +8.3 ps, both TNS 0.

The SRAM input nets are kept from the flow's repairs until this step, so
the global route's own ``repair_design`` passes them by. On run
``ninth_full_pass`` the step's database held 223 pins over 256 ps of slew
at SS (the 320 ps limit less the flow's 20% margin), among them the write
masks of the north macros (a ``BUFx24`` driving 20 pins 34 um up a channel,
334 ps) and a write-data net of 119.6 um (394 ps). The step therefore runs
``repair_design`` once the nets are released and before the hold repair
(commit b699386, not yet run in a full flow).

Detailed route in parts
-----------------------

The router's iterations 0 to 2 each rip up and reroute every net of the die
(rip-up mode ALL); from iteration 3 on it works only at its violation
markers. At this size iterations 0 and 1 took 69 and 108 minutes at twelve
threads (run ``seventh_full_pass``), so the whole detailed route does not
fit beside the stages before it in one working session. The router writes
its database after every iteration (``flow/detail_route_snapshots.tcl``),
and ``make continue-route DRT_SNAPSHOT=N`` goes on from the database of
iteration N (``flow/continue_route.tcl``).

A database read from disk has no violation markers. A repair-only
iteration without markers returns at once, and so does an iteration that
routes every clip once the router's own iteration count is 2 or more: run
``thirteenth_full_pass``, continued from iteration 1 with the count brought
to 2, ran iteration 2 in no time, reported no violation and wrote the
snapshot's 6,451 violations as a routed database (stopped before sign-off;
the small trial design showed the same). The continuation therefore runs
the router in single-step mode: one repair-only step first, which routes
nothing and brings the router's iteration count to 1, then from iteration
N+1 each row of the stock schedule (``flow/detail_route_schedule.tcl``) in
turn, with the router's count N-1 behind the row number, until no
violation is left or ``DRT_END_ITERATION`` is reached. Iteration N+1 must
be one that routes every clip, so N is 0 or 1 (or an iteration before a
later row of that mode). The router's cost history of the earlier
iterations is not carried over. After the router, ``drt::check_drc``
checks the whole routed design again, and the run fails without writing a
database when it finds violations where the router reported none (seen
failing on the count of 2 above, with 10 violations found on the trial
design).

The continuation writes no database until its last step: the router
writes no snapshot in single-step mode (tried on the small design below),
so a continuation that is stopped keeps nothing. On run
``thirteenth_full_pass`` at twelve threads it took iterations 2 to 12
from 6,451 to 59 violations in 2 h 35 min and was then stopped by the
kernel for want of memory (46.7 GiB resident) in the router's own
"stubborn tiles" iteration.

``make resume-route-snapshot DRT_SNAPSHOT=N`` takes a stopped route up
from the snapshot of any iteration by running the flow's own detailed route
again on it, in a new process and the flow variant ``route_resume``. On a
design that has wires the router takes iterations 0 to 2 incrementally: it
routes only the nets without wires and finds the violations left, which
gives the markers that the repair-only iterations from 3 on work at. The
resumed route writes its own snapshots, so it can be taken up again in the
same way; its routed database is copied to the base results and the flow
goes on from there.

``make continue-route-check`` runs both on a small design (the flow's
example ``gcd`` at 70% utilization, ``tests/cases/continue_route/config.mk``):
the stock route with its snapshots, the continuations from iterations 0 and
1, which must each write their database with ``drt::check_drc`` finding no
violation, one from iteration 2, which must be refused, and the stock route
resumed on the snapshot of iteration 2, which must find violations in its
first iterations and end with none (it found 4 and ended with 0).

ECO stage
---------

The last stage before the GDS (``make eco-only``, ``flow/eco.tcl``) works
on a copy of the routed database in the flow variant ``eco``, and ``make
signoff`` signs off that variant. It times the routed wires as sign-off
does: the kit has one set of extraction rules (``rcx_patterns.rules``, one
density model), so sign-off extracts once, with the kit's via resistances
on the via layers, and times each corner on that one SPEF in a session of
its own. The stage extracts the same way, in a session of its own
(``flow/eco_extract.tcl``: the extractor rewrites the routed wires of the
session that runs it, and dropped every patch rectangle of them in run
``eco_trial``), and reads the SPEF for the slow and the fast corner each
(``read_spef -corner``; without ``-corner`` one corner is left on the
wire estimates), in ``flow/eco_timing.tcl``. On the
routed database of run ``eighth_full_pass`` its figures equal sign-off's:
setup -62.8 ps at SS on 28 endpoints, hold +18.2 ps at SS and +5.0 ps at
FF, 21 slew pins at SS and 25 at FF.

In order, each step only where a corner fails:

#. the ``clk_axi`` balance chain is set on the extracted clock trees
   (``flow/clock_balance.tcl``);
#. port registers more than 40 ps after their clock's mean (sign-off's
   limit is 45.5 ps) get an earlier clock: the lowest clock buffer on the
   register's clock path moves one step faster in threshold voltage, round
   by round up the path, where every register below it stays within 40 ps
   of the mean and no SRAM clock driver hangs below it; swaps that take
   hold at FF under its floor are taken back (``flow/eco_port_skew.tcl``).
   On the routed database of run ``ninth_full_pass`` (detailed-route
   iteration 3) the step took the port registers over 40 ps at SS from 96
   to 31 and the farthest from 77.9 to 66.3 ps with 12 swaps; the late
   branch there feeds SRAM drivers from its fourth level, which stopped the
   step above the leaf;
#. a delay cell of the flow's hold repair on a failing setup path, which
   sits after the join of the long and the short path, is taken out and
   its delay put back where the short paths of its endpoints leave the long
   one (``flow/hold_divergence.tcl`` on those endpoints);
#. cells on the setup paths still under 10 ps at SS move one step faster
   in threshold voltage, R to L or L to SL (``flow/eco_vt.tcl``). The three
   variants of a cell have the same outline and pin shapes (their LEFs
   differ only in the implant layers), which the script checks, so the
   swap keeps every wire. A swap is taken back if a hold path through the
   cell falls under the smaller of the hold margin and its slack before;
   the SLVT share stays at most 35%;
#. the driver of each net over the slew limit moves one step faster in the
   same way; a delay cell that drives one load over a long wire is then
   moved to that load, and the resizer's ``repair_design`` takes the rest;
#. the resizer's hold and setup repair, only if a corner still fails;
#. new and moved cells are legalized with the others locked, only the nets
   whose pins changed are routed again (with the rerun on DRT-1231 that
   the closing notes describe), and the result is extracted and reported.

``ECO_ROUTE=0`` limits the stage to the swaps of steps 2, 4 and 5, with
no detailed route. Run ``eco_trial`` (``runs/eco_trial/record.rst``) ran it so
on the database of ``eighth_full_pass``: 314 swaps took setup at SS from
-62.8 ps to +10.2 ps (sign-off: +11.0 ps) and the slew pins at SS from 21
to 2, hold unchanged; the 25 slew pins at FF stayed.
Step 2 removed no cell there (the resizer's ``remove_buffers`` reported 0
removed), and the routed path of the stage has not yet run to its end.

Timing model check
------------------

The chip times the block by its Liberty model, one file a corner, written by
``write_timing_model``, and by the model's minimum-delay view, which has the
earliest clock to output (integration notes, section Hand-off views). Its check
times the block flat at the same corner on sign-off's netlist, SPEF and
Liberty, in the conditions in which the model is written: the committed
constraints of the mode with the tree built and the clocks propagated, but
without port delays, derates and clock source latency, which
``write_timing_model`` sets aside while it writes, and without a driving cell
on the clock ports. An input arrives at 0 with no clock. Its setup is the
latest data arrival at a register less that register's clock arrival plus
its setup time, and its hold the earliest clock arrival less the earliest
data arrival plus its hold time, taken over every register it reaches. Clock
to output is the latest arrival at the output after the clock edge at the
port, with the output's 4 fF load, and the model's table is read at that load
plus the output pin's own capacitance, as a timer reads it; the earliest
arrival is held to the minimum-delay view's table in the same way. Every arc
must have its flat figure and every flat figure its arc, the view's setup and
hold arcs must be the model's (within 0.001 ps), and the model and the view
may differ from flat timing by:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Arc
     - Model earlier by at most
     - Model later by at most
   * - input setup, input hold
     - 1 ps
     - 1 ps
   * - clock to output, latest (model) and earliest (view)
     - 1 ps
     - 15 ps

Setup and hold come out of the same netlist, parasitics and Liberty in both,
so they agree to rounding: within 0.01 ps at all three corners on trial
``views_trial`` (the placed database of the full run of commit b3f1fe6, on
placement estimates). Clock to output cannot agree as closely. The model
keeps the output driver's delay table over its load and adds the rest of the
block's delay to it, so the chip's load counts as a capacitance at the
driver, while flat timing sees the output net's resistance between the
driver and the pin. On that trial the model was later than flat timing on
every output, by 0.04 to 12.4 ps (12.4 at SS, 8.5 at TT, 6.4 at FF), and
never earlier. The 15 ps bound rests on those estimates. The view moves each
of the model's tables by the earliest less the latest arrival, so it shares
the model's error on the same output; for the earliest, later is the
optimistic side of the chip's hold check. The view has not yet been written
from a routed database.

On the routed database of run ``ninth_full_pass`` (detailed-route
iteration 3, sign-off's SPEF) the model came out earlier than flat timing
on 42 to 51 of 700 output edges, by up to 6.1 ps at FF, and the check
failed. At FF the 22 outputs of 350 more than 1 ps early all have their
port buffer 15 um or more from the pin (the scan outputs' BUFx2 drive 52 to
110 um of wire to the south edge); the 246 outputs whose buffer stands
within 5 um of the pin agree within 0.55 ps. The misses go with a long wire
between the port buffer and the pin, so the bound stays, and since the
commit after 40cfb46 the flow puts every port buffer at its pin after
detailed placement (``flow/detail_place_post.tcl``); that placement has not
yet been through a routed run.

The bounds lie well inside the faults that the check is there to find. A
model written with the clock port's driving cell moves every setup and hold
arc by that cell's delay: 11.5 ps on the small block of the check's own test,
and 4.4 ns on the trial, whose clock ports drive every register with no tree
yet. A fast model written with the slow corner loaded gets the slow clock to
output: 200 ps in place of 95 ps on the small block.

Latency and throughput budget
=============================

The upstream raster-order scoreboard bounds fragment acceptance to SRAM write
at 13 cycles on a tile hit without contention, for opaque and blended quads
alike. The pipeline first wrote at edge 11. Placement showed the tag
compare feeding the read address of all 17 macros in one cycle 50 ps short,
so the lookup register (L) was added, and the pipeline now writes at edge
12, which leaves one edge for a further register stage. A stage between the
read and the merge would add one word to the merge's write history.

* Opaque quads that replace the color (no blend and a full color mask) and
  depth-only quads (color mask 0) are accepted one per cycle at every
  spacing of quads to one address, including every quad to the address of
  the one before it.
* Quads that keep part of the old color (blend, or a partial color mask)
  take 64 channel operations (4 pixels x 4 slots x 4 channels), so they
  issue at one per ``64 / BLEND_LANES`` cycles: 4 cycles at 16 lanes and 2
  cycles at 32.
* With 8 lanes a pixel would take two cycles in the lanes. The second half
  of pixel 3 would enter at edge 12, its result would be registered at edge
  14 and the macros would sample it at edge 15, past the bound of 13. Eight
  lanes are therefore not used.

The bench measures all of these in simulation (see the verification plan).
A dirty miss serializes 68 write beats of the victim and 68 read requests of
the fill before the missing quad issues.
