=====================================
r06: grid vias to the deck's rules
=====================================

The sign-off deck found 6,134 V6 spacing markers and 7 M6 width markers in
r05, all in the power grid. The via definitions in the routed DEF showed the
causes.

* The rail stacks from M2 to M9 used six V6 cuts at a 66 nm pitch, which
  leaves 34 nm between cuts. The technology LEF allows that, but the deck
  wants 45 nm. The SRAM stacks used 12 by 2 V6 cuts at the same pitch.
* Where the 0.12 um M5 straps over the SRAMs cross the 0.8 um M8 straps,
  the stack's M6 pad was 0.78 um tall, and M6 may be at most 0.64 um.

A cut pitch given to a stacked connect applies to every cut layer of the
stack, and V8 needs 97 nm, so the rail stacks now use 0.098 um. Their cuts
drop from 11, 7, 7, 1, 6, 5, 4 to 4, 4, 4, 1, 4, 4, 4 on V2 to V8; the
single V5 cut was already the narrowest point, so the drop barely moves. The
SRAM stacks use 0.078 um in at most eight rows. At that pitch a 0.12 um M5
strap fits one column of cuts, so the M5 straps over the macros are now
0.216 um, the next width in M5's table, which fits three. A trial that kept
0.12 um read 3.85% of drop and was dropped. Splitting the M7 cuts instead
put the M6 pads too close together (27,174 spacing markers) and was
dropped too.

``make final`` at commit 726d58a (eight threads,
3 minutes), judged with ``signoff run --only drc,grid,ir,routing``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - V6.S.1-2-3 and M6.W.2 markers
     - 6,134 and 7
     - 0 and 0
   * - Markers in rules that stock blocks also break (not judged)
     - 39,249
     - 26,648
   * - Static IR drop, VDD (worst at an SRAM)
     - 2.67%
     - 1.99%
   * - Static IR drop, VSS
     - 2.13%
     - 1.48%
   * - Gcell edges over adjusted capacity
     - 18
     - 7
   * - Setup WNS func, slow (flow)
     - +71.6 ps
     - +72.4 ps
   * - Hold WNS func / shift, fast (flow)
     - +12.9 / +14.0 ps
     - +13.0 / +6.2 ps

The deck ran on 36 of the die's 150 windows, as the sign-off command
chooses. A separate KLayout check over the whole DEF, on the V5 to V8
spacing and the M6 and M7 width and spacing rules only, found nothing more;
it is not the deck and is not kept.

Shift hold at the fast corner fell to +6.2 ps on ``scan_in[7]`` into
``u_ring_reset.stage1``, below the flow's 15 ps hold margin. That follows
the new placement and clock tree rather than the grid, and the sign-off run
r07 judges it.
