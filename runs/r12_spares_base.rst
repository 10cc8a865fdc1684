====================================================================
r12: release 1.3, the next base with spare cells and port buffers
====================================================================

Release 1.2 was an ECO on the routed release 1.1 block and left a base with
no spare cells, so no later change could be made in metal alone, and its
ring input buffers stood up to 85 um from their pins. This run lays the
block out again from RTL with release 1.2's function in the source, spare
cell clusters over the standard-cell area, the ring pins over the ring's
flops, and one buffer at every port pin. The outline, the macro bank, the
M7 stripes, the M8/M9 mesh, the scan chains, the clock gates and the hold
repair are those of release 1.1.

Source
======

Release 1.2's five patches were applied to ``rtl/``, ``tb/``, ``tests/``
and ``model/`` and left ``eco/``. The tracked bench then equals the locked
one, and the sign-off's ``lock``, ``design`` and ``bench`` passed (3, 14
and 17 items). Synthesis gave 41,591 cells, 4,885 of them registers, with
4 ps of estimated slack.

Pins and port buffers
=====================

The first, wire-length-driven placement put the 200 ring flops round
x = 30.4 um in the north-west, so the seven ring pins now stand 2.16 um apart
round that x on the north edge (release 1.1 spread them from 19.8 to
125.5 um). Every port but the three clocks then got one ``BUFx2``, placed on
the free site nearest its pin and fixed before the timing-driven placement.

.. code-block:: text

   pins: ring pins round x 30.36 um, the centre of 200 ring flops
   pins: every port buffer fixed within 2.36 um of its pin
   port_buffers: PASS, 124 of 124 ports on one buffer within 5 um, farthest 2.36 um

The first routed layout failed the port-buffer check: the hold repair after
routing had put hold buffers between ``dsp_data[10]``, ``[22]`` and ``[23]``
and their port buffers. The port nets and buffers are now ``dont_touch``, and
the repair pads the net behind the buffer instead.

Spare cells
===========

The spares are created at global placement after the timing-driven
placement, the scan chains and the ``scan_en`` tree, and before the clock
trees, on the free site nearest each grid point, fixed. Detailed placement
moves the logic off them.

.. code-block:: text

   spares: dense region 14.6 59.0 42.6 90.2 um round u_reg_ring.*
   spares: dense region 106.5 13.5 133.8 39.8 um round u_out_stage.fs_status* u_out_stage.cw_fixed_count*
   spares: 702 cells in 54 clusters (word 4 core 43 ring 7), 1.52% of 46263 cells, 0 grid points on macros
   check: 702 spare cells on their tie nets and clocks

The first trial placed the spares before the timing-driven placement, over
the boxes of the first placement; the status registers spread along the
east outputs, so their box covered most of the core and gave 136 clusters
(3.7% of the cells). The spares now go in after the timing-driven
placement, the status box keeps the middle 30% of its registers and gets a
12 um grid, and the ring box (less 5% each side) a 6 um grid. The ring's
pitch comes from release 1.2's change, whose 16 ``AO21`` gates need a
spare each within 20 um of the counter registers. The set is 1.5% of the
cells rather than 1%. The coarse 20 um grid alone is about 0.6%, and the
ring's set is what the trial mapping needs.

The largest distance from any standard cell to its nearest spare of each
master, between cell centres (``make spares-distances``):

.. list-table::
   :header-rows: 1

   * - Master
     - Spares
     - Largest distance (um)
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``, ``INVx1_ASAP7_75t_R``
     - 108 each
     - 20.05, 19.81, 20.17
   * - ``AO21x1_ASAP7_75t_R``, ``OA21x2_ASAP7_75t_R``, ``XOR2x1_ASAP7_75t_R``
     - 54 each
     - 20.44, 19.92, 20.52
   * - ``BUFx2_ASAP7_75t_R``, ``SDFHx1_ASAP7_75t_R``
     - 54 each
     - 19.96, 20.34
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 54 each
     - 20.25, 20.10

The farthest cells lie along the north edge between the macro columns'
grid points. The trial mapping (``make spares-trial``) wrote release 1.2's
25 gates (``tests/cases/eco_change_1_2.tcl``) as 36 spare cells, an OR2 as
NOR2 and inverter and an OR4 as two NOR2 and a NAND2, and gave each a free
spare of its master within 20 um of every register that its gate drives:

.. code-block:: text

   spares: 25 of 25 gates and 36 of 36 cells found a spare within 20 um

The farthest is 16.9 um from its register. Nothing was applied. With a
10 um reach 24 of the 25 gates found spares, with 5 um 15.

``make spares-check`` passed on the routed DEF (702 cells in 54 clusters, 0
faults), and the floorplan and chain checks left the 54 spare flops out:

.. code-block:: text

   check_floorplan: PASS chains: 8 chains of 667, 667, 667, 667, 668, 674, 675, 200 flops, one clock each, longest 675 (even share 670), 54 spare flops left out
   scan_chains: 4885 of 4885 scan flops traced on the chains, 54 spare flops left out

Timing
======

The placement and both routes met timing with margin, and the first global
route of the last run had no gcell edge over its adjusted capacity (the run
before it had 2, one gcell pair on M6 at the east edge of the bank's
channel, and routed clean too).

.. code-block:: text

   route: 0 gcell edges over the global router's adjusted capacity on the first global route
   route: 0 violations after detailed routing, 0 opens or dead ends
   cells: 2 added, 0 resized, 0 others moved by the repair
   hold: func fast, worst 12.5 ps
   hold: shift fast, worst 13.6 ps
   setup: func slow, worst 116.8 ps, total 0.0 ps over 0 ends

The sign-off read +128.0 ps of setup at SS (``u_kes.g_element[10].u_pe.delta[5]``
to ``u_chien_forney.omega_value[3][3]``) and +11.8 ps of hold at FF in
``func`` (``dsp_data[8]`` into ``u_in_fifo.in_data[8]``), +13.3 ps in
``shift``. The five worst hold paths of each mode at FF in the project's own
timing (``make hold-paths``):

.. code-block:: text

   func   11.74  dsp_data[27] -> u_in_fifo.in_data[27]/D
   func   11.82  dsp_data[8] -> u_in_fifo.in_data[8]/D
   func   12.18  dsp_data[28] -> u_in_fifo.in_data[28]/D
   func   12.90  dsp_data[29] -> u_in_fifo.in_data[29]/D
   func   13.57  u_kes.era_x[11][2] -> u_syndrome.next_locator[4]/SI
   shift  13.57  u_kes.era_x[11][2] -> u_syndrome.next_locator[4]/SI
   shift  14.33  u_kes.g_element[29].u_pe.theta[3] -> u_syndrome.era_x[3][1]/SI
   shift  14.41  u_syndrome.free_slot[0] -> u_syndrome.era_x[1][5]/SI
   shift  14.50  scan_in[6] -> u_in_fifo.entry[7][14]/SI
   shift  14.61  scan_in[5] -> u_in_fifo.in_mark[1]/SI

The ``dsp_data`` inputs have the port's zero minimum delay, and their
buffers now stand at the pins, so the wire to the FIFO lies behind the
buffer. The repair read them above its 12 ps aim on its own estimate and
left them. Every end stays above the +10 ps floor (``make targets``:
``hold_slack_ff +11.74ps >=+10.0ps PASS``).

Before and after
================

.. list-table:: Release 1.1 (r09, commit 323e50b) against release 1.3 (this run), sign-off figures unless noted
   :header-rows: 1

   * - Figure
     - r09
     - r12
   * - Setup slack at SS
     - +91.1 ps
     - +128.0 ps
   * - Hold slack at FF, ``func`` and ``shift``
     - +12.5 ps, +12.5 ps
     - +11.8 ps, +13.3 ps
   * - Synthesised cells
     - 41,433
     - 41,583 (release 1.2's function)
   * - Placed cells
     - 43,879
     - 44,958 (702 spares and 124 port buffers among them)
   * - Cell area, utilization of the core
     - 6,153.8 um2, 49.6%
     - 6,249.9 um2, 50.4%
   * - Wire length
     - 229,755 um
     - 238,567 um
   * - IR report at SS, 20 um feed at its worst phase
     - 1.04% VDD, 1.27% VSS
     - 1.04% VDD, 1.27% VSS
   * - Sign-off IR at TT, pins held
     - 0.78% VDD, 0.94% VSS
     - 0.78% VDD, 0.90% VSS
   * - Power at TT, workload
     - 48.0 mW
     - 48.2 mW
   * - M7 tracks kept
     - 792 of 2,271
     - 792 of 2,271
   * - Gcell edges over capacity, first global route
     - 0
     - 0
   * - Stock DRC markers (not judged)
     - 18,260 in 16 rules
     - 18,943 in 15 rules
   * - ``clk_ring`` insertion at SS (``shift``, mean)
     - 102.4 ps
     - 70.3 ps

The spares and port buffers cost about 100 um2 of cell area. The ring's
tree is 32 ps shorter, since its pin now stands over the ring's flops.

Views
=====

The views were rebuilt from this layout and committed (``make
update-views``). The hand-off parasitics are now one file, ``dsfec.spef``,
and the timing model is checked at all three corners:

.. code-block:: text

   liberty SS: setup largest difference +0.21 ps at ring_capture fall (model 741.17, block 740.96)
   liberty SS: PASS, within 2.0 ps or 1%
   liberty TT: PASS, within 2.0 ps or 1%
   liberty FF: setup largest difference +0.08 ps at ring_capture fall (model 368.83, block 368.75)
   liberty FF: PASS, within 2.0 ps or 1%

``make port-table`` times the block as a top would, flat and through the
model, with the hand-off constraints and their ``BUFx2`` drivers. The worst
difference of any port group at any corner is 1.5 ps (scan outputs, setup,
at TT), and the ring inputs read +0.1 to -0.2 ps of setup and +0.2 ps of
hold, against +1.8 to +2.3 ps and -1.5 to -2.0 ps on release 1.1 by the same
measure. The full table is in the integration notes. The model check's own
figures with driving cells, which release 1.1's notes quoted as 7.5 and
6.4 ps at ``ring_shift``, now read -0.5 to -0.6 ps and +0.8 ps there.

The IR report matched its hand case (``make ir-hand``):

.. code-block:: text

   ir-hand: VDD SS 0.63 V, feed at 800 um, strap 199.83 um = 177.74 ohm, and stack: 275.64 ohm, hand 6.563 mV, report 6.6 mV, off +0.037 mV (allowed 0.116) pass
   ir-hand: VSS SS 0.63 V, feed at 400 um, strap 199.50 um = 177.45 ohm, and stack: 275.35 ohm, hand 6.556 mV, report 6.6 mV, off +0.044 mV (allowed 0.116) pass
   ir-hand: PASS, 6 of 6 figures within 1% of the hand figure plus 0.05 mV
   ir-hand-doubled: the doubled M9 resistance was caught

With M9 doubled the far-feed figures read 10.8 mV against 6.56 mV. The
report stays the budget figure, and its gap to the sign-off's figure (1.31%
against 0.78% on VDD with the sign-off's load) is listed, not explained.

Sign-off
========

A trial sign-off on the working build, before the views were rebuilt,
passed every check but ``rebuilt`` (no views yet) and ``record`` (setup and
wire length off release 1.2's recorded figures). The scan flush failed at
first on this layout: its new chain order let an SRAM enable meet an address
that was still unknown while the chains were filled, and the memory model's
assertion fired 9 times. The bench now turns the assertions off for the
fill and on for the pattern.

``make signoff SIGNOFF_FLAGS=--record`` then ran in a clean checkout of
commit 4241579 with the locked files beside it, an empty ``HOME`` and a new
build folder. A first clean run, of 8825be0, had stopped in the unit
benches: ``patch -o`` refuses an output path through the build folder's
symbolic link, which the case's first runs, in a plain folder, had not met. The second run
rebuilt the block, its views and reports in 71 minutes. Its routed DEF was
the working build's byte for byte (SHA-256 ``56312e1a...``). It ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  bench        17 of 17 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  slack        36 of 36 items passed, 236 s
   PASS  rtl          7 of 7 items passed, 398 s
   PASS  drc          3 of 3 items passed, 598 s
   PASS  mutants      2 of 2 items passed, 631 s
   PASS  ir           2 of 2 items passed, 762 s
   SIGNOFF PASS dsfec: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own scripts passed in the same run. The equivalence check
proved the routed netlist equal to the RTL (``make equiv-final``, exit 0),
and the others printed:

.. code-block:: text

   SCAN PASS: 8 chains flushed
   reset-x-netlist: RESET PASS: 2527 core and 294 ring samples after reset, no control output unknown
   targets: PASS, 0 of 6 failed
   spares: PASS, 702 spare cells in 54 clusters (core 43, ring 7, word 4), 0 faults
   port_buffers: PASS, 124 of 124 ports on one buffer within 5 um, farthest 2.36 um
   unit_count_copy: pass in both simulators
   unit_back_counters_stop: fails as expected in both simulators
   ir-hand: PASS, 6 of 6 figures within 1% of the hand figure plus 0.05 mV
   liberty FF: PASS, within 2.0 ps or 1%
   latency: PASS, 9515 codewords in 12 runs, 102 cycles, limit 103
   ir: PASS, VDD 1.04% (phase 0 um), VSS 1.27% (phase 12 um) at SS under the 20 um feed, block's share 2%

``make release`` on the same build ended ``SIGNOFF PASS dsfec: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``record`` among the passes.

The deck, on 36 of the die's 150 windows, left 18,943 markers in 15 rules
that stock blocks break too, which the sign-off does not judge. Those on M8
come from the kept mesh, whose 0.36 um straps stand 0.45 and 0.99 um apart
and the macros' 0.92 um, under M8.S.8's 1 um: M8.S.8 259, M8.S.6 799,
M8.W.2 2,536 and V7.M8.AUX.2 3,762.

Not checked
===========

* The trial mapping counts spares within reach; no spare was connected or
  routed, so the wiring of such an ECO is untried.
* The spares are 1.5% of the cells, not the planned 1%.
* The new fault of the floorplan check, a spare flop on a chain, was seen
  failing on a scratch copy of the placed DEF only.
* The timing model covers the functional mode only, so the ``shift`` mode's
  port timing is not compared with it.
* The IR report's gap to the sign-off's figure is listed, not explained.
  The analysis spreads a macro's current over all its pin shapes, joins pin
  metal that no via reaches and counts a 4 by 4 cut array as about 13 cuts;
  none of these was measured on the block.
* The counter wraps and ``sfc_mismatches`` saturation are tested at unit
  level only.
* The interface's bound for the counter copy after a short reset (the sixth
  ring edge under about 20 ns) holds, but probes showed the sixth edge only
  below about 10 ns and the fifth from 10 to 20 ns; the bench asserts the
  stated bound only.
