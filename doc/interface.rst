===================================
Douai-ROP interface specification
===================================

Douai-ROP takes quads from the shader-export crossbar on the fragment link,
depth-tests them against the stored depth of their pixels, updates each
pixel's coverage-sample pointers, blends or replaces the stored colors, and
keeps the result in a cache of eight 8x8-pixel tiles. Tiles are filled from
and written back to the L2 slice over the L2 port, and resolved tiles leave
through the same port. An AXI4-Lite slave carries modes, surface
descriptors, commands, counters and the thermal sensor's readings, and
``therm_alarm`` passes the sensor's over-temperature alarm to the power
controller.

This specification states everything seen at the ports and registers. A
testbench and a reference model can be written from it alone. The model works
at the functional level: it need not know the pipeline, only the order and
content of what crosses the ports. Where two requests can meet on one address
or resource, the outcome is given here, or it is stated that the order is
free (section `Requests that meet`_).

Ports
=====

Every port is sampled or launched on the rising edge of its clock. Budgets are
the external input and output delays against that clock in the functional
mode (``func``). In the scan shift mode (``shift``) every port has 1.5 ns.
The resets have no clock: each is bounded by a maximum delay of one core
period from its pin into the block, as every asynchronous input is.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 10 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 0.909 ns
   * - ``clk_axi``
     - in
     - 1
     -
     -
     - AXI clock, 1.818 ns, rising edges on every second ``clk_core`` rising
       edge
   * - ``clk_sens``
     - in
     - 1
     -
     -
     - sensor reference clock, 10 ns, asynchronous
   * - ``rst_core_n``
     - in
     - 1
     - async
     - 909 ps max
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - 909 ps max
     - AXI reset, active low
   * - ``rst_sens_n``
     - in
     - 1
     - async
     - 909 ps max
     - sensor interface reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 410 ps
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``, ``clk_sens``
     - 1.5 ns in scan
     - 0 in functional operation; 1 to shift, 0 to capture in scan
   * - ``scan_in[15:0]``
     - in
     - 16
     - chain's
     - 410 ps
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - chain's
     - 410 ps
     - scan chain outputs
   * - ``frag_valid``
     - in
     - 1
     - core
     - 455 ps
     - fragment link, west edge
   * - ``frag_ready``
     - out
     - 1
     - core
     - 455 ps
     -
   * - ``frag_data[303:0]``
     - in
     - 304
     - core
     - 455 ps
     - fragment word
   * - ``l2_req_valid``
     - out
     - 1
     - core
     - 410 ps
     - L2 request channel, east edge
   * - ``l2_req_ready``
     - in
     - 1
     - core
     - 410 ps
     -
   * - ``l2_req_write``
     - out
     - 1
     - core
     - 410 ps
     - 1 write, 0 read
   * - ``l2_req_addr[31:0]``
     - out
     - 32
     - core
     - 410 ps
     - beat address (units of 32 bytes)
   * - ``l2_req_data[255:0]``
     - out
     - 256
     - core
     - 410 ps
     - write data, 0 for reads
   * - ``l2_fill_valid``
     - in
     - 1
     - core
     - 410 ps
     - L2 fill channel, east edge
   * - ``l2_fill_ready``
     - out
     - 1
     - core
     - 410 ps
     -
   * - ``l2_fill_data[255:0]``
     - in
     - 256
     - core
     - 410 ps
     - fill beat
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - AXI
     - 730 ps
     - write address, south edge
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI
     - 730 ps
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - AXI
     - 730 ps
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - AXI
     - 730 ps
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI
     - 730 ps
     - read data
   * - ``therm_alarm``
     - out
     - 1
     - AXI
     - 730 ps
     - over-temperature alarm, south edge

All valid/ready pairs follow the usual rule: a transfer happens on a rising
edge of the channel's clock at which valid and ready are both high. A sender
holds valid high and its payload stable until the transfer. ``frag_ready``
and ``l2_fill_ready`` come from registers, gated only by reset, and the block
never makes an outgoing valid depend on the matching ready. The one
exception to the holding rule is reset: when a domain's reset is asserted,
the block drops its outgoing valids in that domain without a transfer
(section `Resets`_).

``test_mode`` and ``scan_en`` are held at 0 in functional operation. The
scan ports are described in the integration notes. ``scan_out`` carries the
last flop of each scan chain and has no function outside scan.

Fragment word
=============

The fragment word has 304 bits and no reserved bit. Bit 0 is the least
significant bit of ``frag_data``.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Field
     - Bits
     - Meaning
   * - ``tile_x``
     - [11:0]
     - tile column, unsigned
   * - ``tile_y``
     - [23:12]
     - tile row, unsigned
   * - ``qx``
     - [25:24]
     - quad column in the tile, 0 to 3
   * - ``qy``
     - [27:26]
     - quad row in the tile, 0 to 3
   * - ``surface``
     - [30:28]
     - surface descriptor index, 0 to 7
   * - ``color[0]``
     - [62:31]
     - RGBA8 of pixel 0
   * - ``color[1]``
     - [94:63]
     - RGBA8 of pixel 1
   * - ``color[2]``
     - [126:95]
     - RGBA8 of pixel 2
   * - ``color[3]``
     - [158:127]
     - RGBA8 of pixel 3
   * - ``z0``
     - [182:159]
     - unsigned depth at the quad origin (0 near, 0xFFFFFF far)
   * - ``dzdx``
     - [206:183]
     - signed (two's complement) depth change per pixel in x
   * - ``dzdy``
     - [230:207]
     - signed depth change per pixel in y
   * - ``cov[0]``
     - [246:231]
     - coverage of pixel 0, bit i is sample i
   * - ``cov[1]``
     - [262:247]
     - coverage of pixel 1
   * - ``cov[2]``
     - [278:263]
     - coverage of pixel 2
   * - ``cov[3]``
     - [294:279]
     - coverage of pixel 3
   * - ``blend_en``
     - [295]
     - blend the quad's colors over the stored ones
   * - ``z_func``
     - [298:296]
     - depth function (table in section `Depth test`_)
   * - ``z_write``
     - [299]
     - write depth for samples that pass
   * - ``color_mask``
     - [303:300]
     - channel write enables: bit 0 R, 1 G, 2 B, 3 A

In general ``color[p]`` is at [32p+62:32p+31] and ``cov[p]`` at
[16p+246:16p+231]. A color is R in bits [7:0], G [15:8], B [23:16] and
A [31:24]. Every value of every field is legal.

Pixels and samples
------------------

Pixel p of a quad is p = 2 py + px, with (px, py) in {0, 1}, so pixel 0 is
top left, 1 top right, 2 bottom left and 3 bottom right. The pixel lies at
x = 2 qx + px and y = 2 qy + py in its tile, and at screen position
x = 8 tile_x + 2 qx + px, y = 8 tile_y + 2 qy + py, with y growing downward.

Each pixel has 16 coverage samples on a 16 x 16 subpixel grid. Positions are
in 1/16 pixel from the pixel's top-left corner. Samples 0 to 3 are also the
positions of the four color samples (the usual four-sample pattern). Each
coverage sample i is depth-tested at one color-sample position d(i), given by
the table. d(i) is the color-sample position nearest to sample i in squared
distance, and the table is normative.

====  =  ==  ==  ==  =  ==  ==  =  ==  =  ==  ==  ==  ==  ==  ==
i     0  1   2   3   4  5   6   7  8   9  10  11  12  13  14  15
====  =  ==  ==  ==  =  ==  ==  =  ==  =  ==  ==  ==  ==  ==  ==
sx    6  14  2   10  1  11  12  3  1   4  9   13  8   15  5   7
sy    2  6   10  14  3  1   8   5  13  7  11  15  4   10  12  12
d(i)  0  1   2   3   0  0   1   0  2   2  3   3   0   1   2   3
====  =  ==  ==  ==  =  ==  ==  =  ==  =  ==  ==  ==  ==  ==  ==

Depth test
==========

The depth plane is evaluated at the four color-sample positions of each
pixel. The position of color sample j of pixel p, relative to the quad origin
and in 1/16 pixel, is X = 16 px + sx(j) and Y = 16 py + sy(j), each 0 to 31.

.. code-block:: text

   z(p, j) = clamp24( z0 + ((dzdx * X + dzdy * Y + 8) >>> 4) )

``dzdx`` and ``dzdy`` are signed 24-bit values, the products and the sum are
exact signed integers, ``>>>`` is an arithmetic shift right (rounding toward
minus infinity), and ``clamp24`` clamps to 0 .. 0xFFFFFF. The +8 makes the
division by 16 round to nearest, with halves rounded up. ``dzdx`` is thus in
depth units per pixel.

Example: ``z0`` = 0x100000, ``dzdx`` = 0x000100 (256), ``dzdy`` = 0xFFFF80
(-128), pixel 3 (px = 1, py = 1), position 1 (sx = 14, sy = 6). X = 30,
Y = 22, 256 x 30 - 128 x 22 + 8 = 4,872, 4,872 >>> 4 = 304, and
z = 0x100000 + 304 = 0x100130. With ``z0`` = 0x000010, ``dzdx`` = -256,
``dzdy`` = 0, pixel 0, position 1 (X = 14): -3,576 >>> 4 = -224, and
16 - 224 clamps to 0.

The test at position j compares the new depth with the stored depth at that
position, new depth on the left, as unsigned 24-bit numbers.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - ``z_func``
     - Name
     - Passes when
   * - 0
     - NEVER
     - never
   * - 1
     - LESS
     - new < stored
   * - 2
     - EQUAL
     - new = stored
   * - 3
     - LEQUAL
     - new <= stored
   * - 4
     - GREATER
     - new > stored
   * - 5
     - NOTEQUAL
     - new /= stored
   * - 6
     - GEQUAL
     - new >= stored
   * - 7
     - ALWAYS
     - always

Coverage sample i passes when the test at position d(i) passes. For pixel p,
the set of samples that are covered and pass is C = ``cov[p]`` AND pass.

When MODE bit 0 (depth test enable) is 0, every sample passes as with ALWAYS,
no depth is written whatever ``z_write`` says, and no sample counts as
failed.

Stored pixel state
==================

Each pixel stores 16 pointers of 3 bits (one per coverage sample), four color
slots of RGBA8, and four 24-bit depths. Depth j belongs to color-sample
position j, not to a slot: moving a color between slots never moves a depth.

Pointer codes 0 to 3 name a color slot. Code 4 is the unknown code, which is
the only one the block writes for an unknown sample. Codes 5, 6 and 7 also
read as unknown. They reach the cache only from L2 (a tile filled from memory
that was never cleared), and the block keeps them as they are until the
sample is assigned a new pointer.

A cleared pixel has every pointer at 0, all four slots at the surface's clear
color and every depth at the surface's clear depth.

Color and pointer update
========================

Each accepted quad is applied to its four pixels independently, and to the
state left by every quad accepted before it. For pixel p, let ptr[i] be the
pointers before the quad, C the covered samples that pass, src =
``color[p]``, m = ``color_mask``, and B = ``blend_en`` AND MODE bit 1 (the
effective blend). The pixel is updated as follows.

1. If C is empty, the pixel is not changed.
2. Depth. For each position j = 0 to 3: if sample j is in C, ``z_write`` is
   1 and MODE bit 0 is 1, depth j becomes z(p, j).
3. If m = 0 (a depth-only quad), pointers and colors are not changed.
4. Replace mode, when B = 0 and m = 0xF. Let s be the lowest slot 0 to 3 that
   no sample outside C points to. If there is one, every sample in C points
   to s, and slot s becomes src. If there is none, every sample in C gets the
   unknown code, and SAMPLES_UNKNOWN counts them.
5. Keep mode, in every other case (B = 1 with m /= 0, or 0 < m < 0xF). The
   free list holds, in ascending order, the slots that no sample of the pixel
   points to before the quad. For each old slot j = 0 to 3 in ascending order,
   let T_j be the samples in C that point to j. If T_j is empty, slot j is
   skipped. Otherwise:

   * If every sample that points to j is in C, slot j becomes f(slot j, src)
     in place.
   * Else, if the free list is not empty, its first slot k is taken from it,
     slot k becomes f(slot j, src), and the samples of T_j point to k.
   * Else the samples of T_j get the unknown code, and SAMPLES_UNKNOWN counts
     them.

   Samples in C whose pointer is unknown (4 to 7) are not changed.

6. The channel function f(dst, src) works on each channel c of R, G, B and
   A. If m[c] = 0 the result is dst_c. Otherwise it is the blend of the
   channel when B = 1, and src_c when B = 0.

Blend is source-over with a = the A byte of src:

.. code-block:: text

   t   = src_c * a + dst_c * (255 - a)      for R, G, B
   t   = 255 * a + dst_A * (255 - a)        for A
   out = (t + 128 + ((t + 128) >> 8)) >> 8

``out`` is t / 255 rounded to nearest. The formula is exact for every t up
to 255 x 255, and t / 255 is never exactly half an integer. Example:
src R = 200, a = 128, dst R = 100 gives t = 38,300 and out = 150 (38,300 /
255 = 150.2). For the A channel with dst A = 255, t = 65,025 and out = 255.

A quad writes only what it changes: the slots written in step 4 or 5, the
depths written in step 2, and the pointers of a pixel in which step 4 or 5
assigned a pointer. The functional result is the same whether or not
unchanged bits are rewritten.

Worked examples
---------------

Pointers are written for samples 0 to 15, left to right, in groups of four.
Code 4 is unknown. c0 to c3 are the slot colors before the quad. In every
example all covered samples pass.

**A. Blended quad over two slots.** Before: pointers ``0000 0000 1111
1111``, slots 2 and 3 unused. A blended quad (B = 1, m = 0xF) covers samples
4 to 15. The free list is {2, 3}. Slot 0 is shared (samples 0 to 3 are
outside C), so T_0 = {4..7} moves to slot 2, which becomes blend(c0, src).
Every sample on slot 1 is in C, so slot 1 is blended in place. After:
pointers ``0000 2222 1111 1111``, slot 0 = c0, slot 1 = blend(c1, src),
slot 2 = blend(c0, src), slot 3 unchanged. Slot 1 is not counted as free,
although no sample outside C points to it.

**B. Blended quad splitting both slots.** Same start, the quad covers
samples 4 to 11. Both slots are shared. T_0 = {4..7} takes slot 2 and
T_1 = {8..11} takes slot 3. After: ``0000 2222 3333 1111``, slot 2 =
blend(c0, src), slot 3 = blend(c1, src), slots 0 and 1 unchanged.

**C. Opaque quad reusing a slot.** Same start, an opaque quad (B = 0,
m = 0xF) covers samples 4 to 15. Slot 0 still has samples 0 to 3 outside C,
but no sample outside C points to slot 1, so s = 1. After:
``0000 1111 1111 1111``, slot 1 = src, other slots unchanged.

**D. No free slot.** Before: ``0000 1111 2222 3333``. A quad covers samples
2 to 5. As an opaque quad, every slot has samples outside C, so samples 2 to
5 become unknown: ``0044 4411 2222 3333``, colors unchanged,
SAMPLES_UNKNOWN + 4. As a blended quad, the free list is empty, slot 0 and
slot 1 are shared, and the result is the same.

**E. Depth-only quad.** Before: ``0000 1111 2222 3333``, all depths
0xFFFFFF. A quad with m = 0, ``z_write`` = 1, LESS, ``z0`` = 0x400000 and a
flat plane covers samples 0 to 5. Depths 0 to 3 become 0x400000, because
samples 0 to 3 are in C. Pointers and colors are unchanged. Treated as a keep
mode quad, it would have sent samples 4 and 5 to unknown, since slot 1 is
shared and no slot is free.

Stored quad word
================

One cache word holds one quad of a tile in three planes. The planes define
the tile layout in L2, so their bit order is seen at the L2 port.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Plane
     - Width
     - Content
   * - pointer
     - 192
     - pointer of pixel p, sample i at bits [48p + 3i + 2 : 48p + 3i]
   * - color
     - 512
     - slot k of pixel p at bits [128p + 32k + 31 : 128p + 32k], RGBA as in
       the fragment word
   * - depth
     - 384
     - depth j of pixel p at bits [96p + 24j + 23 : 96p + 24j]

How the planes map onto the 17 SRAM macros is given in the plan, section
Memories.

Tiles in L2
===========

A tile is 16 quads, and quad q = 4 qy + qx. In L2 a tile occupies 68 beats of
256 bits (32 bytes) at consecutive beat addresses, plane by plane:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Beats
     - Plane
     - Content
   * - 0 to 11
     - pointer
     - The 16 pointer planes concatenated, quad q at bits [192q + 191 :
       192q]. Beat b is bits [256b + 255 : 256b]. Beats 3r to 3r + 2 hold
       quad row r.
   * - 12 to 43
     - color
     - Quad q at bits [512q + 511 : 512q] of the concatenation, beat 12 + b
       is bits [256b + 255 : 256b]. Quad q is beats 12 + 2q and 13 + 2q.
   * - 44 to 67
     - depth
     - Quad q at bits [384q + 383 : 384q] of the concatenation, beat 44 + b
       is bits [256b + 255 : 256b]. Quads 2r and 2r + 1 are beats 44 + 3r to
       46 + 3r.

For example, beat 0 holds the pointer plane of quad 0 in bits [191:0] and
bits [63:0] of quad 1's pointer plane in bits [255:192].

The tile (tile_x, tile_y) of surface s starts at beat address

.. code-block:: text

   A = BASE(s) + (tile_y * PITCH(s) + tile_x) * 68      (modulo 2^32)

and its resolved image, 8 beats, at

.. code-block:: text

   R = RESOLVE_BASE(s) + (tile_y * PITCH(s) + tile_x) * 8   (modulo 2^32)

Resolved beat r is pixel row r of the tile, with pixel x of the row in bits
[32x + 31 : 32x] (RGBA). Example: BASE = 0x1000, PITCH = 4,
RESOLVE_BASE = 0x8000, tile (2, 1): A = 0x1000 + 6 x 68 = 0x1198, so beats
0x1198 to 0x11DB, and R = 0x8000 + 6 x 8 = 0x8030, so beats 0x8030 to
0x8037.

Tile cache
==========

The cache holds eight tiles in slots 0 to 7. Each slot has a tag: valid,
dirty, surface, tile_y, tile_x, the tile's L2 beat address (taken when the
tile is filled), and its place in the recency order.

Quads are looked up in acceptance order by {surface, tile_y, tile_x}. The
cache is in order and blocking: a miss holds the missing quad and every later
quad until the tile has been filled, and no quad passes another.

* **Hit.** The quad issues, its slot becomes most recently used, and the
  tile is marked dirty when the quad issues, whether or not the quad changes
  anything. TILE_HITS counts quads that hit at their first lookup.
* **Miss.** The victim is the lowest-numbered invalid slot, or, if all are
  valid, the least recently used slot. The block waits until no issued quad
  to the victim is still in flight. If the victim is valid and dirty, its 68
  beats are written to its stored L2 address. The tile is then filled from its
  address A (section `Tiles in L2`_) by 68 read requests. For a quad, A is
  computed from the surface's BASE and PITCH as they were when the quad was
  accepted (section `Commands`_), and for a RESOLVE from the values captured
  with the command. Its tag becomes valid and clean with address A, the
  slot becomes most recently used, and the quad issues as a hit (and marks
  it dirty). TILE_MISSES counts the miss, and EVICTIONS counts the victim if
  it was written back.

The recency order covers all eight slots. A hit, a fill or a RESOLVE of the
tile makes a slot most recently used. A CLEAR of a resident tile does not
change the order. An invalidated slot keeps its place but is invalid, and
invalid slots are chosen first. Since every valid slot was filled after the
last reset, the order among valid slots depends only on the traffic since
then.

L2 port
=======

Protocol
--------

The request channel carries ``l2_req_write``, ``l2_req_addr`` (a beat
address) and ``l2_req_data`` (write data, 0 for a read). A request transfers
on a ``clk_core`` edge with ``l2_req_valid`` and ``l2_req_ready`` high.

The fill channel returns one beat on ``l2_fill_data`` for each read request,
in request order, a transfer on an edge with ``l2_fill_valid`` and
``l2_fill_ready`` high. A beat may come back at any time after its request
has transferred, and the block may issue further reads before the first beat
returns. While a fill is outstanding, the block holds ``l2_fill_ready`` low
only while its SRAM write port is busy with pipeline writes or with the rest
of the previous beat. ``l2_fill_ready`` is low for at most 8 cycles in a row
while a fill beat is offered. The block never waits for the request channel
before taking a fill beat, so the L2 slice may hold ``l2_req_ready`` low
until its fill beats are taken.

The L2 slice performs requests in order: an accepted write is seen by every
later read. It is reset with ``rst_core_n`` and drops fill beats in flight
(integration notes).

Order of requests
-----------------

The order of requests is exact, and the testbench checks the sequence. The
block performs one operation at a time, in this order: quads in acceptance
order (only a miss makes requests), and commands in queue order. Each
operation makes these requests, each list in beat order:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Operation
     - Requests
   * - miss (quad or RESOLVE)
     - If the victim is valid and dirty: 68 writes of the victim to
       V + 0 .. V + 67, V its stored address. Then 68 reads of A + 0 ..
       A + 67.
   * - CLEAR, tile not resident
     - 68 writes of a cleared tile to A + 0 .. A + 67.
   * - CLEAR, tile resident
     - none
   * - RESOLVE of one tile
     - the miss sequence if the tile is not resident, then 8 writes to
       R + 0 .. R + 7
   * - FLUSH
     - for each valid dirty slot, in ascending slot order, 68 writes to its
       stored address

The data written for a tile is its content after every quad accepted before
the operation has been applied.

Commands
========

Commands are written to the CMD register and wait in a queue of four entries
in the core, counting the one that runs. Writing CMD captures the opcode, the
surface, the rectangle from RECT_MIN and RECT_MAX, and the surface's BASE,
PITCH, CLEAR_COLOR, CLEAR_DEPTH and RESOLVE_BASE as they are at that moment.
Later register writes do not change a queued command. A CMD write while the
queue is full is held, its write response delayed, until an entry frees.

While the queue is not empty the fragment link accepts nothing
(``frag_ready`` low, STATUS bit 2). A command waits until every quad accepted
before it has been written, then runs. Commands run one at a time, in the
order written. A command is complete once its last request has left the
command engine. Up to two of its write requests may then still wait for
``l2_req_ready``. They go out before any later request, and STATUS bit 0
stays 1 until they are accepted. The rectangle is in tiles, x0 .. x1 by
y0 .. y1 inclusive, and its tiles are visited row by row (y outer, x inner).
A rectangle with x1 < x0 or y1 < y0 is empty and the command does nothing to
tiles.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Op
     - Name
     - Action
   * - 0
     - none
     - Completes at once.
   * - 1
     - CLEAR
     - Each tile of the rectangle of surface s that is resident has its 16
       quads set to the cleared state and is marked dirty, with no L2
       traffic. For every other tile of the rectangle, 68 beats of a cleared
       tile are written to its L2 address.
   * - 2
     - FLUSH
     - Every valid dirty tile is written back, in ascending slot order, then
       every tag is invalidated. Surface and rectangle are ignored.
   * - 3
     - RESOLVE
     - Each tile of the rectangle of surface s that is not resident is
       first brought in exactly as for a quad miss (victim, write-back, fill,
       and both counters), with its address from the values captured with the
       command. Its 64 pixels are then resolved and 8 beats written to
       its resolve address. The tile stays in the cache unchanged, keeps its
       dirty bit, and becomes most recently used. RESOLVED_TILES counts the
       tile.

A write to a surface descriptor (BASE, PITCH, CLEAR_COLOR, CLEAR_DEPTH or
RESOLVE_BASE) closes the fragment link and is performed once every quad
accepted before it has been written. Its write response follows. The link
takes no quad while such a write waits (``frag_ready`` low). A miss of a
quad thus uses BASE and PITCH as they were when the quad was accepted.

Software may change a descriptor's BASE or PITCH only when no quad of that
surface has been accepted and no RESOLVE of it has been written to CMD since
the last FLUSH was written (or since the core reset, if no FLUSH has been
written since). A RESOLVE counts because it leaves its tiles resident. The
FLUSH may still be queued or running when the register is written, since it
uses the addresses stored with the tags. The block does not check the rule.
A resident tile keeps the L2 address taken at its fill, so if the rule is
broken, quads still hit the old tile, it is written back to its old address,
and a CLEAR at the new addresses does not see a resident tile that holds the
same L2 location.

For example, with PITCH(s) = 16, the legal order for moving surface s by one
tile after a resolve is: RESOLVE of tile (1, 0), FLUSH, BASE(s) = BASE(s) +
68, CLEAR of tile (0, 0), quads to tile (1, 0), FLUSH. The CLEAR writes 68
beats at the new address of tile (0, 0), which is the old address of tile
(1, 0), the quads fill tile (1, 0) from its new address, and the last FLUSH
writes it there. Without the first FLUSH, tile (1, 0) would stay resident
under its old address, and its later write-back would overwrite the cleared
beats.

Resolve
-------

For each pixel, n_k is the number of samples pointing to slot k (k = 0 to
3), and n = n_0 + n_1 + n_2 + n_3. Samples with unknown pointers are left
out. If n = 0 the pixel resolves to the clear color captured with the
command. Otherwise, for each channel:

.. code-block:: text

   S   = n_0 * c_0 + n_1 * c_1 + n_2 * c_2 + n_3 * c_3
   out = (S * Rn + 32768) >> 16,   Rn = floor((65536 + floor(n / 2)) / n)

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 12 8 12 8 12

   * - n
     - Rn
     - n
     - Rn
     - n
     - Rn
     - n
     - Rn
   * - 1
     - 65536
     - 5
     - 13107
     - 9
     - 7282
     - 13
     - 5041
   * - 2
     - 32768
     - 6
     - 10923
     - 10
     - 6554
     - 14
     - 4681
   * - 3
     - 21845
     - 7
     - 9362
     - 11
     - 5958
     - 15
     - 4369
   * - 4
     - 16384
     - 8
     - 8192
     - 12
     - 5461
     - 16
     - 4096

Example: 10 samples on slot 0 (R = 255), 4 on slot 1 (R = 0) and 2 unknown
give n = 14, S = 2,550 and out = (2,550 x 4,681 + 32,768) >> 16 = 182. The
result never exceeds 255.

Registers
=========

The AXI4-Lite slave decodes the full 12-bit byte address. Registers are at
word-aligned addresses, so an address with bits [1:0] not zero is unmapped.
Register bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x524F5001
     - constant
   * - 0x004
     - STATUS
     - RO
     -
     - [0] busy, [1] command queue full, [2] fragment link held for a
       command, [3] sensor busy, [4] a sensor code has been stored since the
       core reset
   * - 0x008
     - MODE
     - RW
     - 0x3
     - [0] depth test enable, [1] blend enable
   * - 0x00C
     - CMD
     - WO
     -
     - [1:0] op, [6:4] surface. A write queues a command.
   * - 0x010
     - RECT_MIN
     - RW
     - 0
     - [11:0] x0, [27:16] y0
   * - 0x014
     - RECT_MAX
     - RW
     - 0
     - [11:0] x1, [27:16] y1
   * - 0x018
     - COUNTER_CLEAR
     - WO
     -
     - a write with [0] = 1 clears all counters
   * - 0x020
     - SENSOR_CTRL
     - WO
     -
     - a write with [0] = 1 starts a conversion
   * - 0x024
     - SENSOR_DATA
     - RO
     - 0
     - [9:0] last code, [16] a code has been stored since the core reset
   * - 0x100 + 4n
     - COUNTER n
     - RO
     - 0
     - n = 0 to 7, section `Counters`_
   * - 0x200 + 0x20 s
     - BASE(s)
     - RW
     - 0
     - [31:0] beat address of tile (0, 0) of surface s, s = 0 to 7
   * - 0x204 + 0x20 s
     - PITCH(s)
     - RW
     - 0
     - [15:0] tiles per row
   * - 0x208 + 0x20 s
     - CLEAR_COLOR(s)
     - RW
     - 0
     - [31:0] RGBA8
   * - 0x20C + 0x20 s
     - CLEAR_DEPTH(s)
     - RW
     - 0xFFFFFF
     - [23:0]
   * - 0x210 + 0x20 s
     - RESOLVE_BASE(s)
     - RW
     - 0
     - [31:0] beat address of resolved tile (0, 0)

Every other address is unmapped: 0x01C, 0x028 to 0x0FC, 0x120 to 0x1FC,
0x214 + 0x20 s to 0x21C + 0x20 s, 0x300 to 0xFFC, and every address that is
not a multiple of 4.

STATUS bit 0 (busy) is 1 while a quad is anywhere in the block (from the edge
that accepts it until its write), while a miss or command is being handled,
and while the command queue is not empty. It is 1 from the moment a CMD write
is performed until the command completes, so a STATUS read issued after the
write's response reads busy until then. After the last quad has been
accepted, software (and the testbench) waits for busy = 0, and at that point
every L2 write of the work has been accepted. With no miss or command
pending, bit 0 falls with the SRAM write of the last quad. A STATUS read
returns the flags of one edge between the acceptance of its read address and
the return of its data.

Access rules
------------

* RW registers honour WSTRB per byte. CMD, COUNTER_CLEAR and SENSOR_CTRL act
  on any write, whatever WSTRB holds, using the whole data word.
* A write to a read-only register is ignored and answered OKAY. A read of a
  write-only register returns 0 with OKAY.
* An unmapped address is answered SLVERR (``2'b10``): a write changes
  nothing, a read returns 0.
* An access answered SLVERR around a core reset returns read data 0 and
  changes nothing (section `Resets`_).

AXI4-Lite behaviour
-------------------

The slave serves one access at a time. For a write, AW and W may arrive in
either order or together. The slave takes each once and then keeps
``s_axi_awready`` and ``s_axi_wready`` low until the write's B handshake.
BVALID rises once the write has been performed. For a read, the slave takes
AR once and keeps ``s_axi_arready`` low until the R handshake. At most one
write and one read are outstanding. BVALID and RVALID stay high until
accepted. Responses are OKAY (``2'b00``) or SLVERR (``2'b10``), and no
latency is fixed.

When AW, W and AR are presented in the same ``clk_axi`` cycle while no other
access is outstanding, the write is performed first. In any other case
the order of an outstanding write and an outstanding read is free, and a
master that needs an order waits for the first response.

Counters
========

The eight counters are 32 bits wide, wrap, and reset to 0.

.. list-table::
   :header-rows: 1
   :widths: 8 12 22 58

   * - n
     - Address
     - Name
     - Counts
   * - 0
     - 0x100
     - QUADS
     - quads accepted on the fragment link
   * - 1
     - 0x104
     - BLENDED
     - accepted quads with ``blend_en`` = 1, whatever MODE bit 1 says
   * - 2
     - 0x108
     - TILE_HITS
     - quads that hit at their first lookup
   * - 3
     - 0x10C
     - TILE_MISSES
     - misses of quads and of RESOLVE
   * - 4
     - 0x110
     - EVICTIONS
     - victims written back for a miss (FLUSH write-backs and CLEAR writes
       are not counted)
   * - 5
     - 0x114
     - SAMPLES_FAILED
     - covered samples that fail the depth test, popcount(``cov[p]`` AND NOT
       pass) summed over the pixels, and nothing while MODE bit 0 is 0
   * - 6
     - 0x118
     - SAMPLES_UNKNOWN
     - samples sent to the unknown code (section `Color and pointer
       update`_)
   * - 7
     - 0x11C
     - RESOLVED_TILES
     - tiles resolved

A counter read returns a value that includes every event that happened
before the read address was accepted and no event after the read data was
returned. An event in between may or may not be included. A read returns
one count, never bits of two different counts. At idle (STATUS bit 0 = 0)
the counters are exact.

A COUNTER_CLEAR write clears all eight counters together. An increment in
the same core cycle as the clear is lost (the clear wins). Seen from the
ports, events between the acceptance of the COUNTER_CLEAR write and its
response may or may not be counted, and every event after the response is
counted.

Thermal sensor
==============

The sensor converts on request and gives a 10-bit code. A SENSOR_CTRL write
with bit 0 = 1 while STATUS bit 3 is 0 starts a conversion. STATUS bit 3
reads 1 from the write's response until the code has been stored. The code
goes to SENSOR_DATA bits [9:0], and SENSOR_DATA bit 16 and STATUS bit 4 are
set. A start written while STATUS bit 3 is 1 is ignored, so software polls
STATUS bit 3 before it starts a conversion. A SENSOR_CTRL write with bit 0 =
0 does nothing. A SENSOR_DATA read that meets the storing of a code returns
either the old or the new code.

The sensor macro has no reset and may finish a conversion started before a
sensor reset. The interface therefore discards the first valid code that the
sensor gives after ``rst_sens_n`` is released. A start that is still waiting
for its code when ``rst_sens_n`` is asserted stays pending in the core. After
the release the interface starts a conversion, and starts another after a
discarded code, until it stores one. Every start taken by the interface thus
ends with exactly one stored code, which sets SENSOR_DATA bit 16 and STATUS
bit 4, and that code comes from a conversion begun after both the start and
the last sensor reset. The code of a conversion in progress at the reset is
never stored. STATUS bit 3 falls no later than two conversion times plus 32
``clk_sens`` cycles after the later of the start write's response and the
release of either reset (64 cycles, 640 ns, with the simulation model's
conversion of 16 cycles).

For example, a start is written with the temperature code at 0x0F0, and
``rst_sens_n`` is asserted during the conversion and held until the
conversion has ended. If the code changes to 0x2A6 right after the release,
SENSOR_DATA reads 0x000102A6 once STATUS bit 3 has fallen, since the
simulation model gives the temperature code at the end of a conversion and
every conversion that can be stored begins after the release.

A core reset clears SENSOR_DATA and STATUS bit 4. The code of a conversion
started before the core reset is never stored. After every core reset,
including the first, STATUS bit 3 reads 1 for 63 ``clk_core`` cycles after
the core leaves reset (57 ns at the ``clk_core`` period of 0.909 ns), and
then until the sensor side has finished any conversion begun for a request
from before the reset, within the bound above. Once it reads 0 it stays 0
until a start is written. The 63 cycles cover, for a ``clk_sens`` period of
10 ns or shorter, the time that a request level from before the reset can
take to reach the sensor side and its busy level to come back.

``therm_alarm`` is the sensor's alarm level through a two-flop synchronizer
and one more flop, all in ``clk_axi``. It follows the alarm within four
``clk_axi`` cycles. Its flops have no reset and are in no scan chain, so
``therm_alarm`` is not changed by ``rst_axi_n`` or any other reset, and
follows the sensor in every mode. It is defined from the third ``clk_axi``
edge after power-up.

The sensor's simulation model converts in 16 ``ref_clk`` cycles: 16 cycles
after the edge that samples ``start`` high with no conversion running,
``valid`` is high for one cycle with ``code`` equal to the temperature code
at that time. A start during a conversion is ignored. The alarm output
follows a level. The testbench sets both through the package
``therm_sensor_env_pkg`` (variables ``temperature_code[9:0]`` and
``alarm_level``).

Throughput and latency
======================

Quads of three kinds are distinguished by what they do to color. A quad is in
keep mode when m /= 0 and (B = 1 or m /= 0xF), in replace mode when B = 0 and
m = 0xF, and depth-only when m = 0 (section `Color and pointer update`_).

* Replace-mode and depth-only quads that hit in the cache are accepted one
  per ``clk_core`` cycle, at every spacing of quads to one address.
* A keep-mode quad is issued no sooner than, and as soon as,
  ``64 / BLEND_LANES`` cycles after the previous keep-mode quad (4 cycles with
  the planned 16 lanes). Quads behind it wait in order.
* A quad that hits and enters an idle pipeline is written to the SRAMs 12
  ``clk_core`` cycles after the edge that accepted it, whatever its kind. The
  required bound is 13. This is seen through the SRAM model, not at a port.
* A miss costs the eviction (68 write beats, if the victim is dirty) and the
  fill (68 read requests and 68 fill beats) before the quad issues.
* While a command is queued or runs, or a descriptor write waits, the
  fragment link accepts nothing.

Resets
======

Each clock domain has its own reset, asserted asynchronously and released in
step with its clock. The domain's clock must run while its reset is held and
after the release.

From the moment a reset input falls, every ready and every outgoing valid of
that domain's ports is low, so no transfer completes on the edge after the
assertion or later. An outgoing valid drops without a transfer. The logic of
the domain is reset no later than the third edge after the assertion and
stays in reset through the fourth edge after the reset input rises. The
ready and valid ports stay low through that fourth edge and can be high from
the fifth, so no transfer completes on the first four edges after the
release. A port that is not held by anything else has its ready high, and
accepts a transfer presented from the first cycle after the release no later
than the eighth edge after the release. A pulse of any width, even one that
holds no edge of the domain's clock, resets the domain as described.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What it resets
     - What it leaves
   * - ``rst_core_n``
     - The cache (every tag invalid, contents lost without write-back), MODE,
       RECT, the surface descriptors, the command queue, counters, STATUS,
       SENSOR_DATA, the pipeline and engines. ``frag_ready``,
       ``l2_req_valid`` and ``l2_fill_ready`` are forced low. The L2 slice
       is reset with it and drops fill beats in flight.
     - The AXI channel logic, which answers SLVERR the accesses that the
       core reset meets (below). ``therm_alarm``. The sensor side of the
       sensor interface.
   * - ``rst_axi_n``
     - The AXI channel logic only. Every AXI ready and ``s_axi_bvalid``,
       ``s_axi_rvalid`` are forced low. An access in progress gets no
       response, and a write in progress may or may not have been
       performed.
     - All core state: configuration, queued commands, cache, counters.
       ``therm_alarm``.
   * - ``rst_sens_n``
     - The sensor side of the sensor interface. A conversion in progress is
       abandoned and its code is never stored. The first valid code after
       the release is discarded (section `Thermal sensor`_).
     - A start still waiting for its code, which after the release is served
       by a new conversion whose code is stored. SENSOR_DATA, which keeps its
       last code until then, and all other core state.

An access is in progress from the first transfer of its address or data
until its response. An AXI access of which any part is taken while
``rst_core_n`` is low is answered SLVERR and changes nothing. So is an
access in progress when ``rst_core_n`` falls that the core had not
performed, also when the rest of it is taken after the release. Two cases
around a core reset are free. An access in progress when ``rst_core_n``
falls that the core performed before the reset is answered OKAY or SLVERR,
and the reset then resets what it wrote. An access of which the first part
is taken within four ``clk_axi`` cycles after ``rst_core_n`` rises is either
answered SLVERR and not performed, or answered OKAY and performed. Accesses
taken later are performed normally.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Quads to one pixel, at any spacing (1, 2, ... cycles apart, and every
       quad to the address before it)
     - The result equals processing the quads one at a time in acceptance
       order, for depth, pointers and colors, in every mode.
       Replace-mode and depth-only quads keep one per cycle, and keep-mode
       quads follow the keep-mode spacing whatever their addresses.
   * - Quads to different pixels of one tile
     - Independent. Each pixel's result depends only on the quads to it.
   * - A command and the quads around it
     - Quads accepted before the command entered the queue are written
       before the command runs. No quad is accepted while the queue is not
       empty. For a quad accepted while the CMD write is in progress (from
       AWVALID to BVALID) the order is free.
   * - A miss and quads in flight to the victim
     - The eviction waits until they have written, so it writes their
       results.
   * - Fill writes and pipeline writes to the SRAMs
     - The pipeline has priority. The fill holds ``l2_fill_ready`` low while
       its write waits. The result does not depend on this.
   * - An eviction or FLUSH write and a later fill of the same tile
     - The write is requested first and the L2 slice performs requests in
       order, so the fill returns the written data.
   * - Two surfaces whose descriptors overlap in L2
     - Their tiles are cached separately, and their writes reach L2 in
       request order. The block does not merge them.
   * - A descriptor write and quads around it
     - A quad accepted before the write is performed uses the old BASE and
       PITCH for its miss, and no quad is accepted while the write waits
       (section `Commands`_). A quad accepted while the write is in progress
       (from AWVALID to BVALID) uses the old or the new values.
   * - A descriptor write and a queued command
     - The command uses the values captured at its CMD write.
   * - A BASE or PITCH write and resident tiles of that surface
     - Resident tiles keep their L2 address. Software changes BASE or PITCH
       only when no quad and no RESOLVE of the surface has been accepted
       since the last FLUSH (section `Commands`_).
   * - A MODE write and quads in the block
     - Quads accepted after the write's response use the new value. A quad
       in the block during the write takes each of the two mode bits from
       either the old or the new value. Software writes MODE while STATUS
       bit 0 is 0.
   * - A CMD write while the queue is full
     - The write response waits until an entry frees.
   * - An AXI write and read of one register presented in the same cycle
       while no other access is outstanding
     - The write is performed first, and the read returns the new value.
   * - An AXI write and read of one register otherwise outstanding together
     - Order free. The read returns the old or the new value.
   * - A counter read and an increment
     - Events before the read address was accepted are included, events
       after the read data was returned are not, those in between may be.
   * - COUNTER_CLEAR and an increment in the same core cycle
     - The clear wins and the increment is lost.
   * - SENSOR_CTRL start during a conversion
     - Ignored. STATUS bit 3 shows when a start would be taken.
   * - SENSOR_DATA read and a code being stored
     - The old or the new code.
   * - An AXI access and a core reset
     - Section `Resets`_.

Test case files
===============

The reference model's generator writes one file per testbench run,
``tests/cases/<run>.case``, and the testbench reads the one named by
``+test=<run>``. Lines are read in order. ``#`` starts a comment, and the
first line names the generator. Fields are separated by single spaces, and
hexadecimal numbers have no prefix and are written most significant digit
first.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Meaning
   * - ``CFG <key> <decimal>``
     - A setting of the testbench: ``l2_req_ready_pct`` (0 to 100, default
       100, the chance that ``l2_req_ready`` is high in a cycle),
       ``l2_fill_gap`` (idle cycles between fill beats drawn from 0 to N,
       default 0), ``frag_gap_pct`` (chance of an idle cycle between quads,
       default 0), ``seed``, ``axi_skew`` (0: AW and W together, 1: AW a
       cycle before W, 2: W a cycle before AW). A CFG line applies from its
       place in the file on, and the default holds before the first CFG line
       of a key.
   * - ``L2 <addr 8 hex> <data 64 hex>``
     - Initial content of one L2 beat. Other beats read as 0.
   * - ``EXPECT <w 0/1> <addr 8 hex> <data 64 hex>``
     - The next expected L2 request. Reads carry data 0.
   * - ``Q <76 hex>``
     - Queue a quad (``frag_data``) for the fragment driver.
   * - ``QW <n> <76 hex>``
     - Queue a quad that the fragment driver presents from the n-th
       ``clk_core`` rising edge (n at least 1) after the one on which the
       next AXI access is presented, and holds until it is accepted. The
       generator follows it with a CMD write of op 0, whose outcome does not
       depend on the order of the two.
   * - ``WAITQ``
     - Wait until every queued quad has been accepted.
   * - ``IDLE``
     - WAITQ, then poll STATUS until bit 0 is 0. These reads are not
       checked.
   * - ``W <addr 3 hex> <data 8 hex> <strb 1 hex> <bresp>``
     - AXI write, checks BRESP.
   * - ``R <addr 3 hex> <data 8 hex or xxxxxxxx> <rresp>``
     - AXI read, checks RRESP, and RDATA unless it is x.
   * - ``WR <waddr> <wdata> <strb> <bresp> <raddr> <rdata> <rresp>``
     - An AXI write and read presented in the same cycle.
   * - ``RESET <core/axi/sens> <cycles>``
     - Assert that reset between clock edges, with valid high on every
       channel that has traffic, hold it for the given number of cycles of
       its clock, and release it. The testbench checks that no transfer
       completes from the assertion through the fourth edge after the
       release. For ``core``, quads still queued in the testbench's
       fragment driver at the assertion are withdrawn and never presented,
       and the L2 model drops its pending fill beats. For ``axi``, a write
       of 0 to ID and a read of ID are presented together before the
       assertion and held through the reset, and their responses are
       checked after the release.
   * - ``RHOLD <core/axi/sens>``
     - Assert that reset as ``RESET`` does, but with no held AXI access for
       ``axi``, and keep it asserted across the following lines. For
       ``core``, queued quads are withdrawn as with ``RESET``.
   * - ``RRELEASE <core/axi/sens>``
     - Release a reset asserted by ``RHOLD``, with the same checks as
       ``RESET``.
   * - ``PULSE <core/axi/sens> <offset> <width> [<76 hex> | <addr> <data>
       <strb> <bresp>]``
     - Assert that reset offset ps after a rising edge of its clock and
       release it width ps later, before the next rising edge. A quad (for
       ``core``) or a write with AW and W together (for ``axi``) is
       presented on that edge and held through the pulse; the quad is never
       withdrawn. The release is checked as for ``RESET``, and the line ends
       after the fourth edge after the release.
   * - ``CUT <w> <n> <ps> <c>``
     - The next ``W`` or ``WR`` line's AW (and AR) are presented on a
       ``clk_axi`` edge E0 and its W on the w-th ``clk_axi`` edge after E0.
       ``rst_core_n`` falls ps after the n-th ``clk_core`` edge after E0 and
       rises ps after the c-th ``clk_core`` edge after that. AW must have
       been taken when the reset falls.
   * - ``RPULSE core <n> <m>``
     - Assert ``rst_core_n`` 0.3 period after the n-th ``clk_core`` edge
       after the edge that took the previous AXI response, and hold it for m
       rising edges.
   * - ``SIDLE``
     - Read STATUS back to back until bit 3 reads 0, skipping SLVERR
       answers; fail if bit 3 still reads 1 after 640 ns.
   * - ``TEMP <3 hex>``, ``ALARM <0/1>``
     - Set the sensor model's temperature code or alarm level.
   * - ``WAIT <n>``
     - Wait n ``clk_core`` cycles.
   * - ``MEASURE <name>``
     - Run a measurement of the testbench here (for example ``latency``,
       ``opaque_window``, ``blend_rate``).

In every run the testbench also checks that once an OKAY STATUS read has
shown bit 3 = 0, bit 3 reads 1 again only after an OKAY SENSOR_CTRL write
with bit 0 = 1; a core reset clears this, and an access that a core reset
met does not count.

A response field is one digit (0 OKAY, 2 SLVERR), or ``x`` where this
specification leaves the response free. With ``x`` the testbench accepts
either response, and checks RDATA only when the response is OKAY and the
data field is not x.

Expected L2 traffic is exact: every request must match the next EXPECT line,
and by the end of the run every EXPECT line must have been matched. AXI reads
whose result depends on timing (STATUS while busy) are never checked. The
testbench's L2 is a memory of beats: a read returns the content after every
earlier accepted write, fill beats return in request order, and pending fill
beats are dropped when ``rst_core_n`` is asserted. Requests accepted between
the last ``IDLE`` before a ``RESET core`` or ``RHOLD core`` line and that
reset are not checked, and the file has no EXPECT line for them, since their
number depends on timing. The generator allows only read requests there (a
fill cut by the reset), so the L2 content after the reset does not depend on
timing.
