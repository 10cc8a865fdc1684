==========================================
r04: M7 reserved by whole tracks, rerouted
==========================================

The target check counts an M7 track as kept for the top level only when a
whole minimum-width wire on it lies inside a blockage stripe, because the
block's own wires may run right up to a stripe's edge. On r03 it read 751 of
2,271 tracks (33.1%), below the third that the specification asks for. The
floorplan had sized the stripes by width (33.4% of the die width), which the
clipped stripes at the die's edges and the track offsets do not carry over
to whole tracks.

The floorplan now counts whole tracks and widens the stripes until a third
is reached, and the block was rebuilt from the floorplan (``make final`` at
commit 503f7f4, eight threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - r03.8
     - r04
   * - M7 tracks kept
     - 751 (33.1%)
     - 767 (33.8%)
   * - Setup WNS func, slow (ps)
     - +84.6
     - +71.6
   * - Hold WNS func, fast (ps)
     - +12.8
     - +12.9
   * - Hold WNS shift, fast (ps)
     - +8.2
     - +14.0
   * - Global-route edges over adjusted capacity
     - 11
     - 17
   * - Router violations
     - 0
     - 0
   * - Cells, area
     - 46,462, 6,773 um2
     - 46,454, 6,780 um2

Clock figures at the slow corner (registers, mean insertion, skew):

.. code-block:: text

   clock: clk_core  slow    3334    193.2    201.5    221.4   28.1        7.0
   clock: clk_core  slow  SRAM clock pins 9.2 to 24.3 ps from the register mean
   clock: clk_ring  slow     200     92.2     93.5     94.8    2.6        1.3
   clock: clk_word  slow    1349    114.7    116.7    118.2    3.5        1.6

The wider stripes cost 13 ps of setup slack and added six gcell edges over
the global router's adjusted capacity, all still over the SRAM bank and
none over the real capacity.
