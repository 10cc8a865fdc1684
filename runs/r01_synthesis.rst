======================================
r01: first synthesis at 32 PSync lanes
======================================

The whole RTL was synthesized at the slow corner with RVT and LVT cells,
every register kept under its own name, and ``PSYNC_LANES`` at the planned
32 (``make synth`` at commit a317f22).

.. code-block:: text

   41628 cells, 4883 of them registers, area 6053.3; the clock of 1169 ps is
   met with 2 ps to spare, by an estimate of the layout

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Plan's estimate (cells)
   * - ``u_kes``
     - 18,246
     - 2,310.3
     - 18,600
   * - ``u_chien_forney``
     - 7,650
     - 1,088.4
     - 9,500
   * - ``u_frame_sync``
     - 6,020
     - 726.6
     - 11,000
   * - ``u_in_fifo``
     - 4,181
     - 624.1
     - 3,500
   * - ``u_syndrome``
     - 2,976
     - 452.5
     - 5,000
   * - ``u_reg_ring``
     - 1,367
     - 195.7
     - 3,500
   * - ``u_descrambler``
     - 404
     - 60.0
     - 300
   * - ``u_delay_line`` (with eight macros)
     - 353
     - 589.4
     - 800
   * - ``u_out_stage``
     - 346
     - 49.2
     - 1,500
   * - resets, synchronizers, port cells
     - 85
     - 7.2
     -

The design comes to 41,628 cells against the plan's 54,000, mostly because
the lanes share one window and one popcount tree shape, so delineation needs
about half its estimate. The specification allows 8 to 32 lanes and aims at
about 50,000 cells. Fewer lanes would only move the count further below that
and make acquisition take up to four frames, so ``PSYNC_LANES`` stays at 32.
A front-end synthesis at 8 lanes gave 8,976 cells against 11,005 at 32, so
the whole design would be about 39,600 cells there.

Scan adds 356 um2 when the flops are swapped for scan flops at the
floorplan.
