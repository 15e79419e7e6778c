=======================
Douai-ROP design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
it and worked from the requirements and the plan alone. They worked concrete
cases through it and reported only faults they could show. The findings are
numbered as in the design review of the architecture plan, and every fix is
now part of the plan and the interface specification. "Passes" names the
bench run that covers the finding and passes under sign-off at commit d89c4ec
(``make bench``), and, for DR-6, the second review's row 2 and the section
Faults found in the RTL, at commit 8eed3b2 (``make bench``, run by
``make ci``); a state of
"planned" means that the covering run has not been made yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 14 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - Two quads to one pixel on consecutive cycles, the first nearer with
       LESS and depth write. The second compares in M against the old depth,
       because the first is still in P, and wrongly passes.
     - serious
     - Each depth lane also compares against the previous quad's plane value
       at the same position, and P uses that result where the previous quad
       wrote the depth.
     - bench run ``same_address``
     - passes
   * - DR-2
     - A blended quad followed closely by another quad to the same address.
       The leader's blend results leave the lanes after the follower has
       merged, so the follower works on the old color.
     - serious
     - Lane results are forwarded to the lane inputs and write data of later
       quads to the same address. Write masks per slot and per depth, so a
       quad writes only what it changes.
     - bench run ``same_address``
     - passes
   * - DR-3
     - Quads 8 and 9 cycles apart to one address. The later one reads before
       the earlier writes but merges after it has left the pipeline, or reads
       on the edge of the write, where the macro is undefined.
     - serious
     - Merge every older quad that writes at or after the reader's read edge,
       keeping the last two written words. Same-edge read and write is never
       relied on.
     - bench run ``same_address``
     - passes
   * - DR-4
     - Samples 0-7 on slot 0 and 8-15 on slot 1, and a blended quad covering
       4-15. The free-slot rule hands slot 1 out as free while it is also
       blended in place.
     - serious
     - For quads that keep old color, a relocation target is a slot no
       sample points to, one per shared slot, in order. A shared slot left
       without one sends its covered samples to unknown.
     - bench run ``pointer_cases``
     - passes
   * - DR-5
     - A transparent quad splits a slot, and the new slot's depth (tied to
       the slot) is stored nowhere. An opaque quad with a partial color mask
       over two slots merges both into one.
     - serious
     - Depth belongs to the four color-sample positions, not to slots.
       Pointer update handles color only, and partial-mask quads use the
       per-old-slot rule of DR-4.
     - bench run ``pointer_cases``
     - passes
   * - DR-6
     - A reset asserted between edges while valid and ready are high. The
       ready flop stays high to the next edge, and a transfer completes into
       logic that discards it.
     - serious
     - Every ready and outgoing valid is forced low by the reset
       synchronizer's asynchronously asserted output, which rises only once
       the logic reset has been applied and released, also after a pulse
       that holds no clock edge.
     - bench runs ``resets`` and ``short_resets``
     - passes
   * - DR-7
     - An AXI reset alone with dirty tiles resets the surface descriptors,
       and the next eviction goes to the wrong address. A clear color written
       after a queued CLEAR changes that CLEAR.
     - serious
     - Configuration, command queue and status live in the core domain.
       ``rst_axi_n`` resets only the AXI channels. Each command captures its
       values when written, and each tag keeps its tile's L2 address.
     - bench runs ``commands`` and ``resets`` (its AXI reset case)
     - passes
   * - DR-8
     - A counter behind a clock gate whose enable is low during a core
       reset never sees the synchronous reset and keeps its old value.
     - serious
     - Every clock-gate enable is ORed with the domain's reset.
     - bench run ``resets``, gate-level simulation from random starts
     - bench passes; sign-off's gate-level simulation passes on the
       synthesized netlist of the frozen RTL (run fourth_placement); the
       final netlist has not been simulated, since no routed database exists
   * - DR-9
     - ``therm_alarm`` falls when ``rst_axi_n`` is asserted alone while the
       alarm is high, and toggles with shift data in scan.
     - serious
     - The alarm synchronizer and output flop have no reset and are in no
       scan chain.
     - bench run ``resets`` (its AXI reset case), scan chain flush
       simulation
     - bench passes; the scan flush (``make scan-flush``) passes all 16
       chains on the placed netlist of the frozen RTL (run
       fourth_placement), with ``therm_alarm`` steady
   * - DR-10
     - 52% utilization counted over the core less blockages gives an outline
       about 104 um wide, too narrow for nine macros with 6 um channels
       (105.2 um).
     - serious
     - 52% is all instance area over the core area as the flow computes it
       (about 114 x 228 um). Channels of 5 um give a 100.24 um row. The
       floorplan script stops if a row does not fit.
     - flow run ``floorplan report``, at the first placement and at RTL
       freeze
     - floorplan report of run first_placement: 137.856 x 275.712 um at
       52.05%, both rows fit; at freeze (run third_placement, RTL 2602a2d):
       139.200 x 278.400 um at 51.97%, both rows fit; run first_full_pass
       routed on that outline. Run second_full_pass, with the core one row
       above the south edge: 52.05% of the core at the floorplan, both rows
       fit (``make check-floorplan``, 52 checks pass); routed on it in run
       third_full_pass: 57.54% of the core by the project's utilization
       check
   * - DR-11
     - ``clk_axi`` and ``clk_core`` on separate trees but timed as
       synchronous. About 300 ps of core insertion against about 100 ps on a
       small AXI tree needs about 100 ps of hold buffering at FF on every
       path of a wide configuration bus.
     - serious
     - Configuration moved to the core domain, so only the AXI request and
       acknowledge cross. A scripted stage balances mean ``clk_axi``
       insertion to ``clk_core``'s within 30 ps at SS and FF.
     - flow run ``clock report`` (offset and hold buffer count)
     - passes on placement parasitics: on the tree of run first_full_pass
       ``clk_axi`` is 18.9 ps after ``clk_core`` at SS and 10.1 ps before
       it at FF, with 8,364 hold buffers; the flow's balance stage gives the
       same figures. On run fourth_placement the report gave +46.2 ps at SS
       and the flow 37 ps less: the flow's stages had read the platform's
       clock wire RC in place of the project's. On the tree of run
       second_full_pass: +2.8 ps at SS and -21.4 ps at FF, 7,949 hold
       buffers. On the routed wires of run third_full_pass (variant drt1,
       flow SPEF): -25.8 ps at SS (passes) and -42.2 ps at FF (fails),
       8,668 hold buffers. On the routed database of run eighth_full_pass,
       with the chain chosen for the offsets expected after routing, on
       sign-off's extraction: +17.1 ps at SS and -10.2 ps at FF (passes),
       13,604 hold buffers. On the tree of trial ninth_trial (placement
       parasitics, the chain set for routed wires): +42.1 ps at SS and
       +0.1 ps at FF, 4,495 hold buffers, after the scan chains were
       ordered by leaf clock net. On the tree of run ninth_full_pass (same
       flow, SRAMs upright): +37.3 ps at SS and -3.4 ps at FF on placement
       parasitics, +8.3 ps and -23.0 ps expected after routing; on its
       routed snapshot of detailed-route iteration 3 (the ECO's extraction,
       as sign-off extracts): +13.8 ps at SS and -18.5 ps at FF (passes),
       6,659 hold buffers. A run with a finished route and sign-off's own
       figure is still to come
   * - DR-12
     - An opaque figure measured on distinct addresses passes a design that
       stalls a same-address follower, and the blend goal alone passes 4
       lanes at 16 cycles a quad.
     - serious
     - The opaque figure is the worst 1,000-cycle window over streams that
       include every quad to the previous address and spacings 1 to 12. A
       goal holds the lane count to 8-32.
     - bench run ``streams``
     - passes
   * - DR-13
     - The cell ceiling of 100,000 is twice the 50,000 estimate.
     - minor
     - Not adopted. The ceiling allows for synthesis settings, which alone
       move the count by half. The estimate is pursued with ``BLEND_LANES``
       and our own count at the first synthesis.
     - none
     - not adopted
   * - DR-14
     - A fixed 4 mW per SRAM added on top of the Liberty's own clock-pin
       power counts each SRAM near 10 mW in the drop analysis.
     - moderate
     - The limits keep only the sensor's 0.3 mW. Our configuration tops each
       SRAM up to at least 4 mW, with the figure it comes from.
     - flow run ``sign-off power report``, per SRAM instance
     - closed: sign-off's power report on run third_full_pass's routed
       database (variants drt0 and drt1) gives each of the 17 SRAMs 6.068
       to 6.093 mW from its own Liberty on the bench's workload, over 4 mW,
       so the configuration adds nothing and states the figures. The drop
       analysis with them fails for another cause (the SRAM rows' grid,
       open in the sign-off's pending list)

Second review of the plan
=========================

The specification's refinements of the plan were reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 32 9 30 12 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - A depth-only quad (color mask 0) covering samples on a shared slot,
       with no free slot, sent them to unknown under the plan's keep-mode
       rule and destroyed stored color.
     - serious
     - Fixed in the specification: a quad with color mask 0 leaves pointers
       and colors unchanged and writes depths only.
     - bench run ``pointer_cases``
     - passes
   * - 2
     - After a surface descriptor is reprogrammed, quads can hit tiles of
       the old surface still in the cache.
     - serious
     - FLUSH writes back and invalidates every tile. BASE or PITCH may
       change only after a FLUSH. A descriptor write waits until every quad
       accepted before it has been written, so that a miss uses the values
       of the time its quad was accepted.
     - bench run ``commands``
     - passes
   * - 3
     - If quads could stall between read and write while waiting for the
       blend lanes, two words of write history would be too few for the
       merge.
     - serious
     - Quads wait only at T, before the read. Every quad has a fixed
       latency, with no stall between read and write.
     - bench run ``same_address``
     - passes
   * - 4
     - An asynchronous reset assertion reaching the flops of a transfer
       between domains through different delays could reset some and not
       others.
     - serious
     - Logic is reset from a synchronously asserted copy of the reset. The
       asynchronous output only gates ready and valid at the pins.
     - bench run ``resets``
     - bench passes; the reset structure is in rop_reset_sync

Faults found in the RTL
=======================

These were found in the RTL after its first layouts, by working cases
against the specification, and are repaired in the RTL. Each has a bench
test that fails on the RTL before the repair (commit 33c9547 for R-1 to
R-4, c1c4570 for R-5) and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 7 32 9 30 12 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R-1
     - A reset pulse that holds no clock edge: the ports opened on the third
       edge after the release, before the logic reset, and a write taken
       then was dropped by it.
     - serious
     - The pin output of ``rop_reset_sync`` rises only after the logic
       reset has been applied and released (DR-6).
     - bench run ``short_resets``
     - passes
   * - R-2
     - A BASE or PITCH write after a FLUSH, as allowed, moved a quad
       accepted before the FLUSH whose miss was still waiting.
     - serious
     - A descriptor write waits for the quads accepted before it (second
       review, row 2).
     - bench run ``commands``
     - passes
   * - R-3
     - An AXI access taken before a core reset and not yet passed to the
       core was performed after the release.
     - serious
     - The AXI slave answers such an access SLVERR and never issues it.
     - bench run ``short_resets``
     - passes
   * - R-4
     - After a core reset, STATUS bit 3 read 0, then 1 with no start
       written, and a start written on the 0 could be lost.
     - serious
     - The sensor interface shows busy for 63 ``clk_core`` cycles after the
       release, longer than a request from before the reset takes to start
       a conversion and show it busy.
     - bench run ``sensor``
     - passes
   * - R-5
     - A sensor reset falling in the last ``clk_sens`` cycle of a
       conversion let that conversion's code be stored: the sensor side
       took the valid on the second edge after the fall, before its logic
       reset arrived.
     - serious
     - The sensor domain's pin output, low from the fall, keeps the sensor
       interface from taking a code; the held code loads on every valid.
     - bench run ``sensor``
     - passes
